# ============================================================================
# antenna.mk
# Strict antenna check of a streamed GDS
# ============================================================================
# The kit's antenna deck counts a diode, or a driver's diffusion, for every
# layer of a gate's net once it is anywhere on the net, although a driver
# that only a higher metal joins does not protect the gate while the lower
# layers are etched. The strict copy, made here at run time from the kit's
# deck and never kept in the repository, counts a diode or a driver only
# from the layer that joins it to the gate: at each layer, a net that holds
# a diode by then adds nothing, and every other net adds its metal over its
# gate area. Every gate is then judged against the limit without a diode.
# The GDS holds the SRAMs' own wires and gates, which check_antennas does
# not see. A run on the full block takes over half an hour on one core.
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR       ?= $(CHECKS_DIR)/antenna
ANTENNA_GDS       ?= $(FINAL_GDS)
ANTENNA_TOP       ?= awasa_xip
ANTENNA_CORES     ?= 14
ANTENNA_DECK      := $(ANTENNA_DIR)/strict_antenna.drc

# The deck's three changes must each be made exactly once, or the kit's
# deck is not the one that the changes were written for.
define antenna_deck
	@mkdir -p $(dir $(1))
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(1)
	@for change in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" \
	               "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	    test "$$(grep -cF -- "$$change" $(1))" = 1 \
	        || { echo "FAIL: the strict antenna deck lacks the change $$change"; exit 1; }; \
	done
endef

# $(1) GDS, $(2) top cell, $(3) report database, $(4) log. The deck reads a
# relative report path from the GDS's folder, so both paths are absolute.
define antenna_run
	rm -f $(3)
	taskset -c $(ANTENNA_CORES) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
	    -rd report=$(abspath $(3)) -rd threads=1 > $(4) 2>&1 \
	    || { tail -n 20 $(4); echo "FAIL: the strict antenna deck stopped on $(1)"; exit 1; }
endef

.PHONY: check-antenna-strict check-antenna-strict-eco check-antenna-strict-selftest

check-antenna-strict:
	$(call check_built,$(ANTENNA_GDS))
	$(call antenna_deck,$(ANTENNA_DECK))
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_DIR)/antenna.lyrdb,$(ANTENNA_DIR)/antenna.log)
	python3 tests/check_antenna_strict.py --report $(ANTENNA_DIR)/antenna.lyrdb --gds $(ANTENNA_GDS) \
	    > $(ANTENNA_DIR)/antenna.rpt; status=$$?; cat $(ANTENNA_DIR)/antenna.rpt; exit $$status

# The ECO level's GDS, in a folder of its own
check-antenna-strict-eco:
	$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(ECO_GDS) ANTENNA_DIR=$(CHECKS_DIR)/antenna_eco \
	    ANTENNA_CORES=$(ANTENNA_CORES)

# The check must fail on a gate joined to a long Metal2 wire with no diode,
# naming its ratio, and on a missing report.
ANTENNA_CASE_DIR := $(CHECKS_DIR)/antenna_cases

check-antenna-strict-selftest:
	$(call antenna_deck,$(ANTENNA_DECK))
	@mkdir -p $(ANTENNA_CASE_DIR)
	@$(STREAM_PYTHON) tests/cases/antenna_strict_gate.py $(ANTENNA_CASE_DIR)/antenna_strict_gate.gds
	@$(call antenna_run,$(ANTENNA_CASE_DIR)/antenna_strict_gate.gds,antenna_strict_gate,$(ANTENNA_CASE_DIR)/gate.lyrdb,$(ANTENNA_CASE_DIR)/gate.log)
	@if python3 tests/check_antenna_strict.py --report $(ANTENNA_CASE_DIR)/gate.lyrdb \
	    --gds antenna_strict_gate.gds > $(ANTENNA_CASE_DIR)/gate.rpt 2>&1; then \
	    echo "antenna_strict_gate: the check passed a gate beyond the limit"; exit 1; \
	fi
	@grep -qF "Ant.b_Metal2: gate" $(ANTENNA_CASE_DIR)/gate.rpt && grep -qF "FAIL: 1 gates break the antenna rules" $(ANTENNA_CASE_DIR)/gate.rpt \
	    || { cat $(ANTENNA_CASE_DIR)/gate.rpt; echo "antenna_strict_gate: stopped without naming the Metal2 gate"; exit 1; }
	@echo "antenna_strict_gate: failed as expected ($$(grep -o 'Ant.b_Metal2: .*' $(ANTENNA_CASE_DIR)/gate.rpt))"
	@if python3 tests/check_antenna_strict.py --report $(ANTENNA_CASE_DIR)/missing.lyrdb \
	    --gds missing.gds > $(ANTENNA_CASE_DIR)/missing.rpt 2>&1; then \
	    echo "antenna_strict_missing: the check passed without a report"; exit 1; \
	fi
	@grep -qF "FAIL: no report" $(ANTENNA_CASE_DIR)/missing.rpt \
	    || { echo "antenna_strict_missing: stopped without 'FAIL: no report'"; exit 1; }
	@echo "antenna_strict_missing: failed as expected"

# ----------------------------------------------------------------------------
# Picture of an SRAM pin and its diode
# ----------------------------------------------------------------------------
# The streamed GDS round one SRAM pin, by default the tag macro's A_ADDR[5],
# whose net broke the strict rule before the pin diodes.
PIN_PICTURE_INST   ?= u_lookup.u_tag.u_macro
PIN_PICTURE_PIN    ?= A_ADDR[5]
PIN_PICTURE_LEF    ?= $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
PIN_PICTURE        := $(FLOW_DIR)/reports/awasa_xip_pin_diodes.png
README_PIN_PICTURE := doc/images/awasa_xip_pin_diodes.png

.PHONY: pin-picture
pin-picture:
	$(call check_built,$(FINAL_GDS))
	taskset -c $(CORES) $(STREAM_PYTHON) flow/scripts/pin_picture.py --def $(FINAL_DIR)/awasa_xip.def \
	    --lef $(PIN_PICTURE_LEF) --inst $(PIN_PICTURE_INST) --pin '$(PIN_PICTURE_PIN)' \
	    --gds $(FINAL_GDS) --lyp $(PLATFORM_DIR)/sg13g2.lyp --png $(PIN_PICTURE)
	convert $(PIN_PICTURE) -colors 64 PNG8:$(README_PIN_PICTURE)
