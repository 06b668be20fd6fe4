# ==========================================================================
# rev2eco_checks.mk    Own checks of the release 1.3 ECO top
# ==========================================================================

# The release 1.3 top keeps every cell of the release 1.2 top and changes
# only wires, so its checks read the release 1.2 stages wherever the ECO
# left them as they were: the scan stage's start layout and spare places,
# the tree stage's chain record, the hold repair records and the supply
# points.
BUILD          ?= build
ECO13_OUT       = $(BUILD)/vinca_gpe_rev2_eco
ECO13_BASE      = $(BUILD)/vinca_gpe_rev2
ECO13_SIGNOFF   = $(BUILD)/signoff/vinca_gpe_rev2_eco
ECO13_EDITS     = flow/vinca_gpe_rev2_eco.edits.tsv
ECO13_MUXES     = flow/vinca_gpe_rev2_eco.scan_muxes.tsv
ECO13_EQUIV_MAP = flow/vinca_gpe_rev2_eco.equiv_map

ifeq ($(LEVEL),)

ECO13_CHECKS = equiv-rev2eco xcheck-rev2eco scan-sim-rev2eco floorplan-check-rev2eco \
               flat-timing-rev2eco trunk-report-rev2eco power-sources-check-rev2eco \
               spare-check-rev2eco hold-report-rev2eco clock-pairing-rev2eco

.PHONY: own-checks-rev2eco $(ECO13_CHECKS)

own-checks-rev2eco: $(ECO13_CHECKS)

# --------------------------------------------------------------------------
# Function, scan and equivalence
# --------------------------------------------------------------------------

# The final netlist against the release 1.3 sources, with the synthesized
# error_seen register matched to the spare flop that holds it
equiv-rev2eco: eco13-synth eco13-final
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco equiv \
	    EQUIV_DIR=$(BUILD)/equiv/vinca_gpe_rev2_eco EQUIV_STAGES=final EQUIV_MAP=$(ECO13_EQUIV_MAP)

xcheck-rev2eco: eco13-src
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) xcheck \
	    XCHECK_DESIGN=$(ECO13_DIR)/design.json XCHECK_DIR=$(BUILD)/checks/xcheck_rev2eco

# The chain record is the release 1.2 tree stage's with each multiplexed
# flop linked in after the cell that the table names.
scan-sim-rev2eco: eco13-final place-lane
	@mkdir -p $(ECO13_OUT)/chains
	@python3 checks/scan_record.py --record $(ECO13_BASE)/cts/scan_edits.tsv --muxes $(ECO13_MUXES) \
	    --out $(ECO13_OUT)/chains/scan_edits.tsv
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco scan-sim \
	    SCAN_NETLIST=$(ECO13_OUT)/final/vinca_gpe.v SCAN_RECORD=$(ECO13_OUT)/chains/scan_edits.tsv \
	    SCAN_MUXES=$(ECO13_MUXES) SCAN_SIM_DIR=$(BUILD)/checks/scan/vinca_gpe_rev2_eco

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

floorplan-check-rev2eco: eco13-synth eco13-final
	@$(MAKE) --no-print-directory -f mk/rev2eco_checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco floorplan

spare-check-rev2eco: eco13-final
	@$(MAKE) --no-print-directory spare-check SPARE_LEVEL=vinca_gpe_rev2_eco \
	    SPARE_REFERENCE=$(ECO13_BASE)/scan/vinca_gpe.def SPARE_USED=$(ECO13_EDITS)

# The ECO may add no hold cell: the count is release 1.2's, with the
# ECO's own final stage record as one more stage.
ECO13_HOLD_RECORDS = $(foreach stage,repair global_route eco/first eco, \
                         $(subst /,_,$(stage))=$(ECO13_BASE)/$(stage)/vinca_gpe.hold_cells) \
                     eco13=$(ECO13_OUT)/final/vinca_gpe.hold_cells

hold-report-rev2eco: eco13-final hold-report-rev2
	@$(MAKE) --no-print-directory -f mk/hold.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco records \
	    HOLD_RECORDS="$(strip $(ECO13_HOLD_RECORDS))" HOLD_SAME_AS=$(BUILD)/checks/hold_buffers/vinca_gpe_rev2.tsv

# --------------------------------------------------------------------------
# Timing, clocks and supplies
# --------------------------------------------------------------------------

flat-timing-rev2eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO13_SIGNOFF) \
	    FLAT_TIMING_DIR=$(BUILD)/checks/flat_timing_rev2eco

trunk-report-rev2eco: eco13-final
	@$(MAKE) --no-print-directory -f mk/trunk.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco \
	    trunk-report TRUNK_TOP_DB=$(ECO13_OUT)/final/vinca_gpe.odb TRUNK_RUN=eco13-final \
	    TRUNK_DIR=$(ECO13_OUT)/trunk

clock-pairing-rev2eco: eco13-final
	@$(MAKE) --no-print-directory clock-pairing PAIR_TOP_RUN=$(ECO13_OUT)/final \
	    PAIR_DIR=$(BUILD)/checks/clock_pairing_rev2eco

# The ECO changes no power strap, so its supply points are those of the
# release 1.2 power grid.
power-sources-check-rev2eco: pdn-rev2
	@$(call power_sources_check,$(POWER_SOURCES),$(ECO13_BASE)/pdn)

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# Each check that the ECO added or changed must fail on a copy of its input
# with one fault in it: the scan multiplexer made an OA22, so that it
# no longer passes the scan input alone in shift, or its table naming the
# functional pin; an edit table with a pin on another net; one more cell in the ECO's
# hold record; the keep term of the next state taken from scan_en; and a
# register map naming a cell that is not in the netlist.
ECO13_FAULTS = $(FAULTS_DIR)/vinca_gpe_rev2_eco
ECO13_SCAN   = $(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco scan-sim \
               SCAN_RECORD=$(ECO13_OUT)/chains/scan_edits.tsv
ECO13_EQUIV  = $(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco equiv \
               EQUIV_STAGES=final

.PHONY: faults-rev2eco

faults-rev2eco: scan-sim-rev2eco hold-report-rev2eco eco13-synth
	@mkdir -p $(ECO13_FAULTS)/source/final
	@sed 's/^ AO22x1_ASAP7_75t_R spare_g28_ao1 (/ OA22x2_ASAP7_75t_R spare_g28_ao1 (/' \
	    $(ECO13_OUT)/final/vinca_gpe.v > $(ECO13_FAULTS)/mux_oa22.v
	@$(call expect_fault,rev2eco_scan_mux_function, \
	    $(ECO13_SCAN) SCAN_NETLIST=$(ECO13_FAULTS)/mux_oa22.v SCAN_MUXES=$(ECO13_MUXES) \
	        SCAN_SIM_DIR=$(ECO13_FAULTS)/scan_mux_function, \
	    chain 85 cell 4[6-9].*expected|BENCH FAIL)
	@sed 's/\tA2\t/\tB2\t/' $(ECO13_MUXES) > $(ECO13_FAULTS)/muxes_functional_pin.tsv
	@$(call expect_fault,rev2eco_scan_mux_pin, \
	    $(ECO13_SCAN) SCAN_NETLIST=$(ECO13_OUT)/final/vinca_gpe.v \
	        SCAN_MUXES=$(ECO13_FAULTS)/muxes_functional_pin.tsv SCAN_SIM_DIR=$(ECO13_FAULTS)/scan_mux_pin, \
	    fault: chain 85: ends after 46 cells)
	@$(call expect_fault,rev2eco_floorplan_mux_pin, \
	    $(MAKE) --no-print-directory -f mk/rev2eco_checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco \
	        floorplan ECO13_MUXES=$(ECO13_FAULTS)/muxes_functional_pin.tsv, \
	    FAIL chain 85 does not end)
	@sed 's/^spare_g28_oa1\tB2\t.*/spare_g28_oa1\tB2\t_00414_/' $(ECO13_EDITS) > $(ECO13_FAULTS)/edits_wrong_net.tsv
	@$(call expect_fault,rev2eco_spare_pin_net, \
	    $(MAKE) --no-print-directory spare-check SPARE_LEVEL=vinca_gpe_rev2_eco \
	        SPARE_USED=$(ECO13_FAULTS)/edits_wrong_net.tsv, \
	    FAIL spare_g28_oa1/B2 is on .* the edit table has _00414_)
	@printf 'rebuffer1911\tBUFx4_ASAP7_75t_R\n' > $(ECO13_FAULTS)/eco13.hold_cells
	@$(call expect_fault,rev2eco_hold_added, \
	    $(MAKE) --no-print-directory -f mk/hold.mk BUILD=$(BUILD) LEVEL=vinca_gpe_rev2_eco records \
	        HOLD_OUT=$(ECO13_FAULTS) HOLD_SAME_AS=$(BUILD)/checks/hold_buffers/vinca_gpe_rev2.tsv \
	        HOLD_RECORDS="$(filter-out eco13=%,$(strip $(ECO13_HOLD_RECORDS))) eco13=$(ECO13_FAULTS)/eco13.hold_cells", \
	    FAIL 1912 hold cells)
	@sed '/^ NOR2x1_ASAP7_75t_R spare_g28_nor2 (/,/;/ s/\.B(_11828_)/.B(net1321)/' \
	    $(ECO13_OUT)/final/vinca_gpe.v > $(ECO13_FAULTS)/source/final/vinca_gpe.v
	@$(call expect_fault,rev2eco_equiv_keep_term, \
	    $(ECO13_EQUIV) EQUIV_SOURCE=$(ECO13_FAULTS)/source EQUIV_DIR=$(ECO13_FAULTS)/equiv_keep_term \
	        EQUIV_MAP=$(ECO13_EQUIV_MAP), \
	    NOT-EQUIVALENT)
	@sed 's/spare_g28_flop1/spare_g28_flop3/' $(ECO13_EQUIV_MAP) > $(ECO13_FAULTS)/equiv_map_missing
	@$(call expect_fault,rev2eco_equiv_map_cell, \
	    $(ECO13_EQUIV) EQUIV_DIR=$(ECO13_FAULTS)/equiv_map_cell EQUIV_MAP=$(ECO13_FAULTS)/equiv_map_missing, \
	    spare_g28_flop3 is declared 0 times)

else

# --------------------------------------------------------------------------
# Settings of the level
# --------------------------------------------------------------------------

include flow/platform.mk
include flow/$(LEVEL).mk

PYTHON = python3

.PHONY: floorplan

# Floorplan and SLVT share of the routed ECO top, from the release 1.2
# scan stage's start
floorplan:
	$(PYTHON) checks/floorplan_check.py $(FLOORPLAN_KIND) \
	    --def $(ECO13_OUT)/final/$(DESIGN).def --start-def $(ECO13_BASE)/scan/$(DESIGN).def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(LEVEL).mk \
	    --limits signoff/$(DESIGN).limits.toml \
	    --clock-map $(SCAN_CLOCK_MAP) --generated $(SCAN_GENERATED) --scan-muxes $(ECO13_MUXES)
	$(PYTHON) checks/vt_share.py --def $(ECO13_OUT)/final/$(DESIGN).def \
	    --netlist $(ECO13_OUT)/synth/$(DESIGN).v

endif
