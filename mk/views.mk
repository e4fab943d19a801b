# ============================================================================
# views.mk
# Hand-off views of a level and their timing check
# ============================================================================

# The frozen level by default. The ECO level gives its own name, database,
# GDS, Liberty views and extraction rules, and the target that builds them,
# on the command line.
VIEWS_LEVEL         ?= awasa_xip
VIEWS_DB            ?= $(FLOW_DIR)/final/awasa_xip.odb
VIEWS_GDS           ?= $(FLOW_DIR)/final/awasa_xip.gds
VIEWS_PREREQUISITES ?= stream
VIEWS_ROOT          ?= build/views
VIEWS_DIR           := $(VIEWS_ROOT)/$(VIEWS_LEVEL)
VIEWS_WORK          := $(VIEWS_ROOT)/work/$(VIEWS_LEVEL)
VIEWS_CHECK         := $(VIEWS_WORK)/check

# ----------------------------------------------------------------------------
# Modes and their SDCs
# ----------------------------------------------------------------------------
# Every mode gets a timing model at each corner and its own check.
VIEWS_MODES     := func shift
VIEWS_SDCS      := $(foreach mode, $(VIEWS_MODES), constraints/awasa_xip_$(mode).sdc)
VIEWS_MODE_SDCS := $(foreach mode, $(VIEWS_MODES), $(mode) constraints/awasa_xip_$(mode).sdc)

# ----------------------------------------------------------------------------
# Corners and their Liberty views
# ----------------------------------------------------------------------------
# Corners as sign-off names them. The SRAM views are run-time copies, as in
# the flow, and the SRAMs' fast view is characterized at -55 C.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_KIT     := $(VIEWS_WORK)/kit
VIEWS_SRAMS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEWS_SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
VIEWS_SRAM_VIEWS   := $(foreach corner, $(VIEWS_SRAM_CORNERS), $(foreach sram, $(VIEWS_SRAMS), $(sram)_$(corner).lib))

VIEWS_LIBS_slow_1p08V_125C ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(foreach sram, $(VIEWS_SRAMS), $(VIEWS_KIT)/$(sram)_slow_1p08V_125C.lib)
VIEWS_LIBS_typ_1p20V_25C   ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(foreach sram, $(VIEWS_SRAMS), $(VIEWS_KIT)/$(sram)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast_1p32V_m40C ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(foreach sram, $(VIEWS_SRAMS), $(VIEWS_KIT)/$(sram)_fast_1p32V_m55C.lib)
export VIEWS_LIBS_slow_1p08V_125C VIEWS_LIBS_typ_1p20V_25C VIEWS_LIBS_fast_1p32V_m40C

# ----------------------------------------------------------------------------
# Extraction and check settings
# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them: the kit's pattern rules, sign-off's
# cut resistances in ohms, and its capacitance spread at the slow and fast
# corners.
VIEWS_RCX_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CUT_OHMS   := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
VIEWS_CAP_SCALES := slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

# The specification's port load in pF, and the largest difference in ps
# between a model and the block's own port timing. A model's load table
# leaves out the wire resistance between the output driver and the pin,
# which costs a few ps at that load.
VIEWS_CHECK_LOAD   := 0.020
VIEWS_TOLERANCE_PS := 10

# The chip top's wire into each tested pin, in um. On Metal4 it holds about
# 200 um2, over five times what the cumulative ratio of 200 allows on a
# buffer's gate and well under what a driver or diode allows.
VIEWS_CHIP_RUN_UM := 1000

STA := taskset -c $(CORES) sta -no_init -no_splash -threads $(THREADS) -exit

VIEWS_SPEFS      := $(foreach corner, $(VIEWS_CORNERS), $(VIEWS_DIR)/$(VIEWS_LEVEL)_$(corner).spef)
VIEWS_MODEL_SDCS := $(foreach mode, $(VIEWS_MODES), $(VIEWS_WORK)/model_$(mode).sdc)
VIEWS_PINS       := $(VIEWS_DIR)/$(VIEWS_LEVEL)_pins.csv

.PHONY: views views-kit views-physical views-abstract views-pins views-models views-copies views-check views-check-selftest

views: views-physical views-abstract views-pins views-models views-copies
	@echo "views of $(VIEWS_LEVEL) in $(VIEWS_DIR)"

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------
views-kit:
	@mkdir -p $(VIEWS_KIT)
	@for view in $(VIEWS_SRAM_VIEWS); do \
	    python3 flow/scripts/macro_views.py $(PLATFORM_DIR)/lib/$$view $(VIEWS_KIT)/$$view.new || exit 1; \
	    cmp -s $(VIEWS_KIT)/$$view.new $(VIEWS_KIT)/$$view && rm $(VIEWS_KIT)/$$view.new \
	        || mv $(VIEWS_KIT)/$$view.new $(VIEWS_KIT)/$$view; \
	done

# ----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ----------------------------------------------------------------------------
views-physical: $(VIEWS_PREREQUISITES)
	$(RUN_STAGE) views_physical --dir $(VIEWS_WORK) $(TOOLS) \
	    --outputs $(VIEWS_WORK)/abstract.lef $(addprefix $(VIEWS_DIR)/$(VIEWS_LEVEL), .v _physical.v) $(VIEWS_SPEFS) \
	              $(VIEWS_MODEL_SDCS) \
	    --inputs $(VIEWS_DB) $(VIEWS_SDCS) $(VIEWS_RCX_RULES) flow/settings/common.tcl flow/scripts/write_views.tcl \
	    -- env VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DB=$(VIEWS_DB) \
	        "VIEWS_MODE_SDCS=$(VIEWS_MODE_SDCS)" VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	        "VIEWS_CUT_OHMS=$(VIEWS_CUT_OHMS)" "VIEWS_CAP_SCALES=$(VIEWS_CAP_SCALES)" \
	        $(OPENROAD) flow/scripts/write_views.tcl

# The figures that a chip's antenna check reads at each signal pin, from
# the final database.
views-abstract: views-physical
	$(RUN_STAGE) views_abstract --dir $(VIEWS_WORK) $(TOOLS) \
	    --outputs $(VIEWS_DIR)/$(VIEWS_LEVEL).lef $(VIEWS_DIR)/$(VIEWS_LEVEL)_antennas.csv \
	    --inputs $(VIEWS_DB) $(VIEWS_WORK)/abstract.lef flow/scripts/abstract_antennas.py \
	    -- $(OPENROAD) -python flow/scripts/abstract_antennas.py --db $(VIEWS_DB) --lef $(VIEWS_WORK)/abstract.lef \
	        --out $(VIEWS_DIR)/$(VIEWS_LEVEL).lef --table $(VIEWS_DIR)/$(VIEWS_LEVEL)_antennas.csv

views-pins: $(VIEWS_PREREQUISITES)
	$(RUN_STAGE) views_pins --dir $(VIEWS_WORK) $(TOOLS) --outputs $(VIEWS_PINS) \
	    --inputs $(VIEWS_DB) flow/scripts/pin_order.tcl \
	    -- env VIEWS_DB=$(VIEWS_DB) VIEWS_PINS=$(VIEWS_PINS) $(OPENROAD) flow/scripts/pin_order.tcl

# ----------------------------------------------------------------------------
# Timing models, one session for each mode and corner
# ----------------------------------------------------------------------------
# views_model(mode, corner)
define views_model
$(RUN_STAGE) views_model_$(1)_$(2) --dir $(VIEWS_WORK) $(TOOLS) --outputs $(VIEWS_DIR)/$(VIEWS_LEVEL)_$(1)_$(2).lib \
    --inputs $(VIEWS_DB) $(VIEWS_LIBS_$(2)) $(VIEWS_WORK)/model_$(1).sdc /opt/signoff/sdc.tcl \
             $(VIEWS_DIR)/$(VIEWS_LEVEL)_$(2).spef flow/settings/common.tcl flow/scripts/write_timing_view.tcl \
    -- env VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DB=$(VIEWS_DB) \
        "VIEWS_LIBS=$(strip $(VIEWS_LIBS_$(2)))" VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$(1).sdc \
        VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_LEVEL)_$(2).spef VIEWS_LIB=$(VIEWS_DIR)/$(VIEWS_LEVEL)_$(1)_$(2).lib \
        $(OPENROAD) flow/scripts/write_timing_view.tcl

endef

views-models: views-kit views-physical
	$(foreach mode, $(VIEWS_MODES), $(foreach corner, $(VIEWS_CORNERS), $(call views_model,$(mode),$(corner))))

# ----------------------------------------------------------------------------
# GDS and SDCs
# ----------------------------------------------------------------------------
views-copies: $(VIEWS_PREREQUISITES)
	@mkdir -p $(VIEWS_DIR)
	@for file in $(VIEWS_GDS) $(VIEWS_SDCS); do \
	    [ -f $$file ] || { echo "views: missing $$file"; exit 1; }; \
	    cmp -s $$file $(VIEWS_DIR)/$$(basename $$file) || install -m 644 $$file $(VIEWS_DIR)/$$(basename $$file) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Check of the views and bad cases
# ----------------------------------------------------------------------------
# The abstract is read back against the database, and each model is timed at
# its ports against the block in its own mode, with that corner's SPEF. Each
# bad case spoils one mode's slow model or the abstract, and the check must
# fail on it with the faults that the case expects.
VIEWS_CHECK_ENV := VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_DB=$(VIEWS_DB) \
                   "VIEWS_MODES=$(VIEWS_MODES)" "VIEWS_MODE_SDCS=$(VIEWS_MODE_SDCS)" "VIEWS_CORNERS=$(VIEWS_CORNERS)" \
                   VIEWS_CHECK_LOAD=$(VIEWS_CHECK_LOAD) VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
                   VIEWS_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef VIEWS_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   VIEWS_PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CHIP_RUN_UM=$(VIEWS_CHIP_RUN_UM) \
                   "RUN_STAGE=$(RUN_STAGE)" "OPENROAD=$(OPENROAD)" "STA=$(STA)"

views-check: views
	env $(VIEWS_CHECK_ENV) bash tests/check_views.sh check
	env $(VIEWS_CHECK_ENV) bash tests/check_views.sh selftest

views-check-selftest: views
	env $(VIEWS_CHECK_ENV) bash tests/check_views.sh selftest
