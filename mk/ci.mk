# ==========================================================================
# ci.mk    Order, job counts and times of the CI items
# ==========================================================================

# --------------------------------------------------------------------------
# Job counts
# --------------------------------------------------------------------------

# Bench, coverage and mutants each build the testbench, and one C++ file of
# it takes about 13 minutes on one core. With 12 cores the sign-off command
# builds all three at once instead of one after another.
CI_JOBS       ?= 6
FUNCTION_JOBS ?= 12

# --------------------------------------------------------------------------
# Items
# --------------------------------------------------------------------------

CI_DIR   = $(BUILD)/ci/items
CI_ITEMS = lock function eco-function place-lane ci-flow early-lane synth-top early-top \
           floorplan-check equiv-lane xcheck scan-sim-lane power-sources-check

.PHONY: ci-items ci-summary

ci-items: $(addprefix ci-item-,$(CI_ITEMS))

# The lane is placed once, ahead of the items that read it. Each item's own
# make call checks the stages again, and two of them running a stage side
# by side would write the same folder.
$(addprefix ci-item-,ci-flow early-lane synth-top floorplan-check equiv-lane \
    scan-sim-lane): ci-item-place-lane
ci-item-early-top ci-item-power-sources-check: ci-item-synth-top

ci-item-%:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$*.time
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $* || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_DIR)/$*.time; \
	echo "ci $*: exit $$status in $$seconds s"; \
	exit $$status

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# An item that left no time was not run, because an item before it failed,
# and counts as failed.
ci-summary:
	@passed=0; failed=0; \
	printf '%-16s %8s  %s\n' item seconds result; \
	for item in $(CI_ITEMS); do \
	    if [ -f $(CI_DIR)/$$item.time ]; then \
	        read status seconds < $(CI_DIR)/$$item.time; \
	    else \
	        status=none; seconds=-; \
	    fi; \
	    case $$status in \
	        0)    result=pass; passed=$$((passed + 1)) ;; \
	        none) result="not run"; failed=$$((failed + 1)) ;; \
	        *)    result="fail (exit $$status)"; failed=$$((failed + 1)) ;; \
	    esac; \
	    printf '%-16s %8s  %s\n' $$item $$seconds "$$result"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
