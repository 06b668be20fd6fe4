# ==========================================================================
# power_sources.mk    Top supply points, refreshed and checked
# ==========================================================================

# The sign-off configurations of the top include the committed copy of the
# supply points that the top's pdn stage writes with its bump plan.
POWER_SOURCES      ?= signoff/vinca_gpe.power.toml
POWER_SOURCES_PLAN ?= $(BUILD)/vinca_gpe/pdn

# $(call power_sources_check,COMMITTED FILE,PDN STAGE FOLDER)
power_sources_check = \
    python3 checks/power_sources.py --committed $(1) --built $(2)/power_sources.toml \
        --bumps $(2)/bumps.tsv

.PHONY: power-sources power-sources-check

power-sources: pdn-top
	cp $(POWER_SOURCES_PLAN)/power_sources.toml $(POWER_SOURCES)

power-sources-check: pdn-top
	@$(call power_sources_check,$(POWER_SOURCES),$(POWER_SOURCES_PLAN))
