# ==========================================================================
# hold.mk    Hold buffers of the top by stage and endpoint class
# ==========================================================================

BUILD      ?= build
HOLD_MAKE   = $(MAKE) --no-print-directory -f mk/hold.mk BUILD=$(BUILD)

ifeq ($(LEVEL),)

.PHONY: hold-report

hold-report: final-top
	@$(HOLD_MAKE) LEVEL=vinca_gpe report

else

include flow/platform.mk
include flow/$(LEVEL).mk

OUT        = $(BUILD)/$(DESIGN)
HOLD_OUT   = $(BUILD)/checks/hold_buffers

.PHONY: report

# A buffer counts in the first stage whose layout holds it
report:
	@mkdir -p $(HOLD_OUT)
	python3 checks/hold_buffers.py --def $(OUT)/final/$(DESIGN).def \
	    --stage repair=$(OUT)/repair/$(DESIGN).def \
	        global_route=$(OUT)/global_route/$(DESIGN).def eco=$(OUT)/eco/$(DESIGN).def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(LEVEL).mk \
	    --out $(HOLD_OUT)/$(DESIGN).tsv

endif
