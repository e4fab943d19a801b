# ============================================================================
# verify.mk
# Verification and sign-off targets
# ============================================================================

SIGNOFF_CFG ?= signoff/awasa_xip.toml

.PHONY: ci ci-function ci-early test-model test-units

# Function checks of the sign-off command, coverage and mutants included
ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Reference model
test-model:
	python3 -m pytest -q tests/test_model.py

# Unit tests
test-units:
	bash tests/aes/run.sh
	bash tests/units/run.sh

# Early sign-off of the placed database
EARLY_DB ?= $(FLOW_DIR)/place/awasa_xip_stitched.odb

ci-early: ci-flow
	signoff run $(SIGNOFF_CFG) --early $(EARLY_DB) --out build/signoff/early

# Everything that runs on each landing
ci: ci-function meco-bench order-bench order-bench-selftest test-model test-units ci-flow ci-early check-floorplan \
    check-floorplan-selftest check-flow-selftest check-scan stage-check-selftest check-antenna-strict-selftest
	@echo "CI: every stage passed"
