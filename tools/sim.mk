# ==========================================================================
# sim.mk    Simulator commands of the testbench runs
# ==========================================================================

# Usable alone (make -f tools/sim.mk bench) or included by the Makefile.
SIM_TOOL    ?= poppy
THREADS     ?= 4
BENCH_DIR   ?= build/tb/bench
BENCH_TESTS ?= workload random:1 ordering errors loads backpressure reset_core \
               reset_cfg reset_wg reset_random:2 gating
BENCH_FILES  = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                   print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench bench-fourstate

# --------------------------------------------------------------------------
# Two-state build, as sign-off runs the bench
# --------------------------------------------------------------------------

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) $(wildcard tb/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module vinca_gpe_tb -Itb -Mdir $(BENCH_DIR)/obj -o bench -j $(THREADS) \
	    $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

bench: $(BENCH_DIR)/obj/bench
	@status=0; for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/$$test.log; \
	    $(BENCH_DIR)/obj/bench $$(echo $$test | sed 's/^/+test=/; s/:/ +seed=/') +period_ns=1.111 \
	        > $$log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    printf '%-16s %s\n' $$test "$${result:-no verdict}"; \
	    case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# --------------------------------------------------------------------------
# Four-state runs
# --------------------------------------------------------------------------

bench-fourstate:
	mkdir -p $(BENCH_DIR)
	@status=0; for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/$$test.fourstate.log; \
	    $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(THREADS) -Itb $(BENCH_FILES) \
	        --top vinca_gpe_tb $$(echo $$test | sed 's/^/+test=/; s/:/ +seed=/') \
	        +period_ns=1.111 > $$log 2>&1 || status=1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    printf '%-16s %s\n' $$test "$${result:-no verdict}"; \
	    case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status
