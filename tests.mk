# ----------------------------------------------------------------------------
# tests.mk
# Own mutants of the block length check
# ----------------------------------------------------------------------------

BUILD ?= build

.PHONY: vlen-mutants

# ----------------------------------------------------------------------------
# Mutants of the block length check
# ----------------------------------------------------------------------------

VLEN_MUTANT_PATCHES ?= tests/mutants/vlen
VLEN_MUTANT_BUILD   ?= $(BUILD)/vlen_mutants
VLEN_MUTANTS        := $(sort $(basename $(notdir $(wildcard $(VLEN_MUTANT_PATCHES)/*.patch))))
VLEN_MUTANT_RUNS    := $(addprefix $(VLEN_MUTANT_BUILD)/,$(addsuffix .verdict,unmutated $(VLEN_MUTANTS)))
VLEN_MUTANT_JOBS    := 4
VLEN_MUTANT_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py)

# One run of the vlenrange test on a fresh copy of the sources: name, mutant patch
# (none for the unmutated copy). The verdict is "caught" for a run that the testbench
# failed, "passed" for BENCH PASS, and "broken" for anything else, such as a build
# error or a time-out.
define vlen_mutant_run
	@rm -rf $(VLEN_MUTANT_BUILD)/$(1) $@ && mkdir -p $(VLEN_MUTANT_BUILD)/$(1)
	@cp -r rtl tb model $(VLEN_MUTANT_BUILD)/$(1)/
	@$(if $(2),patch -s -d $(VLEN_MUTANT_BUILD)/$(1) -p1 --no-backup-if-mismatch < $(2))
	@sed 's#^\(rtl\|tb\)/#$(VLEN_MUTANT_BUILD)/$(1)/\1/#' $(VLEN_MUTANT_BUILD)/$(1)/tb/vector_engine_tb.f \
	  > $(VLEN_MUTANT_BUILD)/$(1)/sources.f
	@log=$(VLEN_MUTANT_BUILD)/$(1)/simulation.log; \
	$(call bench_simulation,$(VLEN_MUTANT_BUILD)/$(1)/sources.f,+test=vlenrange,$$log); status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS$$'; then verdict=passed; \
	elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^test vlenrange' $$log && \
	     grep -q 'BENCH FAIL' $$log; then verdict=caught; \
	else verdict=broken; fi; \
	echo "$(1) $$verdict (exit $$status, $$log)" > $@
endef

$(VLEN_MUTANT_BUILD)/unmutated.verdict: $(VLEN_MUTANT_SOURCES)
	$(call vlen_mutant_run,unmutated,)

$(VLEN_MUTANT_BUILD)/%.verdict: $(VLEN_MUTANT_PATCHES)/%.patch $(VLEN_MUTANT_SOURCES)
	$(call vlen_mutant_run,$*,$<)

# Every mutant must be caught and the unmutated copy must pass
vlen-mutants:
	@test -n "$(VLEN_MUTANTS)" || { echo "vlen-mutants: no mutant in $(VLEN_MUTANT_PATCHES)"; exit 1; }
	@rm -rf $(VLEN_MUTANT_BUILD)
	@$(MAKE) --no-print-directory -j$(VLEN_MUTANT_JOBS) $(VLEN_MUTANT_RUNS)
	@cat $(VLEN_MUTANT_RUNS)
	@grep -q '^unmutated passed ' $(VLEN_MUTANT_BUILD)/unmutated.verdict || \
	  { echo "vlen-mutants: the unmutated copy does not pass"; exit 1; }
	@verdicts=$$(cat $(filter-out %/unmutated.verdict,$(VLEN_MUTANT_RUNS))) || exit 1; \
	missed=$$(printf '%s\n' "$$verdicts" | grep -v '^[^ ]* caught ' | cut -d' ' -f1-2 | tr '\n' ' '); \
	caught=$$(printf '%s\n' "$$verdicts" | grep -c '^[^ ]* caught '); \
	if [ -n "$$missed" ] || [ "$$caught" -ne $(words $(VLEN_MUTANTS)) ]; then \
	  echo "vlen-mutants: $$caught of $(words $(VLEN_MUTANTS)) caught, not caught: $$missed"; exit 1; fi; \
	echo "vlen-mutants: $$caught of $(words $(VLEN_MUTANTS)) mutants caught, unmutated copy passed"
