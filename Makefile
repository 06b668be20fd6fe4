# ==========================================================================
# Makefile    Build, test and sign-off targets of Vinca-GPE
# ==========================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4

export BUILD THREADS

# --------------------------------------------------------------------------
# Tools and stage rules
# --------------------------------------------------------------------------

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: test lock function early early-lane early-top signoff own-checks clean

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The items run side by side in the order that mk/ci.mk gives, and every
# item runs even after another has failed, so that the summary is whole.
test:
	@rm -rf $(BUILD)/ci/items
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-items || status=1; \
	$(MAKE) --no-print-directory ci-summary || status=1; \
	exit $$status

lock:
	signoff lock

function:
	signoff run signoff/vinca_gpe.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/ci/vinca_gpe.function

early: early-lane early-top

early-lane: place-lane
	signoff run signoff/gpe_lane.toml --early $(BUILD)/gpe_lane/place/gpe_lane.def -j $(THREADS) --out $(BUILD)/ci/gpe_lane.early

early-top: synth-top
	signoff run signoff/vinca_gpe.toml --early $(BUILD)/vinca_gpe/synth/vinca_gpe.v -j $(THREADS) --out $(BUILD)/ci/vinca_gpe.early

# --------------------------------------------------------------------------
# Sign-off of every level
# --------------------------------------------------------------------------

# The lane is judged first, because each top's levels check reads the
# lane's verdict on the same GDS and failed when the lane and the top ran
# side by side. The three released tops then run side by side, each on a
# third of the cores, since none reads another's run; a top's run holds
# about 12 GB while its benches compile. The release 1.3 top runs last, on
# all the cores, once the other three have ended: at a quarter of the cores
# beside them its checks ran one long job at a time and had not ended after
# three hours (release-1.3-1). The ECO's synthesis is a prerequisite,
# because the release 1.3 top's equivalence and size checks read the
# resynthesized netlist, which its layout stages do not need. The project's
# own checks follow on every top even where a sign-off run fails, and the
# target fails if any of them did. SIGNOFF_FLAGS passes --record or
# --release to every run.
SIGNOFF_LOGS  = $(BUILD)/signoff_logs
SIGNOFF_FLAGS ?=
RELEASED_TOPS = vinca_gpe vinca_gpe_eco vinca_gpe_rev2
LAST_TOP      = vinca_gpe_rev2_eco
TOP_LEVELS    = $(RELEASED_TOPS) $(LAST_TOP)
TOP_THREADS   = $(shell echo $$(( $(THREADS) >= 3 ? $(THREADS) / 3 : 1 )))

signoff_run = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1

signoff: final-lane final-top eco-final final-rev2 eco13-synth eco13-final
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call signoff_run,gpe_lane,$(THREADS)) || status=1; \
	tail -n 30 $(SIGNOFF_LOGS)/gpe_lane.log; \
	for level in $(RELEASED_TOPS); do \
	    { $(call signoff_run,$$level,$(TOP_THREADS)); echo $$? > $(SIGNOFF_LOGS)/$$level.status; } & \
	    sleep 60; \
	done; \
	wait; \
	$(call signoff_run,$(LAST_TOP),$(THREADS)); echo $$? > $(SIGNOFF_LOGS)/$(LAST_TOP).status; \
	for level in $(TOP_LEVELS); do \
	    test "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 || status=1; \
	    tail -n 30 $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	$(MAKE) -k own-checks own-checks-eco own-checks-rev2 own-checks-rev2eco || status=1; \
	exit $$status

# The project's own checks of what the sign-off command does not measure,
# on the routed layouts
own-checks: equiv-lane equiv-top xcheck scan-sim-lane scan-sim-top floorplan-check \
            floorplan-check-top flat-timing power-sources-check
	$(MAKE) trunk-report TRUNK_TOP_DB=$(BUILD)/vinca_gpe/final/vinca_gpe.odb TRUNK_RUN=signoff

clean:
	rm -rf $(BUILD)/*
