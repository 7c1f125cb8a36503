# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and options of every flow step
# ----------------------------------------------------------------------------

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Slow corner libraries, standard cells first
# ----------------------------------------------------------------------------

NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeram7_256x32.lib

empty        :=
comma        := ,
space        := $(empty) $(empty)
LIBERTY_LIST := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Settings of the layout tool's own timer, which every own timing session sources
TIMING_HOOKS ?= tools/timing_hooks.tcl
export TIMING_HOOKS

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR          := laypnr
PNR_FLAGS    := -exit -no_splash -threads $(THREADS)
SIM          := poppy
EQUIV        := eqcheck
PICTURE      := openroad
PICTURE_ENV  := QT_QPA_PLATFORM=offscreen

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A step runs only when the content of its inputs ($^) differs from its last run. A skipped
# step leaves its output's date alone, so that only changed content reaches later steps.
define content_step
	@mkdir -p $(dir $@)logs
	@sum=$$(sha256sum $^ | sha256sum | cut -c1-64); \
	log=$(dir $@)logs/$(basename $(notdir $@)).log; \
	if [ -f $@ ] && [ "$$(cat $@.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(notdir $@): inputs unchanged, skipped"; \
	else \
	  echo "$(notdir $@): running, log in $$log"; \
	  rm -f $@.inputs; \
	  { $(1); } > $$log 2>&1 || { tail -25 $$log; exit 1; }; \
	  echo "$$sum" > $@.inputs; \
	fi
endef

# Synthesis of one level: top, file list, constraints, black boxes
define synthesize
	$(call content_step,SYNTH_TOP=$(1) SYNTH_SOURCES=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
	  SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(strip $(SLOW_LIBS))" \
	  $(SYNTH) $(SYNTH_SCRIPT))
endef

# One layout stage: script, then any environment settings
define layout_stage
	$(call content_step,$(2) $(PNR) $(PNR_FLAGS) $(1))
endef

# Picture of a DEF: picture script, DEF
define layout_picture
	$(PICTURE_ENV) PICTURE_DEF=$(2) PICTURE_PNG=$@ $(PICTURE) -exit -no_splash $(1) > $(basename $@).log 2>&1
endef

# Netlist without its scan outputs: netlist, copy
without_scan_out = sed -e '/^ *scan_out,$$/d' -e 's/, *scan_out);/);/' \
  -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' $(1) > $(2) && ! grep -q 'output.* scan_out;' $(2)

# Cells without logic: taps and fillers of every threshold voltage
EQUIV_IGNORED_CELLS := TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Finding kinds of the reference that leave a value of the RTL open
EQUIV_OPEN_FINDINGS := '^(x|undriven|full_case|parallel_case) '

# Equivalence of a layout netlist with the RTL: top, file list, netlist, synthesis stages,
# then black boxes, clocks beyond clk and resets (active low). The checker refuses linked
# paths and inputs beside its job, so it runs in the real folder with its inputs one level
# down. Scan is held off, and the chains' outputs are taken off both sides because the RTL
# ties them low. With a second clock the control rule is off, so crossings go unchecked here.
# Where the reference's findings name an open value, such as a read past the end of an
# array or the default of a unique choice, that x of the RTL may take any value, as it may
# in synthesis. Held free, it left the top undecided within the budget. Spare cells stay in
# the netlist and are proved with it.
define equivalence
	@rm -rf $(dir $@) && mkdir -p $(dir $@)inputs
	@$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -f $(2) \
	  $(foreach box,$(5),--blackbox $(box)) --findings $(dir $@)reference.findings \
	  -o $(dir $@)inputs/reference.v > $(dir $@)reference.log 2>&1
	@$(call without_scan_out,$(3),$(dir $@)inputs/netlist.v)
	@hints=$$(realpath $(4)); cd $$(realpath $(dir $@)) && \
	if grep -qE $(EQUIV_OPEN_FINDINGS) reference.findings; then golden_x=dont_care; else golden_x=free; fi && { \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(LIBERTY_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk'$(foreach clock,$(6),$(comma) '$(clock)')]"; \
	  $(if $(6),echo "control_rule: off";) \
	  $(if $(7),echo "reset: {$(subst |,$(space),$(subst $(space),$(comma)$(space),$(foreach reset,$(7),$(reset):|0)))}"; echo "reset_cycles: 4";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_IGNORED_CELLS)))]"; \
	  echo "hints: ['$$hints']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -3 $(dir $@)equivalence.log
	@touch $@
endef

# True where the job in a folder ended in a difference, not in a refusal or no answer
equivalence_differs = grep 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)equivalence.log

# ----------------------------------------------------------------------------
# Scan shift and capture simulation
# ----------------------------------------------------------------------------

SCAN_SIM_FLAGS := -nospecify --threads 4

# Level, netlist, chain list, scan ports; for the top also the partition's netlist and chain
# list, then the design description. A level with captures runs them on the RTL first, which
# gives the expected values.
define scan_simulation
	@rm -f $@ && mkdir -p $(dir $@)
	python3 tests/scan/scan_sequence.py plan --level $(1) --netlist $(2) --chains $(3) \
	  $(if $(5),--partition-netlist $(5)) $(if $(6),--partition-chains $(6)) --design $(or $(7),design.json) \
	  --out $(dir $@) > $(dir $@)plan.log
	cd $(dir $@) && if [ -f reference.f ]; then $(SIM) sim -f reference.f --top capture_reference $(SCAN_SIM_FLAGS) +macro_reads_unchecked \
	  > reference.log 2>&1 || { tail -20 reference.log; exit 1; }; fi
	python3 tests/scan/scan_sequence.py sequence --out $(dir $@) > $(dir $@)sequence.log
	cd $(dir $@) && $(SIM) sim -f scan.f --top scan_tb $(SCAN_SIM_FLAGS) -G PORTS=$(4) +sequence=scan +macro_reads_unchecked \
	  > simulation.log 2>&1 || { tail -20 simulation.log; exit 1; }
	@grep -E '^scan: [0-9]+ cycles' $(dir $@)simulation.log
	@touch $@
endef

# ----------------------------------------------------------------------------
# Activity of the testbench's workload run, for power
# ----------------------------------------------------------------------------

# The kit's sequential cell models supply the clock gate cell that the RTL instantiates
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Register arrays are dumped too, because about 40% of the netlists' flops hold
# elements of them and would otherwise take the timer's default activity
SIM_DUMP        := +vcd_arrays -vcd

# Run, dump file, log
define workload_activity
	@mkdir -p $(dir $(2)) $(dir $(3))
	$(SIM) sim -f tb/vector_engine_tb.f -v $(SIM_CELL_MODELS) --top vector_engine_tb $(1) \
	  --threads $(THREADS) $(SIM_DUMP) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# One testbench run on one thread, stopped after 15 minutes: file list, plusargs, log
bench_simulation = timeout 900 $(SIM) sim -f $(1) -v $(SIM_CELL_MODELS) --top vector_engine_tb \
  --threads 1 --build-threads 1 $(2) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# File list, then the pass file; the clock gate cell comes from the kit's models
define reset_xcheck
	@mkdir -p $(dir $@)
	$(SIM) sim -f $(1) -v $(SIM_CELL_MODELS) --top reset_xcheck_tb --seed 1 \
	  > $(dir $@)reset_xcheck.log 2>&1 || { tail -20 $(dir $@)reset_xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(dir $@)reset_xcheck.log || { tail -20 $(dir $@)reset_xcheck.log; exit 1; }
	@grep '^XCHECK' $(dir $@)reset_xcheck.log
	@touch $@
endef

# ----------------------------------------------------------------------------
# Core reset through the unit clock gates
# ----------------------------------------------------------------------------

# File list, then the pass file. One thread, stopped after 10 minutes; the clock gate cell
# comes from the kit's models.
define gate_reset_check
	@mkdir -p $(dir $@)
	timeout 600 $(SIM) sim -f $(1) -v $(SIM_CELL_MODELS) --top gate_reset_tb --seed 1 \
	  --threads 1 --build-threads 1 > $(dir $@)gate_reset.log 2>&1 || { tail -20 $(dir $@)gate_reset.log; exit 1; }
	@grep -q '^GATE_RESET PASS' $(dir $@)gate_reset.log || { tail -20 $(dir $@)gate_reset.log; exit 1; }
	@grep '^GATE_RESET' $(dir $@)gate_reset.log
	@touch $@
endef

# Netlist run of the four-state check: file list, then the pass file. Cells run without
# their timing, as in the scan simulation, and a run past an hour fails.
XCHECK_THREADS := 2

define reset_xcheck_gates
	@mkdir -p $(dir $@)
	timeout 3600 $(SIM) sim -f $(1) --top reset_xcheck_tb --seed 1 -nospecify \
	  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
	  > $(dir $@)reset_xcheck.log 2>&1 || { tail -20 $(dir $@)reset_xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(dir $@)reset_xcheck.log || { tail -20 $(dir $@)reset_xcheck.log; exit 1; }
	@grep '^XCHECK' $(dir $@)reset_xcheck.log
	@touch $@
endef

# ----------------------------------------------------------------------------
# Power-on with the core released first
# ----------------------------------------------------------------------------

# File list, seed, ring reset cycles, log. Every register of the top starts at a value
# drawn from the seed, on one thread, and a run past 10 minutes fails.
ring_power_on_run = timeout 600 $(SIM) sim -f $(1) -v $(SIM_CELL_MODELS) --top ring_power_on_tb \
  --seed $(2) --two-state=random:$(2) --two-state-module vector_engine --threads 1 --build-threads 1 \
  +ring_reset_cycles=$(3) > $(4) 2>&1
