# ============================================================================
# checks.mk : scan, layout statistics and MBIST checks of the netlists
# ============================================================================

CHECKS        ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# The routed levels by default; a placed DEF and netlist can be given
# instead, as long as both come from one stage.
BANK_CHECK_DEF     ?= $(BUILD)/ktr_bank/final/ktr_bank.def
BANK_CHECK_NETLIST ?= $(BUILD)/ktr_bank/final/ktr_bank.v
TOP_CHECK_DEF      ?= $(BUILD)/ktr_top/final/ktr_top.def
TOP_CHECK_NETLIST  ?= $(BUILD)/ktr_top/final/ktr_top.v
BANK_CHECK_LEF     ?= $(BUILD)/ktr_bank/final/views/ktr_bank.lef

OPENROAD_CHECK = openroad -threads $(CHECK_THREADS) -no_splash -no_init -exit

# The checks take the layouts as they stand and never rebuild them: a
# content stamp of each level's files starts a check again when they
# change, and fails when one is missing.
$(CHECKS)/ktr_bank/inputs.key: FORCE
	$(call stamp,$(BANK_CHECK_DEF) $(BANK_CHECK_NETLIST),)

$(CHECKS)/ktr_top/inputs.key: FORCE
	$(call stamp,$(TOP_CHECK_DEF) $(TOP_CHECK_NETLIST) $(BANK_CHECK_LEF),)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

CELL_MODELS = $(BUILD)/checks/cells/asap7_cells.v
SRAM_MODEL  = tb/models/fakeram_256x128.sv

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	@echo "cell models"
	@CELL_LIBS='$(call cell_libs,SS)' CELL_LEFS='$(CELL_LEFS)' MODELS=$@ yosys -q -c scripts/cell_models.tcl \
	  > $(@D)/cell_models.log 2>&1 || { tail -20 $(@D)/cell_models.log; rm -f $@; exit 1; }

cell-models: $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------------

# Traced from the layout, since the flow writes only the partition's chain
# lengths. The top counts each partition with its own chain of the same
# number.
$(CHECKS)/ktr_bank/scan_chains.def: $(CHECKS)/ktr_bank/inputs.key scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@DEF=$(BANK_CHECK_DEF) CHAINS=$@ HEADER=$(@D)/scan_chains.svh CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' \
	  $(OPENROAD_CHECK) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 \
	  || { grep -v '^\[INFO' $(@D)/scan_chains.log; rm -f $@; exit 1; }
	@grep '^scan chains' $(@D)/scan_chains.log

$(CHECKS)/ktr_top/scan_chains.def: $(CHECKS)/ktr_top/inputs.key $(CHECKS)/ktr_bank/scan_chains.def \
    scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@DEF=$(TOP_CHECK_DEF) CHAINS=$@ HEADER=$(@D)/scan_chains.svh PARTITION_CHAINS=$(CHECKS)/ktr_bank/scan_chains.def \
	  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(BANK_CHECK_LEF)' \
	  $(OPENROAD_CHECK) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 \
	  || { grep -v '^\[INFO' $(@D)/scan_chains.log; rm -f $@; exit 1; }
	@grep '^scan chains' $(@D)/scan_chains.log

scan-chains: $(CHECKS)/ktr_top/scan_chains.def

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Four-state from power-up: the first pass of each chain flushes its unknown
# contents and goes unchecked. GATE_SIM comes from tools/sim.mk.
# $(1) level, $(2) netlists, $(3) options.
define scan_sim
scan-sim-$(subst ktr_,,$(1)): $(CHECKS)/$(1)/scan_chains.def $(CELL_MODELS)
	@mkdir -p $(CHECKS)/$(1)/scan_sim
	@echo "$(1) scan shift"
	@$$(call GATE_SIM,$(CELL_MODELS) +define+FAKERAM_ANY_READ $(SRAM_MODEL) $(2) $(3) -I$(CHECKS)/$(1) tests/scan_shift_tb.sv, \
	  scan_shift_tb,$(CHECKS)/$(1)/scan_sim) > $(CHECKS)/$(1)/scan_sim/run.log 2>&1 \
	  || { grep -v '^- ' $(CHECKS)/$(1)/scan_sim/run.log | tail -25; exit 1; }
	@grep '^scan shift\|SCAN SHIFT' $(CHECKS)/$(1)/scan_sim/run.log
endef

$(eval $(call scan_sim,ktr_bank,$(BANK_CHECK_NETLIST),))
$(eval $(call scan_sim,ktr_top,$(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST),+define+SCAN_TOP))

# A partition definition that makes chain 5 one flop longer and chain 9
# not inverting must fail on both counts.
SCAN_BAD = $(CHECKS)/tests/scan_bad

test-scan-sim: $(CHECKS)/ktr_bank/scan_chains.def $(CELL_MODELS)
	@mkdir -p $(SCAN_BAD)
	@tclsh tests/cases/scan_chains_bad.tcl $(CHECKS)/ktr_bank/scan_chains.svh $(SCAN_BAD)/scan_chains.svh
	@if $(call GATE_SIM,$(CELL_MODELS) +define+FAKERAM_ANY_READ $(SRAM_MODEL) $(BANK_CHECK_NETLIST) -I$(SCAN_BAD) \
	  tests/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BAD)) > $(SCAN_BAD)/run.log 2>&1; then \
	  echo "the scan shift passed a wrong chain definition"; exit 1; fi
	@grep -q '^chain 5: the walking one took' $(SCAN_BAD)/run.log \
	  && grep -q '^chain 9: cycle' $(SCAN_BAD)/run.log \
	  || { echo "the scan shift failed the wrong definition for another reason"; tail -20 $(SCAN_BAD)/run.log; exit 1; }
	@grep -m1 '^chain 5: the walking one' $(SCAN_BAD)/run.log
	@grep -m1 '^chain 9: cycle' $(SCAN_BAD)/run.log
	@echo "the scan shift rejects the wrong chain definition, as it must"

.PHONY: cell-models scan-chains scan-sim-bank scan-sim-top test-scan-sim

# ----------------------------------------------------------------------------
# Layout statistics
# ----------------------------------------------------------------------------

# $(1) level, $(2) DEF, $(3) macro LEFs.
define stats
stats-$(subst ktr_,,$(1)): $(CHECKS)/$(1)/scan_chains.def scripts/design_stats.tcl
	@mkdir -p $(CHECKS)/$(1)
	@DESIGN_NAME=$(1) DEF=$(2) CHAINS=$(CHECKS)/$(1)/scan_chains.def \
	  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(3)' \
	  $(OPENROAD_CHECK) scripts/design_stats.tcl > $(CHECKS)/$(1)/stats.log 2>&1; \
	  status=$$$$?; grep -v '^\[INFO' $(CHECKS)/$(1)/stats.log; exit $$$$status
endef

$(eval $(call stats,ktr_bank,$(BANK_CHECK_DEF),$(SRAM_LEF)))
$(eval $(call stats,ktr_top,$(TOP_CHECK_DEF),$(BANK_CHECK_LEF)))

# A partition layout with two in five cells SLVT, hold buffers of a fifth of
# the cell area, shuffled scan inputs and one chain three flops long must
# miss every target.
STATS_BAD = $(CHECKS)/tests/stats_bad

test-stats: $(CHECKS)/ktr_bank/scan_chains.def
	@mkdir -p $(STATS_BAD)
	@DEF=$(BANK_CHECK_DEF) CHAINS=$(CHECKS)/ktr_bank/scan_chains.def BAD_DEF=$(STATS_BAD)/ktr_bank.def \
	  BAD_CHAINS=$(STATS_BAD)/scan_chains.def CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' \
	  $(OPENROAD_CHECK) tests/cases/design_stats_bad.tcl > $(STATS_BAD)/generate.log 2>&1 \
	  || { grep -v '^\[INFO' $(STATS_BAD)/generate.log; exit 1; }
	@if DESIGN_NAME=ktr_bank DEF=$(STATS_BAD)/ktr_bank.def CHAINS=$(STATS_BAD)/scan_chains.def \
	  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' \
	  $(OPENROAD_CHECK) scripts/design_stats.tcl > $(STATS_BAD)/stats.log 2>&1; then \
	  echo "design_stats passed the bad partition layout"; exit 1; fi
	@for target in 'SLVT' 'hold buffers' 'utilization' 'chains of' 'scan wires'; do \
	  grep -q "^MISS   $$target" $(STATS_BAD)/stats.log \
	    || { echo "design_stats did not miss $$target on the bad layout"; \
	         grep -v '^\[INFO' $(STATS_BAD)/stats.log; exit 1; }; \
	done
	@grep '^MISS' $(STATS_BAD)/stats.log
	@echo "design_stats rejects the bad partition layout on every target, as it must"

.PHONY: stats-bank stats-top test-stats

# ----------------------------------------------------------------------------
# MBIST through the TAP
# ----------------------------------------------------------------------------

# The top netlist with every partition, four-state from power-up. The TAP
# master is the testbench's own.
MBIST_DIR = $(CHECKS)/ktr_top/mbist

mbist-gate: $(CHECKS)/ktr_top/inputs.key $(CHECKS)/ktr_bank/inputs.key $(CELL_MODELS)
	@mkdir -p $(MBIST_DIR)
	@echo "ktr_top MBIST through the TAP"
	@$(call GATE_SIM,rtl/common/ktr_pkg.sv $(CELL_MODELS) $(SRAM_MODEL) $(TOP_CHECK_NETLIST) \
	  $(BANK_CHECK_NETLIST) tb/ktr_tap_if.sv tests/mbist_tap_tb.sv,mbist_tap_tb,$(MBIST_DIR)) \
	  > $(MBIST_DIR)/run.log 2>&1 || { grep -v '^- ' $(MBIST_DIR)/run.log | tail -25; exit 1; }
	@grep '^mbist\|MBIST' $(MBIST_DIR)/run.log

# An SRAM model with one stuck bit in macro 2 of u_bank3 must fail that
# macro, and that macro alone.
MBIST_BAD = $(CHECKS)/tests/mbist_bad

test-mbist-gate: $(CHECKS)/ktr_top/inputs.key $(CHECKS)/ktr_bank/inputs.key $(CELL_MODELS)
	@mkdir -p $(MBIST_BAD)
	@if $(call GATE_SIM,rtl/common/ktr_pkg.sv $(CELL_MODELS) tests/cases/fakeram_stuck_bit.sv \
	  $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) tb/ktr_tap_if.sv tests/mbist_tap_tb.sv, \
	  mbist_tap_tb,$(MBIST_BAD)) > $(MBIST_BAD)/run.log 2>&1; then \
	  echo "MBIST passed a macro with a stuck bit"; exit 1; fi
	@grep -q '^MBIST: macro 20 (bank 3) failed' $(MBIST_BAD)/run.log \
	  && [ $$(grep -c '^MBIST: macro [0-9]* (bank [0-9]*) failed' $(MBIST_BAD)/run.log) -eq 1 ] \
	  || { echo "MBIST failed the stuck bit for another reason"; grep -v '^- ' $(MBIST_BAD)/run.log | tail -20; exit 1; }
	@grep '^MBIST: macro' $(MBIST_BAD)/run.log
	@echo "MBIST finds the stuck bit in macro 20 alone, as it must"

.PHONY: mbist-gate test-mbist-gate

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top's routed netlist with every partition instance linked to the
# partition's own, each level with its extracted SPEF, one mode and corner
# a session. The flow writes no top SPEF, so it comes from the parasitics
# folder of a sign-off run of the top. Run with -k to see every miss.
FLAT          ?= $(CHECKS)/flat
FLAT_THREADS  ?= 4
FLAT_MODES     = func shift capture mbist
FLAT_CORNERS   = ss ff

FLAT_BANK_NETLIST  ?= $(BUILD)/ktr_bank/final/ktr_bank.v
FLAT_BANK_SPEF_DIR ?= $(BUILD)/ktr_bank/final/views
FLAT_TOP_NETLIST   ?= $(BUILD)/ktr_top/final/ktr_top.v
TOP_SPEF_DIR       ?= $(BUILD)/signoff/ktr_top/parasitics
FLAT_PARTITIONS     = $(foreach index,0 1 2 3 4 5 6 7,u_bank$(index))
flat_corner         = $(subst ss,SS,$(subst ff,FF,$(1)))

# $(1) level, $(2) mode, $(3) corner in lower case, $(4) the kit's corner
# name, $(5) netlists, $(6) SPEF, $(7) partition SPEF, $(8) partition
# instances.
define flat_run
flat-$(subst ktr_,,$(1))-$(2)-$(3): THREADS = $(FLAT_THREADS)
flat-$(subst ktr_,,$(1))-$(2)-$(3):
	@mkdir -p $$(FLAT)/$(1)/$(2)/$(3)
	@rm -f $$(FLAT)/$(1)/$(2)/$(3)/summary.rpt
	@DESIGN_NAME=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1)_$(2).sdc \
	  REPORT_DIR=$$(FLAT)/$(1)/$(2)/$(3) NETLISTS='$(5)' SPEF=$(6) \
	  PARTITION_SPEF=$(7) PARTITIONS='$(8)' CELL_LEFS='$$(CELL_LEFS)' \
	  MACRO_LEFS='$$(SRAM_LEF)' CELL_LIBS='$$(call cell_libs,$(4))' MACRO_LIBS='$$(SRAM_LIB)' \
	  /usr/bin/time -f '$(1) $(2) $(3): %e s, %M kB' -o $$(FLAT)/$(1)/$(2)/$(3)/resources.txt \
	  $$(call LAYOUT,scripts/flat_timing.tcl,$$(FLAT)/$(1)/$(2)/$(3)/run.log) > /dev/null 2>&1; \
	  status=$$$$?; \
	  grep -h '^\[ERROR' $$(FLAT)/$(1)/$(2)/$(3)/run.log; \
	  cat $$(FLAT)/$(1)/$(2)/$(3)/summary.rpt 2>/dev/null; \
	  cat $$(FLAT)/$(1)/$(2)/$(3)/resources.txt; \
	  exit $$$$status
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,ktr_bank,$(mode),$(corner),$(call flat_corner,$(corner)),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF_DIR)/ktr_bank_$(corner).spef,,))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,ktr_top,$(mode),$(corner),$(call flat_corner,$(corner)),$(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST),$(TOP_SPEF_DIR)/$(call flat_corner,$(corner)).spef,$(FLAT_BANK_SPEF_DIR)/ktr_bank_$(corner).spef,$(FLAT_PARTITIONS)))))

flat-timing-bank: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-bank-$(mode)-$(corner)))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-top-$(mode)-$(corner)))

# A top run without its SPEF must stop before timing, and a partition SPEF
# cut down to its first net must fail on annotation.
FLAT_BAD = $(CHECKS)/tests/flat_bad

test-flat-timing:
	@mkdir -p $(FLAT_BAD)
	@if $(MAKE) --no-print-directory flat-top-func-ss FLAT=$(FLAT_BAD) \
	  TOP_SPEF_DIR=$(FLAT_BAD)/no_such_run > $(FLAT_BAD)/missing.log 2>&1; then \
	  echo "flat timing passed without a top SPEF"; exit 1; fi
	@grep -q 'extracted SPEF of ktr_top at ss is missing' $(FLAT_BAD)/missing.log \
	  || { echo "flat timing failed the missing SPEF for another reason"; tail -5 $(FLAT_BAD)/missing.log; exit 1; }
	@grep -m1 'is missing' $(FLAT_BAD)/missing.log
	@mkdir -p $(FLAT_BAD)/cut
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_BANK_SPEF_DIR)/ktr_bank_ss.spef > $(FLAT_BAD)/cut/ktr_bank_ss.spef
	@if $(MAKE) --no-print-directory flat-bank-func-ss FLAT=$(FLAT_BAD) \
	  FLAT_BANK_SPEF_DIR=$(FLAT_BAD)/cut > $(FLAT_BAD)/cut.log 2>&1; then \
	  echo "flat timing passed a SPEF of one net"; exit 1; fi
	@grep -q 'loaded nets have no parasitics' $(FLAT_BAD)/cut.log \
	  || { echo "flat timing failed the cut SPEF for another reason"; tail -5 $(FLAT_BAD)/cut.log; exit 1; }
	@grep -m1 -o '[0-9]* loaded nets have no parasitics' $(FLAT_BAD)/cut.log
	@echo "flat timing rejects a missing and a cut SPEF, as it must"

.PHONY: flat-timing flat-timing-bank test-flat-timing \
  $(foreach level,bank top,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(level)-$(mode)-$(corner))))

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# reset-check and test-reset-check stand in tools/sim.mk. Run with -k to
# see every miss.
# The reset check also runs on the routed netlists of both levels.
reset-check-routed: $(CELL_MODELS)
	@$(MAKE) --no-print-directory reset-check NETLIST='$(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST)'

checks: scan-sim-bank scan-sim-top stats-bank stats-top reset-check reset-check-routed mbist-gate flat-timing

test-checks: test-scan-sim test-stats test-reset-check test-mbist-gate test-flat-timing

.PHONY: checks test-checks reset-check-routed
