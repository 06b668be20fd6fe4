# ==========================================================================
# spares.mk    Spare cell check of a layout
# ==========================================================================

BUILD       ?= build
SPARE_MAKE   = $(MAKE) --no-print-directory -f mk/spares.mk BUILD=$(BUILD)
SPARE_LEVEL ?= vinca_gpe

ifeq ($(LEVEL),)

.PHONY: spare-check

spare-check:
	@$(SPARE_MAKE) LEVEL=$(SPARE_LEVEL) check

else

include flow/platform.mk
include flow/$(LEVEL).mk

OUT              = $(BUILD)/$(LEVEL)
SPARE_DEF       ?= $(OUT)/final/$(DESIGN).def
SPARE_REFERENCE ?=
SPARE_USED      ?=

.PHONY: check

# SPARE_REFERENCE names the DEF of the stage that placed the spares, and
# the check then also fails on any spare cell moved, resized or removed.
# SPARE_USED names an ECO's edit table, whose spare cells are checked
# against it instead of against their tie net.
check:
	python3 checks/spare_cells.py --def $(SPARE_DEF) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --halo $(MACRO_HALO) \
	    $(if $(SPARE_REFERENCE),--reference $(SPARE_REFERENCE)) $(if $(SPARE_USED),--used $(SPARE_USED))

endif
