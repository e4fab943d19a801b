# ============================================================================
# eco.mk
# Kit-update ECO level awasa_xip_eco
# ============================================================================

ECO_DIR   ?= $(FLOW_DIR)/eco
FROZEN_DB ?= $(FLOW_DIR)/final/awasa_xip.odb

# The frozen level is built first, unless another frozen database is named.
FROZEN_STAGE := $(if $(filter $(FLOW_DIR)/final/awasa_xip.odb,$(FROZEN_DB)),finish)

ECO_ENV := env ECO_DIR=$(ECO_DIR)

.PHONY: eco-kit eco-kit-test eco-round1 eco-round2 eco eco-stream \
        eco-census eco-checks eco-checks-selftest eco-own-checks signoff-eco

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# The manifest lists every view written, with its digest and source, so that
# the stages below follow the views' content.
ECO_KIT          := $(ECO_DIR)/kit
ECO_KIT_MANIFEST := $(ECO_KIT)/manifest.txt
ECO_KIT_SOURCES  := $(wildcard $(PLATFORM_DIR)/lib/sg13g2_stdcell_*.lib) \
                    $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
                    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                    $(wildcard $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib) \
                    $(wildcard $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_*.lib)

eco-kit:
	$(RUN_STAGE) eco_kit --dir $(ECO_KIT) --outputs $(ECO_KIT_MANIFEST) \
	    --inputs flow/scripts/kit_update.py flow/scripts/macro_views.py $(wildcard flow/settings/*.tcl) \
	             $(ECO_KIT_SOURCES) \
	    -- python3 flow/scripts/kit_update.py --out $(ECO_KIT)

# The test holds the updated views to the update and nothing more, then
# must fail on each spoiled copy of them.
ECO_KIT_CASES := $(basename $(notdir $(wildcard tests/cases/eco_kit_*.py)))

eco-kit-test: eco-kit
	python3 tests/eco_kit_test.py --kit $(ECO_KIT)
	@mkdir -p $(ECO_DIR)/cases
	@for case in $(ECO_KIT_CASES); do \
	    rm -rf $(ECO_DIR)/cases/$$case && cp -r $(ECO_KIT) $(ECO_DIR)/cases/$$case || exit 1; \
	    python3 tests/cases/$$case.py $(ECO_DIR)/cases/$$case \
	        || { echo "$$case: the bad kit was not built"; exit 1; }; \
	    if python3 tests/eco_kit_test.py --kit $(ECO_DIR)/cases/$$case > $(ECO_DIR)/cases/$$case.log 2>&1; then \
	        echo "$$case: the test passed a bad kit"; exit 1; \
	    fi; \
	    while read -r expected; do \
	        grep -qF -- "FAIL: $$expected" $(ECO_DIR)/cases/$$case.log \
	            || { echo "$$case: the test did not report '$$expected'"; exit 1; }; \
	    done < tests/cases/$$case.expect; \
	    rm -rf $(ECO_DIR)/cases/$$case; \
	    echo "$$case: failed as expected"; \
	done

# ----------------------------------------------------------------------------
# ECO rounds
# ----------------------------------------------------------------------------
# A round extracts its start database with the updated rules, repairs it,
# routes and fills it. The first round starts from the frozen database, the
# second from the first round's result, whose repaired nets it then sees
# with extracted parasitics. Every stage restarts from the checkpoint of the
# stage before it.
ECO_INPUTS    := $(ECO_KIT_MANIFEST) $(COMMON) flow/scripts/eco_lib.tcl flow/settings/eco.tcl \
                 constraints/awasa_xip_func.sdc constraints/awasa_xip_shift.sdc /opt/signoff/sdc.tcl \
                 flow/scripts/shift_hold.tcl flow/scripts/macro_diodes.tcl flow/scripts/gate_diodes.tcl
ECO_CORNERS   := slow typ fast
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DB  := $(ECO_FINAL_DIR)/awasa_xip.odb

# eco_round(round, start database, prerequisite)
define eco_round
ECO_ROUND$(1) := $(ECO_DIR)/round$(1)

eco-round$(1): eco-kit $(3)
	$$(RUN_STAGE) eco_extract_start --dir $$(ECO_ROUND$(1))/repair \
	    --outputs $$(foreach corner, $$(ECO_CORNERS), $$(ECO_ROUND$(1))/repair/awasa_xip_start.$$(corner).spef) $$(TOOLS) \
	    --inputs $(2) $$(ECO_INPUTS) flow/scripts/eco_extract.tcl \
	    -- $$(ECO_ENV) EXTRACT_DB=$(2) EXTRACT_SPEF=$$(ECO_ROUND$(1))/repair/awasa_xip_start \
	        $$(OPENROAD) flow/scripts/eco_extract.tcl
	$$(RUN_STAGE) eco_repair --dir $$(ECO_ROUND$(1))/repair \
	    --outputs $$(ECO_ROUND$(1))/repair/awasa_xip_eco_repair.odb $$(TOOLS) \
	    --inputs $(2) $$(foreach corner, $$(ECO_CORNERS), $$(ECO_ROUND$(1))/repair/awasa_xip_start.$$(corner).spef) \
	             $$(ECO_INPUTS) flow/settings/route.tcl flow/scripts/eco.tcl \
	    -- $$(ECO_ENV) ECO_ROUND_DIR=$$(ECO_ROUND$(1)) ECO_START_DB=$(2) \
	        ECO_START_SPEF=$$(ECO_ROUND$(1))/repair/awasa_xip_start $$(OPENROAD) flow/scripts/eco.tcl
	$$(RUN_STAGE) eco_route --dir $$(ECO_ROUND$(1))/route \
	    --outputs $$(ECO_ROUND$(1))/route/awasa_xip_eco_route.odb $$(TOOLS) \
	    --inputs $$(ECO_ROUND$(1))/repair/awasa_xip_eco_repair.odb $$(ECO_INPUTS) flow/settings/route.tcl \
	             flow/scripts/eco_route.tcl \
	    -- $$(ECO_ENV) ECO_ROUND_DIR=$$(ECO_ROUND$(1)) $$(OPENROAD) flow/scripts/eco_route.tcl
	$$(RUN_STAGE) eco_finish --dir $$(ECO_ROUND$(1))/final \
	    --outputs $$(addprefix $$(ECO_ROUND$(1))/final/awasa_xip., odb def v) $$(TOOLS) \
	    --inputs $$(ECO_ROUND$(1))/route/awasa_xip_eco_route.odb $$(ECO_INPUTS) flow/settings/route.tcl \
	             flow/scripts/eco_finish.tcl \
	    -- $$(ECO_ENV) ECO_ROUND_DIR=$$(ECO_ROUND$(1)) $$(OPENROAD) flow/scripts/eco_finish.tcl
	$$(RUN_STAGE) eco_extract --dir $$(ECO_ROUND$(1))/final \
	    --outputs $$(foreach corner, $$(ECO_CORNERS), $$(ECO_ROUND$(1))/final/awasa_xip.$$(corner).spef) $$(TOOLS) \
	    --inputs $$(ECO_ROUND$(1))/final/awasa_xip.odb $$(ECO_INPUTS) flow/scripts/eco_extract.tcl \
	    -- $$(ECO_ENV) EXTRACT_DB=$$(ECO_ROUND$(1))/final/awasa_xip.odb EXTRACT_SPEF=$$(ECO_ROUND$(1))/final/awasa_xip \
	        $$(OPENROAD) flow/scripts/eco_extract.tcl
	@for mode in func shift; do \
	    $$(RUN_STAGE) eco_timing_$$$$mode --dir $$(ECO_ROUND$(1))/reports \
	        --outputs $$(ECO_ROUND$(1))/reports/eco_timing_$$$$mode.rpt $$(TOOLS) \
	        --inputs $$(ECO_ROUND$(1))/final/awasa_xip.odb \
	                 $$(foreach corner, $$(ECO_CORNERS), $$(ECO_ROUND$(1))/final/awasa_xip.$$(corner).spef) \
	                 $$(ECO_INPUTS) flow/scripts/eco_timing.tcl \
	        -- $$(ECO_ENV) ECO_ROUND_DIR=$$(ECO_ROUND$(1)) ECO_MODE=$$$$mode $$(OPENROAD) flow/scripts/eco_timing.tcl \
	        || exit 1; \
	done
endef

$(eval $(call eco_round,1,$(FROZEN_DB),$(FROZEN_STAGE)))
$(eval $(call eco_round,2,$(ECO_DIR)/round1/final/awasa_xip.odb,eco-round1))

# The last round's views are the ECO level's.
eco: eco-round2
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(addprefix $(ECO_ROUND2)/final/awasa_xip, .odb .def .v _power.v) $(ECO_FINAL_DIR)/

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The frozen level's stream step on the ECO's DEF
ECO_GDS     := $(ECO_FINAL_DIR)/awasa_xip.gds
ECO_PICTURE := $(ECO_FINAL_DIR)/awasa_xip_eco.png

eco-stream: eco
	$(RUN_STAGE) eco_stream --dir $(ECO_FINAL_DIR) --outputs $(ECO_GDS) $(ECO_PICTURE) \
	    --tools "$(STREAM_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'" \
	    --inputs $(ECO_FINAL_DIR)/awasa_xip.def $(KIT_LEFS) $(KIT_GDS) $(STREAM_TECH) flow/scripts/stream_gds.py \
	    -- taskset -c $(CORES) $(STREAM_PYTHON) flow/scripts/stream_gds.py --top awasa_xip \
	        --def $(ECO_FINAL_DIR)/awasa_xip.def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	        --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lyp $(PLATFORM_DIR)/sg13g2.lyp \
	        --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	        --out $(ECO_GDS) --png $(ECO_PICTURE)

# ----------------------------------------------------------------------------
# Own checks of the ECO database
# ----------------------------------------------------------------------------
# Instance changes against the frozen database, banned cells, hold cell area
# and utilization, read from a census of each database.
ECO_CHECK_DB   ?= $(ECO_FINAL_DB)
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECKS     := python3 tests/eco_checks.py --frozen $(ECO_CHECKS_DIR)/frozen.census

eco-census:
	@mkdir -p $(ECO_CHECKS_DIR)
	CENSUS_DB=$(FROZEN_DB) CENSUS_OUT=$(ECO_CHECKS_DIR)/frozen.census $(OPENROAD) tests/eco_census.tcl \
	    > $(ECO_CHECKS_DIR)/frozen.census.log 2>&1 || { tail $(ECO_CHECKS_DIR)/frozen.census.log; exit 1; }
	CENSUS_DB=$(ECO_CHECK_DB) CENSUS_OUT=$(ECO_CHECKS_DIR)/eco.census $(OPENROAD) tests/eco_census.tcl \
	    > $(ECO_CHECKS_DIR)/eco.census.log 2>&1 || { tail $(ECO_CHECKS_DIR)/eco.census.log; exit 1; }

eco-checks: eco-census
	$(ECO_CHECKS) --eco $(ECO_CHECKS_DIR)/eco.census

# Each case spoils the ECO database in one way before its census, and the
# check must fail on it with the faults that the case expects.
ECO_CHECK_CASES := $(basename $(notdir $(wildcard tests/cases/eco_checks_*.tcl)))

eco-checks-selftest: eco-census
	@for case in $(ECO_CHECK_CASES); do \
	    CENSUS_DB=$(ECO_CHECK_DB) CENSUS_OUT=$(ECO_CHECKS_DIR)/$$case.census $(OPENROAD) tests/cases/$$case.tcl \
	        > $(ECO_CHECKS_DIR)/$$case.build.log 2>&1 || { echo "$$case: the bad census was not built"; exit 1; }; \
	    if $(ECO_CHECKS) --eco $(ECO_CHECKS_DIR)/$$case.census > $(ECO_CHECKS_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the check passed a bad database"; exit 1; \
	    fi; \
	    while read -r expected; do \
	        grep -qF -- "FAIL: $$expected" $(ECO_CHECKS_DIR)/$$case.log \
	            || { echo "$$case: the check did not report '$$expected'"; exit 1; }; \
	    done < tests/cases/$$case.expect; \
	    echo "$$case: failed as expected"; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The frozen level's own checks of a final database run on the ECO's too,
# since its netlist changed (floorplan targets, scan shift through every
# chain with its bad case, four-state reset). The own checks run whatever
# the sign-off verdict, and any failure fails the target.
ECO_SIGNOFF_OUT := build/signoff/awasa_xip_eco

eco-own-checks:
	@status=0; \
	CHECK_DB=$(ECO_FINAL_DB) $(OPENROAD) tests/check_floorplan.tcl || { echo "own check floorplan: FAIL"; status=1; }; \
	CORES=$(CORES) STITCHED_DB=$(ECO_FINAL_DB) SHIFT_DIR=$(ECO_CHECKS_DIR)/scan_shift bash tests/scan_shift/run.sh \
	    || { echo "own check scan shift: FAIL"; status=1; }; \
	CHECK_DB=$(ECO_FINAL_DB) RESET_X_DIR=$(ECO_CHECKS_DIR)/reset_x CORES=$(CORES) THREADS=$(THREADS) \
	    bash tests/reset_x/run.sh check || { echo "own check reset: FAIL"; status=1; }; \
	for target in eco-kit-test eco-checks eco-checks-selftest; do \
	    $(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; \
	exit $$status

signoff-eco: eco-stream $(if $(FROZEN_STAGE),power-sources)
	@status=0; \
	taskset -c $(CORES) signoff run signoff/awasa_xip_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    -D flow_dir=$(FLOW_DIR) -D eco_dir=$(ECO_DIR) -D frozen_db=$(FROZEN_DB) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the ECO level
# ----------------------------------------------------------------------------
# The frozen level's view targets, given the ECO level's name, database,
# GDS, updated Liberty views and extraction rules. ECO_VIEWS_PREREQUISITES
# may be emptied to build the views of an ECO database already made.
ECO_VIEWS_PREREQUISITES ?= eco-stream
ECO_VIEWS_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
eco_views_libs   = $(ECO_KIT)/lib/sg13g2_stdcell_$(1).lib $(foreach sram, $(ECO_VIEWS_SRAMS), $(ECO_KIT)/lib/$(sram)_$(2).lib)

ECO_VIEWS_VARS := VIEWS_LEVEL=awasa_xip_eco VIEWS_DB=$(ECO_FINAL_DB) VIEWS_GDS=$(ECO_GDS) \
                  VIEWS_PREREQUISITES=$(ECO_VIEWS_PREREQUISITES) VIEWS_RCX_RULES=$(ECO_KIT)/rcx/IHP_rcx_patterns.rules \
                  "VIEWS_LIBS_slow_1p08V_125C=$(call eco_views_libs,slow_1p08V_125C,slow_1p08V_125C)" \
                  "VIEWS_LIBS_typ_1p20V_25C=$(call eco_views_libs,typ_1p20V_25C,typ_1p20V_25C)" \
                  "VIEWS_LIBS_fast_1p32V_m40C=$(call eco_views_libs,fast_1p32V_m40C,fast_1p32V_m55C)"

.PHONY: views-eco views-check-eco
views-eco:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

views-check-eco:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_VARS)
