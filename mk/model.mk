# ==========================================================================
# model.mk    Reference model, test vectors and protocol models
# ==========================================================================

PYTHON      ?= python3
MODEL_BUILD := build/model

.PHONY: cases cases-check model-test model

# Test vectors
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases

# Model checks
model-test:
	$(PYTHON) model/test_model.py

# Protocol models, outside CI. They run from the patched copy, because
# model/ holds release 1.0.
model: sources
	$(PYTHON) $(SOURCES_DIR)/src/model/murphi/run_models.py --build $(MODEL_BUILD)/murphi
