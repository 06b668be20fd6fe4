# ==========================================================================
# ci.mk    Order, job counts and times of the CI items
# ==========================================================================

# --------------------------------------------------------------------------
# Job counts and priority
# --------------------------------------------------------------------------

# The bench build holds one C++ file, the bench's main initial block, that
# compiles on one core alone and sets the time of the function item: about
# 1,000 s for the release 1.0 bench and about 2,500 s with the patches of
# releases 1.1 and 1.3, whose directed cases grow it. No job count shortens
# it. FUNCTION_JOBS lets the sign-off command build the bench, coverage and
# mutant benches at once and then run the mutants on 12 cores.
CI_JOBS       ?= 6
FUNCTION_JOBS ?= 12

# The bench item starts first and keeps the normal priority. The other
# items run at a lower one, because in the first three minutes the lane
# flow, the early checks and equivalence ask for more cores than the
# machine has, and they have over 15 minutes in hand beside the bench.
CI_BENCHES = function
CI_NICE    = 10

# --------------------------------------------------------------------------
# Items
# --------------------------------------------------------------------------

CI_DIR   = $(BUILD)/ci/items
CI_ITEMS = $(CI_BENCHES) lock place-lane ci-flow early-lane synth-top early-top \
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
	$(if $(filter $*,$(CI_BENCHES)),,nice -n $(CI_NICE)) $(MAKE) --no-print-directory $* || status=$$?; \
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
