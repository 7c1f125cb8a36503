# ----------------------------------------------------------------------------
# eco_checks.mk
# Own checks of the metal-only change on the top
# ----------------------------------------------------------------------------

BUILD  ?= build
ECO_VE ?= $(BUILD)/vector_engine_eco_dspsf

ECO_DEF         := $(ECO_VE)/final/vector_engine.def
ECO_GDS         := $(ECO_VE)/final/vector_engine.gds
ECO_SPARE_PINS  := $(ECO_VE)/reports/spare_pins.txt
ECO_BASE_GDS    := $(BUILD)/vector_engine/final/vector_engine.gds
ECO_PARTITION   := $(BUILD)/lane_pair/views/lane_pair.lef
ECO_TEST_JOBS   ?= 2

.PHONY: eco-dspsf-floorplan-rules eco-dspsf-floorplan-rules-test eco-dspsf-gds-compare \
        eco-dspsf-gds-compare-fail-test

# ----------------------------------------------------------------------------
# Floorplan, scan and spare cell rules
# ----------------------------------------------------------------------------

# The spare rules take the change's list of connected pins, so the spares that it used are
# held to that list instead of their ties
ECO_RULES_ARGS = --rules $(FLOORPLAN_RULES) --level vector_engine $(addprefix --lef ,$(KIT_LEFS) $(ECO_PARTITION)) \
                 --settings flow/vector_engine/settings.tcl --routed --def $(ECO_DEF) \
                 --connected-spares $(ECO_SPARE_PINS)

eco-dspsf-floorplan-rules: $(ECO_DEF) $(ECO_SPARE_PINS) $(ECO_PARTITION)
	python3 scripts/check_floorplan.py $(ECO_RULES_ARGS)

eco-dspsf-floorplan-rules-test: $(ECO_DEF) $(ECO_SPARE_PINS) $(ECO_PARTITION)
	python3 tests/test_check_floorplan.py $(ECO_RULES_ARGS) --jobs $(ECO_TEST_JOBS)

# ----------------------------------------------------------------------------
# Layers of the flat stream against 1.2
# ----------------------------------------------------------------------------

# V1 and M2 to M7 with the vias between them, as section 5.8 of the plan allows at the top
ECO_LAYERS   := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
ECO_GDS_ARGS  = --reference $(ECO_BASE_GDS) --revised $(ECO_GDS) --top vector_engine \
                --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allow $(ECO_LAYERS) --identical lane_pair

eco-dspsf-gds-compare: $(ECO_BASE_GDS) $(ECO_GDS)
	@mkdir -p $(ECO_VE)/reports
	python3 scripts/compare_gds_layers.py $(ECO_GDS_ARGS) --table $(ECO_VE)/reports/gds_layers.txt

eco-dspsf-gds-compare-fail-test: $(ECO_BASE_GDS) $(ECO_GDS)
	python3 tests/test_compare_gds_layers.py $(ECO_GDS_ARGS) --work $(ECO_VE) --jobs $(ECO_TEST_JOBS)
