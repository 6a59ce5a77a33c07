# ============================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# ============================================================================

BUILD         ?= build
BENCH_DIR     ?= $(BUILD)/bench
BENCH_THREADS ?= 2
BENCH_PERIOD  ?= 1

# The RTL and the runs are the ones that design.json gives sign-off
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS  := $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := tb/ktr_aes_pkg.sv tb/ktr_scoreboard_pkg.sv tb/ktr_axi_if.sv tb/ktr_tap_if.sv \
                 tb/ktr_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/obj/Vktr_tb

# Sign-off builds with unique initial values, so that a run can ask for a
# random start state with +verilator+rand+reset+2
BENCH_VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                 -j $(BENCH_THREADS) --top-module ktr_tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VFLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run per plusargs entry, named as sign-off names it. A run passes when
# its last line is BENCH PASS.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@rm -f $(BENCH_DIR)/logs/test=*.log
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$$name.log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-40s %-5s %6.1f s\n' $$name $$result $$seconds; \
	done < $(BENCH_DIR)/runs.txt; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/*.log; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# 65535 commands in flight on one slot take about 2 M cycles, far beyond the
# sign-off budget, so the count limit has a run of its own
bench-count: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_BINARY) +test=errors +count_limit +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/logs/count_limit.log 2>&1; \
	tail -3 $(BENCH_DIR)/logs/count_limit.log; \
	grep -v '^- ' $(BENCH_DIR)/logs/count_limit.log | tail -1 | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Failing case of the macro read check
# ----------------------------------------------------------------------------

# A copy of the RTL whose macros are enabled in every cycle outside reset
# must fail the streams run on a read of an unwritten word
BENCH_BAD_DIR := $(BENCH_DIR)/enable_stuck

test-macro-read:
	@sh tests/cases/read_pipe_enable_stuck.sh $(BENCH_BAD_DIR)/rtl $(BENCH_RTL)
	@verilator $(BENCH_VFLAGS) --Mdir $(BENCH_BAD_DIR)/obj $(addprefix $(BENCH_BAD_DIR)/rtl/,$(BENCH_RTL)) \
	  $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BAD_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BAD_DIR)/build.log; exit 1; }
	@if $(BENCH_BAD_DIR)/obj/Vktr_tb +test=streams +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD_DIR)/run.log 2>&1 \
	  && [ "$$(grep -v '^- ' $(BENCH_BAD_DIR)/run.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "the bench passed the RTL whose macros are always enabled"; exit 1; fi
	@grep -m1 'which was never written' $(BENCH_BAD_DIR)/run.log \
	  || { echo "the bench failed the bad RTL for another reason"; tail -20 $(BENCH_BAD_DIR)/run.log; exit 1; }
	@echo "the macro model rejects the RTL whose macros are always enabled, as it must"

.PHONY: bench bench-build bench-count test-macro-read
