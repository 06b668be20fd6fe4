# ==========================================================================
# flat_timing.mk    Timer command of the flat timing check
# ==========================================================================

# One thread a session, because the check runs the sessions side by side.
# The layout tool links from Liberty alone when no LEF is read.
FLAT_TIMING_TOOL ?= $(or $(PNR_TOOL),laypnr)
FLAT_TIMING_RUN   = $(FLAT_TIMING_TOOL) -exit -no_init -no_splash -threads 1
