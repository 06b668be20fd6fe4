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

# $(call bench_build,FILES,FOLDER): FOLDER/obj/bench, log in FOLDER/build.log
bench_build = \
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module vinca_gpe_tb -Itb -Mdir $(2)/obj -o bench -j $(THREADS) \
        $(1) > $(2)/build.log 2>&1

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) $(wildcard tb/*.sv)
	mkdir -p $(BENCH_DIR)
	$(call bench_build,$(BENCH_FILES),$(BENCH_DIR))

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

# $(call sim_run,FILES,TOP,PLUSARGS,LOG[,INCLUDE]): compile and run in one
# step, with the bench's include folder tb/ unless INCLUDE names another
sim_run = \
    $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(THREADS) -I$(or $(5),tb) $(1) --top $(2) $(3) \
        +period_ns=1.111 > $(4) 2>&1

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
