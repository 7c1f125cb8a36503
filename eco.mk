# ----------------------------------------------------------------------------
# eco.mk
# Release 1.3 change as an ECO on the routed 1.2 top
# ----------------------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

.PHONY: eco-dspsf-source eco-dspsf-model-test eco-dspsf-cases-check eco-dspsf-cases-fail-test \
        eco-dspsf-bench eco-dspsf-bench-fail-test eco-dspsf-mutants eco-dspsf-mutants-fail-test

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

ECO_DSPSF         := eco/dspsf
ECO_DSPSF_BUILD   := $(BUILD)/eco_dspsf
ECO_DSPSF_SRC     := $(ECO_DSPSF_BUILD)/src
ECO_DSPSF_PATCHES := $(sort $(wildcard $(ECO_DSPSF)/*.patch))
ECO_DSPSF_RTL     := $(patsubst rtl/%,$(ECO_DSPSF_SRC)/rtl/%,$(RTL))
ECO_DSPSF_INPUTS  := $(ECO_DSPSF_PATCHES) $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py)

# The 1.2 sources stay as they are, and the patches apply to a copy
$(ECO_DSPSF_SRC)/applied: $(ECO_DSPSF_INPUTS)
	rm -rf $(ECO_DSPSF_SRC)
	mkdir -p $(ECO_DSPSF_SRC)
	cp -r rtl tb model $(ECO_DSPSF_SRC)/
	for patch in $(ECO_DSPSF_PATCHES); do \
	  patch -s -d $(ECO_DSPSF_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_DSPSF_RTL): $(ECO_DSPSF_SRC)/applied ;

eco-dspsf-source: $(ECO_DSPSF_SRC)/applied

# ----------------------------------------------------------------------------
# Reference model and case files
# ----------------------------------------------------------------------------

ECO_DSPSF_CASES := sfcheck sfreset sfafter

eco-dspsf-model-test: $(ECO_DSPSF_SRC)/applied
	$(PYTHON) $(ECO_DSPSF_SRC)/model/test_model.py

# The committed files of the new cases must be those that the patched generator writes
$(ECO_DSPSF_BUILD)/cases/written: $(ECO_DSPSF_SRC)/applied
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) $(ECO_DSPSF_SRC)/model/gen_cases.py --out $(dir $@) $(ECO_DSPSF_CASES)
	touch $@

# Folder of committed files: every file of the new cases, then the folder as written
define eco_dspsf_cases_compare
	@missing=0; for file in $$(cd $(ECO_DSPSF_BUILD)/cases && ls *.hex); do \
	  cmp -s $(ECO_DSPSF_BUILD)/cases/$$file $(1)/$$file || { echo "case file $$file differs from the generator's"; missing=1; }; \
	done; \
	test $$missing -eq 0
endef

eco-dspsf-cases-check: $(ECO_DSPSF_BUILD)/cases/written
	$(call eco_dspsf_cases_compare,tests/cases)
	@echo "eco-dspsf-cases-check: $(ECO_DSPSF_CASES) as generated"

eco-dspsf-cases-fail-test: $(ECO_DSPSF_BUILD)/cases/written
	@rm -rf $(ECO_DSPSF_BUILD)/cases_fault && mkdir -p $(ECO_DSPSF_BUILD)/cases_fault
	@cp tests/cases/sfcheck.* tests/cases/sfreset.* tests/cases/sfafter.* $(ECO_DSPSF_BUILD)/cases_fault/
	@sed -i '3s/^./f/' $(ECO_DSPSF_BUILD)/cases_fault/sfreset.res.hex
	@if $(MAKE) -s --no-print-directory eco-dspsf-cases-fault > $(ECO_DSPSF_BUILD)/cases_fault/make.log 2>&1; then \
	  echo "eco-dspsf-cases-fail-test: the check passed a changed case file"; exit 1; fi
	@grep -m1 'differs' $(ECO_DSPSF_BUILD)/cases_fault/make.log
	@echo "eco-dspsf-cases-fail-test: failed as it should"

.PHONY: eco-dspsf-cases-fault
eco-dspsf-cases-fault:
	$(call eco_dspsf_cases_compare,$(ECO_DSPSF_BUILD)/cases_fault)

# ----------------------------------------------------------------------------
# Testbench on the patched copy
# ----------------------------------------------------------------------------

ECO_DSPSF_DESIGN     ?= $(ECO_DSPSF)/design.json
ECO_DSPSF_BENCH      ?= $(ECO_DSPSF_BUILD)/bench
ECO_DSPSF_SOURCES    ?= $(ECO_DSPSF_SRC)/sources.f
ECO_DSPSF_BENCH_JOBS := 4
ECO_DSPSF_RUNS       := $(shell $(PYTHON) -c 'import json; print(len(json.load(open("$(ECO_DSPSF_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
ECO_DSPSF_VERDICTS   := $(foreach run,$(shell seq 1 $(or $(ECO_DSPSF_RUNS),0)),$(ECO_DSPSF_BENCH)/run$(run).verdict)

# File list of a copy: source folder, then the list
$(ECO_DSPSF_SRC)/sources.f: $(ECO_DSPSF_SRC)/applied
	sed 's#^\(rtl\|tb\)/#$(ECO_DSPSF_SRC)/\1/#' $(ECO_DSPSF_SRC)/tb/vector_engine_tb.f > $@

$(ECO_DSPSF_BENCH)/plusargs: $(ECO_DSPSF_DESIGN)
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' $< > $@

# Run n is line n of the list. A run passes when it exits with 0 and ends in BENCH PASS.
$(ECO_DSPSF_BENCH)/run%.verdict: $(ECO_DSPSF_BENCH)/plusargs $(ECO_DSPSF_SOURCES)
	@log=$(ECO_DSPSF_BENCH)/run$*.log; arguments=$$(sed -n '$*p' $<); start=$$(date +%s); \
	$(call bench_simulation,$(ECO_DSPSF_SOURCES),$$arguments,$$log); status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS$$'; then verdict=passed; else verdict=FAILED; fi; \
	echo "run$* $$verdict in $$(( $$(date +%s) - start )) s (exit $$status): $$arguments" > $@

# Every bench run of the list, four at a time
eco-dspsf-bench: $(ECO_DSPSF_SOURCES)
	@test -n "$(ECO_DSPSF_RUNS)" || { echo "eco-dspsf-bench: no bench run in $(ECO_DSPSF_DESIGN)"; exit 1; }
	@rm -rf $(ECO_DSPSF_BENCH)
	@$(MAKE) --no-print-directory -j$(ECO_DSPSF_BENCH_JOBS) $(ECO_DSPSF_VERDICTS) ECO_DSPSF_DESIGN=$(ECO_DSPSF_DESIGN) \
	  ECO_DSPSF_BENCH=$(ECO_DSPSF_BENCH) ECO_DSPSF_SOURCES=$(ECO_DSPSF_SOURCES)
	@cat $(ECO_DSPSF_VERDICTS)
	@grep -h '^FIGURE .*_per_cycle ' $(ECO_DSPSF_BENCH)/run*.log || true
	@failed=$$(grep -L ' passed in ' $(ECO_DSPSF_VERDICTS) | wc -l); \
	if [ $$failed -ne 0 ]; then echo "eco-dspsf-bench: $$failed of $(ECO_DSPSF_RUNS) runs failed"; exit 1; fi; \
	echo "eco-dspsf-bench: all $(ECO_DSPSF_RUNS) runs passed"

# The bench must fail with the sfcheck run on the 1.2 sequencer, which accepts every continuation
ECO_DSPSF_OLD := $(ECO_DSPSF_BUILD)/rtl_1_2

eco-dspsf-bench-fail-test: $(ECO_DSPSF_SRC)/applied
	@rm -rf $(ECO_DSPSF_OLD) && mkdir -p $(ECO_DSPSF_OLD)
	@cp -r rtl $(ECO_DSPSF_SRC)/tb $(ECO_DSPSF_OLD)/
	@sed 's#^\(rtl\|tb\)/#$(ECO_DSPSF_OLD)/\1/#' $(ECO_DSPSF_OLD)/tb/vector_engine_tb.f > $(ECO_DSPSF_OLD)/sources.f
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=sfcheck"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DSPSF_DESIGN) $(ECO_DSPSF_OLD)/design.json
	@if $(MAKE) --no-print-directory eco-dspsf-bench ECO_DSPSF_DESIGN=$(ECO_DSPSF_OLD)/design.json \
	     ECO_DSPSF_BENCH=$(ECO_DSPSF_OLD)/bench ECO_DSPSF_SOURCES=$(ECO_DSPSF_OLD)/sources.f > $(ECO_DSPSF_OLD)/make.log 2>&1; then \
	  echo "eco-dspsf-bench-fail-test: the bench passed on the 1.2 sequencer"; exit 1; fi
	@grep -q 'BENCH FAIL' $(ECO_DSPSF_OLD)/bench/run1.log || \
	  { tail -5 $(ECO_DSPSF_OLD)/make.log; echo "eco-dspsf-bench-fail-test: sfcheck did not fail in the testbench"; exit 1; }
	@grep -m3 'BENCH FAIL' $(ECO_DSPSF_OLD)/bench/run1.log
	@grep 'runs failed' $(ECO_DSPSF_OLD)/make.log
	@echo "eco-dspsf-bench-fail-test: failed as it should"

# ----------------------------------------------------------------------------
# Mutants of the stream check
# ----------------------------------------------------------------------------

ECO_DSPSF_MUTANT_PATCHES ?= $(ECO_DSPSF)/mutants
ECO_DSPSF_MUTANT_DIR     ?= $(ECO_DSPSF_BUILD)/mutants
ECO_DSPSF_MUTANTS        := $(sort $(basename $(notdir $(wildcard $(ECO_DSPSF_MUTANT_PATCHES)/*.patch))))
ECO_DSPSF_MUTANT_RUNS    := $(addprefix $(ECO_DSPSF_MUTANT_DIR)/,$(addsuffix .verdict,unmutated $(ECO_DSPSF_MUTANTS)))
ECO_DSPSF_MUTANT_JOBS    := 4

# One run of the sfcheck test on a fresh copy of the patched sources: name,
# mutant patch (none for the unmutated copy). The verdict is "caught" for a run
# that the testbench failed, "passed" for BENCH PASS, and "broken" for anything
# else, such as a build error or a time-out.
define eco_dspsf_mutant_run
	@rm -rf $(ECO_DSPSF_MUTANT_DIR)/$(1) $@ && mkdir -p $(ECO_DSPSF_MUTANT_DIR)/$(1)
	@cp -r $(ECO_DSPSF_SRC)/rtl $(ECO_DSPSF_SRC)/tb $(ECO_DSPSF_MUTANT_DIR)/$(1)/
	@$(if $(2),patch -s -d $(ECO_DSPSF_MUTANT_DIR)/$(1) -p1 --no-backup-if-mismatch < $(2))
	@sed 's#^\(rtl\|tb\)/#$(ECO_DSPSF_MUTANT_DIR)/$(1)/\1/#' $(ECO_DSPSF_MUTANT_DIR)/$(1)/tb/vector_engine_tb.f \
	  > $(ECO_DSPSF_MUTANT_DIR)/$(1)/sources.f
	@log=$(ECO_DSPSF_MUTANT_DIR)/$(1)/simulation.log; \
	$(call bench_simulation,$(ECO_DSPSF_MUTANT_DIR)/$(1)/sources.f,+test=sfcheck,$$log); status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS$$'; then verdict=passed; \
	elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^test sfcheck' $$log && \
	     grep -q 'BENCH FAIL' $$log; then verdict=caught; \
	else verdict=broken; fi; \
	echo "$(1) $$verdict (exit $$status, $$log)" > $@
endef

$(ECO_DSPSF_MUTANT_DIR)/unmutated.verdict: $(ECO_DSPSF_SRC)/applied
	$(call eco_dspsf_mutant_run,unmutated,)

$(ECO_DSPSF_MUTANT_DIR)/%.verdict: $(ECO_DSPSF_MUTANT_PATCHES)/%.patch $(ECO_DSPSF_SRC)/applied
	$(call eco_dspsf_mutant_run,$*,$<)

# Every mutant must be caught and the unmutated copy must pass
eco-dspsf-mutants: $(ECO_DSPSF_SRC)/applied
	@test -n "$(ECO_DSPSF_MUTANTS)" || { echo "eco-dspsf-mutants: no mutant in $(ECO_DSPSF_MUTANT_PATCHES)"; exit 1; }
	@rm -rf $(ECO_DSPSF_MUTANT_DIR)
	@$(MAKE) --no-print-directory -j$(ECO_DSPSF_MUTANT_JOBS) $(ECO_DSPSF_MUTANT_RUNS) \
	  ECO_DSPSF_MUTANT_PATCHES=$(ECO_DSPSF_MUTANT_PATCHES) ECO_DSPSF_MUTANT_DIR=$(ECO_DSPSF_MUTANT_DIR)
	@cat $(ECO_DSPSF_MUTANT_RUNS)
	@grep -q '^unmutated passed ' $(ECO_DSPSF_MUTANT_DIR)/unmutated.verdict || \
	  { echo "eco-dspsf-mutants: the unmutated copy does not pass"; exit 1; }
	@verdicts=$$(cat $(filter-out %/unmutated.verdict,$(ECO_DSPSF_MUTANT_RUNS))) || exit 1; \
	missed=$$(printf '%s\n' "$$verdicts" | grep -v '^[^ ]* caught ' | cut -d' ' -f1-2 | tr '\n' ' '); \
	caught=$$(printf '%s\n' "$$verdicts" | grep -c '^[^ ]* caught '); \
	if [ -n "$$missed" ] || [ "$$caught" -ne $(words $(ECO_DSPSF_MUTANTS)) ]; then \
	  echo "eco-dspsf-mutants: $$caught of $(words $(ECO_DSPSF_MUTANTS)) caught, not caught: $$missed"; exit 1; fi; \
	echo "eco-dspsf-mutants: $$caught of $(words $(ECO_DSPSF_MUTANTS)) mutants caught, unmutated copy passed"

# The runner must fail on a mutant that only adds a comment, which no test can catch
ECO_DSPSF_MUTANT_FAULT := $(ECO_DSPSF_BUILD)/mutants_fault

eco-dspsf-mutants-fail-test: $(ECO_DSPSF_SRC)/applied
	@rm -rf $(ECO_DSPSF_MUTANT_FAULT) && mkdir -p $(ECO_DSPSF_MUTANT_FAULT)/patches $(ECO_DSPSF_MUTANT_FAULT)/a/rtl \
	  $(ECO_DSPSF_MUTANT_FAULT)/b/rtl
	@cp $(ECO_DSPSF_SRC)/rtl/ve_sequencer.sv $(ECO_DSPSF_MUTANT_FAULT)/a/rtl/
	@sed '1s#^#// unchanged logic\n#' $(ECO_DSPSF_SRC)/rtl/ve_sequencer.sv > $(ECO_DSPSF_MUTANT_FAULT)/b/rtl/ve_sequencer.sv
	@cd $(ECO_DSPSF_MUTANT_FAULT) && { diff -u a/rtl/ve_sequencer.sv b/rtl/ve_sequencer.sv > patches/comment_only.patch; test $$? -eq 1; }
	@if $(MAKE) --no-print-directory eco-dspsf-mutants ECO_DSPSF_MUTANT_PATCHES=$(ECO_DSPSF_MUTANT_FAULT)/patches \
	     ECO_DSPSF_MUTANT_DIR=$(ECO_DSPSF_MUTANT_FAULT)/runs > $(ECO_DSPSF_MUTANT_FAULT)/make.log 2>&1; then \
	  echo "eco-dspsf-mutants-fail-test: the runner passed a mutant that was not caught"; exit 1; fi
	@grep -m1 'not caught' $(ECO_DSPSF_MUTANT_FAULT)/make.log
	@echo "eco-dspsf-mutants-fail-test: failed as it should"

# ----------------------------------------------------------------------------
# Layout of the change
# ----------------------------------------------------------------------------

include $(VE_FLOW)/spare_eco.mk
include eco_xcheck.mk
include eco_checks.mk

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

ECO_DSPSF_SYNTH_SOURCES := $(ECO_DSPSF_BUILD)/sources.f
ECO_DSPSF_NETLIST       := $(ECO_DSPSF_BUILD)/synth/vector_engine.v

$(ECO_DSPSF_SYNTH_SOURCES): $(VE_FLOW)/sources.f $(ECO_DSPSF_SRC)/applied
	mkdir -p $(dir $@)
	sed 's#\(^\|-y \)rtl#\1$(ECO_DSPSF_SRC)/rtl#' $< > $@

# The partition stays a black box, as in the 1.2 synthesis. The netlist serves the
# equivalence checks only; the layout is the routed 1.2 top with the change in metal.
$(ECO_DSPSF_NETLIST): $(ECO_DSPSF_SYNTH_SOURCES) $(VE_SDC) $(SYNTH_SCRIPT) $(ECO_DSPSF_RTL)
	$(call synthesize,vector_engine,$(ECO_DSPSF_SYNTH_SOURCES),$(VE_SDC),lane_pair)

.PHONY: eco-dspsf-synth
eco-dspsf-synth: $(ECO_DSPSF_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence of the changed layout
# ----------------------------------------------------------------------------

ECO_EQUIVALENCE     := $(ECO_DSPSF_BUILD)/equivalence
ECO_FINAL_NETLIST   := $(ECO_VE)/final/vector_engine.v
ECO_SPARE_PINS      := $(ECO_VE)/reports/spare_pins.txt
ECO_RTL_EQUIV_VARS  := EQUIV_BUILD=$(ECO_DSPSF_BUILD)/rtl_equivalence EQUIV_TOP_NETLIST=$(ECO_FINAL_NETLIST) \
                       EQUIV_TOP_SOURCES=$(ECO_DSPSF_SYNTH_SOURCES) EQUIV_TOP_SYNTH=$(VE_NETLIST)

# Against the patched synthesis, with the partitions boxed
$(ECO_EQUIVALENCE)/netlist/proof/passed: $(ECO_FINAL_NETLIST) $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	$(call netlist_equivalence,vector_engine,$(ECO_DSPSF_SYNTH_SOURCES),$(ECO_DSPSF_NETLIST),$(ECO_FINAL_NETLIST),$(ECO_DSPSF_BUILD)/synth/stages,lane_pair,ring_clk,rst_n ring_rst_n)

# Fault in the change itself: the first spare XOR or XNOR that the change uses takes the
# other function, which inverts one bit of the sf comparison
ECO_FAULT_NETLIST := $(ECO_EQUIVALENCE)/fault/vector_engine.v

$(ECO_FAULT_NETLIST): $(ECO_FINAL_NETLIST) $(ECO_SPARE_PINS)
	@mkdir -p $(dir $@)
	@cell=$$(awk '$$1 == "cell" && $$3 ~ /^X(N)?OR2/ { print $$2 " " $$3; exit }' $(ECO_SPARE_PINS)); \
	test -n "$$cell" || { echo "$@: the change uses no spare XOR or XNOR"; exit 1; }; \
	set -- $$cell; \
	case $$2 in XOR2*) other=$$(echo $$2 | sed 's/^XOR2/XNOR2/');; *) other=$$(echo $$2 | sed 's/^XNOR2/XOR2/');; esac; \
	sed "s/^\( *\)$$2 $$1 /\1$$other $$1 /" $< > $@; \
	test "$$(diff $< $@ | grep -c '^>')" -eq 1 || { echo "$@: the copy differs in more than one cell"; exit 1; }; \
	echo "$@: spare $$1 made $$other"

$(ECO_EQUIVALENCE)/netlist_fault/proof/passed: $(ECO_FAULT_NETLIST) $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	$(call netlist_equivalence,vector_engine,$(ECO_DSPSF_SYNTH_SOURCES),$(ECO_DSPSF_NETLIST),$(ECO_FAULT_NETLIST),$(ECO_DSPSF_BUILD)/synth/stages,lane_pair,ring_clk,rst_n ring_rst_n)

.PHONY: eco-dspsf-equivalence eco-dspsf-equivalence-fail-test eco-dspsf-rtl-equivalence eco-dspsf-rtl-equivalence-fail-test \
        eco-dspsf-synth-rtl-equivalence

eco-dspsf-equivalence: $(ECO_EQUIVALENCE)/netlist/proof/passed

eco-dspsf-equivalence-fail-test: $(ECO_FAULT_NETLIST) $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	@rm -rf $(ECO_EQUIVALENCE)/netlist_fault && mkdir -p $(ECO_EQUIVALENCE)/netlist_fault
	$(call expect_difference,$(ECO_EQUIVALENCE)/netlist_fault)

# Against the patched RTL, with the partitions boxed on both sides, as the 1.2 top is proved.
# The changed layout keeps the registers of the 1.2 synthesis, so its stages guide the search.
eco-dspsf-rtl-equivalence: $(ECO_FINAL_NETLIST) $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	$(MAKE) --no-print-directory top-rtl-equivalence $(ECO_RTL_EQUIV_VARS)

$(ECO_EQUIVALENCE)/rtl_fault/proof/passed: $(ECO_FAULT_NETLIST) $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	$(call equivalence,vector_engine,$(ECO_DSPSF_SYNTH_SOURCES),$(ECO_FAULT_NETLIST),$(VE_BUILD)/synth/stages,lane_pair,ring_clk,rst_n ring_rst_n)

eco-dspsf-rtl-equivalence-fail-test: $(ECO_FAULT_NETLIST) $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	@rm -rf $(ECO_EQUIVALENCE)/rtl_fault && mkdir -p $(ECO_EQUIVALENCE)/rtl_fault
	$(call expect_difference,$(ECO_EQUIVALENCE)/rtl_fault)

# ----------------------------------------------------------------------------
# Own checks on the changed design
# ----------------------------------------------------------------------------

# The workload's activity comes from the 1.2 RTL. Its run is the same in 1.3, because every
# continuation that it issues follows a restart of its own sf, and the bench's workload
# run gives the same cycle counts on both.
ECO_DSPSF_TARGET_VARS := TARGETS_BUILD=$(ECO_DSPSF_BUILD)/targets \
                         TARGETS_STAGE="1.3 top after the metal-only change, both levels routed" \
                         VE_TARGET_NETLIST=$(ECO_VE)/final/vector_engine.v \
                         VE_TARGET_SPEF_SS=$(ECO_VE)/final/vector_engine.spef

.PHONY: eco-dspsf-targets eco-dspsf-targets-fail-tests eco-dspsf-scan-simulation eco-dspsf-worst-paths \
        signoff-vector_engine_eco_dspsf

eco-dspsf-targets: eco-dspsf-final
	$(MAKE) --no-print-directory targets $(ECO_DSPSF_TARGET_VARS)

eco-dspsf-targets-fail-tests: eco-dspsf-final
	$(MAKE) --no-print-directory targets-fail-tests $(ECO_DSPSF_TARGET_VARS)

# Every chain of the changed top alone and of the flat engine, captures against the 1.3 RTL
eco-dspsf-scan-simulation: eco-dspsf-final $(ECO_DSPSF_SRC)/applied
	$(MAKE) --no-print-directory scan-simulation SCAN_BUILD=$(ECO_DSPSF_BUILD)/dft SCAN_TOP=$(ECO_VE) \
	  SCAN_DESIGN=$(ECO_DSPSF)/design.json SCAN_RTL="$(ECO_DSPSF_RTL)"

eco-dspsf-worst-paths: eco-dspsf-final
	$(MAKE) --no-print-directory worst-paths WORST_BUILD=$(ECO_DSPSF_BUILD)/worst_paths $(ECO_DSPSF_TARGET_VARS)

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

signoff-vector_engine_eco_dspsf: eco-dspsf-final $(ECO_DSPSF_NETLIST)
	$(SIGNOFF_FULL) signoff/vector_engine_eco_dspsf.toml --out $(BUILD)/signoff/vector_engine_eco_dspsf

# ----------------------------------------------------------------------------
# Hand-off of the changed top
# ----------------------------------------------------------------------------

# The partition's views are those of 1.2, made again in a folder of the change's own.
# Flat timing of the comparison is held to the change's own targets run.
ECO_DSPSF_HANDOFF_VARS := HANDOFF=$(BUILD)/handoff_eco_dspsf HANDOFF_VIEWS=$(BUILD)/handoff_views_eco_dspsf \
                          HANDOFF_TOP=$(ECO_VE) TARGETS_BUILD=$(ECO_DSPSF_BUILD)/targets \
                          COMPARE=$(BUILD)/handoff_compare_eco_dspsf \
                          HANDOFF_MASK_CHANGES=$(ECO_VE)/reports/gds_layers.txt

.PHONY: eco-dspsf-handoff eco-dspsf-handoff-compare eco-dspsf-handoff-fail-tests

# The folder holds the layer comparison with 1.2, which names the masks that change
eco-dspsf-handoff: eco-dspsf-final eco-dspsf-gds-compare
	$(MAKE) --no-print-directory handoff $(ECO_DSPSF_HANDOFF_VARS)

eco-dspsf-handoff-compare: eco-dspsf-final
	$(MAKE) --no-print-directory handoff-compare $(ECO_DSPSF_HANDOFF_VARS)

eco-dspsf-handoff-fail-tests: eco-dspsf-final
	$(MAKE) --no-print-directory handoff-fail-tests $(ECO_DSPSF_HANDOFF_VARS)

# The patched synthesis against the patched RTL: with the proof against the synthesis above,
# a second route from the changed layout to the RTL
eco-dspsf-synth-rtl-equivalence: $(ECO_DSPSF_NETLIST) $(ECO_DSPSF_SYNTH_SOURCES)
	$(MAKE) --no-print-directory top-rtl-equivalence EQUIV_BUILD=$(ECO_DSPSF_BUILD)/synth_rtl_equivalence \
	  EQUIV_TOP_NETLIST=$(ECO_DSPSF_NETLIST) EQUIV_TOP_SOURCES=$(ECO_DSPSF_SYNTH_SOURCES) EQUIV_TOP_SYNTH=$(ECO_DSPSF_NETLIST)

# ----------------------------------------------------------------------------
# Steps of make signoff
# ----------------------------------------------------------------------------

# The 1.3 top after the 1.2 levels, then every own check of the change
ECO_DSPSF_SIGNOFF_STEPS := eco-dspsf-base-fail-test eco-dspsf-layers-fail-test eco-dspsf-logic-fail-test \
                           signoff-vector_engine_eco_dspsf \
                           eco-dspsf-equivalence eco-dspsf-equivalence-fail-test \
                           eco-dspsf-rtl-equivalence eco-dspsf-rtl-equivalence-fail-test \
                           eco-dspsf-synth-rtl-equivalence \
                           eco-dspsf-model-test eco-dspsf-cases-check eco-dspsf-cases-fail-test \
                           eco-dspsf-bench-fail-test eco-dspsf-mutants eco-dspsf-mutants-fail-test \
                           eco-dspsf-targets eco-dspsf-targets-fail-tests eco-dspsf-scan-simulation \
                           eco-dspsf-reset-xcheck-rtl eco-dspsf-reset-xcheck eco-dspsf-reset-xcheck-fail-test \
                           eco-dspsf-floorplan-rules eco-dspsf-floorplan-rules-test \
                           eco-dspsf-gds-compare eco-dspsf-gds-compare-fail-test \
                           eco-dspsf-worst-paths
