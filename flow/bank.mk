# ============================================================================
# bank.mk : ktr_bank clock tree, routing, GDS, views and sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

BANK_LATE_FLOW = flow/lib/design.tcl flow/lib/checks.tcl flow/lib/corners.tcl \
                 flow/lib/figures.tcl flow/lib/ports.tcl flow/lib/scan.tcl
BANK_LATE_LIBS = $(CELL_LEFS) $(call cell_libs,SS) $(call cell_libs,FF) \
                 $(SRAM_LEF) $(SRAM_LIB) $(DONT_USE)

bank_late_env  = $(bank_env) CELL_LIBS='$(call cell_libs,SS)' \
  FAST_LIBS='$(call cell_libs,FF)' NETLIST=$(BANK_DIR)/synth/ktr_bank.v

BANK_SIGNOFF   = signoff/ktr_bank.toml
SIGNOFF_JOBS  ?= 6

# ----------------------------------------------------------------------------
# Stages behind placement
# ----------------------------------------------------------------------------

# $(1) stage, $(2) script, $(3) folder, $(4) input database, $(5) other
# inputs. Each stage reads the database of the one before and saves its own.
define bank_late_stage
$(BANK_DIR)/$(3)/$(1).key: FORCE $(4) $(5)
	$$(call stamp,$(4) $(5) $(2) $(BANK_LATE_FLOW),$(BANK_LATE_LIBS))

$(BANK_DIR)/$(3)/$(1).odb: $(BANK_DIR)/$(3)/$(1).key
	@mkdir -p $$(@D)
	@echo "ktr_bank $(1)"
	@$(bank_late_env) STAGE_DIR=$(BANK_DIR)/$(3) INPUT_DB=$(4) INPUT_SPEF=$(basename $(4)).spef \
	  $$(call LAYOUT,$(2),$(BANK_DIR)/$(3)/$(1).log) > /dev/null \
	  || { tail -25 $(BANK_DIR)/$(3)/$(1).log; exit 1; }
	@grep -h '^\($(1)\|clock\|route\|eco\|finish\):' $(BANK_DIR)/$(3)/$(1).log || true
endef

# The tree replaces the trial stage of the placement flow under the same
# name, so the rules below take over its recipe.
$(eval $(call bank_late_stage,cts,flow/ktr_bank/cts.tcl,place,$(BANK_DIR)/place/detail.odb,$(BANK_SDC)))
$(eval $(call bank_late_stage,route,flow/ktr_bank/route.tcl,route,$(BANK_DIR)/place/cts.odb,$(BANK_SDC)))
$(eval $(call bank_late_stage,eco,flow/ktr_bank/eco.tcl,eco,$(BANK_DIR)/route/route.odb,$(BANK_DIR)/route/route.spef $(BANK_SDC)))
$(eval $(call bank_late_stage,ktr_bank,flow/ktr_bank/finish.tcl,final,$(BANK_DIR)/eco/eco.odb,))

$(BANK_DIR)/final/ktr_bank.def: $(BANK_DIR)/final/ktr_bank.odb
	@test -f $@

$(BANK_DIR)/route/route.spef: $(BANK_DIR)/route/route.odb
	@test -f $@

cts-bank: $(BANK_DIR)/place/cts.odb
route-bank: $(BANK_DIR)/route/route.odb
eco-bank: $(BANK_DIR)/eco/eco.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The streamer finds its LEFs relative to the DEF, so the technology file
# is written beside it. The SRAM has no layout and stays an empty cell.
BANK_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_LYT      = $(BANK_DIR)/final/ktr_bank.lyt

$(BANK_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(SRAM_LEF) --reference-dir $(@D)

$(BANK_DIR)/final/ktr_bank.gds: $(BANK_DIR)/final/ktr_bank.def $(BANK_LYT)
	@echo "ktr_bank GDS"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ktr_bank \
	  -rd in_def=$< -rd in_files='$(BANK_CELL_GDS)' -rd seal_file= \
	  -rd config_file= -rd out_file=$@ -rd tech_file=$(BANK_LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BANK_DIR)/final/gds.log 2>&1 || { tail -20 $(BANK_DIR)/final/gds.log; exit 1; }

gds-bank: $(BANK_DIR)/final/ktr_bank.gds

# ----------------------------------------------------------------------------
# Views of the routed partition
# ----------------------------------------------------------------------------

# One corner a session, from the view constraints of the functional mode.
BANK_FINAL_VIEWS = $(BANK_DIR)/final/views

# $(1) corner in lower case, $(2) the kit's corner name.
define bank_final_view
$(BANK_FINAL_VIEWS)/$(1).key: FORCE $(BANK_DIR)/final/ktr_bank.odb $(BANK_VIEW_SDC)
	$$(call stamp,$(BANK_DIR)/final/ktr_bank.odb $(BANK_VIEW_SDC) $(BANK_SDC) $(BANK_SDC_FILES) flow/ktr_bank/views.tcl flow/lib/design.tcl flow/lib/figures.tcl,$(call cell_libs,$(2)))

$(BANK_FINAL_VIEWS)/ktr_bank_$(1).lib: $(BANK_FINAL_VIEWS)/$(1).key
	@echo "ktr_bank routed view $(1)"
	@$(bank_env) CELL_LIBS='$(call cell_libs,$(2))' CORNER=$(1) VIEW_DIR=$(BANK_FINAL_VIEWS) \
	  SDC=$(BANK_VIEW_SDC) INPUT_DB=$(BANK_DIR)/final/ktr_bank.odb \
	  $$(call LAYOUT,flow/ktr_bank/views.tcl,$(BANK_FINAL_VIEWS)/$(1).log) > /dev/null \
	  || { tail -25 $(BANK_FINAL_VIEWS)/$(1).log; exit 1; }
	@grep -h '^\(views\|clock\):' $(BANK_FINAL_VIEWS)/$(1).log || true
endef

$(eval $(call bank_final_view,ss,SS))
$(eval $(call bank_final_view,tt,TT))
$(eval $(call bank_final_view,ff,FF))

$(BANK_FINAL_VIEWS)/ktr_bank.lef: $(BANK_FINAL_VIEWS)/ktr_bank_ss.lib
	@test -f $@

views-bank-corners: $(BANK_FINAL_VIEWS)/ktr_bank.lef \
  $(foreach corner,ss tt ff,$(BANK_FINAL_VIEWS)/ktr_bank_$(corner).lib)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run, on the routed DEF and the merged GDS. It takes about half
# an hour and much memory, so only one runs at a time.
signoff-bank: $(BANK_DIR)/final/ktr_bank.def $(BANK_DIR)/final/ktr_bank.gds
	signoff run $(BANK_SIGNOFF) -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# IR drop under both loads
# ----------------------------------------------------------------------------

# Power and IR drop alone, each load in a folder of its own. These targets
# judge the routed partition as it stands and never rebuild it.
#
# The MBIST run also runs lvs, the cheapest check that reads the GDS. The
# top takes a partition's power only from a report that holds the digest of
# the GDS it merges, and power and ir alone never read it.
BANK_MBIST_SIGNOFF = signoff/ktr_bank_mbist_load.toml
BANK_IR_OUT        = $(BUILD)/signoff-ir-bank
BANK_IR_MBIST_OUT  = $(BUILD)/signoff-ir-mbist-bank
IR_JOBS           ?= 4

ir-bank:
	@test -f $(BANK_DIR)/final/ktr_bank.def || { echo "ir-bank: no routed partition"; exit 1; }
	@signoff run $(BANK_SIGNOFF) --only power,ir -j $(IR_JOBS) --out $(BANK_IR_OUT); \
	  status=$$?; $(call power_figures,$(BANK_IR_OUT)); exit $$status

ir-mbist-bank:
	@test -f $(BANK_DIR)/final/ktr_bank.def || { echo "ir-mbist-bank: no routed partition"; exit 1; }
	@signoff run $(BANK_MBIST_SIGNOFF) -D workload=test=mbist --only power,ir,lvs -j $(IR_JOBS) \
	  --out $(BANK_IR_MBIST_OUT); \
	  status=$$?; $(call power_figures,$(BANK_IR_MBIST_OUT)); exit $$status

.PHONY: cts-bank route-bank eco-bank gds-bank views-bank-corners signoff-bank ir-bank ir-mbist-bank

# ----------------------------------------------------------------------------
# Timed-input check on its failing case
# ----------------------------------------------------------------------------

# The functional constraints with bist_mode held at 0 again, which the check
# must refuse.
test-check-timed: $(BANK_DIR)/synth/ktr_bank.v
	@mkdir -p $(BUILD)/tests
	@if $(bank_env) NETLIST=$< CELL_LIBS='$(call cell_libs,SS)' \
	  $(call LAYOUT,tests/cases/check_timed_bad.tcl,$(BUILD)/tests/check_timed_bad.log) \
	  > /dev/null 2>&1; then echo "check_timed passed bist_mode held by a case"; exit 1; fi
	@grep -q 'FLW-0127.*no timed path from bist_mode' $(BUILD)/tests/check_timed_bad.log \
	  || { echo "check_timed failed for another reason"; tail -5 $(BUILD)/tests/check_timed_bad.log; exit 1; }
	@echo "check_timed rejects bist_mode held by a case, as it must"

.PHONY: test-check-timed
