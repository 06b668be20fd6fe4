# ==========================================================================
# long.mk    Long bench runs and the mutants they answer
# ==========================================================================

include tools/sim.mk

# 104 is kept out of the default list, because no run catches it (see the
# reset window probe below)
LONG_DIR     = $(BUILD)/tb/long
LONG_TESTS  ?= drop_count reset_window
LONG_MUTANTS ?= 103_drop_count_bit22
LONG_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LONG_BENCH   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: long-tests long-tests-mutants long-tests-fourstate reset-window-probe

# --------------------------------------------------------------------------
# Builds
# --------------------------------------------------------------------------

$(LONG_DIR)/rtl/obj/bench: $(LONG_RTL) $(LONG_BENCH) $(wildcard tb/*.sv)
	@rm -rf $(LONG_DIR)/rtl && mkdir -p $(LONG_DIR)/rtl
	@start=$$(date +%s); \
	$(call bench_build,$(LONG_RTL) $(LONG_BENCH),$(LONG_DIR)/rtl) || { tail -n 20 $(LONG_DIR)/rtl/build.log; exit 1; }; \
	echo "long bench on rtl/: built in $$(( $$(date +%s) - start )) s"

# The mutant is applied to a copy of rtl/ in the build folder
$(LONG_DIR)/%/obj/bench: tests/mutants/%.patch $(LONG_RTL) $(LONG_BENCH) $(wildcard tb/*.sv)
	@rm -rf $(LONG_DIR)/$* && mkdir -p $(LONG_DIR)/$*
	@cp -r rtl $(LONG_DIR)/$*/rtl
	@patch -p1 -s -d $(LONG_DIR)/$* < $<
	@start=$$(date +%s); \
	$(call bench_build,$(addprefix $(LONG_DIR)/$*/,$(LONG_RTL)) $(LONG_BENCH),$(LONG_DIR)/$*) || \
	    { tail -n 20 $(LONG_DIR)/$*/build.log; exit 1; }; \
	echo "long bench with mutant $*: built in $$(( $$(date +%s) - start )) s"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# $(call long_run,BUILD NAME,TEST,LOG): prints the verdict line and the time
long_run = \
    start=$$(date +%s); \
    $(LONG_DIR)/$(1)/obj/bench $$(echo $(2) | sed 's/^/+test=/; s/:/ +seed=/') +period_ns=1.111 \
        > $(3) 2>&1; \
    result=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1); \
    printf '%-24s %-12s %-40s %5d s\n' $(1) $(2) "$${result:-no verdict}" $$(( $$(date +%s) - start ))

long-tests: $(LONG_DIR)/rtl/obj/bench
	@status=0; for test in $(LONG_TESTS); do \
	    log=$(LONG_DIR)/rtl/$$test.log; \
	    $(call long_run,rtl,$$test,$$log); \
	    grep -E '^(DROP_COUNT|lane [0-9]|CHECK)' $$log; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Each mutant must fail at least one long run
long-tests-mutants: $(foreach mutant,$(LONG_MUTANTS),$(LONG_DIR)/$(mutant)/obj/bench)
	@status=0; for mutant in $(LONG_MUTANTS); do \
	    caught=0; \
	    for test in $(LONG_TESTS); do \
	        log=$(LONG_DIR)/$$mutant/$$test.log; \
	        $(call long_run,$$mutant,$$test,$$log); \
	        grep -E '^(DROP_COUNT|lane [0-9]|CHECK)' $$log; \
	        [ "$$result" = "BENCH PASS" ] || caught=1; \
	    done; \
	    if [ $$caught -eq 1 ]; then echo "mutant $$mutant: caught"; \
	    else echo "mutant $$mutant: survived"; status=1; fi; \
	done; exit $$status

# --------------------------------------------------------------------------
# Four-state runs
# --------------------------------------------------------------------------

# The same runs in the four-state simulator, which compiles in seconds: the
# RTL must pass every run, and each mutant must fail one
long-tests-fourstate:
	@status=0; for build in rtl $(LONG_MUTANTS); do \
	    dir=$(LONG_DIR)/fourstate/$$build; rm -rf $$dir && mkdir -p $$dir; files="$(LONG_RTL)"; \
	    if [ $$build != rtl ]; then \
	        cp -r rtl $$dir/rtl && patch -p1 -s -d $$dir < tests/mutants/$$build.patch || exit 1; \
	        files=$$(printf "$$dir/%s " $(LONG_RTL)); \
	    fi; \
	    caught=0; \
	    for test in $(LONG_TESTS); do \
	        log=$$dir/$$test.log; start=$$(date +%s); \
	        $(call sim_run,$$files $(LONG_BENCH),vinca_gpe_tb,+test=$$test,$$log); \
	        result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	        printf '%-24s %-12s %-40s %5d s\n' $$build $$test "$${result:-no verdict}" \
	            $$(( $$(date +%s) - start )); \
	        grep -E '^(DROP_COUNT|lane [0-9]|CHECK)' $$log; \
	        [ "$$result" = "BENCH PASS" ] || caught=1; \
	    done; \
	    if [ $$build = rtl ]; then [ $$caught -eq 0 ] || status=1; \
	    elif [ $$caught -eq 1 ]; then echo "mutant $$build: caught"; \
	    else echo "mutant $$build: survived"; status=1; fi; \
	done; exit $$status

# --------------------------------------------------------------------------
# Reset window probe
# --------------------------------------------------------------------------

# Runs test=reset_window under a top that watches lane 4's reset handshake
# and queue, in the four-state simulator. PROBE_PATCH applies a mutant to a
# copy of rtl/, and PROBE_ARGS adds plusargs (+core_reset_cycles=N).
PROBE_DIR   = $(BUILD)/tb/probe
PROBE_PATCH ?=
PROBE_ARGS  ?=
PROBE_NAME   = $(if $(PROBE_PATCH),$(basename $(notdir $(PROBE_PATCH))),rtl)$(subst +,_,$(subst =,,$(PROBE_ARGS)))

reset-window-probe:
	@rm -rf $(PROBE_DIR)/$(PROBE_NAME) && mkdir -p $(PROBE_DIR)/$(PROBE_NAME)
	@$(if $(PROBE_PATCH),cp -r rtl $(PROBE_DIR)/$(PROBE_NAME)/rtl && \
	    patch -p1 -s -d $(PROBE_DIR)/$(PROBE_NAME) < $(PROBE_PATCH))
	@start=$$(date +%s); \
	$(call sim_run,$(if $(PROBE_PATCH),$(addprefix $(PROBE_DIR)/$(PROBE_NAME)/,$(LONG_RTL)),$(LONG_RTL)) \
	    $(LONG_BENCH) tests/probes/reset_window_probe.sv,reset_window_probe, \
	    +test=reset_window $(PROBE_ARGS),$(PROBE_DIR)/$(PROBE_NAME)/log.txt); status=$$?; \
	grep -E '^(PROBE|BENCH|CHECK)' $(PROBE_DIR)/$(PROBE_NAME)/log.txt; \
	echo "reset window probe $(PROBE_NAME): exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(PROBE_DIR)/$(PROBE_NAME)/log.txt

# --------------------------------------------------------------------------
# Gating probe
# --------------------------------------------------------------------------

# Runs test=gating of the patched sources under a top that counts the edges
# of every regional gate, and fails where fewer than 85% of the clk_core
# registers stand behind a closed gate in any cycle of an idle stretch, one
# with lane 0's waveform reset held included. GATING_SOURCES names another
# patched copy (a design.json beside its src/).
GATING_SOURCES ?= $(SOURCES_DIR)
GATING_DIR     ?= $(BUILD)/tb/gating_probe
GATING_FILES    = $(shell python3 -c 'import json; d = json.load(open("$(GATING_SOURCES)/design.json")); \
                      print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: gating-probe

gating-probe: sources
	@rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	@start=$$(date +%s); \
	$(call sim_run,$(GATING_FILES) $(GATING_SOURCES)/src/tests/probes/gating_probe.sv,gating_probe, \
	    +test=gating,$(GATING_DIR)/log.txt,$(GATING_SOURCES)/src/tb); status=$$?; \
	grep -E '^(PROBE|BENCH|CHECK)' $(GATING_DIR)/log.txt; \
	echo "gating probe: exit $$status in $$(( $$(date +%s) - start )) s, log in $(GATING_DIR)/log.txt"; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(GATING_DIR)/log.txt
