# ==========================================================================
# xcheck.mk    Four-state simulator command of the reset check
# ==========================================================================

XCHECK_SEED ?= 1

# $(call xcheck_run,FILE LIST,LOG)
xcheck_run = \
    $(SIM_TOOL) sim -f $(1) --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps \
        --threads $(THREADS) > $(2) 2>&1
