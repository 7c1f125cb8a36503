# ----------------------------------------------------------------------------
# reports.mk
# Worst timing paths of the routed levels
# ----------------------------------------------------------------------------

WORST_BUILD ?= $(BUILD)/worst_paths
WORST_MODE  := func
WORST_LOGS   = $(WORST_BUILD)/logs

.PHONY: worst-paths worst-paths-fail-test

# Short commit of the checkout, marked -dirty when a tracked file differs from it
worst_commit = $(shell commit=$$(git rev-parse --short HEAD) && \
  { git diff --quiet HEAD -- && echo $$commit || echo $$commit-dirty; })

# ----------------------------------------------------------------------------
# Worst path of each level
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF. Every call times the inputs as they stand, and another top
# build is reported with VE_TARGET_NETLIST and VE_TARGET_SPEF_SS set to its files.
WORST_CHECKS := SS_setup FF_hold
WORST_FILES  := $(foreach level,lane_pair vector_engine flat, \
                  $(foreach check,$(WORST_CHECKS),$(WORST_BUILD)/$(level)_$(WORST_MODE)_$(check).txt))

worst_corner = $(word 1,$(subst _, ,$(1)))
worst_check  = $(word 2,$(subst _, ,$(1)))

# Settings of the level, then the script
define worst_session
	@mkdir -p $(WORST_LOGS)
	@rm -f $@
	@echo "worst path $(notdir $@): log in $(WORST_LOGS)/$(basename $(notdir $@)).log"
	@$(1) $(PNR) $(PNR_FLAGS) $(2) > $(WORST_LOGS)/$(basename $(notdir $@)).log 2>&1 || \
	  { tail -5 $(WORST_LOGS)/$(basename $(notdir $@)).log; exit 1; }
	@test -s $@ || { echo "worst paths: $@ was not written"; exit 1; }
endef

worst_env = WORST_MODE=$(WORST_MODE) WORST_CORNER=$(call worst_corner,$(1)) WORST_CHECK=$(call worst_check,$(1)) \
            WORST_COMMIT=$(worst_commit) WORST_PATH=$@

$(WORST_BUILD)/lane_pair_$(WORST_MODE)_%.txt: scripts/worst_paths.tcl scripts/flat_design.tcl $(TIMING_HOOKS) targets-always
	$(call worst_session,$(call worst_env,$*) WORST_LEVEL=partition WORST_SDC=$(LP_SDC) \
	  WORST_NETLIST=$(LP_TARGET_NETLIST) WORST_SPEF=$(LP_TARGET_SPEF_$(call worst_corner,$*)),$<)

# The partition by its routed timing view of the same corner
$(WORST_BUILD)/vector_engine_$(WORST_MODE)_%.txt: scripts/worst_paths.tcl scripts/flat_design.tcl $(TIMING_HOOKS) targets-always
	$(call worst_session,$(call worst_env,$*) WORST_LEVEL=top WORST_SDC=$(VE_SDC) \
	  WORST_NETLIST=$(VE_TARGET_NETLIST) WORST_SPEF=$(VE_TARGET_SPEF_$(call worst_corner,$*)) \
	  WORST_PARTITION_LIB=$(LP_VIEWS)/lane_pair_$(call worst_corner,$*).lib,$<)

# The flat session of the targets, which also writes its report and summary
$(WORST_BUILD)/flat_$(WORST_MODE)_%.txt: scripts/flat_timing.tcl scripts/flat_design.tcl $(TIMING_HOOKS) targets-always
	$(call worst_session,FLAT_MODE=$(WORST_MODE) FLAT_CORNER=$(call worst_corner,$*) FLAT_CLOCKS=propagated \
	  FLAT_STAGE="$(TARGETS_STAGE)" FLAT_SDC=$(FLAT_SDC) \
	  FLAT_TOP_NETLIST=$(VE_TARGET_NETLIST) FLAT_TOP_SPEF=$(VE_TARGET_SPEF_$(call worst_corner,$*)) \
	  FLAT_PARTITION_NETLIST=$(LP_TARGET_NETLIST) FLAT_PARTITION_SPEF=$(LP_TARGET_SPEF_$(call worst_corner,$*)) \
	  FLAT_REPORT=$(WORST_LOGS)/flat_$(WORST_MODE)_$*.rpt FLAT_SUMMARY=$(WORST_LOGS)/flat_$(WORST_MODE)_$*.summary \
	  FLAT_WORST_PATH=$@ FLAT_COMMIT=$(worst_commit),$<)

worst-paths: $(WORST_FILES)
	@for file in $^; do \
	  printf '%-28s %s\n' "$$(basename $$file .txt)" "$$(grep -m1 'slack (' $$file | sed 's/^ *//')"; \
	done

# ----------------------------------------------------------------------------
# Fail test
# ----------------------------------------------------------------------------

# A missing SPEF of either level, or the top's SPEF read onto the partition, must fail
# the whole target
worst-paths-fail-test: FAIL_BUILD := $(WORST_BUILD)/fail_tests
worst-paths-fail-test:
	$(call expect_failure,worst_partition_spef,$(MAKE) --no-print-directory worst-paths \
	  WORST_BUILD=$(FAIL_BUILD)/partition_spef LP_TARGET_SPEF_SS=$(FAIL_BUILD)/missing.spef,WORST_SPEF $(FAIL_BUILD)/missing.spef cannot be read)
	$(call expect_failure,worst_top_spef,$(MAKE) --no-print-directory worst-paths \
	  WORST_BUILD=$(FAIL_BUILD)/top_spef VE_TARGET_SPEF_SS=$(FAIL_BUILD)/missing.spef,WORST_SPEF $(FAIL_BUILD)/missing.spef cannot be read)
	$(call expect_failure,worst_foreign_spef,$(MAKE) --no-print-directory worst-paths \
	  WORST_BUILD=$(FAIL_BUILD)/foreign_spef LP_TARGET_SPEF_SS=$(VE_TARGET_SPEF_SS),warnings in reading)
	@echo "worst-paths-fail-test: the report failed on every bad SPEF"

# ----------------------------------------------------------------------------
# Budgets measured flat
# ----------------------------------------------------------------------------

ARRIVALS_BUILD ?= $(BUILD)/arrivals
TCLSH          ?= tclsh

.PHONY: earliest-arrivals earliest-arrivals-fail-test hold-flat-alone setup-flat-alone flat-alone-fail-tests

# Earliest change at each partition input group at FF, after the partition's mean register arrival
$(ARRIVALS_BUILD)/%_FF.txt: scripts/earliest_arrivals.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(VE_SDC) $(VE_TARGET_NETLIST) $(VE_TARGET_SPEF_FF) \
    $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_FF)
	@mkdir -p $(dir $@)
	ARRIVAL_MODE=$* ARRIVAL_CORNER=FF ARRIVAL_REPORT=$@ ARRIVAL_SDC=$(VE_SDC) \
	  ARRIVAL_TOP_NETLIST=$(VE_TARGET_NETLIST) ARRIVAL_TOP_SPEF=$(VE_TARGET_SPEF_FF) \
	  ARRIVAL_PARTITION_NETLIST=$(LP_TARGET_NETLIST) ARRIVAL_PARTITION_SPEF=$(LP_TARGET_SPEF_FF) \
	  $(PNR) $(PNR_FLAGS) $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# Each group's earliest change against the minimum input delays of the partition's constraints
INPUT_BUDGET_CHECK = $(TCLSH) scripts/input_budget_check.tcl --constraints $(LP_SDC) --stage "$(TARGETS_STAGE)"

earliest-arrivals: scripts/input_budget_check.tcl scripts/input_budgets.tcl $(LP_SDC) $(ARRIVALS_BUILD)/func_FF.txt
	@$(INPUT_BUDGET_CHECK) --report $(ARRIVALS_BUILD)/func_FF.txt --out $(ARRIVALS_BUILD)/input_budgets.summary

# The earliest reset pin moved 100 ps earlier, the reset group left out, a line that cannot
# be read, a missing report and a reset budget raised in a copy of the constraints must each
# fail the check
earliest-arrivals-fail-test: FAIL_BUILD := $(ARRIVALS_BUILD)/fail_tests
earliest-arrivals-fail-test: scripts/input_budget_check.tcl scripts/input_budgets.tcl $(LP_SDC) $(ARRIVALS_BUILD)/func_FF.txt
	@rm -rf $(FAIL_BUILD) && mkdir -p $(FAIL_BUILD)
	@awk '$$1 == "group" && $$2 == "reset" { at = $$9; $$6 = sprintf("%.1f", $$6 - 100) } \
	  $$1 == "pin" && $$3 == at { $$5 = sprintf("%.3f", $$5 - 100) } { print }' \
	  $(ARRIVALS_BUILD)/func_FF.txt > $(FAIL_BUILD)/early.txt
	$(call expect_failure,input_budget_early,$(INPUT_BUDGET_CHECK) --report $(FAIL_BUILD)/early.txt,input budget  reset .* earliest  *-[0-9.]* ps .* FAIL)
	@awk '$$2 != "reset"' $(ARRIVALS_BUILD)/func_FF.txt > $(FAIL_BUILD)/no_group.txt
	$(call expect_failure,input_budget_no_group,$(INPUT_BUDGET_CHECK) --report $(FAIL_BUILD)/no_group.txt,on reset has no pin)
	@{ cat $(ARRIVALS_BUILD)/func_FF.txt; echo "pin reset u_lane_pair_0/reset r early"; } > $(FAIL_BUILD)/unread.txt
	$(call expect_failure,input_budget_unread,$(INPUT_BUDGET_CHECK) --report $(FAIL_BUILD)/unread.txt,cannot be parsed)
	$(call expect_failure,input_budget_missing,$(INPUT_BUDGET_CHECK) --report $(FAIL_BUILD)/missing.txt,cannot be read)
	@sed 's/^set reset_hold_budget .*/set reset_hold_budget 1000/' $(LP_SDC) > $(FAIL_BUILD)/lane_pair.sdc
	$(call expect_failure,input_budget_constraints,$(TCLSH) scripts/input_budget_check.tcl --constraints $(FAIL_BUILD)/lane_pair.sdc \
	  --stage test --report $(ARRIVALS_BUILD)/func_FF.txt,input budget  reset .* budget 1000 ps .* FAIL)
	@echo "earliest-arrivals-fail-test: the check failed on every bad report"

# The partition's hold endpoints at FF, alone with its own constraints and flat in all eight places
$(ARRIVALS_BUILD)/hold_%.txt: scripts/hold_flat_alone.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(LP_SDC) $(VE_SDC) $(VE_TARGET_NETLIST) \
    $(VE_TARGET_SPEF_FF) $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_FF)
	@mkdir -p $(dir $@)
	HOLD_KIND=$* HOLD_CORNER=FF HOLD_OUT=$@ HOLD_SDC=$(if $(filter flat,$*),$(VE_SDC),$(LP_SDC)) \
	  HOLD_TOP_NETLIST=$(VE_TARGET_NETLIST) HOLD_TOP_SPEF=$(VE_TARGET_SPEF_FF) \
	  HOLD_PARTITION_NETLIST=$(LP_TARGET_NETLIST) HOLD_PARTITION_SPEF=$(LP_TARGET_SPEF_FF) \
	  $(PNR) $(PNR_FLAGS) $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

hold-flat-alone: $(ARRIVALS_BUILD)/hold_alone.txt $(ARRIVALS_BUILD)/hold_flat.txt
	$(PYTHON) scripts/hold_flat_alone.py --alone $(ARRIVALS_BUILD)/hold_alone.txt --flat $(ARRIVALS_BUILD)/hold_flat.txt

# The partition's register-to-register setup endpoints at SS, alone with its own constraints
# and flat in each of the eight places
SETUP_FLAT_TOLERANCE := 1.0

setup_session = SETUP_KIND=$(1) SETUP_OUT=$(2) SETUP_SDC=$(if $(filter flat,$(1)),$(VE_SDC),$(LP_SDC)) \
  SETUP_TOP_NETLIST=$(VE_TARGET_NETLIST) SETUP_TOP_SPEF=$(VE_TARGET_SPEF_SS) \
  SETUP_PARTITION_NETLIST=$(LP_TARGET_NETLIST) SETUP_PARTITION_SPEF=$(LP_TARGET_SPEF_SS) \
  $(PNR) $(PNR_FLAGS) scripts/setup_flat_alone.tcl

$(ARRIVALS_BUILD)/setup_%.txt: scripts/setup_flat_alone.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(LP_SDC) $(VE_SDC) \
    $(VE_TARGET_NETLIST) $(VE_TARGET_SPEF_SS) $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_SS)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call setup_session,$*,$@) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

setup-flat-alone: scripts/setup_flat_alone.py $(ARRIVALS_BUILD)/setup_alone.txt $(ARRIVALS_BUILD)/setup_flat.txt
	$(PYTHON) $< --alone $(ARRIVALS_BUILD)/setup_alone.txt --flat $(ARRIVALS_BUILD)/setup_flat.txt \
	  --instances 8 --tolerance $(SETUP_FLAT_TOLERANCE)

# The flat session without the timer's hooks must fail the setup comparison in some instance,
# since the timer picks the instances by name, and a figure file with an endpoint left out or a slack unreadable must
# fail either comparison
flat-alone-fail-tests: FAIL_BUILD := $(ARRIVALS_BUILD)/fail_tests
flat-alone-fail-tests: $(ARRIVALS_BUILD)/setup_alone.txt $(ARRIVALS_BUILD)/setup_flat.txt \
                       $(ARRIVALS_BUILD)/hold_alone.txt $(ARRIVALS_BUILD)/hold_flat.txt
	@rm -rf $(FAIL_BUILD) && mkdir -p $(FAIL_BUILD)
	$(call expect_failure,setup_no_timing_hooks,TIMING_HOOKS= $(call setup_session,flat,$(FAIL_BUILD)/setup_flat.txt) \
	  > $(FAIL_BUILD)/setup_flat.log 2>&1 && $(PYTHON) scripts/setup_flat_alone.py --alone $(ARRIVALS_BUILD)/setup_alone.txt \
	  --flat $(FAIL_BUILD)/setup_flat.txt --instances 8 --tolerance $(SETUP_FLAT_TOLERANCE),FAIL  worst -[0-9.]* ps at u_lane_pair_[0-7]/)
	@awk '!(/ u_lane_pair_5\// && !dropped++)' $(ARRIVALS_BUILD)/setup_flat.txt > $(FAIL_BUILD)/setup_missing.txt
	$(call expect_failure,setup_missing_endpoint,$(PYTHON) scripts/setup_flat_alone.py --alone $(ARRIVALS_BUILD)/setup_alone.txt \
	  --flat $(FAIL_BUILD)/setup_missing.txt --instances 8 --tolerance $(SETUP_FLAT_TOLERANCE),FAIL  1 endpoints missing)
	@awk 'NR == 1 { $$5 = "unknown" } { print }' $(ARRIVALS_BUILD)/setup_flat.txt > $(FAIL_BUILD)/setup_unparsed.txt
	$(call expect_failure,setup_unparsed,$(PYTHON) scripts/setup_flat_alone.py --alone $(ARRIVALS_BUILD)/setup_alone.txt \
	  --flat $(FAIL_BUILD)/setup_unparsed.txt --instances 8 --tolerance $(SETUP_FLAT_TOLERANCE),FAIL  input)
	@awk 'NR == 1 { $$3 = "" } { print }' $(ARRIVALS_BUILD)/hold_flat.txt > $(FAIL_BUILD)/hold_unparsed.txt
	$(call expect_failure,hold_unparsed,$(PYTHON) scripts/hold_flat_alone.py --alone $(ARRIVALS_BUILD)/hold_alone.txt \
	  --flat $(FAIL_BUILD)/hold_unparsed.txt,FAIL  input)
	@echo "flat-alone-fail-tests: both comparisons failed on every bad input"
