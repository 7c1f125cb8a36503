# ----------------------------------------------------------------------------
# breakdown.mk
# Power, hold cell and SLVT breakdown of the routed levels
# ----------------------------------------------------------------------------

BREAKDOWN_BUILD         ?= $(BUILD)/breakdown
BREAKDOWN_STAGE         ?= $(TARGETS_STAGE)

# Stage folders of each level, and the final database beside each target netlist.
# Another build is measured with these and the target netlists and SPEF of targets.mk.
BREAKDOWN_LP_BUILD      ?= $(BUILD)/lane_pair
BREAKDOWN_VE_BUILD      ?= $(BUILD)/vector_engine
BREAKDOWN_LP_DB         ?= $(LP_TARGET_NETLIST:.v=.odb)
BREAKDOWN_VE_DB         ?= $(VE_TARGET_NETLIST:.v=.odb)
BREAKDOWN_LP_VIEWS      ?= $(BREAKDOWN_LP_BUILD)/views

# Activity of the idle power target, and its summary, which the power classes must add up to
BREAKDOWN_ACTIVITY      ?= $(POWER_BUILD)
BREAKDOWN_POWER_SUMMARY ?= $(POWER_BUILD)/idle.summary

# The top's layout repairs in the functional mode alone, so its hold chains are timed there
BREAKDOWN_VE_MODES      := func bist shift
BREAKDOWN_VE_HOLD_MODE  := func
BREAKDOWN_GUARD         ?= 10
HOLD_BUDGETS            ?= scripts/hold_budgets.toml

BREAKDOWN_POWER  := $(BREAKDOWN_BUILD)/power
BREAKDOWN_TIMING := $(BREAKDOWN_BUILD)/timing
BREAKDOWN_LEVELS := --partition-netlist $(LP_TARGET_NETLIST) --top-netlist $(VE_TARGET_NETLIST) \
                    --liberty $(SLOW_LIBS)
BREAKDOWN_PYTHON := scripts/netlist_units.py

.PHONY: breakdown hold-budget breakdown-fail-tests

# ----------------------------------------------------------------------------
# Sessions of the layout tool
# ----------------------------------------------------------------------------

# Settings, then the script; the marker is written only when the session ends well
define breakdown_session
	@rm -f $@ && mkdir -p $(dir $@)
	@echo "breakdown: $(2), log in $(dir $@)session.log"
	@$(1) $(PNR) $(PNR_FLAGS) $(2) > $(dir $@)session.log 2>&1 || { tail -5 $(dir $@)session.log; exit 1; }
	@touch $@
endef

# Flat power of both windows, read as the idle power target reads it
$(BREAKDOWN_POWER)/done: scripts/power_breakdown.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(VE_SDC) $(VE_TARGET_NETLIST) $(VE_TARGET_SPEF_SS) \
    $(LP_TARGET_NETLIST) $(LP_TARGET_SPEF_SS) $(BREAKDOWN_ACTIVITY)/busy_activity.tcl $(BREAKDOWN_ACTIVITY)/idle_activity.tcl
	$(call breakdown_session,BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY) BREAKDOWN_POWER_OUT=$(dir $@) \
	  BREAKDOWN_TOP_NETLIST=$(VE_TARGET_NETLIST) BREAKDOWN_TOP_SPEF=$(VE_TARGET_SPEF_SS) \
	  BREAKDOWN_PARTITION_NETLIST=$(LP_TARGET_NETLIST) BREAKDOWN_PARTITION_SPEF=$(LP_TARGET_SPEF_SS) \
	  BREAKDOWN_SDC=$(VE_SDC),$<)

# The partition in all its modes at once
$(BREAKDOWN_TIMING)/lane_pair/done: scripts/level_timing.tcl $(LP_COMMON) $(LP_FLOW)/corners.tcl \
    $(BREAKDOWN_LP_DB) $(LP_TARGET_SPEF_SS)
	$(call breakdown_session,TIMING_LEVEL=lane_pair TIMING_OUT=$(dir $@) TIMING_DB=$(BREAKDOWN_LP_DB) \
	  TIMING_SPEF=$(LP_TARGET_SPEF_SS) TIMING_HOLD=1 LP_BUILD=$(dir $@) LP_SDC=$(LP_SDC) SIGNOFF_MODE=func,$<)

# The top in one mode for each session, by the partition's routed views
$(BREAKDOWN_TIMING)/vector_engine_%/done: scripts/level_timing.tcl $(VE_FLOW)/settings.tcl $(VE_FLOW)/load.tcl \
    $(VE_FLOW)/corners.tcl $(VE_SDC) $(VE_HOOKS) $(BREAKDOWN_VE_DB) $(VE_TARGET_SPEF_SS) \
    $(BREAKDOWN_LP_VIEWS)/lane_pair_SS.lib $(BREAKDOWN_LP_VIEWS)/lane_pair_FF.lib
	$(call breakdown_session,TIMING_LEVEL=vector_engine TIMING_OUT=$(dir $@) TIMING_DB=$(BREAKDOWN_VE_DB) \
	  TIMING_SPEF=$(VE_TARGET_SPEF_SS) TIMING_HOLD=$(if $(filter $*,$(BREAKDOWN_VE_HOLD_MODE)),1,0) \
	  VE_BUILD=$(dir $@) VE_SDC=$(VE_SDC) LP_VIEWS=$(BREAKDOWN_LP_VIEWS) LAYOUT_HOOKS=$(VE_HOOKS) SIGNOFF_MODE=$*,$<)

BREAKDOWN_TOP_SESSIONS := $(foreach mode,$(BREAKDOWN_VE_MODES),$(BREAKDOWN_TIMING)/vector_engine_$(mode)/done)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Each report leaves its exit status, so that all three are written before the verdict
$(BREAKDOWN_BUILD)/power.status: scripts/power_breakdown.py $(BREAKDOWN_PYTHON) $(BREAKDOWN_POWER)/done \
    $(BREAKDOWN_POWER_SUMMARY) targets-always
	@$(PYTHON) $< $(BREAKDOWN_LEVELS) --power-dir $(BREAKDOWN_POWER) --summary $(BREAKDOWN_POWER_SUMMARY) \
	  --stage "$(BREAKDOWN_STAGE)" --out $(basename $@).rpt > $(basename $@).log 2>&1; echo $$? > $@

$(BREAKDOWN_BUILD)/hold_buffers.status: scripts/hold_buffers.py $(BREAKDOWN_PYTHON) $(BREAKDOWN_TIMING)/lane_pair/done \
    $(BREAKDOWN_TIMING)/vector_engine_$(BREAKDOWN_VE_HOLD_MODE)/done targets-always
	@rm -f $(basename $@).tsv
	@$(PYTHON) $< $(BREAKDOWN_LEVELS) --partition-paths $(BREAKDOWN_TIMING)/lane_pair/hold_paths.txt \
	  --top-paths $(BREAKDOWN_TIMING)/vector_engine_$(BREAKDOWN_VE_HOLD_MODE)/hold_paths.txt \
	  --partition-stages $(BREAKDOWN_LP_BUILD) --top-stages $(BREAKDOWN_VE_BUILD) --stage "$(BREAKDOWN_STAGE)" \
	  --out $(basename $@).rpt --table $(basename $@).tsv > $(basename $@).log 2>&1; echo $$? > $@

$(BREAKDOWN_BUILD)/slvt_room.status: scripts/slvt_room.py $(BREAKDOWN_PYTHON) $(BREAKDOWN_TIMING)/lane_pair/done \
    $(BREAKDOWN_TOP_SESSIONS) targets-always
	@$(PYTHON) $< $(BREAKDOWN_LEVELS) --partition-cells $(BREAKDOWN_TIMING)/lane_pair/slvt_cells.txt \
	  --top-cells $(BREAKDOWN_TOP_SESSIONS:done=slvt_cells.txt) --guard $(BREAKDOWN_GUARD) \
	  --stage "$(BREAKDOWN_STAGE)" --out $(basename $@).rpt > $(basename $@).log 2>&1; echo $$? > $@

BREAKDOWN_STATUS := $(foreach report,power hold_buffers slvt_room,$(BREAKDOWN_BUILD)/$(report).status)

breakdown: $(BREAKDOWN_STATUS)
	@failed=0; \
	for status in $^; do \
	  report=$${status%.status}; \
	  if [ "$$(cat $$status)" = 0 ] && [ -s $$report.rpt ]; then echo "breakdown: $$report.rpt written"; \
	  else tail -3 $$report.log; echo "breakdown: $$(basename $$report) exited $$(cat $$status), see $$report.log"; failed=1; fi; \
	done; \
	grep -h 'PASS\|FAIL' $(BREAKDOWN_BUILD)/power.rpt 2> /dev/null | sed 's/^ */breakdown: power sum /'; \
	if [ $$failed = 0 ]; then echo "BREAKDOWN PASS"; else echo "BREAKDOWN FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Hold budget
# ----------------------------------------------------------------------------

hold-budget: scripts/hold_budget.py $(HOLD_BUDGETS) $(BREAKDOWN_BUILD)/hold_buffers.status
	@$(PYTHON) $< --budgets $(HOLD_BUDGETS) --table $(BREAKDOWN_BUILD)/hold_buffers.tsv --stage "$(BREAKDOWN_STAGE)" \
	  --out $(BREAKDOWN_BUILD)/hold_budget.summary

# ----------------------------------------------------------------------------
# Each check fails on a bad input
# ----------------------------------------------------------------------------

BREAKDOWN_FAIL := $(BREAKDOWN_BUILD)/fail_tests
BREAKDOWN_BUDGET_CHECK = $(PYTHON) scripts/hold_budget.py --stage test --out $(BREAKDOWN_FAIL)/hold_budget.summary

breakdown-fail-tests: FAIL_BUILD := $(BREAKDOWN_FAIL)
breakdown-fail-tests: $(BREAKDOWN_BUILD)/hold_buffers.status $(BREAKDOWN_POWER)/done
	@rm -rf $(BREAKDOWN_FAIL) && mkdir -p $(BREAKDOWN_FAIL)/power
	$(call expect_failure,hold_budget_missing,$(BREAKDOWN_BUDGET_CHECK) --budgets $(BREAKDOWN_FAIL)/missing.toml \
	  --table $(BREAKDOWN_BUILD)/hold_buffers.tsv,cannot be read)
	@sed 's/limit = [^,]*,/limit = 100000,/' $(HOLD_BUDGETS) > $(BREAKDOWN_FAIL)/loose.toml
	@$(BREAKDOWN_BUDGET_CHECK) --budgets $(BREAKDOWN_FAIL)/loose.toml --table $(BREAKDOWN_BUILD)/hold_buffers.tsv \
	  > $(BREAKDOWN_FAIL)/hold_budget_loose.log 2>&1 || { tail -3 $(BREAKDOWN_FAIL)/hold_budget_loose.log; \
	  echo "fail test hold_budget_loose: the check failed the good input that the tests change"; exit 1; }
	@sed '0,/^macro_inputs .*/s//macro_inputs = { limit = 0, reason = "test" }/' $(BREAKDOWN_FAIL)/loose.toml \
	  > $(BREAKDOWN_FAIL)/tight.toml
	@{ cat $(BREAKDOWN_BUILD)/hold_buffers.tsv; \
	  printf 'lane_pair\textra1\textra1\tmacro inputs\tmacro input pin from register\tfunc\t11_eco\n'; } > $(BREAKDOWN_FAIL)/over.tsv
	$(call expect_failure,hold_budget_over,$(BREAKDOWN_BUDGET_CHECK) --budgets $(BREAKDOWN_FAIL)/tight.toml \
	  --table $(BREAKDOWN_FAIL)/over.tsv,lane_pair      macro inputs .* FAIL)
	@{ cat $(BREAKDOWN_BUILD)/hold_buffers.tsv; \
	  printf 'vector_engine\tstray1\tstray1\tunclassified\tno timed hold path\t-\t11_eco\n'; } > $(BREAKDOWN_FAIL)/stray.tsv
	$(call expect_failure,hold_budget_unclassified,$(BREAKDOWN_BUDGET_CHECK) --budgets $(BREAKDOWN_FAIL)/loose.toml \
	  --table $(BREAKDOWN_FAIL)/stray.tsv,1 cells are unclassified)
	@sed '0,/^exchange_named  = \[\]/s//exchange_named  = [ { cell = "hold1", cause = "" } ]/' \
	  $(BREAKDOWN_FAIL)/loose.toml > $(BREAKDOWN_FAIL)/no_cause.toml
	$(call expect_failure,hold_budget_no_cause,$(BREAKDOWN_BUDGET_CHECK) --budgets $(BREAKDOWN_FAIL)/no_cause.toml \
	  --table $(BREAKDOWN_BUILD)/hold_buffers.tsv,gives no cause)
	@sed 's/^\(power  *busy  *standard cells  *\)[0-9.]*/\1 1.000/' $(BREAKDOWN_POWER_SUMMARY) > $(BREAKDOWN_FAIL)/idle.summary
	$(call expect_failure,power_sum_target,$(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_LEVELS) \
	  --power-dir $(BREAKDOWN_POWER) --summary $(BREAKDOWN_FAIL)/idle.summary --out $(BREAKDOWN_FAIL)/power.rpt,do not add up)
	@for file in $(BREAKDOWN_POWER)/*; do ln -sf $$(realpath $$file) $(BREAKDOWN_FAIL)/power/; done
	@rm $(BREAKDOWN_FAIL)/power/idle_instances.json
	@sed '0,/"name": "/s//"name": "stray_/' $(BREAKDOWN_POWER)/idle_instances.json > $(BREAKDOWN_FAIL)/power/idle_instances.json
	$(call expect_failure,power_stray_instance,$(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_LEVELS) \
	  --power-dir $(BREAKDOWN_FAIL)/power --summary $(BREAKDOWN_POWER_SUMMARY) --out $(BREAKDOWN_FAIL)/power.rpt,not in the netlists)
	$(call expect_failure,slvt_missing_session,$(PYTHON) scripts/slvt_room.py $(BREAKDOWN_LEVELS) \
	  --partition-cells $(BREAKDOWN_TIMING)/lane_pair/slvt_cells.txt --top-cells $(BREAKDOWN_FAIL)/missing.txt \
	  --out $(BREAKDOWN_FAIL)/slvt_room.rpt,cannot be read)
	@echo "breakdown fail tests: every check failed on its bad input"
