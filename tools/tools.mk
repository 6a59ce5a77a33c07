# ============================================================================
# tools.mk : tool invocations for synthesis, layout and equivalence
# ============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL  ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Runs tools/synth.tcl; the caller sets TOP, RTL, SDC, CELL_LIBS, MACRO_LIBS,
# BLACK_BOXES, NETLIST, STAGES and REPORTS in the environment.
SYNTHESIZE = THREADS=$(THREADS) DONT_USE='$(DONT_USE)' \
  $(SYNTH_TOOL) tools/synth.tcl

# The line of a synthesis log with the cell count and the timing estimate.
SYNTH_SUMMARY = grep -h '\[FLOW-040\]'

# Equivalence reference of the RTL: $(1) top, $(2) output, $(3) ports that
# the netlist lacks, $(4) black boxes, $(5) Liberty files, $(6) RTL.
REFERENCE = $(SYNTH_TOOL) ref --top $(1) -o $(2) \
  $(foreach port,$(3),--remove-port $(port)) \
  $(foreach box,$(4),--blackbox $(box)) \
  $(foreach lib,$(5),--lib $(lib)) $(6)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Runs one layout script: $(1) script, $(2) log file.
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -log $(2) -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proves a layout netlist against the RTL reference: $(1) job folder, which
# tools/eqcheck_job.sh fills. The checker refuses paths through symbolic
# links, so it runs in the real folder.
EQUIVALENCE = cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml

EQUIV_SCRIPT  = tools/eqcheck_job.sh
EQUIV_JOB     = sh $(EQUIV_SCRIPT)
EQUIV_VERDICT = grep -o 'Verdict: [A-Z]*'

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
