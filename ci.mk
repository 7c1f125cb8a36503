# ----------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ----------------------------------------------------------------------------

BUILD      ?= build
CI_CORES   ?= 4
CI_OUT     := $(BUILD)/signoff
CI_RESULTS := $(BUILD)/ci
SIGNOFF    := signoff run -j $(CI_CORES)

.PHONY: ci ci-design-vector_engine ci-design-lane_pair ci-layout-lane_pair ci-equivalence-lane_pair \
        ci-layout-vector_engine ci-early-lane_pair ci-early-vector_engine floorplan-rules-lane_pair \
        floorplan-rules-test floorplan-rules-vector_engine floorplan-rules-lane_pair-routed \
        floorplan-rules-vector_engine-routed power-sources

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Three lanes run side by side, the steps of each in turn at the lane's core count
CI_SOURCE_CORES    := 8
CI_PARTITION_CORES := 3
CI_LAYOUT_CORES    := 4

CI_SOURCE_LANE    := ci-design-vector_engine
CI_PARTITION_LANE := ci-design-lane_pair vlen-mutants dspsf-mutants cases-check gate-reset-check \
                     gate-reset-check-fail-test reset-xcheck ring-power-on-check \
                     ring-power-on-check-fail-test ci-equivalence-lane_pair ci-early-lane_pair \
                     floorplan-rules-lane_pair floorplan-rules-test
CI_LAYOUT_LANE    := ci-layout-lane_pair ci-layout-vector_engine ci-early-vector_engine \
                     floorplan-rules-vector_engine

CI_STEPS := $(CI_SOURCE_LANE) $(CI_PARTITION_LANE) $(CI_LAYOUT_LANE)

# Steps that read a database that an earlier step built. They do not run when that step
# failed, because the other lane would otherwise rebuild the same files alongside it.
CI_NEEDS_ci-equivalence-lane_pair      := ci-layout-lane_pair
CI_NEEDS_ci-early-lane_pair            := ci-layout-lane_pair
CI_NEEDS_floorplan-rules-lane_pair     := ci-layout-lane_pair
CI_NEEDS_floorplan-rules-test          := ci-layout-lane_pair
CI_NEEDS_ci-early-vector_engine        := ci-layout-vector_engine
CI_NEEDS_floorplan-rules-vector_engine := ci-layout-vector_engine

# Simulations at once
CI_VARS_vlen-mutants := VLEN_MUTANT_JOBS=$(CI_PARTITION_CORES)
CI_VARS_dspsf-mutants := DSPSF_MUTANT_JOBS=$(CI_PARTITION_CORES)

# Each step gets its lane's cores and waits for the step before it and for what it needs
define ci_lane
$(eval ci_before :=)
$(foreach step,$(2), \
  $(eval CI_CORES_$(step) := $(1)) \
  $(eval $(CI_RESULTS)/$(step).verdict: $(ci_before) $(patsubst %,$(CI_RESULTS)/%.verdict,$(CI_NEEDS_$(step)))) \
  $(eval ci_before := $(CI_RESULTS)/$(step).verdict))
endef

$(call ci_lane,$(CI_SOURCE_CORES),$(CI_SOURCE_LANE))
$(call ci_lane,$(CI_PARTITION_CORES),$(CI_PARTITION_LANE))
$(call ci_lane,$(CI_LAYOUT_CORES),$(CI_LAYOUT_LANE))

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

# The makes of the lanes and steps run without the job server, so that each step keeps
# to its lane's cores, and take the variables of the command line. Named through a
# variable, they only print in a dry run.
CI_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory $(MAKEOVERRIDES)

$(CI_RESULTS)/%.verdict:
	@start=$$(date +%s); log=$(CI_RESULTS)/$*.log; \
	failed=$$(for step in $(CI_NEEDS_$*); do \
	  grep -qsx "ci: $$step passed in [0-9]* s" $(CI_RESULTS)/$$step.verdict || echo $$step; done); \
	echo "ci: $* started on $(CI_CORES_$*) cores"; \
	if [ -n "$$failed" ]; then echo "ci: $* not run, because $$failed failed" > $$log; verdict=FAILED; \
	elif $(CI_MAKE) THREADS=$(CI_CORES_$*) CI_CORES=$(CI_CORES_$*) $(CI_VARS_$*) $* > $$log 2>&1; then \
	  verdict=passed; \
	else verdict=FAILED; fi; \
	echo "ci: $* $$verdict in $$(( $$(date +%s) - start )) s" | tee $@

# Every step runs even after a failure, so that one landing shows all of them. A step
# without a verdict line fails too.
ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@-$(CI_MAKE) -s -k -j3 $(patsubst %,$(CI_RESULTS)/%.verdict,$(CI_STEPS))
	@for step in $(CI_STEPS); do \
	  echo "ci: ---------------- $$step"; cat $(CI_RESULTS)/$$step.log || true; done
	@failed=; for step in $(CI_STEPS); do \
	  cat $(CI_RESULTS)/$$step.verdict 2>/dev/null || echo "ci: $$step has no verdict"; \
	  grep -qsx "ci: $$step passed in [0-9]* s" $(CI_RESULTS)/$$step.verdict || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ----------------------------------------------------------------------------
# Sign-off of the sources
# ----------------------------------------------------------------------------

# Mutants draw over every module of the design, the partition's included; coverage holds from the RTL freeze on
ci-design-vector_engine:
	$(SIGNOFF) signoff/vector_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_vector_engine

ci-design-lane_pair:
	$(SIGNOFF) signoff/lane_pair.toml --only lock,design,bench --out $(CI_OUT)/ci_lane_pair

# ----------------------------------------------------------------------------
# Both levels through global placement and stitching
# ----------------------------------------------------------------------------

LP_PLACED_DEF := $(BUILD)/lane_pair/5_spare_cells.def
VE_PLACED_DEF := $(BUILD)/vector_engine/5_spare_cells.def

ci-layout-lane_pair: lane_pair-spare-cells

ci-equivalence-lane_pair: lane_pair-equivalence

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
	python3 tests/test_check_floorplan.py $(LP_RULES_ARGS) --def $(LP_PLACED_DEF) --jobs $(CI_CORES)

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
