# ============================================================================
# check_floorplan.mk : floorplan and scan checks of the placed layouts
# ============================================================================

FLOORPLAN_CHECK = openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
BANK_CHAINS     = $(BUILD)/ktr_bank/place/scan_chains.txt

# ----------------------------------------------------------------------------
# Placed layouts
# ----------------------------------------------------------------------------

check-floorplan-bank: $(BUILD)/ktr_bank/place/ktr_bank.def
	@DESIGN_NAME=ktr_bank PLACED_DEF=$< CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' \
	  CHAIN_REPORT=$(BANK_CHAINS) $(FLOORPLAN_CHECK) > $(BUILD)/ktr_bank/place/check_floorplan.log 2>&1 \
	  || { grep -v '^\[' $(BUILD)/ktr_bank/place/check_floorplan.log; exit 1; }
	@grep -v '^\[' $(BUILD)/ktr_bank/place/check_floorplan.log

check-floorplan-top: $(BUILD)/ktr_top/place/ktr_top.def check-floorplan-bank
	@DESIGN_NAME=ktr_top PLACED_DEF=$< CELL_LEFS='$(CELL_LEFS)' \
	  MACRO_LEFS='$(BUILD)/ktr_bank/views/ktr_bank.lef' BANK_CHAINS=$(BANK_CHAINS) \
	  $(FLOORPLAN_CHECK) > $(BUILD)/ktr_top/place/check_floorplan.log 2>&1 \
	  || { grep -v '^\[' $(BUILD)/ktr_top/place/check_floorplan.log; exit 1; }
	@grep -v '^\[' $(BUILD)/ktr_top/place/check_floorplan.log

check-floorplan: check-floorplan-bank check-floorplan-top

# ----------------------------------------------------------------------------
# The check itself
# ----------------------------------------------------------------------------

# A partition layout with an inner SRAM turned R0, one port on the north edge
# and a flop left without scan must fail, and for the turned SRAM.
FLOORPLAN_BAD = tests/cases/check_floorplan_bad_bank.def

test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	@if DESIGN_NAME=ktr_bank PLACED_DEF=$(FLOORPLAN_BAD) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' \
	  $(FLOORPLAN_CHECK) > $(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed $(FLOORPLAN_BAD)"; exit 1; fi
	@grep -q 'is R0, and the plan has MY' $(BUILD)/tests/check_floorplan_bad.log \
	  || { echo "check_floorplan failed $(FLOORPLAN_BAD) for another reason"; \
	       grep -v '^\[' $(BUILD)/tests/check_floorplan_bad.log; exit 1; }
	@grep -q 'port key_valid is on the north edge' $(BUILD)/tests/check_floorplan_bad.log \
	  || { echo "check_floorplan missed the north port of $(FLOORPLAN_BAD)"; exit 1; }
	@echo "check_floorplan rejects $(FLOORPLAN_BAD), as it must"

.PHONY: check-floorplan check-floorplan-bank check-floorplan-top test-check-floorplan
