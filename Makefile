# ============================================================================
# Makefile
# Awasa-XIP build from RTL to GDS and sign-off
# ============================================================================

FLOW_DIR ?= build/flow
CORES    ?= 0-7
THREADS  ?= 8

PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_FILES    ?= $(shell python3 flow/scripts/design_files.py files)
SYNTH_INCLUDES ?= $(shell python3 flow/scripts/design_files.py inc)
export FLOW_DIR THREADS SYNTH_FILES SYNTH_INCLUDES

RUN_STAGE := python3 flow/scripts/run_stage.py $(if $(filter 1,$(STAGE_CHECK)),--check)
YOSYS     := taskset -c $(CORES) yosys
OPENROAD  := env QT_QPA_PLATFORM=offscreen taskset -c $(CORES) openroad -no_init -no_splash -threads $(THREADS) -exit
TOOLS     := --tools "yosys -V" "openroad -version"

COMMON      := flow/settings/common.tcl flow/settings/layer_rc.tcl flow/scripts/lib.tcl
CONSTRAINTS := constraints/awasa_xip_func.sdc /opt/signoff/sdc.tcl
MACRO_VIEWS := $(foreach view, 512x64_c2_bm_bist_slow_1p08V_125C 512x64_c2_bm_bist_fast_1p32V_m55C \
                                 256x64_c2_bm_bist_slow_1p08V_125C 256x64_c2_bm_bist_fast_1p32V_m55C, \
                   RM_IHPSG13_1P_$(view).lib)
KIT_VIEWS   := $(addprefix $(PLATFORM_DIR)/lef/, sg13g2_tech.lef sg13g2_stdcell.lef \
                   RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
               $(addprefix $(PLATFORM_DIR)/lib/, \
                   sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_fast_1p32V_m40C.lib) \
               $(addprefix $(FLOW_DIR)/kit/, $(MACRO_VIEWS)) \
               $(PLATFORM_DIR)/setRC.tcl

# Pictures and reports only read built databases. One of this flow folder's
# must be up to date with its stage at this THREADS, which the stage's digest
# holds, and the stage is checked but never run.
stage_of = $(strip $(if $(filter $(PLACE_DB),$(1)),place) $(if $(filter $(CTS_DB),$(1)),cts) \
                   $(if $(filter $(GRT_DB),$(1)),grt) $(if $(filter $(DRT_DB),$(1)),drt) \
                   $(if $(filter $(FINAL_VIEWS),$(1)),finish) $(if $(filter $(FINAL_GDS),$(1)),stream))
check_built = $(if $(call stage_of,$(1)),$(MAKE) --no-print-directory $(call stage_of,$(1)) STAGE_CHECK=1, \
                  test -f $(1) || { echo "FAIL: no database $(1)"; exit 1; })

.PHONY: all macro_views synth floorplan scan pdn global_place spares scan_stitch place ci-flow check-scan \
        check-floorplan check-floorplan-selftest check-flow-selftest clean

all: place

# ----------------------------------------------------------------------------
# Run-time macro views
# ----------------------------------------------------------------------------
# A stage check compares fresh views with the kit folder's and writes nothing there.
ifeq ($(STAGE_CHECK),1)
macro_views:
	@scratch=$$(mktemp); \
	for view in $(MACRO_VIEWS); do \
	    python3 flow/scripts/macro_views.py $(PLATFORM_DIR)/lib/$$view $$scratch > /dev/null || { rm -f $$scratch; exit 1; }; \
	    cmp -s $$scratch $(FLOW_DIR)/kit/$$view \
	        || { rm -f $$scratch; echo "FAIL: run-time macro view $(FLOW_DIR)/kit/$$view is missing or out of date"; exit 1; }; \
	done; \
	rm -f $$scratch
else
macro_views:
	@mkdir -p $(FLOW_DIR)/kit
	@for view in $(MACRO_VIEWS); do \
	    python3 flow/scripts/macro_views.py $(PLATFORM_DIR)/lib/$$view $(FLOW_DIR)/kit/$$view.new || exit 1; \
	    cmp -s $(FLOW_DIR)/kit/$$view.new $(FLOW_DIR)/kit/$$view && rm $(FLOW_DIR)/kit/$$view.new \
	        || mv $(FLOW_DIR)/kit/$$view.new $(FLOW_DIR)/kit/$$view; \
	done
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_NETLIST := $(FLOW_DIR)/synth/awasa_xip.v

synth: macro_views
	$(RUN_STAGE) synth --dir $(FLOW_DIR)/synth --outputs $(SYNTH_NETLIST) $(TOOLS) \
	    --variables SYNTH_FILES SYNTH_INCLUDES \
	    --inputs $(SYNTH_FILES) flow/settings/common.tcl flow/settings/synth.tcl \
	             flow/scripts/synth.tcl flow/scripts/abc_delay.script flow/scripts/unit_report.py \
	             flow/scripts/macro_views.py $(KIT_VIEWS) \
	    -- $(YOSYS) -c flow/scripts/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/awasa_xip_floorplan.odb

floorplan: synth
	$(RUN_STAGE) floorplan --dir $(FLOW_DIR)/floorplan --outputs $(FLOORPLAN_DB) $(TOOLS) \
	    --inputs $(SYNTH_NETLIST) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/floorplan.tcl flow/scripts/floorplan.tcl \
	    -- $(OPENROAD) flow/scripts/floorplan.tcl

# ----------------------------------------------------------------------------
# Scan flop replacement
# ----------------------------------------------------------------------------
SCAN_DB := $(FLOW_DIR)/scan/awasa_xip_scan.odb

scan: floorplan
	$(RUN_STAGE) scan --dir $(FLOW_DIR)/scan --outputs $(SCAN_DB) $(TOOLS) \
	    --inputs $(FLOORPLAN_DB) $(COMMON) $(KIT_VIEWS) \
	             flow/settings/scan.tcl flow/scripts/scan_replace.tcl \
	    -- $(OPENROAD) flow/scripts/scan_replace.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_DB := $(FLOW_DIR)/pdn/awasa_xip_pdn.odb

pdn: scan
	$(RUN_STAGE) pdn --dir $(FLOW_DIR)/pdn --outputs $(PDN_DB) $(TOOLS) \
	    --inputs $(SCAN_DB) $(COMMON) $(KIT_VIEWS) \
	             flow/settings/pdn.tcl flow/scripts/pdn.tcl \
	    -- $(OPENROAD) flow/scripts/pdn.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
GLOBAL_PLACE_DB := $(FLOW_DIR)/place/awasa_xip_gpl.odb

global_place: pdn
	$(RUN_STAGE) global_place --dir $(FLOW_DIR)/place --outputs $(GLOBAL_PLACE_DB) $(TOOLS) \
	    --inputs $(PDN_DB) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/place.tcl flow/settings/route.tcl flow/scripts/global_place.tcl \
	    -- $(OPENROAD) flow/scripts/global_place.tcl

ci-flow: scan_stitch

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARES_DB     := $(FLOW_DIR)/place/awasa_xip_spares.odb
SPARES_REPORT := $(FLOW_DIR)/reports/spares.rpt

spares: global_place
	$(RUN_STAGE) spares --dir $(FLOW_DIR)/place --outputs $(SPARES_DB) $(SPARES_REPORT) $(TOOLS) \
	    --inputs $(GLOBAL_PLACE_DB) $(COMMON) flow/settings/scan.tcl flow/settings/scan_stitch.tcl \
	             flow/settings/spares.tcl flow/scripts/spares.tcl \
	    -- $(OPENROAD) flow/scripts/spares.tcl

# ----------------------------------------------------------------------------
# Scan chain stitching
# ----------------------------------------------------------------------------
STITCHED_DB  := $(FLOW_DIR)/place/awasa_xip_stitched.odb
CHAIN_REPORT := $(FLOW_DIR)/reports/scan_chains.rpt

scan_stitch: spares
	$(RUN_STAGE) scan_stitch --dir $(FLOW_DIR)/place \
	    --outputs $(STITCHED_DB) $(CHAIN_REPORT) $(FLOW_DIR)/reports/scan_chains_order.txt $(TOOLS) \
	    --inputs $(SPARES_DB) $(COMMON) \
	             flow/settings/scan.tcl flow/settings/scan_stitch.tcl flow/scripts/scan_stitch.tcl \
	    -- $(OPENROAD) flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Detailed placement and timing repair
# ----------------------------------------------------------------------------
PLACE_DB := $(FLOW_DIR)/place/awasa_xip_dpl.odb

place: scan_stitch
	$(RUN_STAGE) detail_place --dir $(FLOW_DIR)/place --outputs $(PLACE_DB) $(TOOLS) \
	    --inputs $(STITCHED_DB) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/place.tcl flow/settings/route.tcl flow/scripts/detail_place.tcl \
	    -- $(OPENROAD) flow/scripts/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
CTS_DB := $(FLOW_DIR)/cts/awasa_xip_cts.odb

.PHONY: cts grt drt finish stream signoff power-sources

cts: place
	$(RUN_STAGE) cts --dir $(FLOW_DIR)/cts --outputs $(CTS_DB) $(TOOLS) \
	    --inputs $(PLACE_DB) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/place.tcl flow/settings/route.tcl flow/settings/cts.tcl \
	             flow/scripts/cts.tcl flow/scripts/sram_clock_branch.tcl flow/scripts/gated_clock_trees.tcl \
	             constraints/awasa_xip_shift.sdc flow/scripts/shift_hold.tcl \
	             flow/settings/scan_stitch.tcl flow/scripts/spare_clocks.tcl \
	    -- $(OPENROAD) flow/scripts/cts.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
GRT_DB := $(FLOW_DIR)/grt/awasa_xip_grt.odb

grt: cts
	$(RUN_STAGE) grt --dir $(FLOW_DIR)/grt --outputs $(GRT_DB) $(TOOLS) \
	    --inputs $(CTS_DB) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/place.tcl flow/settings/route.tcl flow/scripts/global_route.tcl flow/scripts/macro_diodes.tcl \
	    -- $(OPENROAD) flow/scripts/global_route.tcl

# ----------------------------------------------------------------------------
# Clock network report
# ----------------------------------------------------------------------------
# Clock cells, clock pin slew, register clock arrivals, slack and the
# subtree nets of a stage's database, one OpenROAD session per corner, since
# figures of several loaded corners mix. ACTIVITY, the activity file of a
# sign-off run, adds the workload power at the typical corner, and
# CLOCK_SPEF_DIR, a sign-off run's parasitics folder, its extraction.
CLOCK_DB       ?= $(CTS_DB)
CLOCK_REPORT   ?= $(FLOW_DIR)/reports/clock_$(basename $(notdir $(CLOCK_DB))).rpt
CLOCK_CORNERS  := typical slow fast
ACTIVITY       ?=
CLOCK_SPEF_DIR ?=

.PHONY: clock-report clock-report-selftest
clock-report:
	$(call check_built,$(CLOCK_DB))
	mkdir -p $(dir $(CLOCK_REPORT))
	rm -f $(CLOCK_REPORT)
	for corner in $(CLOCK_CORNERS); do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_PART=$(CLOCK_REPORT).$$corner CLOCK_CORNER=$$corner ACTIVITY=$(ACTIVITY) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	        $(OPENROAD) flow/scripts/clock_report.tcl || exit 1; \
	done
	cat $(addprefix $(CLOCK_REPORT).,$(CLOCK_CORNERS)) > $(CLOCK_REPORT)
	rm -f $(addprefix $(CLOCK_REPORT).,$(CLOCK_CORNERS))

# Each database case spoils a copy of the clock tree database, and the
# report must fail on it. The missing overflow case reads the global route
# database from a folder without the stage's log and summary.
CLOCK_REPORT_CASES := $(basename $(notdir $(wildcard tests/cases/clock_report_*.tcl)))
CLOCK_REPORT_GRT   ?= $(GRT_DB)

clock-report-selftest:
	@mkdir -p $(CHECKS_DIR)/clock_report_no_overflow/grt
	@for case in $(CLOCK_REPORT_CASES); do \
	    CHECK_DB=$(CLOCK_DB) CASE_DB=$(CHECKS_DIR)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl \
	        > $(CHECKS_DIR)/$$case.build.log 2>&1 || { echo "$$case: the bad database was not built"; exit 1; }; \
	    if CLOCK_DB=$(CHECKS_DIR)/$$case.odb CLOCK_PART=$(CHECKS_DIR)/$$case.rpt CLOCK_CORNER=typical \
	        $(OPENROAD) flow/scripts/clock_report.tcl > $(CHECKS_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the report passed a bad database"; exit 1; \
	    fi; \
	    grep -qF -- "FAIL: $$(cat tests/cases/$$case.expect)" $(CHECKS_DIR)/$$case.log \
	        || { echo "$$case: stopped without 'FAIL: $$(cat tests/cases/$$case.expect)'"; exit 1; }; \
	    rm -f $(CHECKS_DIR)/$$case.odb; \
	    echo "$$case: failed as expected"; \
	done
	@ln -sf $(abspath $(CLOCK_REPORT_GRT)) $(CHECKS_DIR)/clock_report_no_overflow/grt/awasa_xip_grt.odb
	@if CLOCK_DB=$(CHECKS_DIR)/clock_report_no_overflow/grt/awasa_xip_grt.odb \
	    CLOCK_PART=$(CHECKS_DIR)/clock_report_no_overflow.rpt CLOCK_CORNER=slow \
	    $(OPENROAD) flow/scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report_no_overflow.log 2>&1; then \
	    echo "clock_report_no_overflow: the report passed a global route database without its overflow"; exit 1; \
	fi
	@grep -qF -- "FAIL: no global route overflow" $(CHECKS_DIR)/clock_report_no_overflow.log \
	    || { echo "clock_report_no_overflow: stopped without 'FAIL: no global route overflow'"; exit 1; }
	@echo "clock_report_no_overflow: failed as expected"
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_PART=$(CHECKS_DIR)/clock_report_no_spef.rpt CLOCK_CORNER=slow \
	    CLOCK_SPEF_DIR=$(CHECKS_DIR)/clock_report_no_spef $(OPENROAD) flow/scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clock_report_no_spef.log 2>&1; then \
	    echo "clock_report_no_spef: the report passed without its extracted parasitics"; exit 1; \
	fi
	@grep -qF -- "FAIL: no extracted parasitics" $(CHECKS_DIR)/clock_report_no_spef.log \
	    || { echo "clock_report_no_spef: stopped without 'FAIL: no extracted parasitics'"; exit 1; }
	@echo "clock_report_no_spef: failed as expected"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
DRT_DB := $(FLOW_DIR)/drt/awasa_xip_drt.odb

drt: grt
	$(RUN_STAGE) drt --dir $(FLOW_DIR)/drt --outputs $(DRT_DB) $(TOOLS) \
	    --inputs $(GRT_DB) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/route.tcl flow/scripts/detail_route.tcl \
	    -- $(OPENROAD) flow/scripts/detail_route.tcl

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
REPAIR_ROUNDS := 1 2 3
REPAIR_DB     := $(FLOW_DIR)/repair/awasa_xip_repair.odb
REPAIR_INPUTS := $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) flow/settings/place.tcl flow/settings/route.tcl \
                 flow/scripts/reroute.tcl flow/scripts/extract.tcl constraints/awasa_xip_shift.sdc flow/scripts/shift_hold.tcl \
                 flow/scripts/macro_diodes.tcl

# Each round reads the previous round's database, the first the routed one.
round_db = $(if $(filter 0,$(1)),$(DRT_DB),$(FLOW_DIR)/repair/awasa_xip_round$(1).odb)

.PHONY: repair repair_antennas $(addprefix repair_, $(REPAIR_ROUNDS))
repair_1: drt
repair_2: repair_1
repair_3: repair_2
$(addprefix repair_, $(REPAIR_ROUNDS)): repair_%:
	REPAIR_ROUND=$* $(RUN_STAGE) repair_$* --dir $(FLOW_DIR)/repair --outputs $(call round_db,$*) $(TOOLS) \
	    --variables REPAIR_ROUND \
	    --inputs $(call round_db,$(shell expr $* - 1)) $(REPAIR_INPUTS) flow/scripts/post_route.tcl \
	    -- $(OPENROAD) flow/scripts/post_route.tcl

repair: repair_3

repair_antennas: repair
	$(RUN_STAGE) repair_antennas --dir $(FLOW_DIR)/repair --outputs $(REPAIR_DB) $(TOOLS) \
	    --inputs $(call round_db,3) $(REPAIR_INPUTS) flow/scripts/post_route_antennas.tcl flow/scripts/gate_diodes.tcl \
	    -- $(OPENROAD) flow/scripts/post_route_antennas.tcl

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
FINAL_DIR   := $(FLOW_DIR)/final
FINAL_VIEWS := $(addprefix $(FINAL_DIR)/awasa_xip., odb def v)

finish: repair_antennas
	$(RUN_STAGE) finish --dir $(FINAL_DIR) --outputs $(FINAL_VIEWS) $(TOOLS) \
	    --inputs $(REPAIR_DB) $(COMMON) $(CONSTRAINTS) $(KIT_VIEWS) \
	             flow/settings/route.tcl flow/scripts/finish.tcl flow/scripts/macro_diodes.tcl \
	    -- $(OPENROAD) flow/scripts/finish.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's cell and SRAM layouts are merged into the streamed DEF.
STREAM_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_GDS       := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(addprefix $(KIT_LIBS)/sg13g2_sram/gds/, \
                     RM_IHPSG13_1P_512x64_c2_bm_bist.gds RM_IHPSG13_1P_256x64_c2_bm_bist.gds)
KIT_LEFS      := $(filter %.lef, $(KIT_VIEWS))
STREAM_TECH   := $(addprefix $(PLATFORM_DIR)/sg13g2., lyt map lyp)
FINAL_GDS     := $(FINAL_DIR)/awasa_xip.gds
FINAL_PICTURE := $(FLOW_DIR)/reports/awasa_xip_final.png

# The SRAM layouts hold empty placeholder cells of their bit-cell kit.
stream: finish
	$(RUN_STAGE) stream --dir $(FINAL_DIR) --outputs $(FINAL_GDS) $(FINAL_PICTURE) \
	    --tools "$(STREAM_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'" \
	    --inputs $(FINAL_DIR)/awasa_xip.def $(KIT_LEFS) $(KIT_GDS) $(STREAM_TECH) flow/scripts/stream_gds.py \
	    -- taskset -c $(CORES) $(STREAM_PYTHON) flow/scripts/stream_gds.py --top awasa_xip \
	        --def $(FINAL_DIR)/awasa_xip.def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	        --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lyp $(PLATFORM_DIR)/sg13g2.lyp \
	        --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	        --out $(FINAL_GDS) --png $(FINAL_PICTURE)

# The README's picture is the streamed GDS's, scaled down
README_PICTURE := doc/images/awasa_xip_final.png

.PHONY: picture
picture:
	$(call check_built,$(FINAL_GDS))
	convert $(FINAL_PICTURE) -filter Box -resize 900x600 -colors 64 PNG8:$(README_PICTURE)

# A stage check must fail on a flow folder without the SRAM views, and on one
# with the views alone at the first stage, and must write nothing in either.
STAGE_CHECK_DIR = $(CHECKS_DIR)/stage_check

.PHONY: stage-check-selftest
stage-check-selftest:
	@rm -rf $(STAGE_CHECK_DIR) && mkdir -p $(STAGE_CHECK_DIR)/empty $(STAGE_CHECK_DIR)/views
	@$(MAKE) --no-print-directory macro_views FLOW_DIR=$(STAGE_CHECK_DIR)/views
	@for case in empty views; do \
	    find $(STAGE_CHECK_DIR)/$$case -printf '%p %s %T@\n' | sort > $(STAGE_CHECK_DIR)/$$case.before; \
	done
	@if $(MAKE) --no-print-directory stream STAGE_CHECK=1 FLOW_DIR=$(STAGE_CHECK_DIR)/empty \
	    > $(STAGE_CHECK_DIR)/empty.log 2>&1; then \
	    echo "stage check: passed a flow folder without SRAM views"; exit 1; \
	fi
	@grep -qF "FAIL: run-time macro view" $(STAGE_CHECK_DIR)/empty.log \
	    || { echo "stage check: stopped without 'FAIL: run-time macro view'"; exit 1; }
	@if $(MAKE) --no-print-directory stream STAGE_CHECK=1 FLOW_DIR=$(STAGE_CHECK_DIR)/views \
	    > $(STAGE_CHECK_DIR)/views.log 2>&1; then \
	    echo "stage check: passed a flow folder without stages"; exit 1; \
	fi
	@grep -qF "FAIL: stage synth output missing" $(STAGE_CHECK_DIR)/views.log \
	    || { echo "stage check: stopped without 'FAIL: stage synth output missing'"; exit 1; }
	@for case in empty views; do \
	    find $(STAGE_CHECK_DIR)/$$case -printf '%p %s %T@\n' | sort \
	        | cmp -s - $(STAGE_CHECK_DIR)/$$case.before \
	        || { echo "stage check: wrote into the $$case flow folder"; exit 1; }; \
	done
	@echo "stage check: failed as expected on both folders and wrote nothing"

# ----------------------------------------------------------------------------
# Clock tree picture
# ----------------------------------------------------------------------------
# A line from each clock driver to each of its loads, coloured by the
# driver's role, over the streamed GDS
CLOCK_PICTURE_DB     ?= $(FINAL_DIR)/awasa_xip.odb
CLOCK_PICTURE_GDS    ?= $(FINAL_GDS)
CLOCK_LINES          ?= $(FLOW_DIR)/reports/awasa_xip_clock_lines.txt
CLOCK_PICTURE        ?= $(FLOW_DIR)/reports/awasa_xip_clock_tree.png
README_CLOCK_PICTURE ?= doc/images/awasa_xip_clock_tree.png

.PHONY: clock-picture clock-picture-selftest
clock-picture:
	$(call check_built,$(FINAL_GDS))
	$(call check_built,$(CLOCK_PICTURE_DB))
	mkdir -p $(dir $(CLOCK_LINES)) $(dir $(CLOCK_PICTURE))
	CLOCK_DB=$(CLOCK_PICTURE_DB) CLOCK_LINES=$(CLOCK_LINES) $(OPENROAD) flow/scripts/clock_tree_lines.tcl
	taskset -c $(CORES) $(STREAM_PYTHON) flow/scripts/clock_picture.py \
	    --gds $(CLOCK_PICTURE_GDS) --lines $(CLOCK_LINES) --png $(CLOCK_PICTURE)
	convert $(CLOCK_PICTURE) -colors 64 PNG8:$(README_CLOCK_PICTURE)

# Each database case spoils a copy of the final database, and the segment
# script must fail on it. The segment file case must stop the drawing.
CLOCK_LINE_CASES    := $(basename $(notdir $(wildcard tests/cases/clock_lines_*.tcl)))
CLOCK_PICTURE_CASES := $(basename $(notdir $(wildcard tests/cases/clock_picture_*.txt)))

clock-picture-selftest:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(CLOCK_LINE_CASES); do \
	    CHECK_DB=$(CLOCK_PICTURE_DB) CASE_DB=$(CHECKS_DIR)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl \
	        > $(CHECKS_DIR)/$$case.build.log 2>&1 || { echo "$$case: the bad database was not built"; exit 1; }; \
	    if CLOCK_DB=$(CHECKS_DIR)/$$case.odb CLOCK_LINES=$(CHECKS_DIR)/$$case.txt $(OPENROAD) \
	        flow/scripts/clock_tree_lines.tcl > $(CHECKS_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the script passed a bad database"; exit 1; \
	    fi; \
	    while read -r expected; do \
	        grep -qF -- "FAIL: $$expected" $(CHECKS_DIR)/$$case.log \
	            || { echo "$$case: the script did not report '$$expected'"; exit 1; }; \
	    done < tests/cases/$$case.expect; \
	    rm -f $(CHECKS_DIR)/$$case.odb; \
	    echo "$$case: failed as expected"; \
	done
	@for case in $(CLOCK_PICTURE_CASES); do \
	    if taskset -c $(CORES) $(STREAM_PYTHON) flow/scripts/clock_picture.py --gds $(CLOCK_PICTURE_GDS) \
	        --lines tests/cases/$$case.txt --png $(CHECKS_DIR)/$$case.png > $(CHECKS_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the drawing passed a bad segment file"; exit 1; \
	    fi; \
	    grep -qF -- "FAIL: $$(cat tests/cases/$$case.expect)" $(CHECKS_DIR)/$$case.log \
	        || { echo "$$case: stopped without '$$(cat tests/cases/$$case.expect)'"; exit 1; }; \
	    echo "$$case: failed as expected"; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF_OUT   := build/signoff/awasa_xip
POWER_SOURCES := $(FLOW_DIR)/pdn/awasa_xip.power.toml

# Feed points of the IR-drop analysis, where the chip grid's straps cross the
# block's TopMetal1 stripes. The committed copy must equal this one.
power-sources: pdn
	SOURCES_DB=$(PDN_DB) SOURCES_TOML=$(POWER_SOURCES) $(OPENROAD) flow/scripts/power_sources.tcl
	cmp $(POWER_SOURCES) signoff/awasa_xip.power.toml

# The project's own checks of the final database run whatever the sign-off
# verdict, and either failing fails the target.
FINAL_DB := $(FINAL_DIR)/awasa_xip.odb

# RECORD=1 writes the run's figures to runs/signoff.csv, after a change that
# moves them.
RECORD ?= 0
SIGNOFF_ARGS := $(if $(filter 1,$(RECORD)),--record)

# Cores and threads of the ECO level's rounds, which run beside the frozen
# level's sign-off. A stage's stamp holds its thread count, and release run
# R3 ran both levels on 8 threads (CORES=7-14 ECO_CORES=0-7), so these
# defaults give its stages; the cores may overlap, since the rounds start
# once the frozen level's stages are done.
ECO_CORES   ?= 7-14
ECO_THREADS ?= 8

# All three levels: the ECO rounds start from the final database on their
# own cores while the frozen level is signed off, and the ECO level is
# signed off after them. The metal-only ECO is built from the ECO level's
# final database beside the ECO level's sign-off, and signed off last. The
# later makes are told that the earlier levels are built, so that two makes
# never run one stage side by side.
# The ECO and metal-only levels get the rounds' cores and threads, since a
# stage's stamp holds its command line, and other threads would run the
# stages again.
# Each sign-off is followed by its own checks, whatever its verdict, and any
# failure fails the target.
ANTENNA_ECO_CORES ?= 13
LATER_LEVELS := CORES=$(ECO_CORES) THREADS=$(ECO_THREADS) FROZEN_STAGE= MECO_START_STAGE=

# The strict antenna check of each level's GDS runs beside the sign-offs,
# on a core of its own, and its verdict is read at the end.
signoff: stream power-sources
	@status=0; mkdir -p $(FLOW_DIR)/eco $(FLOW_DIR)/meco $(CHECKS_DIR); \
	$(MAKE) --no-print-directory check-antenna-strict > $(CHECKS_DIR)/antenna_strict.log 2>&1 & antenna=$$!; \
	antenna_eco=; \
	$(MAKE) --no-print-directory eco-stream $(LATER_LEVELS) > $(FLOW_DIR)/eco/eco_stream.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	if wait $$eco; then \
	    $(MAKE) --no-print-directory check-antenna-strict-eco ANTENNA_CORES=$(ANTENNA_ECO_CORES) \
	        > $(CHECKS_DIR)/antenna_strict_eco.log 2>&1 & antenna_eco=$$!; \
	    $(MAKE) --no-print-directory meco-stream meco-synth $(LATER_LEVELS) > $(FLOW_DIR)/meco/meco_stream.log 2>&1 & meco=$$!; \
	    $(MAKE) --no-print-directory signoff-eco $(LATER_LEVELS) || status=1; \
	    if wait $$meco; then \
	        $(MAKE) --no-print-directory signoff-meco $(LATER_LEVELS) || status=1; \
	    else \
	        tail -n 40 $(FLOW_DIR)/meco/meco_stream.log; \
	        echo "metal-only ECO level: the patch or its route failed, so its sign-off did not run"; status=1; \
	    fi; \
	else \
	    tail -n 40 $(FLOW_DIR)/eco/eco_stream.log; \
	    echo "ECO level: the rounds failed, so its sign-off and the metal-only ECO level did not run"; status=1; \
	fi; \
	for level in frozen eco; do \
	    if [ $$level = frozen ]; then job=$$antenna; log=$(CHECKS_DIR)/antenna_strict.log; \
	    else job=$$antenna_eco; log=$(CHECKS_DIR)/antenna_strict_eco.log; fi; \
	    if [ -z "$$job" ]; then echo "own check check-antenna-strict ($$level level): did not run"; status=1; continue; fi; \
	    if wait $$job; then tail -n 1 $$log; \
	    else tail -n 45 $$log; echo "own check check-antenna-strict ($$level level): FAIL"; status=1; fi; \
	done; \
	exit $$status

# The frozen level alone
signoff-frozen: stream power-sources
	@status=0; \
	taskset -c $(CORES) signoff run signoff/awasa_xip.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: signoff signoff-frozen own-checks check-scan-final
own-checks:
	@status=0; \
	for target in check-floorplan check-scan-final check-hold-buffers check-hold-buffers-selftest \
	              check-reset-x check-reset-x-selftest; do \
	    $(MAKE) --no-print-directory $$target CHECK_DB=$(FINAL_DB) \
	        || { echo "own check $$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan check and bad cases
# ----------------------------------------------------------------------------
CHECK_DB ?= $(STITCHED_DB)

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/check_floorplan.tcl

# Each case spoils the placed database in one way, and the check must fail
# on it with the faults that the case expects. The spare cases spoil the
# stitched database, because the clock rule for a spare flop traces its chain
# along SCD, which only stitching connects.
FLOORPLAN_CASES := $(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))

check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	    case_db=$(GLOBAL_PLACE_DB); \
	    case $$case in floorplan_spare_*) case_db=$(STITCHED_DB);; esac; \
	    CHECK_DB=$$case_db CASE_DB=$(FLOW_DIR)/cases/$$case.odb $(OPENROAD) tests/cases/$$case.tcl \
	        > $(FLOW_DIR)/cases/$$case.build.log 2>&1 || { echo "$$case: the bad database was not built"; exit 1; }; \
	    if CHECK_DB=$(FLOW_DIR)/cases/$$case.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_DIR)/cases/$$case.log 2>&1; then \
	        echo "$$case: the check passed a bad database"; exit 1; \
	    fi; \
	    while read -r expected; do \
	        grep -qF -- "FAIL: $$expected" $(FLOW_DIR)/cases/$$case.log \
	            || { echo "$$case: the check did not report '$$expected'"; exit 1; }; \
	    done < tests/cases/$$case.expect; \
	    echo "$$case: failed as expected"; \
	done

# Each case reads a spoiled copy of the flow's SDC, and the stage checks must
# stop on it.
CONSTRAINT_CASES := $(basename $(notdir $(wildcard tests/cases/constraints_*.tcl)))

check-flow-selftest:
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(CONSTRAINT_CASES); do \
	    if CHECK_DB=$(GLOBAL_PLACE_DB) CASE_SDC=$(FLOW_DIR)/cases/$$case.sdc $(OPENROAD) tests/cases/$$case.tcl \
	        > $(FLOW_DIR)/cases/$$case.log 2>&1; then \
	        echo "$$case: the checks passed a bad SDC"; exit 1; \
	    fi; \
	    grep -qF -- "$$(cat tests/cases/$$case.expect)" $(FLOW_DIR)/cases/$$case.log \
	        || { echo "$$case: stopped without '$$(cat tests/cases/$$case.expect)'"; exit 1; }; \
	    echo "$$case: stopped as expected"; \
	done

clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Scan shift simulation and bad case
# ----------------------------------------------------------------------------
# Shifts a pattern through every chain of the stitched netlist, then must
# fail on a copy with two chain neighbours swapped.
check-scan:
	CORES=$(CORES) bash tests/scan_shift/run.sh

check-scan-final:
	CORES=$(CORES) STITCHED_DB=$(FINAL_DB) SHIFT_DIR=$(FLOW_DIR)/checks/scan_shift bash tests/scan_shift/run.sh

include mk/verify.mk
include mk/checks.mk
include model/murphi/model.mk
include mk/views.mk
include mk/eco.mk
include mk/meco.mk
include mk/workload.mk
include mk/meco_bench.mk
include mk/order_bench.mk
include mk/antenna.mk
