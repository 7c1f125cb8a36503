# ----------------------------------------------------------------------------
# tests.mk
# Own mutants of the block length check and of the DESPREAD stream check, and
# the check that the committed case files are those that the generator writes
# ----------------------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

.PHONY: vlen-mutants dspsf-mutants dspsf-mutants-fail-test cases-check cases-check-fail-test

MUTANT_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py)

# One run of a test on a fresh copy of the sources: set, name, mutant patch (none for
# the unmutated copy), test, folder. The verdict is "caught" for a run that the
# testbench failed, "passed" for BENCH PASS, and "broken" for anything else, such as
# a build error or a time-out.
define mutant_run
	@rm -rf $(5)/$(2) $@ && mkdir -p $(5)/$(2)
	@cp -r rtl tb model $(5)/$(2)/
	@$(if $(3),patch -s -d $(5)/$(2) -p1 --no-backup-if-mismatch < $(3))
	@sed 's#^\(rtl\|tb\)/#$(5)/$(2)/\1/#' $(5)/$(2)/tb/vector_engine_tb.f > $(5)/$(2)/sources.f
	@log=$(5)/$(2)/simulation.log; \
	$(call bench_simulation,$(5)/$(2)/sources.f,+test=$(4),$$log); status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS$$'; then verdict=passed; \
	elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^test $(4)' $$log && \
	     grep -q 'BENCH FAIL' $$log; then verdict=caught; \
	else verdict=broken; fi; \
	echo "$(2) $$verdict (exit $$status, $$log)" > $@
endef

# Every mutant of a set must be caught and the unmutated copy must pass: target, folder,
# mutant names, verdict files
define mutant_verdict
	@cat $(4)
	@grep -q '^unmutated passed ' $(2)/unmutated.verdict || \
	  { echo "$(1): the unmutated copy does not pass"; exit 1; }
	@verdicts=$$(cat $(filter-out %/unmutated.verdict,$(4))) || exit 1; \
	missed=$$(printf '%s\n' "$$verdicts" | grep -v '^[^ ]* caught ' | cut -d' ' -f1-2 | tr '\n' ' '); \
	caught=$$(printf '%s\n' "$$verdicts" | grep -c '^[^ ]* caught '); \
	if [ -n "$$missed" ] || [ "$$caught" -ne $(words $(3)) ]; then \
	  echo "$(1): $$caught of $(words $(3)) caught, not caught: $$missed"; exit 1; fi; \
	echo "$(1): $$caught of $(words $(3)) mutants caught, unmutated copy passed"
endef

# ----------------------------------------------------------------------------
# Mutants of the block length check
# ----------------------------------------------------------------------------

VLEN_MUTANT_PATCHES ?= tests/mutants/vlen
VLEN_MUTANT_BUILD   ?= $(BUILD)/vlen_mutants
VLEN_MUTANTS        := $(sort $(basename $(notdir $(wildcard $(VLEN_MUTANT_PATCHES)/*.patch))))
VLEN_MUTANT_RUNS    := $(addprefix $(VLEN_MUTANT_BUILD)/,$(addsuffix .verdict,unmutated $(VLEN_MUTANTS)))
VLEN_MUTANT_JOBS    := 4

$(VLEN_MUTANT_BUILD)/unmutated.verdict: $(MUTANT_SOURCES)
	$(call mutant_run,vlen,unmutated,,vlenrange,$(VLEN_MUTANT_BUILD))

$(VLEN_MUTANT_BUILD)/%.verdict: $(VLEN_MUTANT_PATCHES)/%.patch $(MUTANT_SOURCES)
	$(call mutant_run,vlen,$*,$<,vlenrange,$(VLEN_MUTANT_BUILD))

vlen-mutants:
	@test -n "$(VLEN_MUTANTS)" || { echo "vlen-mutants: no mutant in $(VLEN_MUTANT_PATCHES)"; exit 1; }
	@rm -rf $(VLEN_MUTANT_BUILD)
	@$(MAKE) --no-print-directory -j$(VLEN_MUTANT_JOBS) $(VLEN_MUTANT_RUNS)
	$(call mutant_verdict,vlen-mutants,$(VLEN_MUTANT_BUILD),$(VLEN_MUTANTS),$(VLEN_MUTANT_RUNS))

# ----------------------------------------------------------------------------
# Mutants of the DESPREAD stream check (release 1.3), on the sources as they stand
# ----------------------------------------------------------------------------

DSPSF_MUTANT_PATCHES ?= tests/mutants/dspsf
DSPSF_MUTANT_BUILD   ?= $(BUILD)/dspsf_mutants
DSPSF_MUTANTS        := $(sort $(basename $(notdir $(wildcard $(DSPSF_MUTANT_PATCHES)/*.patch))))
DSPSF_MUTANT_RUNS    := $(addprefix $(DSPSF_MUTANT_BUILD)/,$(addsuffix .verdict,unmutated $(DSPSF_MUTANTS)))
DSPSF_MUTANT_JOBS    := 4

$(DSPSF_MUTANT_BUILD)/unmutated.verdict: $(MUTANT_SOURCES)
	$(call mutant_run,dspsf,unmutated,,sfcheck,$(DSPSF_MUTANT_BUILD))

$(DSPSF_MUTANT_BUILD)/%.verdict: $(DSPSF_MUTANT_PATCHES)/%.patch $(MUTANT_SOURCES)
	$(call mutant_run,dspsf,$*,$<,sfcheck,$(DSPSF_MUTANT_BUILD))

dspsf-mutants:
	@test -n "$(DSPSF_MUTANTS)" || { echo "dspsf-mutants: no mutant in $(DSPSF_MUTANT_PATCHES)"; exit 1; }
	@rm -rf $(DSPSF_MUTANT_BUILD)
	@$(MAKE) --no-print-directory -j$(DSPSF_MUTANT_JOBS) $(DSPSF_MUTANT_RUNS) \
	  DSPSF_MUTANT_PATCHES=$(DSPSF_MUTANT_PATCHES) DSPSF_MUTANT_BUILD=$(DSPSF_MUTANT_BUILD)
	$(call mutant_verdict,dspsf-mutants,$(DSPSF_MUTANT_BUILD),$(DSPSF_MUTANTS),$(DSPSF_MUTANT_RUNS))

# The runner must fail on a mutant that only adds a comment, which no test can catch
DSPSF_MUTANT_FAULT := $(BUILD)/dspsf_mutants_fault

dspsf-mutants-fail-test:
	@rm -rf $(DSPSF_MUTANT_FAULT) && mkdir -p $(DSPSF_MUTANT_FAULT)/patches $(DSPSF_MUTANT_FAULT)/a/rtl \
	  $(DSPSF_MUTANT_FAULT)/b/rtl
	@cp rtl/ve_sequencer.sv $(DSPSF_MUTANT_FAULT)/a/rtl/
	@sed '1s#^#// unchanged logic\n#' rtl/ve_sequencer.sv > $(DSPSF_MUTANT_FAULT)/b/rtl/ve_sequencer.sv
	@cd $(DSPSF_MUTANT_FAULT) && { diff -u a/rtl/ve_sequencer.sv b/rtl/ve_sequencer.sv > patches/comment_only.patch; test $$? -eq 1; }
	@if $(MAKE) --no-print-directory dspsf-mutants DSPSF_MUTANT_PATCHES=$(DSPSF_MUTANT_FAULT)/patches \
	     DSPSF_MUTANT_BUILD=$(DSPSF_MUTANT_FAULT)/runs > $(DSPSF_MUTANT_FAULT)/make.log 2>&1; then \
	  echo "dspsf-mutants-fail-test: the runner passed a mutant that was not caught"; exit 1; fi
	@grep -m1 'not caught' $(DSPSF_MUTANT_FAULT)/make.log
	@echo "dspsf-mutants-fail-test: failed as it should"

# ----------------------------------------------------------------------------
# Case files as generated
# ----------------------------------------------------------------------------

CASES_BUILD := $(BUILD)/cases

# The model's own tests, then every case written afresh into the build folder
$(CASES_BUILD)/written: model/gen_cases.py model/ve_model.py model/test_model.py rtl/ve_pkg.sv
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --out $(dir $@)
	touch $@

# Every written file must equal the committed one, and every committed case file must be written
define cases_compare
	@differ=0; for file in $$(cd $(CASES_BUILD) && ls *.hex); do \
	  cmp -s $(CASES_BUILD)/$$file $(1)/$$file || { echo "case file $$file differs from the generator's"; differ=1; }; \
	done; \
	for file in $$(cd $(1) && ls *.hex | grep -v '^targets_'); do \
	  test -f $(CASES_BUILD)/$$file || { echo "case file $$file is not written by the generator"; differ=1; }; \
	done; \
	test $$differ -eq 0
endef

cases-check: $(CASES_BUILD)/written
	$(call cases_compare,tests/cases)
	@echo "cases-check: $$(ls $(CASES_BUILD)/*.hex | wc -l) case files as generated"

# A changed expected result must fail the check
cases-check-fail-test: $(CASES_BUILD)/written
	@rm -rf $(CASES_BUILD)_fault && mkdir -p $(CASES_BUILD)_fault
	@cp tests/cases/*.hex $(CASES_BUILD)_fault/
	@sed -i '$$s/.$$/x/' $(CASES_BUILD)_fault/sfreset.res.hex
	@if $(MAKE) -s --no-print-directory cases-fault > $(CASES_BUILD)_fault/make.log 2>&1; then \
	  echo "cases-check-fail-test: the check passed a changed case file"; exit 1; fi
	@grep -m1 'differs' $(CASES_BUILD)_fault/make.log
	@echo "cases-check-fail-test: failed as it should"

.PHONY: cases-fault
cases-fault: $(CASES_BUILD)/written
	$(call cases_compare,$(CASES_BUILD)_fault)
