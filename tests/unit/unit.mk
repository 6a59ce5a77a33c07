# ============================================================================
# unit.mk : unit testbenches of the key injection datapath
# ============================================================================

UNIT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD ?= $(UNIT_ROOT)/build/unit
VERILATOR  ?= verilator

UNIT_RTL := \
  $(UNIT_ROOT)/rtl/common/ktr_pkg.sv \
  $(UNIT_ROOT)/rtl/top/ktr_sbox.sv \
  $(UNIT_ROOT)/rtl/top/ktr_inv_sbox.sv \
  $(UNIT_ROOT)/rtl/top/ktr_aes_dec.sv \
  $(UNIT_ROOT)/rtl/top/ktr_unwrap.sv \
  $(UNIT_ROOT)/rtl/top/ktr_inject.sv \
  $(UNIT_ROOT)/rtl/top/ktr_keyexp.sv

UNIT_MODEL   := $(UNIT_ROOT)/tests/unit/ktr_unit_aes_pkg.sv
UNIT_BENCHES := tb_ktr_aes_dec tb_ktr_keyexp tb_ktr_unwrap_rfc tb_ktr_frame
UNIT_FLAGS   := --binary --timing -j 2

.PHONY: unit
unit: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.pass)

# Each bench builds alone and passes when its binary exits 0
$(UNIT_BUILD)/%.pass: $(UNIT_ROOT)/tests/unit/%.sv $(UNIT_MODEL) $(UNIT_RTL)
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module $* -Mdir $(UNIT_BUILD)/$* $(UNIT_RTL) $(UNIT_MODEL) $< > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { cat $(UNIT_BUILD)/$*.build.log; exit 1; }
	$(UNIT_BUILD)/$*/V$* > $(UNIT_BUILD)/$*.log 2>&1 || { cat $(UNIT_BUILD)/$*.log; exit 1; }
	@grep -h 'FIGURE\|PASS' $(UNIT_BUILD)/$*.log
	@touch $@
