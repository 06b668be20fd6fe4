# ==========================================================================
# hold.mk    Hold buffers of the top by stage and endpoint class
# ==========================================================================

BUILD      ?= build
HOLD_MAKE   = $(MAKE) --no-print-directory -f mk/hold.mk BUILD=$(BUILD)

ifeq ($(LEVEL),)

.PHONY: hold-report

# The top counts every cell in its hold repair records, and fails above
# the limit.
hold-report: final-top
	@$(HOLD_MAKE) LEVEL=vinca_gpe records

else

include flow/platform.mk
include flow/$(LEVEL).mk

OUT        = $(BUILD)/$(LEVEL)
HOLD_OUT   = $(BUILD)/checks/hold_buffers

.PHONY: records

HOLD_CELL_LIMIT ?= 3800
HOLD_RECORDS    ?= $(foreach stage,repair global_route eco/first eco,$(subst /,_,$(stage))=$(OUT)/$(stage)/$(DESIGN).hold_cells)

# HOLD_SAME_AS names the table of a level that this one changes, whose
# count of hold cells it must keep.
HOLD_SAME_AS    ?=

records:
	@mkdir -p $(HOLD_OUT)
	python3 checks/hold_buffers.py --def $(OUT)/final/$(DESIGN).def \
	    --records $(HOLD_RECORDS) --max $(HOLD_CELL_LIMIT) $(if $(HOLD_SAME_AS),--same-as $(HOLD_SAME_AS)) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(LEVEL).mk \
	    --out $(HOLD_OUT)/$(LEVEL).tsv

endif
