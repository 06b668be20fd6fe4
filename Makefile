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

# mk/eco.mk, mk/rev2.mk, mk/rev2eco.mk, mk/rev2eco_checks.mk and
# mk/causes.mk build and check the ECO tops and the earlier top layouts of
# releases 1.1 to 1.3, which the current layout replaces. They are not
# included, and run at commit 1c2d10c (tag v1.3).
MAKE_INCLUDES = sources flow clock checks checks_flat clock_pairing hold spares trunk \
                power_sources handoff faults long model ci

include tools/tools.mk
include $(addprefix mk/,$(addsuffix .mk,$(MAKE_INCLUDES)))

.PHONY: test lock function early early-lane early-top signoff own-checks clean

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The items run side by side in the order that mk/ci.mk gives, and every
# item runs even after another has failed, so that the summary is whole.
# The patched sources are written first, since the items read them side by
# side.
test:
	@rm -rf $(BUILD)/ci/items
	@status=0; \
	$(MAKE) --no-print-directory sources || status=1; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-items || status=1; \
	$(MAKE) --no-print-directory ci-summary || status=1; \
	exit $$status

lock:
	signoff lock

function: sources
	signoff run signoff/vinca_gpe.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/ci/vinca_gpe.function

early: early-lane early-top

early-lane: place-lane
	signoff run signoff/gpe_lane.toml --early $(BUILD)/gpe_lane/place/gpe_lane.def -j $(THREADS) --out $(BUILD)/ci/gpe_lane.early

early-top: synth-top
	signoff run signoff/vinca_gpe.toml --early $(BUILD)/vinca_gpe/synth/vinca_gpe.v -j $(THREADS) --out $(BUILD)/ci/vinca_gpe.early

# --------------------------------------------------------------------------
# Sign-off of every level
# --------------------------------------------------------------------------

# The lane is judged first, because the top's levels check reads the
# lane's verdict on the same GDS and failed when the two ran side by side.
# The project's own checks follow even where a sign-off run fails, and the
# target fails if any of them did. SIGNOFF_FLAGS passes --record or
# --release to both runs.
SIGNOFF_LOGS  = $(BUILD)/signoff_logs
SIGNOFF_FLAGS ?=

signoff_run = signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1

signoff: final-lane final-top
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in gpe_lane vinca_gpe; do \
	    $(call signoff_run,$$level) || status=1; \
	    tail -n 30 $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The project's own checks of what the sign-off command does not measure,
# on the routed layouts and the sign-off runs
own-checks: equiv-lane equiv-top xcheck scan-sim-lane scan-sim-top floorplan-check \
            floorplan-check-top flat-timing power-sources-check spare-check hold-report \
            clock-pairing
	$(MAKE) trunk-report TRUNK_TOP_DB=$(BUILD)/vinca_gpe/final/vinca_gpe.odb TRUNK_RUN=signoff

clean:
	rm -rf $(BUILD)/*
