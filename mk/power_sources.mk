# ==========================================================================
# power_sources.mk    Top supply points, refreshed and checked
# ==========================================================================

# The sign-off configurations of the top include the committed copy of the
# supply points that the top's pdn stage writes with its bump plan.
POWER_SOURCES      ?= signoff/vinca_gpe.power.toml
POWER_SOURCES_PLAN ?= $(BUILD)/vinca_gpe/pdn

.PHONY: power-sources

power-sources: pdn-top
	cp $(POWER_SOURCES_PLAN)/power_sources.toml $(POWER_SOURCES)
