# ============================================================================
# top.mk : ktr_top clock tree, routing, GDS, views and sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The partition views that the late stages time against. The routed ones
# replace the placed ones in this folder once the partition is routed.
TOP_BANK_VIEWS ?= $(BANK_DIR)/final/views
TOP_BANK_GDS   ?= $(BANK_DIR)/final/ktr_bank.gds
TOP_THREADS    ?= 4
EXTRACTOR      ?= openroad

TOP_LATE_FLOW = flow/lib/design.tcl flow/lib/checks.tcl flow/lib/corners.tcl \
                flow/lib/figures.tcl flow/lib/partitions.tcl $(TOP_CAPTURE_SDC) $(TOP_SHIFT_SDC)
TOP_LATE_VIEWS = $(TOP_BANK_VIEWS)/ktr_bank.lef $(TOP_BANK_VIEWS)/ktr_bank_ss.lib \
                 $(TOP_BANK_VIEWS)/ktr_bank_ff.lib
TOP_LATE_LIBS = $(CELL_LEFS) $(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE)

top_late_env = $(top_env) CELL_LIBS='$(call cell_libs,SS)' FAST_LIBS='$(call cell_libs,FF)' \
  MACRO_LEFS='$(TOP_BANK_VIEWS)/ktr_bank.lef' MACRO_LIBS='$(TOP_BANK_VIEWS)/ktr_bank_ss.lib' \
  FAST_MACRO_LIBS='$(TOP_BANK_VIEWS)/ktr_bank_ff.lib' NETLIST=$(TOP_DIR)/synth/ktr_top.v

# The top with the functional ECO, in a whole run by default;
# TOP_SIGNOFF_ONLY narrows it to some checks, such as
# slack,electrical,clocks,routing,placement,grid between layouts.
TOP_SIGNOFF       = signoff/ktr_top_eco.toml
TOP_SIGNOFF_ONLY ?=
TOP_SIGNOFF_OUT  ?=

# ----------------------------------------------------------------------------
# Stages behind placement
# ----------------------------------------------------------------------------

# $(1) stage, $(2) script, $(3) folder, $(4) input database, $(5) other
# inputs. Each stage reads the database of the one before and saves its own,
# and waits for the routed partition's views.
define top_late_stage
$(TOP_DIR)/$(3)/$(1).key: FORCE $(4) $(5) $(TOP_LATE_VIEWS)
	$$(call stamp,$(4) $(5) $(2) $(TOP_LATE_FLOW) $(TOP_LATE_VIEWS),$(TOP_LATE_LIBS))

$(TOP_DIR)/$(3)/$(1).odb: $(TOP_DIR)/$(3)/$(1).key
	@mkdir -p $$(@D)
	@echo "ktr_top $(1)"
	@$(top_late_env) STAGE_DIR=$(TOP_DIR)/$(3) INPUT_DB=$(4) PARASITICS=$(basename $(4)).rcx.spef MARKERS=$$(MARKERS) \
	  SLEW_PINS=$(basename $(4)).slew.txt \
	  $$(call LAYOUT,$(2),$(TOP_DIR)/$(3)/$(1).log) > /dev/null \
	  || { tail -25 $(TOP_DIR)/$(3)/$(1).log; exit 1; }
	@grep -h '^\($(1)\|clock\|route\|eco\|finish\):' $(TOP_DIR)/$(3)/$(1).log || true
endef

$(eval $(call top_late_stage,cts,flow/ktr_top/cts.tcl,cts,$(TOP_DIR)/place/detail.odb,$(TOP_SDC) $(TOP_SDC_FILES) flow/lib/skew.tcl))
$(eval $(call top_late_stage,route,flow/ktr_top/route.tcl,route,$(TOP_DIR)/cts/cts.odb,$(TOP_SDC) $(TOP_SDC_FILES)))
# Two ECO rounds, each on the parasitics of the database before it as
# sign-off's extractor gives them. The second repairs what the first left
# on its estimated wires, and changes nothing where nothing misses.
$(eval $(call top_late_stage,eco,flow/ktr_top/eco.tcl,eco,$(TOP_DIR)/route/route.odb,$(TOP_SDC) $(TOP_SDC_FILES) flow/lib/scenes.tcl flow/lib/skew.tcl $(TOP_DIR)/route/route.rcx.spef))
$(eval $(call top_late_stage,eco,flow/ktr_top/eco.tcl,eco2,$(TOP_DIR)/eco/eco.odb,$(TOP_SDC) $(TOP_SDC_FILES) flow/lib/scenes.tcl flow/lib/skew.tcl $(TOP_DIR)/eco/eco.rcx.spef))

# The nets of router markers that the second round left are routed again
# without their rules.
$(eval $(call top_late_stage,reroute,flow/ktr_top/reroute.tcl,eco2,$(TOP_DIR)/eco2/eco.odb,$(TOP_DIR)/eco2/eco.drc.rpt))
$(TOP_DIR)/eco2/reroute.odb: MARKERS = $(TOP_DIR)/eco2/eco.drc.rpt

# The last violations on sign-off's extraction: cells on paths short of
# setup go to a faster flavour, endpoints short of hold get a delay cell,
# drivers of partition pins over the slew limit are sized up, and the nets
# of new and sized cells are routed again.
$(eval $(call top_late_stage,last,flow/ktr_top/last.tcl,eco2,$(TOP_DIR)/eco2/reroute.odb,$(TOP_SDC) $(TOP_SDC_FILES) flow/lib/scenes.tcl $(TOP_DIR)/eco2/reroute.rcx.spef $(TOP_DIR)/eco2/reroute.slew.txt))

# The BIST toggle clear of eco/bist_toggle_clear.patch, patched into the
# last ECO step's database of the layout built from the frozen RTL
# (rtl_eco.tcl). Fill and the hand-off files then come from the finishing
# stage.
$(eval $(call top_late_stage,rtl_eco,flow/ktr_top/rtl_eco.tcl,eco3,$(TOP_DIR)/eco2/last.odb,))

rtl-eco-top: $(TOP_DIR)/eco3/rtl_eco.odb

$(TOP_DIR)/eco2/last.def: $(TOP_DIR)/eco2/last.odb
	@test -f $@

# Fill goes on the database of the functional ECO. TOP_FINISH_FROM names
# another, such as the last ECO step's, for the frozen design alone.
TOP_FINISH_FROM ?= $(TOP_DIR)/eco3/rtl_eco.odb

$(eval $(call top_late_stage,ktr_top,flow/ktr_top/finish.tcl,final,$(TOP_FINISH_FROM),flow/lib/scenes.tcl))

# The layout tool takes the thread count from THREADS.
$(TOP_DIR)/cts/cts.odb $(TOP_DIR)/route/route.odb $(TOP_DIR)/eco/eco.odb \
  $(TOP_DIR)/eco2/eco.odb $(TOP_DIR)/eco2/reroute.odb $(TOP_DIR)/eco2/last.odb \
  $(TOP_DIR)/eco3/rtl_eco.odb $(TOP_DIR)/final/ktr_top.odb: THREADS = $(TOP_THREADS)

$(TOP_DIR)/final/ktr_top.def: $(TOP_DIR)/final/ktr_top.odb
	@test -f $@

$(TOP_DIR)/route/route.def: $(TOP_DIR)/route/route.odb
	@test -f $@

$(TOP_DIR)/eco/eco.def: $(TOP_DIR)/eco/eco.odb
	@test -f $@

$(TOP_DIR)/eco2/eco.drc.rpt: $(TOP_DIR)/eco2/eco.odb
	@test -f $@

$(TOP_DIR)/eco2/reroute.def: $(TOP_DIR)/eco2/reroute.odb
	@test -f $@

# Parasitics of a routed DEF from sign-off's extractor; see extract.tcl.
# The date line is blanked: the rule runs again whenever a new checkout
# makes the scripts newer, and a dated SPEF then reran every ECO stage
# that hashes it, for the same layout.
$(TOP_DIR)/%.rcx.spef: $(TOP_DIR)/%.def flow/lib/extract.tcl $(TOP_BANK_VIEWS)/ktr_bank.lef
	@echo "ktr_top extraction of $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_BANK_VIEWS)/ktr_bank.lef' \
	  DEF=$< SPEF=$@ $(EXTRACTOR) -threads $(TOP_THREADS) -no_splash -exit flow/lib/extract.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@sed -i '/^\*DATE /s/.*/*DATE ""/' $@

# Instance pins within 20 ps of their slew limit on the open timer, which
# sign-off uses, from a routed DEF and its parasitics (slew_check.tcl).
$(TOP_DIR)/%.slew.txt: $(TOP_DIR)/%.def $(TOP_DIR)/%.rcx.spef flow/lib/slew_check.tcl \
    $(TOP_SDC) $(TOP_SDC_FILES) $(TOP_BANK_VIEWS)/ktr_bank.lef $(TOP_BANK_VIEWS)/ktr_bank_ss.lib
	@echo "ktr_top slew check of $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_BANK_VIEWS)/ktr_bank.lef' \
	  CELL_LIBS='$(call cell_libs,SS)' MACRO_LIBS='$(TOP_BANK_VIEWS)/ktr_bank_ss.lib' SDC=$(TOP_SDC) \
	  DEF=$< SPEF=$(TOP_DIR)/$*.rcx.spef SLEW_PINS=$@ \
	  openroad -threads $(TOP_THREADS) -no_splash -exit flow/lib/slew_check.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
	@grep -h '^slew check:' $(basename $@).log

cts-top: $(TOP_DIR)/cts/cts.odb
route-top: $(TOP_DIR)/route/route.odb
eco-top: $(TOP_DIR)/eco2/reroute.odb
finish-top: $(TOP_DIR)/final/ktr_top.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The partitions are merged from their own GDS. The streamer finds its LEFs
# relative to the DEF, so the technology file is written beside it.
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LYT      = $(TOP_DIR)/final/ktr_top.lyt

$(TOP_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(TOP_BANK_VIEWS)/ktr_bank.lef --reference-dir $(@D)

$(TOP_DIR)/final/ktr_top.gds: $(TOP_DIR)/final/ktr_top.def $(TOP_LYT) $(TOP_BANK_GDS)
	@echo "ktr_top GDS"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ktr_top \
	  -rd in_def=$< -rd in_files='$(TOP_CELL_GDS) $(TOP_BANK_GDS)' -rd seal_file= \
	  -rd config_file= -rd out_file=$@ -rd tech_file=$(TOP_LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_DIR)/final/gds.log 2>&1 || { tail -20 $(TOP_DIR)/final/gds.log; exit 1; }

gds-top: $(TOP_DIR)/final/ktr_top.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The abstract and a timing model of each corner, one corner a session, in
# the functional mode on the parasitics of sign-off's extractor, with the
# partitions' models of that corner. TOP_VIEW_DB with an empty
# TOP_VIEW_SPEF writes them for another database on estimated wires, such
# as the placed top (views-top-placed).
TOP_VIEW_DB   ?= $(TOP_DIR)/final/ktr_top.odb
TOP_VIEW_SPEF ?= $(TOP_DIR)/final/ktr_top.rcx.spef
TOP_VIEW_DIR  ?= $(TOP_DIR)/final/views
TOP_VIEW_SDC  ?= $(TOP_SDC)

# $(1) corner in lower case, $(2) the kit's corner name.
define top_view
$(TOP_VIEW_DIR)/$(1).key: FORCE $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(TOP_BANK_VIEWS)/ktr_bank.lef \
    $(TOP_BANK_VIEWS)/ktr_bank_$(1).lib $(TOP_VIEW_SDC)
	$$(call stamp,$(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(TOP_BANK_VIEWS)/ktr_bank.lef $(TOP_BANK_VIEWS)/ktr_bank_$(1).lib \
	  $(TOP_VIEW_SDC) $(TOP_SDC_FILES) flow/ktr_top/views.tcl flow/lib/design.tcl,$(call cell_libs,$(2)))

$(TOP_VIEW_DIR)/ktr_top_$(1).lib: $(TOP_VIEW_DIR)/$(1).key
	@echo "ktr_top view $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_BANK_VIEWS)/ktr_bank.lef' \
	  CELL_LIBS='$(call cell_libs,$(2))' MACRO_LIBS='$(TOP_BANK_VIEWS)/ktr_bank_$(1).lib' DONT_USE='$(DONT_USE)' \
	  SDC=$(TOP_VIEW_SDC) INPUT_DB=$(TOP_VIEW_DB) PARASITICS=$(TOP_VIEW_SPEF) CORNER=$(1) VIEW_DIR=$(TOP_VIEW_DIR) \
	  $$(call LAYOUT,flow/ktr_top/views.tcl,$(TOP_VIEW_DIR)/$(1).log) > /dev/null \
	  || { tail -25 $(TOP_VIEW_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep -h '^views:' $(TOP_VIEW_DIR)/$(1).log

$(TOP_VIEW_DIR)/ktr_top_$(1).lib: THREADS = $(TOP_THREADS)
endef

$(eval $(call top_view,ss,SS))
$(eval $(call top_view,tt,TT))
$(eval $(call top_view,ff,FF))

$(TOP_VIEW_DIR)/ktr_top.lef: $(TOP_VIEW_DIR)/ktr_top_ss.lib
	@test -f $@

views-top: $(TOP_VIEW_DIR)/ktr_top.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/ktr_top_$(corner).lib)

# The same views of the placed top, with the placed partition's.
views-top-placed:
	@$(MAKE) --no-print-directory views-top TOP_VIEW_DB=$(TOP_DIR)/place/detail.odb TOP_VIEW_SPEF= \
	  TOP_VIEW_DIR=$(TOP_DIR)/place/views TOP_BANK_VIEWS=$(BANK_DIR)/views

spef-top: $(TOP_DIR)/final/ktr_top.rcx.spef

# ----------------------------------------------------------------------------
# Scan-chain definitions
# ----------------------------------------------------------------------------

# Order, length and inversion of every chain, traced from each level's
# final DEF. The top counts each partition with its own chain of the same
# number.
SCAN_TRACE = openroad -no_splash -no_init -exit scripts/scan_chains.tcl

$(BANK_DIR)/final/ktr_bank.chains: $(BANK_DIR)/final/ktr_bank.def scripts/scan_chains.tcl
	@echo "ktr_bank scan-chain definition"
	@DEF=$< CHAINS=$@ CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(SRAM_LEF)' \
	  $(SCAN_TRACE) > $(@D)/chains.log 2>&1 || { grep -v '^\[INFO' $(@D)/chains.log; rm -f $@; exit 1; }
	@grep '^scan chains' $(@D)/chains.log

$(TOP_DIR)/final/ktr_top.chains: $(TOP_DIR)/final/ktr_top.def $(BANK_DIR)/final/ktr_bank.chains \
    scripts/scan_chains.tcl
	@echo "ktr_top scan-chain definition"
	@DEF=$< CHAINS=$@ PARTITION_CHAINS=$(BANK_DIR)/final/ktr_bank.chains CELL_LEFS='$(CELL_LEFS)' \
	  MACRO_LEFS='$(TOP_BANK_VIEWS)/ktr_bank.lef' \
	  $(SCAN_TRACE) > $(@D)/chains.log 2>&1 || { grep -v '^\[INFO' $(@D)/chains.log; rm -f $@; exit 1; }
	@grep '^scan chains' $(@D)/chains.log

scan-views: $(BANK_DIR)/final/ktr_bank.chains $(TOP_DIR)/final/ktr_top.chains

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A whole run of the top needs most of the machine's memory, so it never
# runs beside another whole run.
signoff-top: $(TOP_DIR)/final/ktr_top.def $(TOP_DIR)/final/ktr_top.gds $(TOP_DIR)/eco2/last.def \
  $(ECO_DIR)/ktr_top/synth/ktr_top.v $(TOP_BANK_VIEWS)/ktr_bank.lef \
  $(foreach corner,ss tt ff,$(TOP_BANK_VIEWS)/ktr_bank_$(corner).lib)
	signoff run $(TOP_SIGNOFF) -j $(TOP_THREADS) -D bank_views=$(TOP_BANK_VIEWS) \
	  $(if $(TOP_SIGNOFF_ONLY),--only $(TOP_SIGNOFF_ONLY)) $(if $(TOP_SIGNOFF_OUT),--out $(TOP_SIGNOFF_OUT))

# ----------------------------------------------------------------------------
# IR drop under both loads
# ----------------------------------------------------------------------------

# Each partition counts with the power of its own run under the same load,
# so the partition's run of that load must exist on the GDS merged here.
# These targets judge the routed top as it stands and never rebuild it.
TOP_MBIST_SIGNOFF = signoff/ktr_top_eco_mbist_load.toml
TOP_IR_OUT        = $(BUILD)/signoff-ir-top
TOP_IR_MBIST_OUT  = $(BUILD)/signoff-ir-mbist-top

ir-top:
	@test -f $(TOP_DIR)/final/ktr_top.def || { echo "ir-top: no routed top"; exit 1; }
	@signoff run $(TOP_SIGNOFF) -D bank_views=$(TOP_BANK_VIEWS) --only power,ir -j $(IR_JOBS) \
	  --out $(TOP_IR_OUT); \
	  status=$$?; $(call power_figures,$(TOP_IR_OUT)); exit $$status

ir-mbist-top:
	@test -f $(TOP_DIR)/final/ktr_top.def || { echo "ir-mbist-top: no routed top"; exit 1; }
	@test -f $(BANK_IR_MBIST_OUT)/report.json || { echo "ir-mbist-top: run make ir-mbist-bank first"; exit 1; }
	@signoff run $(TOP_MBIST_SIGNOFF) -D workload=test=mbist -D bank_report=$(BANK_IR_MBIST_OUT)/report.json \
	  -D bank_views=$(TOP_BANK_VIEWS) --only power,ir -j $(IR_JOBS) --out $(TOP_IR_MBIST_OUT); \
	  status=$$?; $(call power_figures,$(TOP_IR_MBIST_OUT)); exit $$status

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------

# Route length, pin arrival and slack at SS of each partition's worst path
# out and in, on the parasitics of a sign-off run of the top, for the
# partition budgets of the constraints document.
TOP_SPEF_DIR ?= $(BUILD)/signoff/ktr_top/parasitics

boundary-top:
	@test -f $(TOP_SPEF_DIR)/SS.spef || { echo "boundary-top: no $(TOP_SPEF_DIR)/SS.spef"; exit 1; }
	@$(top_late_env) INPUT_DB=$(TOP_DIR)/final/ktr_top.odb PARASITICS=$(TOP_SPEF_DIR)/SS.spef \
	  REPORT=$(TOP_DIR)/final/boundary.rpt $(call LAYOUT,scripts/boundary_paths.tcl,$(TOP_DIR)/final/boundary.log) \
	  > /dev/null || { tail -5 $(TOP_DIR)/final/boundary.log; exit 1; }
	@cat $(TOP_DIR)/final/boundary.rpt

.PHONY: cts-top route-top eco-top rtl-eco-top finish-top gds-top views-top views-top-placed spef-top scan-views signoff-top ir-top ir-mbist-top boundary-top
