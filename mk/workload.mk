# ============================================================================
# workload.mk
# Workload activity of clock gates and SRAMs
# ============================================================================

# The flop counts come from the final netlist, the activity from the RTL run
# of the workload. WORKLOAD_NETLIST names another netlist on the command line.
WORKLOAD_NETLIST ?= $(FLOW_DIR)/final/awasa_xip.v
WORKLOAD_REPORT  ?= build/reports/workload.rpt

.PHONY: workload-report workload-report-selftest

# Measurement only: it fails when a probe or an input is missing, never on a figure
workload-report:
	$(call check_built,$(WORKLOAD_NETLIST))
	CORES=$(CORES) THREADS=$(THREADS) WORKLOAD_NETLIST=$(WORKLOAD_NETLIST) WORKLOAD_REPORT=$(WORKLOAD_REPORT) \
	    bash tests/workload/run.sh report

# A probe of a missing signal must stop the build
workload-report-selftest:
	CORES=$(CORES) THREADS=$(THREADS) bash tests/workload/run.sh selftest
