# ============================================================================
# sim.mk : four-state testbench runs and reset check in Poppy
# ============================================================================

SIM_TOOL      ?= poppy
SIM_DIR       ?= $(BUILD)/bench-poppy
SIM_THREADS   ?= 2

# Same sources and runs as tb/bench.mk. Every run starts from X, which is
# the four-state form of the random start.
SIM_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_SOURCES   := $(sort $(wildcard tb/models/*.sv)) tb/ktr_aes_pkg.sv tb/ktr_scoreboard_pkg.sv \
                 tb/ktr_axi_if.sv tb/ktr_tap_if.sv tb/ktr_tb.sv

bench-poppy:
	@mkdir -p $(SIM_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  $(SIM_TOOL) sim $(SIM_RTL) $(SIM_SOURCES) --top ktr_tb --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$plusargs +period_ns=1 \
	    > $(SIM_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- \|warning' $(SIM_DIR)/logs/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/logs/$$name.log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-40s %s\n' $$name $$result; \
	done < $(SIM_DIR)/runs.txt; \
	echo "bench-poppy: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: bench-poppy

# ----------------------------------------------------------------------------
# Gate-level checks
# ----------------------------------------------------------------------------

# Runs a bench of the reset check or of scripts/checks.mk from X, without
# timing: $(1) sources and options, $(2) top module, $(3) work folder. Exits
# 1 on $error or $fatal.
GATE_SIM = $(SIM_TOOL) sim $(1) -nospecify --top $(2) --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --cache $(3)/cache

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The RTL by default. NETLIST names a top netlist and the partition netlist,
# which then run on the kit's cell models from scripts/checks.mk.
RESET_DIR    ?= $(BUILD)/checks/reset
RESET_RTL    ?= $(SIM_RTL)
RESET_MODELS ?= $(BUILD)/checks/cells/asap7_cells.v
RESET_NAME   ?= $(if $(NETLIST),netlist,rtl)
NETLIST      ?=

reset_sources = $(if $(NETLIST), \
  $(RESET_MODELS) tb/models/fakeram_256x128.sv $(NETLIST), \
  $(RESET_RTL) $(sort $(wildcard tb/models/*.sv)))

reset-check: $(if $(NETLIST),$(RESET_MODELS))
	@mkdir -p $(RESET_DIR)/$(RESET_NAME)
	@echo "reset check on the $(RESET_NAME)"
	@$(call GATE_SIM,$(reset_sources) tests/reset_check_tb.sv,reset_check_tb,$(RESET_DIR)/$(RESET_NAME)) \
	  > $(RESET_DIR)/$(RESET_NAME).log 2>&1 \
	  || { grep -v '^- ' $(RESET_DIR)/$(RESET_NAME).log | tail -25; exit 1; }
	@grep '^reset check\|RESET CHECK' $(RESET_DIR)/$(RESET_NAME).log

# A copy of the RTL without the reset of the write response valid must fail,
# and for axi_bvalid.
RESET_BAD_DIR = $(RESET_DIR)/bad_rtl_source

test-reset-check:
	@sh tests/cases/reset_check_bad_rtl.sh $(RESET_BAD_DIR) $(SIM_RTL)
	@if $(MAKE) --no-print-directory reset-check RESET_NAME=bad_rtl \
	  RESET_RTL='$(addprefix $(RESET_BAD_DIR)/,$(SIM_RTL))' > $(RESET_DIR)/test.log 2>&1; then \
	  echo "reset-check passed the RTL without the b_valid_q reset"; exit 1; fi
	@grep -q 'axi_bvalid is x' $(RESET_DIR)/bad_rtl.log \
	  || { echo "reset-check failed the bad RTL for another reason"; tail -20 $(RESET_DIR)/bad_rtl.log; exit 1; }
	@grep -m1 'axi_bvalid is x' $(RESET_DIR)/bad_rtl.log
	@echo "reset-check rejects the RTL without the b_valid_q reset, as it must"

.PHONY: reset-check test-reset-check
