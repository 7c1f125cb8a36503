# ----------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ----------------------------------------------------------------------------

BUILD      ?= build
CI_THREADS ?= 4
CI_OUT     := $(BUILD)/signoff
SIGNOFF    := signoff run -j $(CI_THREADS)

.PHONY: ci ci-design-vector_engine ci-design-lane_pair ci-layout-lane_pair ci-layout-vector_engine \
        ci-early-lane_pair ci-early-vector_engine floorplan-rules-lane_pair floorplan-rules-test \
        floorplan-rules-vector_engine floorplan-rules-lane_pair-routed floorplan-rules-vector_engine-routed power-sources

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so that one landing shows all of them
CI_STEPS := ci-design-vector_engine ci-design-lane_pair vlen-mutants \
            ci-layout-lane_pair ci-layout-vector_engine \
            ci-early-lane_pair ci-early-vector_engine floorplan-rules-lane_pair floorplan-rules-test \
            floorplan-rules-vector_engine

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/failed
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS) $$step; then verdict=passed; \
	  else verdict=FAILED; echo $$step >> $(BUILD)/ci/failed; fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done
	@if [ -s $(BUILD)/ci/failed ]; then echo "CI FAIL: $$(tr '\n' ' ' < $(BUILD)/ci/failed)"; exit 1; fi
	@echo "CI PASS"

# ----------------------------------------------------------------------------
# Sign-off of the sources
# ----------------------------------------------------------------------------

# Mutants draw over every module of the design, the partition's included; coverage holds from the RTL freeze on
ci-design-vector_engine:
	signoff run -j 8 signoff/vector_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_vector_engine

ci-design-lane_pair:
	$(SIGNOFF) signoff/lane_pair.toml --only lock,design,bench --out $(CI_OUT)/ci_lane_pair

# ----------------------------------------------------------------------------
# Both levels through global placement and stitching
# ----------------------------------------------------------------------------

LP_PLACED_DEF := $(BUILD)/lane_pair/5_spare_cells.def
VE_PLACED_DEF := $(BUILD)/vector_engine/5_spare_cells.def

# The partition's run ends with the equivalence check of its stitched netlist
ci-layout-lane_pair: ci-flow

ci-layout-vector_engine: $(BUILD)/vector_engine/5_spare_cells.odb

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

ci-early-lane_pair: $(BUILD)/lane_pair/5_spare_cells.odb
	$(SIGNOFF) signoff/lane_pair.toml --early $(LP_PLACED_DEF) --out $(CI_OUT)/ci_lane_pair_early

# The partition is not routed in CI, so the top reads the abstract that its own
# flow writes from the placed partition, and the partition's paths go untimed
ci-early-vector_engine: $(BUILD)/vector_engine/5_spare_cells.odb
	$(SIGNOFF) signoff/vector_engine.toml -D partition=$(BUILD)/vector_engine --early $(VE_PLACED_DEF) \
	  --out $(CI_OUT)/ci_vector_engine_early

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

FLOORPLAN_RULES := scripts/floorplan_rules.toml
KIT_LEFS        := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LP_RULES_ARGS   := --rules $(FLOORPLAN_RULES) --level lane_pair $(addprefix --lef ,$(KIT_LEFS)) \
                   --settings flow/lane_pair/settings.tcl --global-placement

floorplan-rules-lane_pair: $(BUILD)/lane_pair/5_spare_cells.odb
	python3 scripts/check_floorplan.py $(LP_RULES_ARGS) --def $(LP_PLACED_DEF)

floorplan-rules-test: $(BUILD)/lane_pair/5_spare_cells.odb
	python3 tests/test_check_floorplan.py $(LP_RULES_ARGS) --def $(LP_PLACED_DEF)

floorplan-rules-vector_engine: $(BUILD)/vector_engine/5_spare_cells.odb
	python3 scripts/check_floorplan.py --rules $(FLOORPLAN_RULES) --level vector_engine \
	  $(addprefix --lef ,$(KIT_LEFS) $(BUILD)/vector_engine/views/lane_pair.lef) \
	  --settings flow/vector_engine/settings.tcl --global-placement --def $(VE_PLACED_DEF)

# The routed levels, outside CI
floorplan-rules-lane_pair-routed: $(BUILD)/lane_pair/final/lane_pair.def
	python3 scripts/check_floorplan.py --rules $(FLOORPLAN_RULES) --level lane_pair $(addprefix --lef ,$(KIT_LEFS)) \
	  --settings flow/lane_pair/settings.tcl --routed --def $<

floorplan-rules-vector_engine-routed: $(BUILD)/vector_engine/final/vector_engine.def $(BUILD)/lane_pair/views/lane_pair.lef
	python3 scripts/check_floorplan.py --rules $(FLOORPLAN_RULES) --level vector_engine \
	  $(addprefix --lef ,$(KIT_LEFS) $(BUILD)/lane_pair/views/lane_pair.lef) \
	  --settings flow/vector_engine/settings.tcl --routed --def $(BUILD)/vector_engine/final/vector_engine.def

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------

power-sources: $(BUILD)/vector_engine/2_power_grid.odb
	python3 scripts/power_sources.py --grid $(BUILD)/vector_engine/power_sources.toml \
	  --out signoff/vector_engine.sources.toml
