# ==========================================================================
# platform.mk    ASAP7 kit files and cell choices
# ==========================================================================

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR          = $(PLATFORM_DIR)/lef

export TECH_LEF      = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export TRACKS_TCL    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH         = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SITE          = asap7sc7p5t

# --------------------------------------------------------------------------
# Threshold flavours
# --------------------------------------------------------------------------

# The first flavour gives the flops, clock buffers, taps and ties. The others
# are left to synthesis and repair, SLVT within the specification's share.
VT_LIST     ?= LVT RVT SLVT
vt_tag       = $(patsubst %VT,%,$(1))
PRIMARY_TAG  = $(call vt_tag,$(firstword $(VT_LIST)))
OTHER_TAGS   = $(foreach vt,$(wordlist 2,9,$(VT_LIST)),$(call vt_tag,$(vt)))

export SC_LEFS = $(foreach vt,$(VT_LIST),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SC_GDS         = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

corner_libs = $(foreach vt,$(VT_LIST), \
                $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIB_FILES         = $(strip $(call corner_libs,SS))
export LIB_FILES_SLOW    = $(LIB_FILES)
export LIB_FILES_TYPICAL = $(strip $(call corner_libs,TT))
export LIB_FILES_FAST    = $(strip $(call corner_libs,FF))

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# The kit's smallest drives crowd the pins, DFFHQx4 has no scan twin, and
# flops of the other flavours would leave the clock tree unbalanced. Repair
# keeps to plain buffers and inverters, because the scan chain check
# follows only those through a chain's links.
KIT_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SEQ_DONT_USE   = $(foreach tag,$(OTHER_TAGS),DFF*_$(tag) SDF*_$(tag) ICG*_$(tag) DHL*_$(tag) DLL*_$(tag))
export DONT_USE_CELLS = $(KIT_DONT_USE) $(SEQ_DONT_USE) SDF* ICG* DHL* DLL* DFFASRHQN*
export PNR_DONT_USE   = $(KIT_DONT_USE) $(SEQ_DONT_USE) DHL* DLL* DFFASRHQN* CKINVDC*

export TIE_HIGH       = TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
export TIE_LOW        = TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
export TAP_CELL       = TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
export TAP_DISTANCE   = 25
export SCAN_BUFFER    = BUFx4_ASAP7_75t_$(PRIMARY_TAG)
export PORT_BUFFER    = BUFx2_ASAP7_75t_$(PRIMARY_TAG)
export SCAN_ENABLE    = scan_en
# Fillers of every flavour, because a gap takes the implant of its cells.
export FILL_CELLS     = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

# The kit's SRAMs have no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY       = fake.*
