# ============================================================================
# order_bench.mk
# Reads waiting across a window write and a key write
# ============================================================================

ORDER_DIR    := build/order
ORDER_SRC    := $(ORDER_DIR)/src
ORDER_PATCH  := eco/config_order_tb.patch
ORDER_UNMEND := tests/cases/config_order_unmend.patch
ORDER_RUN    := +test=config_order +seed=13 +lat=1
ORDER_JOBS   ?= 4
ORDER_LIMIT  ?= 60

.PHONY: order-sources order-bench order-bench-selftest

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# The patch must apply exactly, so an offset or fuzzy hunk fails as well as
# a rejected one.
# $(1) folder, $(2) copy root, $(3) patch
define order_copy
	@rm -rf $(2)/$(1) && mkdir -p $(2) && cp -r $(1) $(2)/$(1)
	@output=$$(patch -p1 -d $(2) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	              --reject-file=- < $(3) 2>&1); \
	status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 0 ] || echo "$$output" | grep -qiE 'offset|fuzz|reversed|ignor|fail'; then \
	    echo "FAIL: $(3) does not apply cleanly to $(1)/"; exit 1; \
	fi
endef

order-sources:
	$(call order_copy,tb,$(ORDER_SRC),$(ORDER_PATCH))

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Files, include folders and Verilator options are the sign-off bench's, and
# the memory and clock-gate models those of the workload run. The C++ is
# built without optimization, which halves the build and still runs the
# test in a few seconds.
ORDER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ORDER_BENCH_INC   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
ORDER_PERIOD      := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ORDER_MODELS      := $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     tests/scan_shift/sg13g2_slgcp_1.v

# $(1) work folder, $(2) RTL folder
define order_build
	@for input in $(ORDER_MODELS); do \
	    [ -f $$input ] || { echo "FAIL: missing $$input"; exit 1; }; \
	done
	@rm -rf $(1) && mkdir -p $(1)
	@echo "order bench: building $(1) on $(2)/"
	@taskset -c $(CORES) verilator --binary --timing --timescale 1ns/1ps -j $(ORDER_JOBS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(1)/obj -o bench --top-module awasa_xip_tb \
	    $(addprefix -I$(ORDER_SRC)/,$(ORDER_BENCH_INC)) -I$(2) \
	    $(ORDER_MODELS) $(patsubst rtl/%,$(2)/%,$(SYNTH_FILES)) $(addprefix $(ORDER_SRC)/,$(ORDER_BENCH_FILES)) \
	    > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; echo "FAIL: the bench did not build, see $(1)/build.log"; exit 1; }
endef

# The run's exit status and last line, Verilator's report aside
# $(1) work folder
define order_run
	@start=$$(date +%s.%N); \
	taskset -c $(CORES) timeout $(ORDER_LIMIT) $(1)/obj/bench $(ORDER_RUN) +period_ns=$(ORDER_PERIOD) \
	    > $(1)/run.log 2>&1; \
	echo $$? > $(1)/status; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -v -e '^- ' -e '^$$' $(1)/run.log | tail -1 > $(1)/last; \
	printf 'order bench: %s ran %.1f s, exit status %s, last line %s\n' $(1) $$seconds "$$(cat $(1)/status)" "$$(cat $(1)/last)"
endef

order-bench: order-sources
	$(call order_build,$(ORDER_DIR)/main,rtl)
	$(call order_run,$(ORDER_DIR)/main)
	@if [ "$$(cat $(ORDER_DIR)/main/status)" != 0 ] || [ "$$(cat $(ORDER_DIR)/main/last)" != "BENCH PASS" ] \
	    || grep -q 'BENCH FAIL' $(ORDER_DIR)/main/run.log; then \
	    grep '^ERROR' $(ORDER_DIR)/main/run.log | head -20; \
	    echo "FAIL: config_order did not pass, see $(ORDER_DIR)/main/run.log"; exit 1; \
	fi
	@grep '^INFO: config_order' $(ORDER_DIR)/main/run.log
	@echo "order bench: config_order passed"

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# With the fix of the key copy reversed, a read that waited across a window
# write and a key write is answered with the old window's flash word under the
# new key. The test must end in BENCH FAIL there, without a crash or time-out,
# and name that answer.
order-bench-selftest: order-sources
	$(call order_copy,rtl,$(ORDER_DIR)/unmend,$(ORDER_UNMEND))
	$(call order_build,$(ORDER_DIR)/unmend_bench,$(ORDER_DIR)/unmend/rtl)
	$(call order_run,$(ORDER_DIR)/unmend_bench)
	@if [ "$$(cat $(ORDER_DIR)/unmend_bench/status)" != 0 ] || [ "$$(cat $(ORDER_DIR)/unmend_bench/last)" != "BENCH FAIL" ]; then \
	    echo "FAIL: config_order did not end in BENCH FAIL on the unmended RTL, see $(ORDER_DIR)/unmend_bench/run.log"; \
	    exit 1; \
	fi
	@grep -q 'of the old window under the new key' $(ORDER_DIR)/unmend_bench/run.log \
	    || { echo "FAIL: config_order failed on the unmended RTL without naming the old window under the new key"; exit 1; }
	@grep -m 3 'of the old window under the new key' $(ORDER_DIR)/unmend_bench/run.log
	@echo "order bench: config_order failed as expected on the unmended RTL"
