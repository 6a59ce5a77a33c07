# ============================================================================
# sim.mk : four-state runs of the testbench in Poppy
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
