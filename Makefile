# ============================================================================
# Makefile : Lericia-KTR implementation flow
# ============================================================================

THREADS      ?= 8
BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR    = $(PLATFORM_DIR)/lef
VTS        = RVT LVT SLVT

# Standard-cell Liberty of one corner (SS, TT or FF) in every flavour.
cell_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

CELL_LEFS  = $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF   = $(LEF_DIR)/fakeram_256x128.lef
SRAM_LIB   = $(LIB_DIR)/fakeram_256x128.lib

# The weakest cells crowd M1 pins, so the layout bars them as the kit's
# own flow does.
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7*

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that changes, so a stage reruns on new content and
# never on a new date alone. $(1) files, $(2) settings.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

.PHONY: FORCE

# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------

PKG_RTL    ?= rtl/common/ktr_pkg.sv
COMMON_RTL = $(PKG_RTL) $(filter-out rtl/common/ktr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
BANK_ONLY  = $(sort $(wildcard rtl/bank/*.sv))
BANK_RTL   = $(COMMON_RTL) $(BANK_ONLY)
TOP_RTL    = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(BANK_ONLY)

BANK_SDC   ?= constraints/ktr_bank_func.sdc
TOP_SDC    ?= constraints/ktr_top_func.sdc

# The port budgets count from the mean clock arrival through sign-off's own
# SDC helper, which synthesis may read from this folder.
SDC_HELPER ?= /opt/signoff

# ============================================================================
# Key-bank partition
# ============================================================================

BANK_DIR   = $(BUILD)/ktr_bank
BANK_SDC_FILES = $(filter-out $(BANK_SDC),$(wildcard $(dir $(BANK_SDC))ktr_bank_*.tcl))
BANK_FLOW  = flow/lib/design.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/ktr_bank/setup.tcl

bank_env   = PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(SRAM_LEF)' MACRO_LIBS='$(SRAM_LIB)' DONT_USE='$(DONT_USE)' \
  STAGE_DIR=$(BANK_DIR)/place SDC=$(BANK_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BANK_DIR)/synth/inputs.key: FORCE $(BANK_RTL) $(BANK_SDC)
	$(call stamp,$(BANK_RTL) $(BANK_SDC) $(BANK_SDC_FILES) tools/synth.tcl,$(call cell_libs,SS) $(SRAM_LIB) $(DONT_USE))

$(BANK_DIR)/synth/ktr_bank.v: $(BANK_DIR)/synth/inputs.key
	@mkdir -p $(@D)/reports
	@echo "ktr_bank synthesis"
	@TOP=ktr_bank RTL='$(BANK_RTL)' SDC=$(BANK_SDC) SDC_DIR=$(SDC_HELPER) BLACK_BOXES= \
	  CELL_LIBS='$(call cell_libs,SS)' MACRO_LIBS='$(SRAM_LIB)' \
	  NETLIST=$@ STAGES=$(@D)/stages REPORTS=$(@D)/reports \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

synth-bank: $(BANK_DIR)/synth/ktr_bank.v

# ----------------------------------------------------------------------------
# Placement stages
# ----------------------------------------------------------------------------

# $(1) stage, $(2) script, $(3) input files beside the flow scripts.
define bank_stage
$(BANK_DIR)/place/$(1).key: FORCE $(3)
	$$(call stamp,$(3) $(2) $(BANK_FLOW),$(CELL_LEFS) $(call cell_libs,SS) $(SRAM_LEF) $(SRAM_LIB) $(DONT_USE))

$(BANK_DIR)/place/$(1).odb: $(BANK_DIR)/place/$(1).key
	@mkdir -p $$(@D)
	@echo "ktr_bank $(1)"
	@$(bank_env) NETLIST=$(BANK_DIR)/synth/ktr_bank.v CELL_LIBS='$(call cell_libs,SS)' \
	  $$(call LAYOUT,$(2),$(BANK_DIR)/place/$(1).log) > /dev/null \
	  || { tail -25 $(BANK_DIR)/place/$(1).log; exit 1; }
	@grep -h '^$(1):' $(BANK_DIR)/place/$(1).log || true
endef

$(eval $(call bank_stage,floorplan,flow/ktr_bank/floorplan.tcl,$(BANK_DIR)/synth/ktr_bank.v $(BANK_SDC)))
$(eval $(call bank_stage,pdn,flow/ktr_bank/pdn.tcl,$(BANK_DIR)/place/floorplan.odb))
$(eval $(call bank_stage,scan,flow/ktr_bank/scan.tcl,$(BANK_DIR)/place/pdn.odb))
$(eval $(call bank_stage,global,flow/ktr_bank/place.tcl,$(BANK_DIR)/place/scan.odb $(BANK_SDC)))
$(eval $(call bank_stage,detail,flow/ktr_bank/detail.tcl,$(BANK_DIR)/place/global.odb $(BANK_SDC)))

$(BANK_DIR)/place/ktr_bank.def: $(BANK_DIR)/place/detail.odb
	@test -f $@

$(BANK_DIR)/place/scan_chains.txt: $(BANK_DIR)/place/global.odb
	@test -f $@

place-bank: $(BANK_DIR)/place/ktr_bank.def

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The models are written from the view constraints, which leave out
# set_driving_cell, since that would add the port driver to every arc.
BANK_VIEW_SDC ?= constraints/ktr_bank_func_view.sdc

# $(1) corner in lower case, $(2) the kit's corner name.
define bank_view
$(BANK_DIR)/views/$(1).key: FORCE $(BANK_DIR)/place/detail.odb $(BANK_VIEW_SDC)
	$$(call stamp,$(BANK_DIR)/place/detail.odb $(BANK_VIEW_SDC) $(BANK_SDC) $(BANK_SDC_FILES) flow/ktr_bank/views.tcl flow/lib/design.tcl,$(call cell_libs,$(2)))

$(BANK_DIR)/views/ktr_bank_$(1).lib: $(BANK_DIR)/views/$(1).key
	@echo "ktr_bank view $(1)"
	@$(bank_env) CELL_LIBS='$(call cell_libs,$(2))' CORNER=$(1) VIEW_DIR=$(BANK_DIR)/views \
	  SDC=$(BANK_VIEW_SDC) \
	  $$(call LAYOUT,flow/ktr_bank/views.tcl,$(BANK_DIR)/views/$(1).log) > /dev/null \
	  || { tail -25 $(BANK_DIR)/views/$(1).log; exit 1; }
endef

$(eval $(call bank_view,ss,SS))
$(eval $(call bank_view,tt,TT))
$(eval $(call bank_view,ff,FF))

$(BANK_DIR)/views/ktr_bank.lef: $(BANK_DIR)/views/ktr_bank_ss.lib
	@test -f $@

BANK_VIEWS = $(BANK_DIR)/views/ktr_bank.lef $(foreach corner,ss tt ff,$(BANK_DIR)/views/ktr_bank_$(corner).lib)

views-bank: $(BANK_VIEWS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The netlist of a stage, by default global placement as in CI, against the
# RTL, with scan_en held low and the scan outputs left out.
EQ_STAGE ?= global
EQ_DIR    = $(BANK_DIR)/equivalence/$(EQ_STAGE)

$(EQ_DIR)/job.yaml: $(BANK_DIR)/place/$(EQ_STAGE).odb $(EQUIV_SCRIPT)
	@echo "ktr_bank equivalence job"
	@THREADS=$(THREADS) $(EQUIV_JOB) $(EQ_DIR) ktr_bank $(BANK_DIR)/place/$(EQ_STAGE).v \
	  $(BANK_DIR)/synth/stages '$(call cell_libs,SS) $(SRAM_LIB)' scan_out $(BANK_RTL)

equiv-bank: $(EQ_DIR)/job.yaml
	@echo "ktr_bank equivalence of the $(EQ_STAGE) netlist"
	@$(call EQUIVALENCE,$(EQ_DIR)) > $(abspath $(EQ_DIR))/run.log 2>&1 \
	  || { tail -5 $(EQ_DIR)/run.log; exit 1; }
	@$(EQUIV_VERDICT) $(EQ_DIR)/run.log

.PHONY: synth-bank place-bank views-bank equiv-bank

# ============================================================================
# Top level
# ============================================================================

TOP_DIR   = $(BUILD)/ktr_top
TOP_FLOW  = flow/lib/design.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/partitions.tcl \
            flow/ktr_top/setup.tcl $(TOP_CAPTURE_SDC)
TOP_SDC_FILES = $(filter-out $(TOP_SDC),$(wildcard $(dir $(TOP_SDC))ktr_top_*.tcl))

# The layout times capture beside the functional mode, since the AXI4-Lite
# domain runs at clk's period there.
TOP_CAPTURE_SDC ?= constraints/ktr_top_capture.sdc
TOP_SHIFT_SDC   ?= constraints/ktr_top_shift.sdc

# The partitions enter as their abstract and slow-corner model.
top_env = PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(BANK_DIR)/views/ktr_bank.lef' MACRO_LIBS='$(BANK_DIR)/views/ktr_bank_ss.lib' \
  DONT_USE='$(DONT_USE)' STAGE_DIR=$(TOP_DIR)/place SDC=$(TOP_SDC) CAPTURE_SDC=$(TOP_CAPTURE_SDC) \
  SHIFT_SDC=$(TOP_SHIFT_SDC) \
  BANK_CHAINS=$(BANK_DIR)/place/scan_chains.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ktr_bank stays a black box, timed by the placed partition's model.
$(TOP_DIR)/synth/inputs.key: FORCE $(TOP_RTL) $(TOP_SDC) $(BANK_DIR)/views/ktr_bank_ss.lib
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SDC_FILES) $(BANK_DIR)/views/ktr_bank_ss.lib tools/synth.tcl,$(call cell_libs,SS) $(DONT_USE))

$(TOP_DIR)/synth/ktr_top.v: $(TOP_DIR)/synth/inputs.key
	@mkdir -p $(@D)/reports
	@echo "ktr_top synthesis"
	@TOP=ktr_top RTL='$(TOP_RTL)' SDC=$(TOP_SDC) SDC_DIR=$(SDC_HELPER) \
	  BLACK_BOXES=ktr_bank CELL_LIBS='$(call cell_libs,SS)' \
	  MACRO_LIBS='$(BANK_DIR)/views/ktr_bank_ss.lib' \
	  NETLIST=$@ STAGES=$(@D)/stages REPORTS=$(@D)/reports \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

synth-top: $(TOP_DIR)/synth/ktr_top.v

# ----------------------------------------------------------------------------
# Placement stages
# ----------------------------------------------------------------------------

define top_stage
$(TOP_DIR)/place/$(1).key: FORCE $(3)
	$$(call stamp,$(3) $(2) $(TOP_FLOW),$(CELL_LEFS) $(call cell_libs,SS) $(DONT_USE))

$(TOP_DIR)/place/$(1).odb: $(TOP_DIR)/place/$(1).key
	@mkdir -p $$(@D)
	@echo "ktr_top $(1)"
	@$(top_env) NETLIST=$(TOP_DIR)/synth/ktr_top.v CELL_LIBS='$(call cell_libs,SS)' \
	  $$(call LAYOUT,$(2),$(TOP_DIR)/place/$(1).log) > /dev/null \
	  || { tail -25 $(TOP_DIR)/place/$(1).log; exit 1; }
	@grep -h '^$(1):' $(TOP_DIR)/place/$(1).log || true
endef

TOP_VIEWS = $(BANK_DIR)/views/ktr_bank.lef $(BANK_DIR)/views/ktr_bank_ss.lib

$(eval $(call top_stage,floorplan,flow/ktr_top/floorplan.tcl,$(TOP_DIR)/synth/ktr_top.v $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call top_stage,pdn,flow/ktr_top/pdn.tcl,$(TOP_DIR)/place/floorplan.odb))
$(eval $(call top_stage,scan,flow/ktr_top/scan.tcl,$(TOP_DIR)/place/pdn.odb))
$(eval $(call top_stage,global,flow/ktr_top/place.tcl,$(TOP_DIR)/place/scan.odb $(TOP_SDC) $(BANK_DIR)/place/scan_chains.txt))
$(eval $(call top_stage,detail,flow/ktr_top/detail.tcl,$(TOP_DIR)/place/global.odb $(TOP_SDC)))

$(TOP_DIR)/place/ktr_top.def: $(TOP_DIR)/place/detail.odb
	@test -f $@

place-top: $(TOP_DIR)/place/ktr_top.def

.PHONY: synth-top place-top

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# rtl/ and tb/ hold the frozen design. The patches of eco/ are applied to a
# copy of both, whose design file the ECO's sign-off reads; the routed top
# takes the same change from flow/ktr_top/rtl_eco.tcl.
ECO_DIR     = $(BUILD)/eco
ECO_SOURCE  = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

$(ECO_DIR)/source.key: FORCE $(ECO_PATCHES) design.json
	$(call stamp,$(ECO_PATCHES) design.json $(sort $(shell find rtl tb -type f)),)

$(ECO_DIR)/design.json: $(ECO_DIR)/source.key
	@echo "ECO source: $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); source = sys.argv[1]; \
	  moved = lambda files: [f"{source}/{name}" if name.split("/")[0] in ("rtl", "tb") else name for name in files]; \
	  design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

eco-source: $(ECO_DIR)/design.json

# The changed RTL synthesized as the top is, for the ECO's equivalence.
$(ECO_DIR)/ktr_top/synth/inputs.key: FORCE $(ECO_DIR)/design.json $(TOP_SDC) $(BANK_DIR)/views/ktr_bank_ss.lib
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(TOP_SDC_FILES) $(BANK_DIR)/views/ktr_bank_ss.lib tools/synth.tcl,$(call cell_libs,SS) $(DONT_USE))

$(ECO_DIR)/ktr_top/synth/ktr_top.v: $(ECO_DIR)/ktr_top/synth/inputs.key
	@mkdir -p $(@D)/reports
	@echo "ktr_top synthesis of the ECO source"
	@TOP=ktr_top RTL='$(ECO_TOP_RTL)' SDC=$(TOP_SDC) SDC_DIR=$(SDC_HELPER) \
	  BLACK_BOXES=ktr_bank CELL_LIBS='$(call cell_libs,SS)' \
	  MACRO_LIBS='$(BANK_DIR)/views/ktr_bank_ss.lib' \
	  NETLIST=$@ STAGES=$(@D)/stages REPORTS=$(@D)/reports \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

synth-eco: $(ECO_DIR)/ktr_top/synth/ktr_top.v

.PHONY: eco-source synth-eco

all: place-bank views-bank place-top

.PHONY: all

# ============================================================================
# Continuous integration
# ============================================================================

# Through global placement of the partition, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an untimed bist_mode, an
# illegal macro or an unconnected supply, then equivalence of that netlist
# with the RTL, and the timed-input check on its failing case.
ci-flow: $(BANK_DIR)/place/global.odb
	@$(MAKE) --no-print-directory equiv-bank EQ_STAGE=global
	@$(MAKE) --no-print-directory test-check-timed

# ============================================================================
# Pictures
# ============================================================================

IMAGES = doc/images

# $(1) level.
define picture
$(IMAGES)/$(1)_placed.png: $(BUILD)/$(1)/place/$(1).def flow/lib/picture.tcl
	@mkdir -p $$(@D)
	@echo "$(1) picture"
	@QT_QPA_PLATFORM=offscreen CELL_LEFS='$(CELL_LEFS)' \
	  MACRO_LEFS='$(SRAM_LEF) $(if $(filter ktr_top,$(1)),$(BANK_DIR)/views/ktr_bank.lef)' \
	  DEF=$$< PNG=$$@ openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(eval $(call picture,ktr_bank))
$(eval $(call picture,ktr_top))

# The routed top, with the partitions' abstracts
$(IMAGES)/ktr_top_routed.png: $(TOP_DIR)/final/ktr_top.def flow/lib/routed_picture.tcl
	@mkdir -p $(@D)
	@echo "ktr_top routed picture"
	@QT_QPA_PLATFORM=offscreen CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF) $(TOP_BANK_VIEWS)/ktr_bank.lef' \
	  DEF=$< PNG=$@ openroad -no_splash -exit flow/lib/routed_picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1 \
	  || { tail -5 $(TOP_DIR)/routed_picture.log; exit 1; }

pictures: $(IMAGES)/ktr_bank_placed.png $(IMAGES)/ktr_top_placed.png $(IMAGES)/ktr_top_routed.png

# ============================================================================
# Testbench and layout checks
# ============================================================================

include tb/bench.mk tools/sim.mk scripts/check_floorplan.mk model/model.mk
-include flow/bank.mk flow/top.mk scripts/checks.mk

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT = $(BUILD)/ci

# Bench, design rules, coverage and mutants on the RTL
ci-function:
	signoff run signoff/ktr_top.toml --only lock,design,bench,coverage,mutants -j 12 --out $(CI_OUT)/top-function

# Bench and design rules on the ECO source
ci-eco: eco-source
	signoff run signoff/ktr_top_eco.toml --only design,bench -j 12 --out $(CI_OUT)/eco-function

# Constraints and taps of both placed levels
ci-early: place-bank views-bank place-top
	signoff run signoff/ktr_bank.toml --early $(BANK_DIR)/place/ktr_bank.def --out $(CI_OUT)/bank-early
	signoff run signoff/ktr_top.toml --early $(TOP_DIR)/place/ktr_top.def -D bank_views=$(BANK_DIR)/views \
	  --out $(CI_OUT)/top-early

ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory ci-function ci-eco test-macro-read
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan test-handoff

.PHONY: ci ci-function ci-eco ci-early

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from the RTL to GDS with the sign-off command, the top with
# its functional ECO, then the own checks and the hand-off views, in four
# steps on the machine's 15 cores:
#   1. the partition's whole run beside the top's layout, which needs only
#      the partition's views, and the partition's models of every corner,
#      which the top's run reads;
#   2. the top's whole run, whose levels check reads the partition's
#      report, beside the light own checks that need no top parasitics;
#   3. the top's IR drop under the MBIST load, beside the views that no
#      layout stage needs: the top's SPEF, abstract and timing models;
#   4. flat timing on the top run's parasitics, and the scan views;
# and then the check that every hand-off view is there.
# The top's whole run needs most of the machine's memory: one on run N16
# was stopped by the out-of-memory killer at 15.4 GB with a timing run, two
# layout builds and an IR run beside it. The IR run under the MBIST load
# and the views therefore wait for step 3. Every step runs whatever fails
# before it, and the target fails if any step does: every failure here is
# open work.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-bank finish-top gds-top views-bank-corners synth-eco \
	  SIGNOFF_JOBS=6 THREADS=8 TOP_THREADS=8 || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top signoff-checks \
	  TOP_THREADS=12 CHECK_THREADS=2 || status=1; \
	$(MAKE) --no-print-directory -k -j 2 ir-mbist-top views-top \
	  IR_JOBS=8 THREADS=4 TOP_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory -k flat-timing scan-views FLAT_THREADS=8 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# The own checks of step 2: scan shift, scan statistics, reset and MBIST
# on the routed netlists, the reset check on the ECO source, then the partition's IR drop under the MBIST
# load, whose report the top's run of that load reads in step 3.
ECO_TOP_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(SIM_RTL))

signoff-checks: eco-source
	@status=0; \
	$(MAKE) --no-print-directory -k scan-sim-bank scan-sim-top stats-bank stats-top \
	  reset-check reset-check-routed mbist-gate RESET_RTL='$(ECO_TOP_RTL_FILES)' || status=1; \
	$(MAKE) --no-print-directory ir-mbist-bank IR_JOBS=2 || status=1; \
	exit $$status

.PHONY: signoff signoff-checks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of both levels that the integration notes list, under the
# build folder given. The constraints and the register maps are committed.
handoff_views = \
  $(1)/ktr_top/final/ktr_top.gds $(1)/ktr_bank/final/ktr_bank.gds \
  $(1)/ktr_top/final/views/ktr_top.lef $(1)/ktr_bank/final/views/ktr_bank.lef \
  $(foreach corner,ss tt ff,$(1)/ktr_top/final/views/ktr_top_$(corner).lib) \
  $(foreach corner,ss tt ff,$(1)/ktr_bank/final/views/ktr_bank_$(corner).lib) \
  $(1)/ktr_top/final/ktr_top.v $(1)/ktr_bank/final/ktr_bank.v \
  $(1)/ktr_top/final/ktr_top.rcx.spef \
  $(foreach corner,ss tt ff,$(1)/ktr_bank/final/views/ktr_bank_$(corner).spef) \
  $(1)/ktr_top/final/ktr_top.chains $(1)/ktr_bank/final/ktr_bank.chains

HANDOFF_SOURCES = $(foreach mode,func shift capture mbist,constraints/ktr_top_$(mode).sdc) \
  constraints/ktr_top_clocks.tcl constraints/ktr_top_common.tcl doc/interface.rst
HANDOFF = $(call handoff_views,$(BUILD)) $(HANDOFF_SOURCES)

# Takes the views as they stand and never builds them.
handoff:
	@absent=0; \
	for file in $(HANDOFF); do \
	  if [ ! -e $$file ]; then echo "missing  $$file"; absent=$$((absent + 1)); \
	  elif [ ! -s $$file ]; then echo "empty    $$file"; absent=$$((absent + 1)); \
	  else printf '%-8s %s, %s bytes\n' present $$file $$(stat -L -c %s $$file); fi; \
	done; \
	if [ $$absent -gt 0 ]; then echo "handoff: $$absent of $(words $(HANDOFF)) views missing or empty"; exit 1; fi; \
	echo "handoff: all $(words $(HANDOFF)) views present"

# A build folder whose views all hold a line but for the top's Liberty at
# FF, which is missing, and the partition's netlist, which is empty.
HANDOFF_BAD = $(BUILD)/tests/handoff

test-handoff:
	@rm -rf $(HANDOFF_BAD)
	@for file in $(call handoff_views,$(HANDOFF_BAD)/build); do \
	  mkdir -p $$(dirname $$file); echo view > $$file; done
	@rm $(HANDOFF_BAD)/build/ktr_top/final/views/ktr_top_ff.lib
	@: > $(HANDOFF_BAD)/build/ktr_bank/final/ktr_bank.v
	@if $(MAKE) --no-print-directory handoff BUILD=$(HANDOFF_BAD)/build > $(HANDOFF_BAD)/handoff.log 2>&1; then \
	  echo "handoff passed a missing and an empty view"; exit 1; fi
	@grep -q '^missing  .*/ktr_top/final/views/ktr_top_ff.lib$$' $(HANDOFF_BAD)/handoff.log \
	  && grep -q '^empty    .*/ktr_bank/final/ktr_bank.v$$' $(HANDOFF_BAD)/handoff.log \
	  && grep -q '^handoff: 2 of ' $(HANDOFF_BAD)/handoff.log \
	  || { echo "handoff failed for another reason"; cat $(HANDOFF_BAD)/handoff.log; exit 1; }
	@grep '^missing\|^empty\|^handoff:' $(HANDOFF_BAD)/handoff.log
	@echo "handoff rejects a missing and an empty view, as it must"

.PHONY: handoff test-handoff

# Power and IR drop figures of a run, from its report
power_figures = test -f $(1)/report.json && python3 -c 'import json, sys; \
  figures = json.load(open(sys.argv[1]))["figures"]; \
  print(" ".join(f"{name}={figures[name]:.4g}" for name in sys.argv[2:] if name in figures))' \
  $(1)/report.json ir_drop_pct ir_drop_mv power_mw macro_power_mw

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BANK_DIR) $(TOP_DIR)

.PHONY: ci-flow pictures clean
