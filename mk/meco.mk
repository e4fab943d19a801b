# ============================================================================
# meco.mk
# Metal-only ECO level awasa_xip_meco
# ============================================================================

MECO_DIR     ?= $(FLOW_DIR)/meco
MECO_PATCH   ?= eco/key_lock.gates

# The ECO level is built first, unless another start database is named.
MECO_START       ?= $(ECO_FINAL_DB)
MECO_START_DEF   := $(basename $(MECO_START)).def
MECO_START_STAGE := $(if $(filter $(ECO_FINAL_DB),$(MECO_START)),eco)

MECO_ENV := env ECO_DIR=$(ECO_DIR) MECO_DIR=$(MECO_DIR)

.PHONY: meco-synth meco meco-stream meco-own-checks meco-selftest signoff-meco views-meco views-check-meco

# ----------------------------------------------------------------------------
# Patched synthesis
# ----------------------------------------------------------------------------
# The frozen level's synthesis target on the patched RTL copy that
# meco-sources writes, in a flow folder of its own. The netlist is the
# level's equivalence reference.
MECO_SYNTH_FILES = $(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(SYNTH_FILES))
MECO_SYNTH       := $(MECO_DIR)/synth/awasa_xip.v

meco-synth: meco-sources
	$(MAKE) --no-print-directory synth FLOW_DIR=$(MECO_DIR) SYNTH_FILES="$(MECO_SYNTH_FILES)" \
	    SYNTH_INCLUDES="$(SYNTH_INCLUDES)"

# ----------------------------------------------------------------------------
# Patch, route and final views
# ----------------------------------------------------------------------------
# The patch is applied onto spares in the ECO level's final database, and
# the nets whose pins changed are routed in a session of their own, in which
# every other net is held as special wiring. Their wiring is then encoded in
# the patched database. The wire check holds every other net to its start,
# and the changed layers come from the same comparison.
MECO_APPLY  := $(MECO_DIR)/apply
MECO_ROUTE  := $(MECO_DIR)/route
MECO_FINAL  := $(MECO_DIR)/final
MECO_REPORT := $(MECO_DIR)/reports
MECO_DB     := $(MECO_FINAL)/awasa_xip.odb
MECO_INPUTS := $(COMMON) flow/scripts/meco_lib.tcl flow/settings/meco.tcl

# The route stage runs its sessions in one shell, pinned as a whole, so that
# its digest, which leaves out a leading taskset, does not hold the cores.
MECO_ROUTE_OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

MECO_CHECK_WIRES = python3 tests/check_meco_wires.py --start $(MECO_START_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

meco: eco-kit $(MECO_START_STAGE)
	$(RUN_STAGE) meco_apply --dir $(MECO_APPLY) \
	    --outputs $(addprefix $(MECO_APPLY)/, awasa_xip_patched.odb awasa_xip_patched.def touched.txt patch_cells.txt \
	                  spares_used.txt) $(TOOLS) \
	    --inputs $(MECO_START) $(MECO_PATCH) $(MECO_INPUTS) flow/scripts/eco_lib.tcl flow/settings/eco.tcl \
	             flow/settings/spares.tcl flow/scripts/meco.tcl \
	    -- $(MECO_ENV) MECO_START_DB=$(MECO_START) MECO_PATCH=$(MECO_PATCH) $(OPENROAD) flow/scripts/meco.tcl
	$(RUN_STAGE) meco_held --dir $(MECO_APPLY) --outputs $(MECO_APPLY)/held.steps \
	    --inputs $(MECO_APPLY)/awasa_xip_patched.def $(MECO_APPLY)/touched.txt flow/scripts/def_routes.py \
	    -- python3 flow/scripts/def_routes.py --def $(MECO_APPLY)/awasa_xip_patched.def \
	        --nets $(MECO_APPLY)/touched.txt --except --out $(MECO_APPLY)/held.steps
	$(RUN_STAGE) meco_route --dir $(MECO_ROUTE) \
	    --outputs $(addprefix $(MECO_ROUTE)/, awasa_xip_routed.def released.txt rerouted.txt) $(TOOLS) \
	    --inputs $(addprefix $(MECO_APPLY)/, awasa_xip_patched.def touched.txt held.steps) $(MECO_INPUTS) \
	             $(KIT_LEFS) flow/settings/route.tcl flow/scripts/meco_route.tcl \
	    -- taskset -c $(CORES) bash -c 'rm -f $(MECO_ROUTE)/released_in.txt; \
	        for round in 0 1 2; do \
	            $(MECO_ENV) MECO_RELEASE_ROUND=$$round $(MECO_ROUTE_OPENROAD) flow/scripts/meco_route.tcl; status=$$?; \
	            [ $$status -eq 3 ] || exit $$status; \
	            mv $(MECO_ROUTE)/release_request.txt $(MECO_ROUTE)/released_in.txt || exit 1; \
	        done; exit 1'
	$(RUN_STAGE) meco_routes --dir $(MECO_ROUTE) --outputs $(MECO_ROUTE)/routes.steps \
	    --inputs $(MECO_ROUTE)/awasa_xip_routed.def $(MECO_ROUTE)/rerouted.txt flow/scripts/def_routes.py \
	    -- python3 flow/scripts/def_routes.py --def $(MECO_ROUTE)/awasa_xip_routed.def \
	        --nets $(MECO_ROUTE)/rerouted.txt --out $(MECO_ROUTE)/routes.steps
	$(RUN_STAGE) meco_finish --dir $(MECO_FINAL) --outputs $(addprefix $(MECO_FINAL)/awasa_xip, .odb .def .v _power.v) $(TOOLS) \
	    --inputs $(MECO_APPLY)/awasa_xip_patched.odb $(MECO_APPLY)/touched.txt $(MECO_ROUTE)/released.txt \
	             $(MECO_ROUTE)/routes.steps $(MECO_INPUTS) \
	             flow/scripts/meco_finish.tcl \
	    -- $(MECO_ENV) $(OPENROAD) flow/scripts/meco_finish.tcl
	$(RUN_STAGE) meco_wires --dir $(MECO_REPORT) --outputs $(MECO_REPORT)/meco_layers.rpt \
	    --inputs $(MECO_START_DEF) $(MECO_FINAL)/awasa_xip.def $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	             $(MECO_ROUTE)/released.txt tests/check_meco_wires.py flow/scripts/def_routes.py \
	    -- $(MECO_CHECK_WIRES) --final $(MECO_FINAL)/awasa_xip.def --released $(MECO_ROUTE)/released.txt \
	        --report $(MECO_REPORT)/meco_layers.rpt
	$(RUN_STAGE) meco_extract --dir $(MECO_FINAL) \
	    --outputs $(foreach corner, $(ECO_CORNERS), $(MECO_FINAL)/awasa_xip.$(corner).spef) $(TOOLS) \
	    --inputs $(MECO_DB) $(ECO_INPUTS) flow/scripts/eco_extract.tcl \
	    -- $(ECO_ENV) EXTRACT_DB=$(MECO_DB) EXTRACT_SPEF=$(MECO_FINAL)/awasa_xip $(OPENROAD) flow/scripts/eco_extract.tcl
	@for mode in func shift; do \
	    $(RUN_STAGE) meco_timing_$$mode --dir $(MECO_REPORT) --outputs $(MECO_REPORT)/meco_timing_$$mode.rpt $(TOOLS) \
	        --inputs $(MECO_DB) $(foreach corner, $(ECO_CORNERS), $(MECO_FINAL)/awasa_xip.$(corner).spef) \
	                 $(MECO_APPLY)/patch_cells.txt $(ECO_INPUTS) $(MECO_INPUTS) flow/scripts/meco_timing.tcl \
	        -- $(MECO_ENV) MECO_MODE=$$mode $(OPENROAD) flow/scripts/meco_timing.tcl \
	        || exit 1; \
	done
	@{ echo "Metal-only ECO of $(MECO_START)"; echo; \
	   echo "Spares used and nets rerouted"; cat $(MECO_REPORT)/meco_apply.rpt; echo; \
	   echo "Route of the changed nets"; cat $(MECO_ROUTE)/meco_route.rpt; echo; \
	   echo "Shapes of the changed nets by layer"; cat $(MECO_REPORT)/meco_layers.rpt; \
	   echo "The flow has no metal fill, only filler cells in the base layers, so no fill is redone."; echo; \
	   for mode in func shift; do echo "Timing in $$mode, lock paths last"; cat $(MECO_REPORT)/meco_timing_$$mode.rpt; echo; done; \
	} > $(MECO_REPORT)/meco.rpt
	@echo "metal-only ECO record: $(MECO_REPORT)/meco.rpt"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
MECO_GDS     := $(MECO_FINAL)/awasa_xip.gds
MECO_PICTURE := $(MECO_FINAL)/awasa_xip_meco.png

meco-stream: meco
	$(RUN_STAGE) meco_stream --dir $(MECO_FINAL) --outputs $(MECO_GDS) $(MECO_PICTURE) \
	    --tools "$(STREAM_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'" \
	    --inputs $(MECO_FINAL)/awasa_xip.def $(KIT_LEFS) $(KIT_GDS) $(STREAM_TECH) flow/scripts/stream_gds.py \
	    -- taskset -c $(CORES) $(STREAM_PYTHON) flow/scripts/stream_gds.py --top awasa_xip \
	        --def $(MECO_FINAL)/awasa_xip.def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	        --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lyp $(PLATFORM_DIR)/sg13g2.lyp \
	        --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	        --out $(MECO_GDS) --png $(MECO_PICTURE)

# ----------------------------------------------------------------------------
# Bad cases of the patch and the wire check
# ----------------------------------------------------------------------------
# A patch case names a missing pin, and the applier must stop on it. A
# database case spoils a copy of the start database so that too few spares
# are free. The rerouted case routes one untouched net of the final database
# again below its old top layer, and the wire check must name it.
MECO_CASES_DIR      := $(MECO_DIR)/cases
MECO_PATCH_CASES    := $(basename $(notdir $(wildcard tests/cases/meco_patch_*.gates)))
MECO_DATABASE_CASES := $(basename $(notdir $(wildcard tests/cases/meco_spares_*.tcl)))

meco-selftest: meco
	@mkdir -p $(MECO_CASES_DIR)
	@for case in $(MECO_PATCH_CASES); do \
	    if $(MECO_ENV) MECO_DIR=$(MECO_CASES_DIR)/$$case MECO_START_DB=$(MECO_START) MECO_PATCH=tests/cases/$$case.gates \
	        $(OPENROAD) flow/scripts/meco.tcl > $(MECO_CASES_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the applier passed a bad patch"; exit 1; \
	    fi; \
	    grep -qF -- "FAIL: $$(cat tests/cases/$$case.expect)" $(MECO_CASES_DIR)/$$case.log \
	        || { echo "$$case: stopped without 'FAIL: $$(cat tests/cases/$$case.expect)'"; exit 1; }; \
	    echo "$$case: failed as expected"; \
	done
	@for case in $(MECO_DATABASE_CASES); do \
	    CHECK_DB=$(MECO_START) CASE_DB=$(MECO_CASES_DIR)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl \
	        > $(MECO_CASES_DIR)/$$case.build.log 2>&1 || { echo "$$case: the bad database was not built"; exit 1; }; \
	    if $(MECO_ENV) MECO_DIR=$(MECO_CASES_DIR)/$$case MECO_START_DB=$(MECO_CASES_DIR)/$$case.odb MECO_PATCH=$(MECO_PATCH) \
	        $(OPENROAD) flow/scripts/meco.tcl > $(MECO_CASES_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the applier passed a database without enough free spares"; exit 1; \
	    fi; \
	    grep -qF -- "FAIL: $$(cat tests/cases/$$case.expect)" $(MECO_CASES_DIR)/$$case.log \
	        || { echo "$$case: stopped without 'FAIL: $$(cat tests/cases/$$case.expect)'"; exit 1; }; \
	    rm -f $(MECO_CASES_DIR)/$$case.odb; \
	    echo "$$case: failed as expected"; \
	done
	@case=meco_wires_rerouted; work=$(MECO_CASES_DIR)/$$case; mkdir -p $$work/apply; \
	$(MECO_ENV) MECO_DIR=$$work CHECK_DB=$(MECO_DB) $(OPENROAD) tests/cases/$$case.tcl \
	    > $$work/build.log 2>&1 || { echo "$$case: the bad database was not built"; exit 1; }; \
	python3 flow/scripts/def_routes.py --def $$work/apply/awasa_xip_patched.def --nets $$work/apply/touched.txt \
	    --except --out $$work/apply/held.steps >> $$work/build.log 2>&1 \
	&& $(MECO_ENV) MECO_DIR=$$work $(OPENROAD) flow/scripts/meco_route.tcl >> $$work/build.log 2>&1 \
	&& python3 flow/scripts/def_routes.py --def $$work/route/awasa_xip_routed.def --nets $$work/route/rerouted.txt \
	    --out $$work/route/routes.steps >> $$work/build.log 2>&1 \
	&& $(MECO_ENV) MECO_DIR=$$work $(OPENROAD) flow/scripts/meco_finish.tcl >> $$work/build.log 2>&1 \
	    || { echo "$$case: the rerouted database was not built, see $$work/build.log"; exit 1; }; \
	if $(MECO_CHECK_WIRES) --final $$work/final/awasa_xip.def > $$work/check.log 2>&1; then \
	    echo "$$case: the wire check passed a rerouted untouched net"; exit 1; \
	fi; \
	net=$$(cat $$work/rerouted_net.txt); \
	grep -qF -- "FAIL: untouched net $$net $$(cat tests/cases/$$case.expect)" $$work/check.log \
	    || { echo "$$case: the wire check did not name $$net"; exit 1; }; \
	rm -rf $$work/apply/*.odb $$work/final/*.odb; \
	echo "$$case: failed as expected on $$net"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The ECO level's own checks of a final database, on the metal-only ECO's
# (floorplan targets, scan shift through every chain with its bad case,
# four-state reset, hold cells), then the bad cases of the applier and the
# wire check. They run whatever the sign-off verdict, and any failure fails
# the target.
MECO_SIGNOFF_OUT := build/signoff/awasa_xip_meco
MECO_CHECKS_DIR  := $(MECO_DIR)/checks

meco-own-checks:
	@status=0; \
	CHECK_DB=$(MECO_DB) SPARES_USED=$(MECO_APPLY)/spares_used.txt $(OPENROAD) tests/check_floorplan.tcl \
	    || { echo "own check floorplan: FAIL"; status=1; }; \
	CORES=$(CORES) STITCHED_DB=$(MECO_DB) SHIFT_DIR=$(MECO_CHECKS_DIR)/scan_shift bash tests/scan_shift/run.sh \
	    || { echo "own check scan shift: FAIL"; status=1; }; \
	CHECK_DB=$(MECO_DB) RESET_X_DIR=$(MECO_CHECKS_DIR)/reset_x CORES=$(CORES) THREADS=$(THREADS) \
	    bash tests/reset_x/run.sh check || { echo "own check reset: FAIL"; status=1; }; \
	CHECK_DB=$(MECO_DB) $(OPENROAD) tests/check_hold_buffers.tcl || { echo "own check hold cells: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory meco-selftest || { echo "own check meco-selftest: FAIL"; status=1; }; \
	exit $$status

signoff-meco: meco-stream meco-synth
	@status=0; \
	taskset -c $(CORES) signoff run signoff/awasa_xip_meco.toml -j $(THREADS) --out $(MECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    -D flow_dir=$(FLOW_DIR) -D eco_dir=$(ECO_DIR) -D meco_dir=$(MECO_DIR) || status=1; \
	$(MAKE) --no-print-directory meco-own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the metal-only ECO level
# ----------------------------------------------------------------------------
# The ECO level's view targets, given this level's name, database and GDS.
# MECO_VIEWS_PREREQUISITES may be emptied to build the views of a database
# already made.
MECO_VIEWS_PREREQUISITES ?= meco-stream

MECO_VIEWS_VARS := VIEWS_LEVEL=awasa_xip_meco VIEWS_DB=$(MECO_DB) VIEWS_GDS=$(MECO_GDS) \
                   VIEWS_PREREQUISITES=$(MECO_VIEWS_PREREQUISITES) VIEWS_RCX_RULES=$(ECO_KIT)/rcx/IHP_rcx_patterns.rules \
                   "VIEWS_LIBS_slow_1p08V_125C=$(call eco_views_libs,slow_1p08V_125C,slow_1p08V_125C)" \
                   "VIEWS_LIBS_typ_1p20V_25C=$(call eco_views_libs,typ_1p20V_25C,typ_1p20V_25C)" \
                   "VIEWS_LIBS_fast_1p32V_m40C=$(call eco_views_libs,fast_1p32V_m40C,fast_1p32V_m55C)"

views-meco:
	$(MAKE) --no-print-directory views $(MECO_VIEWS_VARS)

views-check-meco:
	$(MAKE) --no-print-directory views-check $(MECO_VIEWS_VARS)
