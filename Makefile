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

.PHONY: test lock function early signoff own-checks clean

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

test: lock function ci-flow early floorplan-check equiv-lane xcheck scan-sim-lane

lock:
	signoff lock

function:
	signoff run signoff/vinca_gpe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/vinca_gpe.function

early: synth-top place-lane
	signoff run signoff/gpe_lane.toml --early $(BUILD)/gpe_lane/place/gpe_lane.def -j $(THREADS) --out $(BUILD)/ci/gpe_lane.early
	signoff run signoff/vinca_gpe.toml --early $(BUILD)/vinca_gpe/synth/vinca_gpe.v -j $(THREADS) --out $(BUILD)/ci/vinca_gpe.early

# --------------------------------------------------------------------------
# Sign-off of every level
# --------------------------------------------------------------------------

signoff: final-lane final-top
	signoff run signoff/gpe_lane.toml -j $(THREADS)
	signoff run signoff/vinca_gpe.toml -j $(THREADS)
	$(MAKE) own-checks

# The project's own checks of what the sign-off command does not measure
own-checks: equiv-lane equiv-top xcheck scan-sim-lane scan-sim-top floorplan-check floorplan-check-top flat-timing trunk-report

clean:
	rm -rf $(BUILD)/*
