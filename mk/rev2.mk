# ==========================================================================
# rev2.mk    Own checks of the release 1.2 top
# ==========================================================================

# The release 1.2 top is built by the flow's own stage rules (level
# vinca_gpe_rev2, targets such as final-rev2). These are the project's
# checks of what the sign-off command does not measure, on its routed
# layout and its sign-off run, with the release's own limits.
REV2_OUT      = $(BUILD)/vinca_gpe_rev2
REV2_SIGNOFF  = $(BUILD)/signoff/vinca_gpe_rev2
REV2_CHECKS   = equiv-rev2 xcheck-rev2 scan-sim-rev2 floorplan-check-rev2 flat-timing-rev2 \
                trunk-report-rev2 power-sources-check-rev2 spare-check-rev2 hold-report-rev2 \
                clock-pairing-rev2

.PHONY: own-checks-rev2 $(filter-out floorplan-check-rev2 hold-report-rev2,$(REV2_CHECKS))

own-checks-rev2: $(REV2_CHECKS)

# --------------------------------------------------------------------------
# Function, scan and equivalence
# --------------------------------------------------------------------------

# Equivalence of the synthesized, placed and final netlists with the
# release 1.1 sources
equiv-rev2: final-rev2
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2 equiv \
	    EQUIV_DIR=$(BUILD)/equiv/vinca_gpe_rev2 EQUIV_STAGES="synth place final"

xcheck-rev2: eco-src
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) xcheck \
	    XCHECK_DESIGN=build/eco/design.json XCHECK_DIR=$(BUILD)/checks/xcheck_rev2

# The chains are those of the tree stage's order, through the final netlist
scan-sim-rev2: final-rev2 place-lane
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2 scan-sim \
	    SCAN_NETLIST=$(REV2_OUT)/final/vinca_gpe.v SCAN_RECORD=$(REV2_OUT)/cts/scan_edits.tsv \
	    SCAN_SIM_DIR=$(BUILD)/checks/scan/vinca_gpe_rev2

# --------------------------------------------------------------------------
# Timing, clocks and supplies
# --------------------------------------------------------------------------

flat-timing-rev2:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(REV2_SIGNOFF) \
	    FLAT_TIMING_DIR=$(BUILD)/checks/flat_timing_rev2

trunk-report-rev2: final-rev2
	@$(MAKE) --no-print-directory -f mk/trunk.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2 \
	    trunk-report TRUNK_TOP_DB=$(REV2_OUT)/final/vinca_gpe.odb TRUNK_RUN=signoff-rev2 \
	    TRUNK_DIR=$(REV2_OUT)/trunk

# Lanes 6 and 7 missed this bound in release 1.1, which the release 1.2
# top must meet.
clock-pairing-rev2: final-rev2
	@$(MAKE) --no-print-directory clock-pairing PAIR_TOP_RUN=$(REV2_OUT)/final \
	    PAIR_DIR=$(BUILD)/checks/clock_pairing_rev2

power-sources-check-rev2: pdn-rev2
	@$(call power_sources_check,$(POWER_SOURCES),$(REV2_OUT)/pdn)

spare-check-rev2: final-rev2
	@$(MAKE) --no-print-directory spare-check SPARE_LEVEL=vinca_gpe_rev2 \
	    SPARE_REFERENCE=$(REV2_OUT)/scan/vinca_gpe.def
