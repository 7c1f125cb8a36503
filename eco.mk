# ----------------------------------------------------------------------------
# eco.mk
# Release 1.1 change as an ECO on the routed 1.0 top
# ----------------------------------------------------------------------------

ECO_BUILD   := $(BUILD)/eco_vlen
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/vlen/*.patch))
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-vlen-source

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are; the patches apply to a copy
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

eco-vlen-source: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

ECO_SOURCES := $(ECO_BUILD)/sources.f
ECO_NETLIST := $(ECO_BUILD)/synth/vector_engine.v

$(ECO_SOURCES): $(VE_FLOW)/sources.f $(ECO_SRC)/applied
	sed 's#\(^\|-y \)rtl#\1$(ECO_SRC)/rtl#' $< > $@

# The partition stays a black box, as in the 1.0 synthesis
$(ECO_NETLIST): $(ECO_SOURCES) $(VE_SDC) $(SYNTH_SCRIPT) $(ECO_RTL)
	$(call synthesize,vector_engine,$(ECO_SOURCES),$(VE_SDC),lane_pair)

# ----------------------------------------------------------------------------
# Netlist change on the routed 1.0 top
# ----------------------------------------------------------------------------

ECO_VE          := $(BUILD)/vector_engine_eco_vlen
ECO_HOOKS       := tools/eco_hooks.tcl
ECO_SCAN_NETLIST := $(ECO_BUILD)/synth/vector_engine_scan.v

# The new netlist takes the scan flops and chains of the released one
$(ECO_SCAN_NETLIST): scripts/eco_scan_netlist.py $(VE_BUILD)/5_scan_stitch.v $(ECO_NETLIST)
	$(call content_step,$(PYTHON) $< --stitched $(VE_BUILD)/5_scan_stitch.v --netlist $(ECO_NETLIST) --out $@)

ECO_ENV := $(VE_BACK_ENV) VE_BUILD=$(ECO_VE) ECO_START=$(VE_BUILD)/final/vector_engine.odb \
           ECO_START_SPEF=$(VE_BUILD)/final/vector_engine.spef ECO_NETLIST=$(ECO_SCAN_NETLIST) ECO_HOOKS=$(ECO_HOOKS)

$(ECO_VE)/12_fill.odb: $(VE_FLOW)/functional_eco.tcl $(ECO_HOOKS) $(VE_CORNERS) $(VE_BUILD)/final/vector_engine.odb \
                       $(VE_BUILD)/final/vector_engine.spef $(ECO_SCAN_NETLIST)
	$(call layout_stage,$<,$(ECO_ENV))

$(ECO_VE)/reports/functional_eco.rpt: $(ECO_VE)/12_fill.odb ;

.PHONY: eco-vlen-layout
eco-vlen-layout: $(ECO_VE)/12_fill.odb

# ----------------------------------------------------------------------------
# Final views of the changed top
# ----------------------------------------------------------------------------

$(ECO_VE)/reports/final.rpt: $(VE_FLOW)/final.tcl $(VE_CORNERS) $(ECO_VE)/12_fill.odb
	$(call layout_stage,$<,$(VE_BACK_ENV) VE_BUILD=$(ECO_VE))

$(ECO_VE)/final/vector_engine.odb $(ECO_VE)/final/vector_engine.def $(ECO_VE)/final/vector_engine.v \
$(ECO_VE)/final/vector_engine.spef: $(ECO_VE)/reports/final.rpt ;

ECO_GDS := $(subst GDS_DEF=$(VE_BUILD)/,GDS_DEF=$(ECO_VE)/,$(VE_GDS))

$(ECO_VE)/final/vector_engine.gds: $(VE_FLOW)/gds_merge.py $(ECO_VE)/final/vector_engine.def \
                                   $(LP_VIEWS)/lane_pair.lef $(LP_BUILD)/stream/lane_pair.gds
	$(call content_step,$(ECO_GDS) GDS_OUT=$@ GDS_EMPTY="^fake" \
	  GDS_PARTITION_STREAM=$(LP_BUILD)/stream/lane_pair.gds klayout -zz -r $<)

$(ECO_VE)/final/vector_engine_top.gds: $(VE_FLOW)/gds_merge.py $(ECO_VE)/final/vector_engine.def $(LP_VIEWS)/lane_pair.lef
	$(call content_step,$(ECO_GDS) GDS_OUT=$@ GDS_EMPTY="^(fake|lane_pair)" klayout -zz -r $<)

# The grid and its bumps are those of the released top
$(ECO_VE)/power_sources_%.csv: $(VE_BUILD)/2_power_grid.odb
	mkdir -p $(dir $@)
	cp $(VE_BUILD)/power_sources_$*.csv $@

$(ECO_VE)/reports/ir_drop.rpt: $(VE_FLOW)/ir_drop.tcl $(VE_CORNERS) $(ECO_VE)/final/vector_engine.odb \
                               $(ECO_VE)/power_sources_VDD.csv $(ECO_VE)/power_sources_VSS.csv
	$(call layout_stage,$<,$(VE_BACK_ENV) VE_BUILD=$(ECO_VE) VE_REPORT=$@)

# The chains are those of the released top
$(ECO_VE)/5_scan_stitch.chains: $(VE_BUILD)/5_scan_stitch.chains
	mkdir -p $(dir $@)
	cp $< $@

.PHONY: eco-vlen-final
eco-vlen-final: $(ECO_VE)/reports/final.rpt $(ECO_VE)/final/vector_engine.gds $(ECO_VE)/final/vector_engine_top.gds \
                $(ECO_VE)/reports/ir_drop.rpt $(ECO_VE)/5_scan_stitch.chains

# ----------------------------------------------------------------------------
# Frozen-layout exceptions
# ----------------------------------------------------------------------------

ECO_CELLS  := $(ECO_VE)/reports/functional_eco_cells.txt
ECO_EXCEPT := signoff/vector_engine_eco_vlen.except.toml

$(ECO_CELLS): $(ECO_VE)/12_fill.odb ;

# Writes the committed list after a change of the ECO stage
.PHONY: eco-vlen-exceptions eco-vlen-exceptions-check
eco-vlen-exceptions: $(ECO_CELLS)
	$(PYTHON) scripts/eco_exceptions.py --cells $< --out $(ECO_EXCEPT)

# The committed list must name exactly the cells that the stage changed
eco-vlen-exceptions-check: $(ECO_CELLS)
	$(PYTHON) scripts/eco_exceptions.py --cells $< --check $(ECO_EXCEPT)

# ----------------------------------------------------------------------------
# Equivalence of the changed layout with the patched RTL
# ----------------------------------------------------------------------------

# The changed layout against the synthesis of the patched RTL, register by register
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence/passed

$(ECO_EQUIVALENCE): $(ECO_VE)/final/vector_engine.v $(ECO_NETLIST) $(ECO_RTL)
	$(call netlist_equivalence,vector_engine,$(ECO_SOURCES),$(ECO_NETLIST),$(ECO_VE)/final/vector_engine.v,lane_pair,ring_clk)

# The changed layout against the patched RTL itself. This proof has ended undecided within
# its budget, on the 1.0 top as well, and is listed as open.
ECO_RTL_EQUIVALENCE := $(ECO_BUILD)/rtl_equivalence/passed

$(ECO_RTL_EQUIVALENCE): $(ECO_VE)/final/vector_engine.v $(ECO_NETLIST) $(ECO_RTL)
	$(call equivalence,vector_engine,$(ECO_SOURCES),$(ECO_VE)/final/vector_engine.v,$(ECO_BUILD)/synth/stages,lane_pair,ring_clk,rst_n ring_rst_n)

.PHONY: eco-vlen-equivalence eco-vlen-rtl-equivalence
eco-vlen-equivalence: $(ECO_EQUIVALENCE)
eco-vlen-rtl-equivalence: $(ECO_RTL_EQUIVALENCE)

# ----------------------------------------------------------------------------
# Mutants of the block length check
# ----------------------------------------------------------------------------

ECO_MUTANT_DIR  := $(ECO_BUILD)/mutants
ECO_MUTANTS     := $(sort $(basename $(notdir $(wildcard eco/vlen/mutants/*.patch))))
ECO_MUTANT_RUNS := $(addprefix $(ECO_MUTANT_DIR)/,$(addsuffix .verdict,unmutated $(ECO_MUTANTS)))
ECO_MUTANT_JOBS := 4

# One run of the vlenrange test on a fresh copy of the patched sources: name,
# mutant patch (none for the unmutated copy). The verdict is "caught" for a run
# that the testbench failed, "passed" for BENCH PASS, and "broken" for anything
# else, such as a build error or a time-out.
define eco_vlen_mutant_run
	@rm -rf $(ECO_MUTANT_DIR)/$(1) $@ && mkdir -p $(ECO_MUTANT_DIR)/$(1)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_MUTANT_DIR)/$(1)/
	@$(if $(2),patch -s -d $(ECO_MUTANT_DIR)/$(1) -p1 --no-backup-if-mismatch < $(2))
	@sed 's#^\(rtl\|tb\)/#$(ECO_MUTANT_DIR)/$(1)/\1/#' $(ECO_MUTANT_DIR)/$(1)/tb/vector_engine_tb.f \
	  > $(ECO_MUTANT_DIR)/$(1)/sources.f
	@log=$(ECO_MUTANT_DIR)/$(1)/simulation.log; \
	$(call bench_simulation,$(ECO_MUTANT_DIR)/$(1)/sources.f,+test=vlenrange,$$log); status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS$$'; then verdict=passed; \
	elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^test vlenrange' $$log && \
	     grep -q 'BENCH FAIL' $$log; then verdict=caught; \
	else verdict=broken; fi; \
	echo "$(1) $$verdict (exit $$status, $$log)" > $@
endef

$(ECO_MUTANT_DIR)/unmutated.verdict: $(ECO_SRC)/applied
	$(call eco_vlen_mutant_run,unmutated,)

$(ECO_MUTANT_DIR)/%.verdict: eco/vlen/mutants/%.patch $(ECO_SRC)/applied
	$(call eco_vlen_mutant_run,$*,$<)

# Every mutant must be caught and the unmutated copy must pass
.PHONY: eco-vlen-mutants
eco-vlen-mutants: $(ECO_SRC)/applied
	@test -n "$(ECO_MUTANTS)" || { echo "eco-vlen-mutants: no mutant in eco/vlen/mutants"; exit 1; }
	@rm -rf $(ECO_MUTANT_DIR)
	@$(MAKE) --no-print-directory -j$(ECO_MUTANT_JOBS) $(ECO_MUTANT_RUNS)
	@cat $(ECO_MUTANT_RUNS)
	@grep -q '^unmutated passed ' $(ECO_MUTANT_DIR)/unmutated.verdict || \
	  { echo "eco-vlen-mutants: the unmutated copy does not pass"; exit 1; }
	@verdicts=$$(cat $(filter-out %/unmutated.verdict,$(ECO_MUTANT_RUNS))) || exit 1; \
	missed=$$(printf '%s\n' "$$verdicts" | grep -v '^[^ ]* caught ' | cut -d' ' -f1-2 | tr '\n' ' '); \
	caught=$$(printf '%s\n' "$$verdicts" | grep -c '^[^ ]* caught '); \
	if [ -n "$$missed" ] || [ "$$caught" -ne $(words $(ECO_MUTANTS)) ]; then \
	  echo "eco-vlen-mutants: $$caught of $(words $(ECO_MUTANTS)) caught, not caught: $$missed"; exit 1; fi; \
	echo "eco-vlen-mutants: $$caught of $(words $(ECO_MUTANTS)) mutants caught, unmutated copy passed"

# ----------------------------------------------------------------------------
# Own checks on the changed design
# ----------------------------------------------------------------------------

# The workload's activity comes from the 1.0 RTL, whose workload run is the same in 1.1
# because it issues no rejected block
ECO_TARGETS_BUILD := $(ECO_BUILD)/targets
ECO_TARGET_VARS   := TARGETS_BUILD=$(ECO_TARGETS_BUILD) TARGETS_STAGE="1.1 top after the ECO, both levels routed" \
                     VE_TARGET_NETLIST=$(ECO_VE)/final/vector_engine.v VE_TARGET_SPEF_SS=$(ECO_VE)/final/vector_engine.spef

.PHONY: eco-vlen-targets eco-vlen-targets-fail-tests eco-vlen-scan-simulation eco-vlen-reset-xcheck \
        eco-vlen-floorplan-rules eco-vlen-worst-paths

eco-vlen-targets: eco-vlen-final
	$(MAKE) --no-print-directory targets $(ECO_TARGET_VARS)

eco-vlen-targets-fail-tests: eco-vlen-final
	$(MAKE) --no-print-directory targets-fail-tests $(ECO_TARGET_VARS)

# Every chain of the changed top alone and of the flat engine, captures against the 1.1 RTL
eco-vlen-scan-simulation: eco-vlen-final $(ECO_SRC)/applied
	$(MAKE) --no-print-directory scan-simulation SCAN_BUILD=$(ECO_BUILD)/dft SCAN_TOP=$(ECO_VE) \
	  SCAN_DESIGN=eco/vlen/design.json SCAN_RTL="$(ECO_RTL)"

# Four-state reset check of the patched RTL
$(ECO_BUILD)/xcheck/files.f: tb/reset_xcheck_tb.f $(ECO_SRC)/applied
	mkdir -p $(dir $@)
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $< > $@

$(ECO_BUILD)/xcheck/check/passed: $(ECO_BUILD)/xcheck/files.f tb/reset_xcheck_tb.sv $(ECO_RTL)
	$(call reset_xcheck,$<)

eco-vlen-reset-xcheck: $(ECO_BUILD)/xcheck/check/passed

# The routed DEF of the changed top against the floorplan and scan rules
eco-vlen-floorplan-rules: eco-vlen-final
	python3 scripts/check_floorplan.py --rules $(FLOORPLAN_RULES) --level vector_engine \
	  $(addprefix --lef ,$(KIT_LEFS) $(LP_VIEWS)/lane_pair.lef) \
	  --settings flow/vector_engine/settings.tcl --def $(ECO_VE)/final/vector_engine.def

eco-vlen-worst-paths: eco-vlen-final
	$(MAKE) --no-print-directory worst-paths WORST_BUILD=$(ECO_BUILD)/worst_paths $(ECO_TARGET_VARS)

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

.PHONY: signoff-vector_engine_eco_vlen

signoff-vector_engine_eco_vlen: eco-vlen-final eco-vlen-exceptions-check
	$(SIGNOFF_FULL) signoff/vector_engine_eco_vlen.toml --out $(BUILD)/signoff/vector_engine_eco_vlen

# The proof must fail once one inverter of the new decode is made a buffer
ECO_EQUIVALENCE_FAULT := $(ECO_BUILD)/equivalence_fault

.PHONY: eco-vlen-equivalence-fail-test
eco-vlen-equivalence-fail-test: $(ECO_VE)/final/vector_engine.v $(ECO_NETLIST) $(ECO_CELLS)
	@mkdir -p $(ECO_EQUIVALENCE_FAULT)
	@inverter=$$(awk '$$1 == "added" { print $$2 }' $(ECO_CELLS) | while read name; do \
	  grep -m1 -o "^ *INVx[0-9]*_ASAP7_75t_[RLS]* $$name " $(ECO_VE)/final/vector_engine.v && break; done); \
	test -n "$$inverter" || { echo "eco-vlen-equivalence-fail-test: no added inverter"; exit 1; }; \
	sed "s/^$$inverter/ BUFx2_ASAP7_75t_R $$(echo $$inverter | cut -d' ' -f2) /" $(ECO_VE)/final/vector_engine.v \
	  > $(ECO_EQUIVALENCE_FAULT)/vector_engine.v; \
	! cmp -s $(ECO_VE)/final/vector_engine.v $(ECO_EQUIVALENCE_FAULT)/vector_engine.v || \
	  { echo "eco-vlen-equivalence-fail-test: the netlist was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory $(ECO_EQUIVALENCE_FAULT)/check/passed > $(ECO_EQUIVALENCE_FAULT)/make.log 2>&1; then \
	  echo "eco-vlen-equivalence-fail-test: the proof passed a faulty netlist"; exit 1; fi
	@grep -m1 -i "verdict" $(ECO_EQUIVALENCE_FAULT)/make.log || true
	@echo "eco-vlen-equivalence-fail-test: failed as it should"

$(ECO_EQUIVALENCE_FAULT)/check/passed:
	$(call netlist_equivalence,vector_engine,$(ECO_SOURCES),$(ECO_NETLIST),$(ECO_EQUIVALENCE_FAULT)/vector_engine.v,lane_pair,ring_clk)
