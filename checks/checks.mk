# ==============================================================================
# checks.mk - the project's own checks and the test target
# ==============================================================================

SIGNOFF_CONFIG = signoff/darbuka.toml
PLACED_DEF     = $(LAYOUT_RESULTS)/3_place.def
CHECK_DIR      = build/checks

.PHONY: test model-test bench early targets

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

model-test:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

targets: $(PLACE)
	@mkdir -p $(CHECK_DIR)
	python3 checks/floorplan_targets.py $(PLACED_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --config flow/config.mk --area $(AREA) | tee $(CHECK_DIR)/targets.txt
	@grep -q '^targets: .* 0 failed$$' $(CHECK_DIR)/targets.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model-test bench place early targets
	@echo "test: 5 passed, 0 failed"
