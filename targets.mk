# ----------------------------------------------------------------------------
# targets.mk
# Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

BUILD         ?= build
TARGETS_BUILD ?= $(BUILD)/targets
TARGETS_STAGE ?= both levels routed, extracted parasitics
PYTHON        ?= python3

.PHONY: targets targets-flat targets-slvt targets-idle-power targets-fail-tests targets-always

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# ASAP7 has one set of RC rules, so one SPEF serves both corners of a level
LP_TARGET_NETLIST ?= $(BUILD)/lane_pair/final/lane_pair.v
LP_TARGET_SPEF_SS ?= $(BUILD)/lane_pair/final/lane_pair.spef
LP_TARGET_SPEF_FF ?= $(LP_TARGET_SPEF_SS)

VE_TARGET_NETLIST ?= $(BUILD)/vector_engine/final/vector_engine.v
VE_TARGET_SPEF_SS ?= $(BUILD)/vector_engine/final/vector_engine.spef
VE_TARGET_SPEF_FF ?= $(VE_TARGET_SPEF_SS)

FLAT_SDC    ?= constraints/vector_engine.sdc
FLAT_CLOCKS ?= propagated

$(TARGETS_BUILD)/estimated/vector_engine.spef: scripts/estimated_parasitics.tcl $(VE_TARGET_DB)
	$(call layout_stage,$<,ESTIMATE_DB=$(VE_TARGET_DB) ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(VE_TARGET_NETLIST))

$(TARGETS_BUILD)/estimated/vector_engine.v: $(TARGETS_BUILD)/estimated/vector_engine.spef ;

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------

# Each session leaves its exit status, so that every mode and corner is reported
# before the targets rule judges them
FLAT_MODES    := func bist shift capture
FLAT_CORNERS  := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_STATUS   := $(foreach session,$(FLAT_SESSIONS),$(TARGETS_BUILD)/flat/$(session).status)

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(TARGETS_BUILD)/flat/%.status: scripts/flat_timing.tcl scripts/flat_design.tcl $(TIMING_HOOKS) scripts/clock_report.tcl $(FLAT_SDC) \
    $(VE_TARGET_NETLIST) $(VE_TARGET_SPEF_SS) $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_SS) targets-always
	@mkdir -p $(dir $@)
	@rm -f $(basename $@).summary $(TARGETS_BUILD)/flat/clock_$*.summary
	@echo "flat timing $*: log in $(basename $@).log"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_STAGE="$(TARGETS_STAGE)" FLAT_SDC=$(FLAT_SDC) \
	  FLAT_TOP_NETLIST=$(VE_TARGET_NETLIST) FLAT_TOP_SPEF=$(VE_TARGET_SPEF_$(call flat_corner,$*)) \
	  FLAT_PARTITION_NETLIST=$(LP_TARGET_NETLIST) FLAT_PARTITION_SPEF=$(LP_TARGET_SPEF_$(call flat_corner,$*)) \
	  FLAT_REPORT=$(basename $@).rpt FLAT_SUMMARY=$(basename $@).summary \
	  $(if $(filter func,$(call flat_mode,$*)),FLAT_CLOCK_REPORT=$(TARGETS_BUILD)/flat/clock_$*.rpt \
	    FLAT_CLOCK_SUMMARY=$(TARGETS_BUILD)/flat/clock_$*.summary) \
	  $(PNR) $(PNR_FLAGS) $< > $(basename $@).log 2>&1; echo $$? > $@

targets-flat: $(FLAT_STATUS)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

$(TARGETS_BUILD)/slvt.status: scripts/slvt_share.py $(VE_TARGET_NETLIST) $(LP_TARGET_NETLIST) targets-always
	@mkdir -p $(dir $@)
	@$(PYTHON) $< --top $(VE_TARGET_NETLIST) --partition $(LP_TARGET_NETLIST) --stage "$(TARGETS_STAGE)" \
	  > $(basename $@).summary 2>&1; echo $$? > $@

targets-slvt: $(TARGETS_BUILD)/slvt.status

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The workload run with a value dump of the whole design, and its log with the FIGURE lines
WORKLOAD_VCD ?= $(TARGETS_BUILD)/power/workload.vcd
WORKLOAD_LOG ?= $(TARGETS_BUILD)/power/workload_sim.log
POWER_BUILD  := $(TARGETS_BUILD)/power

$(POWER_BUILD)/idle.status: scripts/idle_power.py scripts/idle_power.tcl $(WORKLOAD_VCD) $(WORKLOAD_LOG) \
    $(VE_TARGET_NETLIST) $(VE_TARGET_SPEF_SS) $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_SS) targets-always
	@mkdir -p $(dir $@)
	@rm -f $(POWER_BUILD)/idle.summary
	@echo "idle power: log in $(POWER_BUILD)/idle.log"
	@{ $(PYTHON) $< --vcd $(WORKLOAD_VCD) --log $(WORKLOAD_LOG) --top $(VE_TARGET_NETLIST) \
	     --partition $(LP_TARGET_NETLIST) --out $(POWER_BUILD) && \
	   POWER_DIR=$(POWER_BUILD) POWER_STAGE="$(TARGETS_STAGE)" POWER_SUMMARY=$(POWER_BUILD)/idle.summary \
	   POWER_TOP_NETLIST=$(VE_TARGET_NETLIST) POWER_TOP_SPEF=$(VE_TARGET_SPEF_SS) \
	   POWER_PARTITION_NETLIST=$(LP_TARGET_NETLIST) POWER_PARTITION_SPEF=$(LP_TARGET_SPEF_SS) \
	   $(PNR) $(PNR_FLAGS) scripts/idle_power.tcl; } > $(POWER_BUILD)/idle.log 2>&1; echo $$? > $@

targets-idle-power: $(POWER_BUILD)/idle.status

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

TARGETS_STATUS    := $(FLAT_STATUS) $(TARGETS_BUILD)/slvt.status $(POWER_BUILD)/idle.status
TARGETS_SUMMARIES := $(TARGETS_STATUS:.status=.summary) \
                     $(foreach corner,$(FLAT_CORNERS),$(TARGETS_BUILD)/flat/clock_func_$(corner).summary)

# A missing summary, a FAIL line or a non-zero exit fails the targets
targets: $(TARGETS_STATUS)
	@cat $(wildcard $(TARGETS_SUMMARIES)) > $(TARGETS_BUILD)/targets.summary
	@cat $(TARGETS_BUILD)/targets.summary
	@failed=0; \
	for summary in $(TARGETS_SUMMARIES); do \
	  [ -s $$summary ] || { echo "targets: $$summary was not written"; failed=1; }; \
	done; \
	for status in $^; do \
	  [ "$$(cat $$status)" = 0 ] || { echo "targets: $$(basename $$status .status) exited $$(cat $$status), see $${status%.status}.log"; failed=1; }; \
	done; \
	! grep -q FAIL $(TARGETS_BUILD)/targets.summary || failed=1; \
	if [ $$failed = 0 ]; then echo "TARGETS PASS"; else echo "TARGETS FAIL"; exit 1; fi

targets-always: ;

# ----------------------------------------------------------------------------
# Each check fails on a bad input
# ----------------------------------------------------------------------------

FAIL_BUILD := $(TARGETS_BUILD)/fail_tests

# Each command must exit non-zero and print the expected words
define expect_failure
	@mkdir -p $(FAIL_BUILD)
	@echo "fail test $(1)"
	@if { $(2); } > $(FAIL_BUILD)/$(1).log 2>&1; then \
	  echo "fail test $(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(FAIL_BUILD)/$(1).log || { tail -5 $(FAIL_BUILD)/$(1).log; \
	  echo "fail test $(1): '$(3)' not printed"; exit 1; }
endef

FLAT_TEST_ENV = FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCKS=ideal FLAT_STAGE=test \
  FLAT_TOP_NETLIST=$(VE_TARGET_NETLIST) FLAT_TOP_SPEF=$(VE_TARGET_SPEF_SS) \
  FLAT_PARTITION_NETLIST=$(LP_TARGET_NETLIST) FLAT_PARTITION_SPEF=$(LP_TARGET_SPEF_SS) \
  FLAT_REPORT=$(FAIL_BUILD)/flat.rpt FLAT_SUMMARY=$(FAIL_BUILD)/flat.summary

targets-fail-tests: $(VE_TARGET_NETLIST) $(VE_TARGET_SPEF_SS) $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_SS)
	$(call expect_failure,flat_short_clock,$(FLAT_TEST_ENV) FLAT_SDC=tests/cases/targets_short_clock.sdc \
	  $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,checks have negative slack)
	$(call expect_failure,flat_missing_spef,$(FLAT_TEST_ENV) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_PARTITION_SPEF=$(FAIL_BUILD)/missing.spef $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,cannot be read)
	$(call expect_failure,flat_no_timing_hooks,env -u TIMING_HOOKS $(FLAT_TEST_ENV) FLAT_SDC=$(FLAT_SDC) \
	  $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,TIMING_HOOKS is not set)
	$(call expect_failure,clock_ideal,$(FLAT_TEST_ENV) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_CLOCK_REPORT=$(FAIL_BUILD)/clock.rpt FLAT_CLOCK_SUMMARY=$(FAIL_BUILD)/clock.summary $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl,insertion and skew cannot be measured)
	$(call expect_failure,slvt_heavy,$(PYTHON) scripts/slvt_share.py --top tests/cases/targets_slvt_top.v \
	  --partition tests/cases/targets_slvt_partition.v --stage test,FAIL  (test))
	$(call expect_failure,idle_no_windows,$(PYTHON) scripts/idle_power.py --vcd $(WORKLOAD_VCD) \
	  --log /dev/null --top $(VE_TARGET_NETLIST) --partition $(LP_TARGET_NETLIST) --out $(FAIL_BUILD),no FIGURE)
	@rm -rf $(FAIL_BUILD)/power && mkdir -p $(FAIL_BUILD)/power
	@awk '$$1 == "pin_activity" { $$3 = 4 * $$3 } { print }' $(POWER_BUILD)/busy_activity.tcl > $(FAIL_BUILD)/power/busy_activity.tcl
	@cp $(FAIL_BUILD)/power/busy_activity.tcl $(FAIL_BUILD)/power/idle_activity.tcl
	$(call expect_failure,power_limits,POWER_DIR=$(FAIL_BUILD)/power POWER_STAGE=test \
	  POWER_SUMMARY=$(FAIL_BUILD)/power/idle.summary POWER_TOP_NETLIST=$(VE_TARGET_NETLIST) \
	  POWER_TOP_SPEF=$(VE_TARGET_SPEF_SS) POWER_PARTITION_NETLIST=$(LP_TARGET_NETLIST) \
	  POWER_PARTITION_SPEF=$(LP_TARGET_SPEF_SS) $(PNR) $(PNR_FLAGS) scripts/idle_power.tcl,busy  standard cells .* limit 99.0 mW  FAIL)
	@grep -q 'idle  standard cells .* limit 12.3 mW  FAIL' $(FAIL_BUILD)/power_limits.log || \
	  { echo "fail test power_limits: the idle limit did not fail"; exit 1; }
	@echo "fail tests: every check failed on its bad input"

# ----------------------------------------------------------------------------
# Activity of the workload run
# ----------------------------------------------------------------------------

$(WORKLOAD_VCD): tb/vector_engine_tb.sv tb/vector_engine_tb.f $(wildcard rtl/*.sv) $(wildcard tests/cases/work_*.hex)
	$(call workload_activity,+test=workload,$(WORKLOAD_VCD),$(WORKLOAD_LOG))

$(WORKLOAD_LOG): $(WORKLOAD_VCD) ;
