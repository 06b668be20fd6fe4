# ==========================================================================
# sources.mk    Patched sources of the current release
# ==========================================================================

# rtl/, tb/, model/ and tests/ hold release 1.0. Every later change stands
# as a patch in eco/, and the levels are built from a copy with all of them
# applied in name order. The copy is written again only when a source or a
# patch changes, because CI items read it side by side.
SOURCES_DIR     = build/sources
SOURCES_PATCHES = eco/10-rtl-slverr.patch eco/20-bench-responses.patch eco/40-bench-lane.patch \
                  eco/50-rtl-error-seen.patch eco/60-bench-error-seen.patch \
                  eco/70-rtl-fixes.patch eco/80-bench-fixes.patch eco/90-bench-passed.patch \
                  eco/92-rtl-timeline.patch eco/94-bench-timeline.patch \
                  eco/96-bench-compile.patch eco/98-bench-far.patch \
                  eco/99-bench-held-gates.patch eco/99-model-held-gates.patch \
                  eco/99-rtl-held-gates.patch
SOURCES_INPUTS  = $(sort $(shell find rtl tb model tests designs -type f -not -name '*.pyc')) \
                  design.json eco/apply.py $(SOURCES_PATCHES)
SOURCES_DESIGNS = $(SOURCES_DIR)/design.json $(SOURCES_DIR)/gpe_lane.json

.PHONY: sources

sources:
	@mkdir -p $(SOURCES_DIR)
	@if python3 flow/stamp.py check $(SOURCES_DIR)/stamp --files $(SOURCES_INPUTS) \
	        --outputs $(SOURCES_DESIGNS) $$(find $(SOURCES_DIR)/src -type f 2>/dev/null | sort); then \
	    echo "sources: up to date"; \
	else \
	    rm -f $(SOURCES_DIR)/stamp; \
	    python3 eco/apply.py --out $(SOURCES_DIR)/src --patches $(SOURCES_PATCHES) \
	        --designs design.json=$(SOURCES_DIR)/design.json \
	                  designs/gpe_lane.json=$(SOURCES_DIR)/gpe_lane.json \
	        > $(SOURCES_DIR)/apply.log 2>&1 || { cat $(SOURCES_DIR)/apply.log; exit 1; }; \
	    grep '^eco:' $(SOURCES_DIR)/apply.log; \
	    python3 flow/stamp.py write $(SOURCES_DIR)/stamp --files $(SOURCES_INPUTS) \
	        --outputs $(SOURCES_DESIGNS) $$(find $(SOURCES_DIR)/src -type f | sort); \
	fi
