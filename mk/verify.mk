# ============================================================================
# verify.mk
# Verification and sign-off targets
# ============================================================================

SIGNOFF_CFG ?= signoff/awasa_xip.toml

.PHONY: ci ci-function test-model test-units model signoff-function

# Function checks of the sign-off command
ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/ci-function

# Reference model
test-model:
	python3 -m pytest -q tests/test_model.py

# Unit tests
test-units:
	bash tests/aes/run.sh
	bash tests/units/run.sh
