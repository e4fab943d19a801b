# ============================================================================
# checks.mk
# Hold cell and reset checks of the routed database
# ============================================================================

# The checks read the final database unless CHECK_DB is given on the command
# line or in the environment. The floorplan check's default of CHECK_DB, set
# in the Makefile, does not apply here.
ROUTED_DB  := $(if $(filter undefined default file,$(origin CHECK_DB)),$(FLOW_DIR)/final/awasa_xip.odb,$(CHECK_DB))
CHECKS_DIR ?= $(FLOW_DIR)/checks

.PHONY: check-hold-buffers check-hold-buffers-selftest check-reset-x check-reset-x-selftest

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
check-hold-buffers:
	CHECK_DB=$(ROUTED_DB) $(OPENROAD) tests/check_hold_buffers.tcl

# Each case spoils a copy of the database, and the check must fail on it
# with the fault that the case expects.
HOLD_CASES := $(basename $(notdir $(wildcard tests/cases/hold_buffers_*.tcl)))

check-hold-buffers-selftest:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(HOLD_CASES); do \
	    CHECK_DB=$(ROUTED_DB) CASE_DB=$(CHECKS_DIR)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl \
	        > $(CHECKS_DIR)/$$case.build.log 2>&1 || { echo "$$case: the bad database was not built"; exit 1; }; \
	    if CHECK_DB=$(CHECKS_DIR)/$$case.odb $(OPENROAD) tests/check_hold_buffers.tcl > $(CHECKS_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the check passed a bad database"; exit 1; \
	    fi; \
	    while read -r expected; do \
	        grep -qF -- "FAIL: $$expected" $(CHECKS_DIR)/$$case.log \
	            || { echo "$$case: the check did not report '$$expected'"; exit 1; }; \
	    done < tests/cases/$$case.expect; \
	    rm -f $(CHECKS_DIR)/$$case.odb; \
	    echo "$$case: failed as expected"; \
	done

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
check-reset-x:
	CHECK_DB=$(ROUTED_DB) RESET_X_DIR=$(CHECKS_DIR)/reset_x CORES=$(CORES) THREADS=$(THREADS) \
	    bash tests/reset_x/run.sh check

check-reset-x-selftest:
	CHECK_DB=$(ROUTED_DB) RESET_X_DIR=$(CHECKS_DIR)/reset_x CORES=$(CORES) THREADS=$(THREADS) \
	    bash tests/reset_x/run.sh selftest
