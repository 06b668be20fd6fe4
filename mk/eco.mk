# ==========================================================================
# eco.mk    Release 1.1 change as an ECO on the released top
# ==========================================================================

# rtl/, tb/, model/ and tests/ stay as released. The change stands as
# patches in eco/, applied in name order to a copy under the build folder.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

eco-src:
	@python3 eco/apply.py --out $(ECO_SRC) --patches $(ECO_PATCHES) \
	    --designs design.json=$(ECO_DIR)/design.json designs/gpe_lane.json=$(ECO_DIR)/gpe_lane.json
