# ----------------------------------------------------------------------------
# Makefile
# Synthesis and partition layout of the vector engine
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD := build
RTL   := $(wildcard rtl/*.sv)
MODES := func bist shift

.PHONY: all synth ci-flow lane_pair-floorplan lane_pair-power-grid lane_pair-scan-swap \
        lane_pair-global-place lane_pair-scan-stitch lane_pair-spare-cells lane_pair-place lane_pair-reports \
        lane_pair-picture lane_pair-equivalence lane_pair-clock-tree lane_pair-tree-repair \
        lane_pair-global-route lane_pair-route lane_pair-eco lane_pair-fill lane_pair-final lane_pair-views \
        lane_pair-ir-drop clean

all: lane_pair-reports

clean:
	rm -rf $(BUILD)/lane_pair $(BUILD)/vector_engine

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

LP_NETLIST := $(BUILD)/lane_pair/synth/lane_pair.v
VE_NETLIST := $(BUILD)/vector_engine/synth/vector_engine.v

synth: $(LP_NETLIST) $(VE_NETLIST)

$(LP_NETLIST): flow/lane_pair/sources.f constraints/lane_pair.sdc $(SYNTH_SCRIPT) $(RTL)
	$(call synthesize,lane_pair,flow/lane_pair/sources.f,constraints/lane_pair.sdc,)

# The partition stays a black box with the ports of its RTL
$(VE_NETLIST): flow/vector_engine/sources.f constraints/vector_engine.sdc $(SYNTH_SCRIPT) $(RTL)
	$(call synthesize,vector_engine,flow/vector_engine/sources.f,constraints/vector_engine.sdc,lane_pair)

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

LP_BUILD  := $(BUILD)/lane_pair
LP_FLOW   := flow/lane_pair
LP_SDC    := constraints/lane_pair.sdc
LP_COMMON := $(LP_FLOW)/settings.tcl $(LP_FLOW)/load.tcl $(LP_SDC)
LP_ENV    := LP_BUILD=$(LP_BUILD) LP_SDC=$(LP_SDC) LP_NETLIST=$(LP_NETLIST) SIGNOFF_MODE=func

$(LP_BUILD)/1_floorplan.odb: $(LP_FLOW)/floorplan.tcl $(LP_COMMON) $(LP_NETLIST)
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/2_power_grid.odb: $(LP_FLOW)/power_grid.tcl $(LP_COMMON) $(LP_BUILD)/1_floorplan.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/3_scan_swap.odb: $(LP_FLOW)/scan_swap.tcl flow/scan/swap_flops.tcl $(LP_COMMON) $(LP_BUILD)/2_power_grid.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/4_global_place.odb: $(LP_FLOW)/global_place.tcl $(LP_COMMON) $(LP_BUILD)/3_scan_swap.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/5_scan_stitch.odb: $(LP_FLOW)/scan_stitch.tcl flow/scan/stitch_chains.tcl $(LP_COMMON) $(LP_BUILD)/4_global_place.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/5_scan_stitch.chains: $(LP_BUILD)/5_scan_stitch.odb ;

$(LP_BUILD)/5_spare_cells.odb: $(LP_FLOW)/spare_cells.tcl flow/spares/spare_cells.tcl $(LP_COMMON) $(LP_BUILD)/5_scan_stitch.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/6_place.odb: $(LP_FLOW)/place.tcl $(LP_COMMON) $(LP_BUILD)/5_spare_cells.odb
	$(call layout_stage,$<,$(LP_ENV))

LP_CORNERS := $(LP_FLOW)/corners.tcl $(LP_COMMON)

$(LP_BUILD)/7_clock_tree.odb: $(LP_FLOW)/clock_tree.tcl $(LP_CORNERS) $(LP_BUILD)/6_place.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/8_tree_repair.odb: $(LP_FLOW)/tree_repair.tcl $(LP_CORNERS) $(LP_BUILD)/7_clock_tree.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/9_global_route.odb: $(LP_FLOW)/global_route.tcl $(LP_CORNERS) $(LP_BUILD)/8_tree_repair.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/10_detailed_route.odb: $(LP_FLOW)/detailed_route.tcl $(LP_CORNERS) $(LP_BUILD)/9_global_route.odb
	$(call layout_stage,$<,$(LP_ENV))

# Timing repair on the extracted wires, then routing of what it changed
$(LP_BUILD)/11_eco.odb: $(LP_FLOW)/eco.tcl flow/power/vt_recovery.tcl $(LP_CORNERS) $(LP_BUILD)/10_detailed_route.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/12_fill.odb: $(LP_FLOW)/fill.tcl $(LP_COMMON) $(LP_BUILD)/11_eco.odb
	$(call layout_stage,$<,$(LP_ENV))

# Database, DEF, netlist and SPEF for sign-off and the views
$(LP_BUILD)/final/lane_pair.odb: $(LP_FLOW)/final.tcl $(LP_CORNERS) $(LP_BUILD)/12_fill.odb
	$(call layout_stage,$<,$(LP_ENV))

$(LP_BUILD)/final/lane_pair.def $(LP_BUILD)/final/lane_pair.spef: $(LP_BUILD)/final/lane_pair.odb ;

# Stream: the DEF merged with the cells' layouts; the macros ship none
LP_KIT  := $(PLATFORM_DIR)
LP_LEFS := $(LP_KIT)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(LP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(LP_KIT)/lef/fakeregfile_64x64.lef $(LP_KIT)/lef/fakeram7_256x32.lef
LP_GDS  := $(foreach vt,R L SL,$(LP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LP_BUILD)/stream/lane_pair.gds: $(LP_FLOW)/gds_merge.py $(LP_BUILD)/final/lane_pair.def
	$(call content_step,PLATFORM_DIR=$(LP_KIT) GDS_DESIGN=lane_pair GDS_DEF=$(LP_BUILD)/final/lane_pair.def \
	  GDS_OUT=$@ GDS_LEFS="$(LP_LEFS)" GDS_CELLS="$(LP_GDS)" GDS_EMPTY="^fake" klayout -zz -r $<)

# Views for the top: abstract, then one Liberty per corner, each in a session of its own
LP_VIEWS := $(LP_BUILD)/views

$(LP_VIEWS)/lane_pair_%.lib: $(LP_FLOW)/views.tcl scripts/view_port_arcs.tcl scripts/view_output_drive.tcl $(LP_COMMON) \
                             scripts/flat_design.tcl $(TIMING_HOOKS) $(LP_BUILD)/final/lane_pair.odb
	$(call layout_stage,$<,$(LP_ENV) LP_CORNER=$* LP_VIEWS=$(LP_VIEWS))

$(LP_VIEWS)/lane_pair.lef: $(LP_VIEWS)/lane_pair_SS.lib ;

# Static drop at SS with the macros' planned power
$(LP_BUILD)/reports/ir_drop.rpt: $(LP_FLOW)/ir_drop.tcl $(LP_COMMON) $(LP_BUILD)/final/lane_pair.odb
	$(call layout_stage,$<,$(LP_ENV) LP_REPORT=$@)

# Setup at the slow corner, hold at the fast one
$(LP_BUILD)/reports/slow_%.rpt: $(LP_FLOW)/report.tcl $(LP_COMMON) $(LP_BUILD)/6_place.odb
	$(call layout_stage,$<,$(LP_ENV) SIGNOFF_MODE=$* LP_CORNER=SS LP_REPORT=$@)

$(LP_BUILD)/reports/fast_%.rpt: $(LP_FLOW)/report.tcl $(LP_COMMON) $(LP_BUILD)/6_place.odb
	$(call layout_stage,$<,$(LP_ENV) SIGNOFF_MODE=$* LP_CORNER=FF LP_REPORT=$@)

# Placed partition with its spare cell groups marked
SPARE_PICTURE := scripts/spare_picture.tcl

$(LP_BUILD)/lane_pair.png: $(LP_FLOW)/picture.tcl $(SPARE_PICTURE) $(LP_BUILD)/6_place.odb
	$(call layout_picture,$<,$(LP_BUILD)/6_place.def)

lane_pair-floorplan:    $(LP_BUILD)/1_floorplan.odb
lane_pair-power-grid:   $(LP_BUILD)/2_power_grid.odb
lane_pair-scan-swap:    $(LP_BUILD)/3_scan_swap.odb
lane_pair-global-place: $(LP_BUILD)/4_global_place.odb
lane_pair-scan-stitch:  $(LP_BUILD)/5_scan_stitch.odb
lane_pair-spare-cells:  $(LP_BUILD)/5_spare_cells.odb
lane_pair-place:        $(LP_BUILD)/6_place.odb
lane_pair-clock-tree:   $(LP_BUILD)/7_clock_tree.odb
lane_pair-tree-repair:  $(LP_BUILD)/8_tree_repair.odb
lane_pair-global-route: $(LP_BUILD)/9_global_route.odb
lane_pair-route:        $(LP_BUILD)/10_detailed_route.odb
lane_pair-eco:          $(LP_BUILD)/11_eco.odb
lane_pair-fill:         $(LP_BUILD)/12_fill.odb
lane_pair-final:        $(LP_BUILD)/final/lane_pair.odb $(LP_BUILD)/stream/lane_pair.gds
lane_pair-views:        $(LP_VIEWS)/lane_pair.lef $(foreach corner,SS TT FF,$(LP_VIEWS)/lane_pair_$(corner).lib)
lane_pair-ir-drop:      $(LP_BUILD)/reports/ir_drop.rpt
lane_pair-reports:      $(foreach mode,$(MODES),$(LP_BUILD)/reports/slow_$(mode).rpt $(LP_BUILD)/reports/fast_$(mode).rpt)
lane_pair-picture:      $(LP_BUILD)/lane_pair.png

# The picture must refuse a DEF without spare cells, such as the one stitched before the
# spare cell stage
PICTURE_FAULT := $(BUILD)/picture_fault
.PHONY: lane_pair-picture-fail-test
lane_pair-picture-fail-test: $(LP_FLOW)/picture.tcl $(SPARE_PICTURE) $(LP_BUILD)/5_scan_stitch.odb
	@rm -rf $(PICTURE_FAULT) && mkdir -p $(PICTURE_FAULT)
	@if $(MAKE) -s --no-print-directory $(PICTURE_FAULT)/lane_pair.png \
	     PICTURE_FAULT_DEF=$(LP_BUILD)/5_scan_stitch.def > $(PICTURE_FAULT)/make.log 2>&1; then \
	  echo "lane_pair-picture-fail-test: the picture step passed a DEF without spare cells"; exit 1; fi
	@grep -m1 'no spare cell' $(PICTURE_FAULT)/lane_pair.log || \
	  { tail -5 $(PICTURE_FAULT)/lane_pair.log; echo "lane_pair-picture-fail-test: failed for another reason"; exit 1; }
	@echo "lane_pair-picture-fail-test: failed as it should"

$(PICTURE_FAULT)/lane_pair.png:
	$(call layout_picture,$(LP_FLOW)/picture.tcl,$(PICTURE_FAULT_DEF))

# Equivalence of the stitched netlist with the RTL
$(LP_BUILD)/equivalence/passed: $(LP_BUILD)/5_scan_stitch.odb $(LP_NETLIST)
	$(call equivalence,lane_pair,flow/lane_pair/sources.f,$(LP_BUILD)/5_scan_stitch.v,$(LP_BUILD)/synth/stages)

lane_pair-equivalence: $(LP_BUILD)/equivalence/passed

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

include flow/vector_engine/rules.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The part of the flow that runs on every landing: through global placement, stitching and spares
ci-flow: lane_pair-spare-cells lane_pair-equivalence

# ----------------------------------------------------------------------------
# Test structures
# ----------------------------------------------------------------------------

# Another top build is simulated with SCAN_TOP, SCAN_DESIGN and SCAN_RTL
SCAN_BUILD  ?= $(BUILD)/dft
SCAN_TOP    ?= $(VE_BUILD)
SCAN_DESIGN ?= design.json
SCAN_RTL    ?= $(RTL)
SCAN_BENCH  := tests/scan/scan_sequence.py tests/scan/scan_tb.sv $(SCAN_DESIGN) $(SCAN_RTL) \
               tb/models/fakeregfile_64x64.sv tb/models/fakeram7_256x32.sv
LP_ROUTED   := $(LP_BUILD)/final/lane_pair.v
LP_CHAINS   := $(LP_BUILD)/5_scan_stitch.chains
VE_ROUTED   := $(SCAN_TOP)/final/vector_engine.v
VE_CHAINS   := $(SCAN_TOP)/5_scan_stitch.chains

# Routed netlists against the chain lists of the stitch stage. The top runs alone with
# empty partitions, and flat with the partition netlist in all eight places.
$(SCAN_BUILD)/lane_pair/passed: $(SCAN_BENCH) tests/scan/lane_pair/scan_dut.sv $(LP_ROUTED) $(LP_CHAINS)
	$(call scan_simulation,lane_pair,$(LP_ROUTED),$(LP_CHAINS),12)

$(SCAN_BUILD)/vector_engine/passed: $(SCAN_BENCH) tests/scan/vector_engine/scan_dut.sv $(VE_ROUTED) $(VE_CHAINS) $(LP_ROUTED)
	$(call scan_simulation,vector_engine,$(VE_ROUTED),$(VE_CHAINS),116,$(LP_ROUTED),,$(SCAN_DESIGN))

$(SCAN_BUILD)/flat/passed: $(SCAN_BENCH) tests/scan/vector_engine/scan_dut.sv $(VE_ROUTED) $(VE_CHAINS) \
                           $(LP_ROUTED) $(LP_CHAINS)
	$(call scan_simulation,flat,$(VE_ROUTED),$(VE_CHAINS),116,$(LP_ROUTED),$(LP_CHAINS),$(SCAN_DESIGN))

.PHONY: scan-simulation
scan-simulation: $(SCAN_BUILD)/lane_pair/passed $(SCAN_BUILD)/vector_engine/passed $(SCAN_BUILD)/flat/passed

# ----------------------------------------------------------------------------
# Own target checks
# ----------------------------------------------------------------------------

include targets.mk
include breakdown.mk
include reports.mk
include proofs.mk
include equivalence.mk
include tests.mk
include ties.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

$(BUILD)/xcheck/passed: tb/reset_xcheck_tb.f tb/reset_xcheck_tb.sv $(RTL)
	$(call reset_xcheck,tb/reset_xcheck_tb.f)

.PHONY: reset-xcheck
reset-xcheck: $(BUILD)/xcheck/passed

# The check must fail on a copy whose link buffer level has no reset
XCHECK_FAULT := $(BUILD)/xcheck_fault
.PHONY: reset-xcheck-fail-test
reset-xcheck-fail-test: tests/faults/xcheck_level_unreset.patch tb/reset_xcheck_tb.f
	@rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)
	@cp -r rtl tb $(XCHECK_FAULT)/
	@patch -s -d $(XCHECK_FAULT) -p1 < tests/faults/xcheck_level_unreset.patch
	@sed -E "s#^(rtl/|tb/)#$(XCHECK_FAULT)/\1#" tb/reset_xcheck_tb.f > $(XCHECK_FAULT)/files.f
	@if $(MAKE) -s --no-print-directory $(XCHECK_FAULT)/check/passed XCHECK_FILES=$(XCHECK_FAULT)/files.f > $(XCHECK_FAULT)/make.log 2>&1; then \
	  echo "reset-xcheck-fail-test: the check passed on a faulty copy"; exit 1; \
	else \
	  grep -m2 '^XCHECK' $(XCHECK_FAULT)/make.log; echo "reset-xcheck-fail-test: failed as it should"; \
	fi

$(XCHECK_FAULT)/check/passed:
	$(call reset_xcheck,$(XCHECK_FILES))

# The DESPREAD stream check's registers: after each reset the open flag must be known, and
# a continuation sent with no restart since reset must raise illegal_op with every output known
XCHECK_STREAM           := $(BUILD)/xcheck_stream
XCHECK_STREAM_SCRIPT    := tests/xcheck/spare_xcheck.py
XCHECK_STREAM_REGISTERS := u_sequencer.open_valid_q:reset u_sequencer.open_sf_q[0]:none u_sequencer.open_sf_q[1]:none

# Folder of the sources, then the check's folder
define reset_xcheck_stream
	@rm -rf $(2) && mkdir -p $(2)
	python3 $(XCHECK_STREAM_SCRIPT) rtl --rtl $(1) --out $(2) \
	  $(foreach register,$(XCHECK_STREAM_REGISTERS),--register '$(register)')
	$(call reset_xcheck,$(2)files.f)
endef

$(XCHECK_STREAM)/rtl/passed: $(RTL) $(XCHECK_STREAM_SCRIPT) tb/reset_xcheck_tb.sv tb/reset_xcheck_tb.f
	$(call reset_xcheck_stream,rtl,$(dir $@))

.PHONY: reset-xcheck-stream reset-xcheck-stream-fail-test
reset-xcheck-stream: $(XCHECK_STREAM)/rtl/passed

# The check must fail on a copy whose open flag has no reset
reset-xcheck-stream-fail-test: tests/faults/xcheck_open_unreset.patch $(XCHECK_STREAM_SCRIPT)
	@rm -rf $(XCHECK_STREAM)/fault && mkdir -p $(XCHECK_STREAM)/fault
	@cp -r rtl $(XCHECK_STREAM)/fault/
	@patch -s -d $(XCHECK_STREAM)/fault -p1 < tests/faults/xcheck_open_unreset.patch
	@if $(MAKE) -s --no-print-directory $(XCHECK_STREAM)/fault/check/passed > $(XCHECK_STREAM)/fault/make.log 2>&1; then \
	  echo "reset-xcheck-stream-fail-test: the check passed on a copy without the open flag's reset"; exit 1; \
	elif ! grep -q '^XCHECK FAIL' $(XCHECK_STREAM)/fault/make.log; then \
	  tail -20 $(XCHECK_STREAM)/fault/make.log; echo "reset-xcheck-stream-fail-test: the check did not reach its verdict"; exit 1; \
	else \
	  grep -m3 '^XCHECK' $(XCHECK_STREAM)/fault/make.log; echo "reset-xcheck-stream-fail-test: failed as it should"; \
	fi

$(XCHECK_STREAM)/fault/check/passed:
	$(call reset_xcheck_stream,$(XCHECK_STREAM)/fault/rtl,$(dir $@))

# The same check on the routed top with the routed partition in its eight places
XCHECK_ROUTED := $(BUILD)/xcheck_routed

$(XCHECK_ROUTED)/passed: $(VE_ROUTED) $(LP_ROUTED) tb/reset_xcheck_tb.sv tb/reset_xcheck_tb.f $(XCHECK_STREAM_SCRIPT)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	python3 $(XCHECK_STREAM_SCRIPT) routed --netlist $(VE_ROUTED) --partition-netlist $(LP_ROUTED) --out $(dir $@)
	$(call reset_xcheck_gates,$(dir $@)files.f)

.PHONY: reset-xcheck-routed reset-xcheck-routed-fail-test
reset-xcheck-routed: $(XCHECK_ROUTED)/passed

# The routed run must fail on a copy of the routed top whose ring pin copy on clk never
# sees the pin low
reset-xcheck-routed-fail-test: $(XCHECK_ROUTED)/passed
	@rm -rf $(XCHECK_ROUTED)/fault && mkdir -p $(XCHECK_ROUTED)/fault
	python3 $(XCHECK_STREAM_SCRIPT) tie --netlist $(XCHECK_ROUTED)/vector_engine.v --register u_ring_pin_sync.meta_q \
	  --pin D --value 1 --out $(XCHECK_ROUTED)/fault/vector_engine.v
	@sed "s#^$(abspath $(XCHECK_ROUTED))/vector_engine.v\$$#$(abspath $(XCHECK_ROUTED))/fault/vector_engine.v#" \
	  $(XCHECK_ROUTED)/files.f > $(XCHECK_ROUTED)/fault/files.f
	@grep -q '^$(abspath $(XCHECK_ROUTED))/fault/vector_engine.v$$' $(XCHECK_ROUTED)/fault/files.f || { \
	  echo "reset-xcheck-routed-fail-test: the file list does not name the faulty copy"; exit 1; }
	@if $(MAKE) -s --no-print-directory $(XCHECK_ROUTED)/fault/check/passed XCHECK_FILES=$(XCHECK_ROUTED)/fault/files.f \
	  > $(XCHECK_ROUTED)/fault/make.log 2>&1; then \
	  echo "reset-xcheck-routed-fail-test: the check passed on the faulty copy"; exit 1; \
	elif ! grep -q '^XCHECK FAIL' $(XCHECK_ROUTED)/fault/check/reset_xcheck.log; then \
	  tail -20 $(XCHECK_ROUTED)/fault/make.log; echo "reset-xcheck-routed-fail-test: the check did not reach its verdict"; exit 1; \
	else \
	  grep -m3 '^XCHECK' $(XCHECK_ROUTED)/fault/check/reset_xcheck.log; echo "reset-xcheck-routed-fail-test: failed as it should"; \
	fi

$(XCHECK_ROUTED)/fault/check/passed:
	$(call reset_xcheck_gates,$(XCHECK_FILES))

# ----------------------------------------------------------------------------
# Power-on with the core released first
# ----------------------------------------------------------------------------

# Seed of the start state and ring reset cycles of each run
RING_POWER_ON_RUNS := 1:4 2:9 3:14 4:19 5:24 6:29 7:34 8:40

# File list, then the pass file. Each run gives its verdict, and every run must pass.
define ring_power_on_check
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@failed=; for run in $(RING_POWER_ON_RUNS); do \
	  seed=$${run%%:*}; cycles=$${run##*:}; log=$(dir $@)seed_$$seed.log; \
	  if $(call ring_power_on_run,$(1),$$seed,$$cycles,$$log); then status=0; else status=$$?; fi; \
	  verdict=$$(grep -m1 -E '^POWER_ON (PASS|FAIL)' $$log || echo "POWER_ON no verdict, exit $$status"); \
	  echo "seed $$seed, ring reset $$cycles cycles: $$verdict"; \
	  case "$$status $$verdict" in "0 POWER_ON PASS"*) ;; *) failed="$$failed $$seed";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "POWER_ON FAIL on seeds$$failed"; exit 1; fi
	@touch $@
endef

RING_POWER_ON := $(BUILD)/ring_power_on

$(RING_POWER_ON)/passed: tb/ring_power_on_tb.f tb/ring_power_on_tb.sv $(RTL)
	$(call ring_power_on_check,tb/ring_power_on_tb.f)

.PHONY: ring-power-on-check ring-power-on-check-fail-test
ring-power-on-check: $(RING_POWER_ON)/passed

# On a copy whose core ends of the ring handshakes lack the ring pin's copy, every run
# must reach its failing verdict
RING_POWER_ON_FAULT := $(BUILD)/ring_power_on_fault

ring-power-on-check-fail-test: tests/faults/ring_pin_unsync.patch tb/ring_power_on_tb.f tb/ring_power_on_tb.sv $(RTL)
	@rm -rf $(RING_POWER_ON_FAULT) && mkdir -p $(RING_POWER_ON_FAULT)
	@cp -r rtl tb $(RING_POWER_ON_FAULT)/
	@patch -s -d $(RING_POWER_ON_FAULT) -p1 < tests/faults/ring_pin_unsync.patch
	@sed -E "s#^(rtl/|tb/)#$(RING_POWER_ON_FAULT)/\1#" tb/ring_power_on_tb.f > $(RING_POWER_ON_FAULT)/files.f
	@$(MAKE) -s --no-print-directory $(RING_POWER_ON_FAULT)/check/passed RING_POWER_ON_FILES=$(RING_POWER_ON_FAULT)/files.f \
	  > $(RING_POWER_ON_FAULT)/make.log 2>&1; \
	runs=$$(echo $(RING_POWER_ON_RUNS) | wc -w); \
	failed=$$(grep -c '^seed .*: POWER_ON FAIL' $(RING_POWER_ON_FAULT)/make.log); \
	grep '^seed ' $(RING_POWER_ON_FAULT)/make.log; \
	grep -h -m3 '^POWER_ON error' $(RING_POWER_ON_FAULT)/check/seed_1.log; \
	if [ "$$failed" != "$$runs" ]; then \
	  echo "ring-power-on-check-fail-test: $$failed of $$runs runs failed on the faulty copy"; exit 1; fi; \
	echo "ring-power-on-check-fail-test: every run failed as it should"

$(RING_POWER_ON_FAULT)/check/passed:
	$(call ring_power_on_check,$(RING_POWER_ON_FILES))

# ----------------------------------------------------------------------------
# Core reset through the unit clock gates
# ----------------------------------------------------------------------------

$(BUILD)/gate_reset/passed: tb/gate_reset_tb.f tb/gate_reset_tb.sv $(RTL)
	$(call gate_reset_check,tb/gate_reset_tb.f)

.PHONY: gate-reset-check gate-reset-check-fail-test
gate-reset-check: $(BUILD)/gate_reset/passed

# Each copy of the sources has one gate enable without its core reset term, and the
# check must reach its failing verdict on every copy
GATE_RESET_FAULT   := $(BUILD)/gate_reset_fault
GATE_RESET_PATCHES := $(foreach gate,vit res perm,tests/faults/gate_reset_$(gate)_unreset.patch)

gate-reset-check-fail-test: $(GATE_RESET_PATCHES) tb/gate_reset_tb.f tb/gate_reset_tb.sv $(RTL)
	@rm -rf $(GATE_RESET_FAULT); failed=; \
	for patch in $(GATE_RESET_PATCHES); do \
	  copy=$(GATE_RESET_FAULT)/$$(basename $$patch .patch); \
	  mkdir -p $$copy && cp -r rtl tb $$copy/ && patch -s -d $$copy -p1 < $$patch || { \
	    echo "gate-reset-check-fail-test: $$patch does not apply"; failed="$$failed $$patch"; continue; }; \
	  sed -E "s#^(rtl/|tb/)#$$copy/\1#" tb/gate_reset_tb.f > $$copy/files.f; \
	  if $(MAKE) -s --no-print-directory $$copy/check/passed GATE_RESET_FILES=$$copy/files.f > $$copy/make.log 2>&1; then \
	    echo "gate-reset-check-fail-test: the check passed on the copy of $$patch"; failed="$$failed $$patch"; \
	  elif ! grep -q '^GATE_RESET FAIL' $$copy/check/gate_reset.log; then \
	    tail -20 $$copy/make.log; echo "gate-reset-check-fail-test: no verdict on the copy of $$patch"; failed="$$failed $$patch"; \
	  else \
	    echo "$$patch: $$(grep -m1 '^GATE_RESET FAIL' $$copy/check/gate_reset.log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-reset-check-fail-test: FAIL on$$failed"; exit 1; fi; \
	echo "gate-reset-check-fail-test: every copy failed as it should"

$(GATE_RESET_FAULT)/%/check/passed:
	$(call gate_reset_check,$(GATE_RESET_FILES))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# MD5 sums of both levels' final DEFs and databases, the base of a later metal-only change
.PHONY: layout-sums
layout-sums: $(LP_BUILD)/final/lane_pair.odb $(LP_BUILD)/final/lane_pair.def \
             $(VE_BUILD)/final/vector_engine.odb $(VE_BUILD)/final/vector_engine.def
	@mkdir -p $(BUILD)/signoff
	cd $(BUILD) && md5sum $(patsubst $(BUILD)/%,%,$^) > signoff/layout_sums.md5
	@cat $(BUILD)/signoff/layout_sums.md5

# A release run is whole and takes the release bars: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
SIGNOFF_FULL  := signoff run -j 8 $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-lane_pair signoff-vector_engine

# The partition's run is the one that the top's levels check reads
signoff-lane_pair: lane_pair-final lane_pair-views lane_pair-ir-drop
	$(SIGNOFF_FULL) signoff/lane_pair.toml --out $(BUILD)/signoff/lane_pair

signoff-vector_engine: vector_engine-final
	$(SIGNOFF_FULL) signoff/vector_engine.toml --out $(BUILD)/signoff/vector_engine

# Every level rebuilt, every whole run and every own check; each step runs after a failure too
SIGNOFF_STEPS := signoff-lane_pair signoff-vector_engine targets targets-fail-tests breakdown hold-budget \
                 breakdown-fail-tests layout-sums lane_pair-picture vector_engine-picture lane_pair-picture-fail-test \
                 scan-simulation reset-xcheck reset-xcheck-fail-test reset-xcheck-stream reset-xcheck-stream-fail-test \
                 reset-xcheck-routed reset-xcheck-routed-fail-test ring-power-on-check ring-power-on-check-fail-test \
                 gate-reset-check gate-reset-check-fail-test \
                 part-id-ties part-id-ties-fail-test earliest-arrivals earliest-arrivals-fail-test \
                 floorplan-rules-lane_pair floorplan-rules-test floorplan-rules-vector_engine \
                 floorplan-rules-lane_pair-routed floorplan-rules-vector_engine-routed \
                 worst-paths worst-paths-fail-test hold-flat-alone setup-flat-alone flat-alone-fail-tests \
                 proof-soft-buffer proof-soft-buffer-fail-test \
                 vlen-mutants dspsf-mutants dspsf-mutants-fail-test cases-check cases-check-fail-test \
                 lane_pair-rtl-equivalence lane_pair-rtl-equivalence-fail-test \
                 top-rtl-equivalence top-rtl-equivalence-fail-test

# Layouts, views and sources that every later step reads are made first. The whole sign-off
# runs then go one after another, and the own checks run beside them at fewer threads.
SIGNOFF_BUILDS        := lane_pair-final lane_pair-views lane_pair-ir-drop vector_engine-final
SIGNOFF_RUNS          := signoff-lane_pair signoff-vector_engine
SIGNOFF_CHECKS        := $(filter-out $(SIGNOFF_RUNS),$(SIGNOFF_STEPS))
SIGNOFF_CHECK_THREADS := 6

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/failed_steps
	@for step in $(SIGNOFF_BUILDS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(BUILD)/signoff/failed_steps; \
	done
	@lane() { \
	  for step in $$2; do \
	    start=$$(date +%s); echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory THREADS=$$1 $$step; then verdict=passed; \
	    else verdict=FAILED; echo $$step >> $(BUILD)/signoff/failed_steps; fi; \
	    echo "signoff: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  done; \
	}; \
	lane $(THREADS) "$(SIGNOFF_RUNS)" > $(BUILD)/signoff/runs.log 2>&1 & \
	lane $(SIGNOFF_CHECK_THREADS) "$(SIGNOFF_CHECKS)" > $(BUILD)/signoff/checks.log 2>&1 & \
	wait; \
	cat $(BUILD)/signoff/runs.log $(BUILD)/signoff/checks.log
	@if [ -s $(BUILD)/signoff/failed_steps ]; then \
	  echo "SIGNOFF STEPS FAILED: $$(tr '\n' ' ' < $(BUILD)/signoff/failed_steps)"; exit 1; fi
	@echo "SIGNOFF STEPS PASSED"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Every view is made here from the routed databases, one mode and corner a session, apart
# from the views that the layout itself used. The folder is then collected with a manifest.
HANDOFF            ?= $(BUILD)/handoff
HANDOFF_VIEWS      ?= $(BUILD)/handoff_views
HANDOFF_TOP        ?= $(VE_BUILD)
HANDOFF_TOP_CHAINS ?= $(HANDOFF_TOP)/5_scan_stitch.chains
HANDOFF_FLAT       ?= $(TARGETS_BUILD)/flat
HANDOFF_TOP_FINAL  := $(HANDOFF_TOP)/final
HANDOFF_MASK_CHANGES ?=
LP_HANDOFF         := $(HANDOFF_VIEWS)/lane_pair
LP_MODEL           := $(HANDOFF_VIEWS)/lane_pair_model
LP_RESOLVED        := $(HANDOFF_VIEWS)/lane_pair_resolved
VE_HANDOFF_VIEW    := $(HANDOFF_VIEWS)/vector_engine
HANDOFF_MODES      := func bist shift capture
HANDOFF_CORNERS    := SS TT FF
HANDOFF_PAIRS      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# Partition: the abstract with the functional view at SS, and the constraints of each mode
# with its view at SS. The layout's own view script writes each view, and the hand-off takes
# it as written.
$(LP_MODEL)/lane_pair_%.lib: $(LP_FLOW)/views.tcl scripts/view_port_arcs.tcl scripts/view_output_drive.tcl $(LP_COMMON) \
                             scripts/flat_design.tcl $(TIMING_HOOKS) $(LP_BUILD)/final/lane_pair.odb $(LP_BUILD)/final/lane_pair.spef
	$(call layout_stage,$<,$(LP_ENV) LP_VIEWS=$(LP_MODEL) LP_VIEW_MODE=$(call view_mode,$*) \
	  LP_CORNER=$(call view_corner,$*))

$(LP_MODEL)/lane_pair.lef: $(LP_MODEL)/lane_pair_func_SS.lib ;

$(foreach mode,$(HANDOFF_MODES),$(LP_MODEL)/lane_pair_$(mode).sdc): $(LP_MODEL)/lane_pair_%.sdc: \
    $(LP_MODEL)/lane_pair_%_SS.lib ;

$(LP_HANDOFF)/lane_pair.lef $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/lane_pair_$(mode).sdc) \
$(foreach pair,$(HANDOFF_PAIRS),$(LP_HANDOFF)/lane_pair_$(pair).lib): $(LP_HANDOFF)/%: $(LP_MODEL)/%
	@mkdir -p $(dir $@)
	cp $< $@

.SECONDARY: $(foreach pair,$(HANDOFF_PAIRS),$(LP_MODEL)/lane_pair_$(pair).lib)

# The view script resolves the constraints at SS alone and stays as released, so each mode
# and corner is resolved again in a session of its own
$(LP_RESOLVED)/lane_pair_%.sdc: scripts/resolved_sdc.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(LP_COMMON) $(LP_BUILD)/final/lane_pair.odb \
                                $(LP_BUILD)/final/lane_pair.spef
	$(call layout_stage,$<,$(LP_ENV) LP_CORNER=$(call view_corner,$*) RESOLVED_MODE=$(call view_mode,$*) \
	  RESOLVED_SDC=$@)

LP_RESOLVED_SDC := $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/lane_pair_$(mode).sdc) \
                   $(foreach pair,$(HANDOFF_PAIRS),$(LP_RESOLVED)/lane_pair_$(pair).sdc)

# Top: timed with the partition's hand-off view of the same mode and corner
$(VE_HANDOFF_VIEW)/vector_engine_%.lib: $(VE_FLOW)/handoff_views.tcl scripts/view_port_arcs.tcl scripts/flat_design.tcl $(TIMING_HOOKS) \
                                        $(VE_FLOW)/corners.tcl \
                                        $(VE_FLOW)/settings.tcl \
                                        $(VE_FLOW)/load.tcl $(VE_SDC) $(VE_HOOKS) $(TIMING_HOOKS) $(LP_HANDOFF)/lane_pair.lef \
                                        $(LP_HANDOFF)/lane_pair_%.lib $(HANDOFF_TOP_FINAL)/vector_engine.odb \
                                        $(HANDOFF_TOP_FINAL)/vector_engine.spef
	$(call layout_stage,$<,$(VE_BACK_ENV) LP_VIEWS=$(LP_HANDOFF) VE_HANDOFF=$(VE_HANDOFF_VIEW) \
	  VE_HANDOFF_FINAL=$(HANDOFF_TOP_FINAL) VE_VIEW_MODE=$(call view_mode,$*) VE_CORNER=$(call view_corner,$*) \
	  VE_PARTITION_LIB=$(LP_HANDOFF)/lane_pair_$*.lib)

$(VE_HANDOFF_VIEW)/vector_engine.lef: $(VE_HANDOFF_VIEW)/vector_engine_func_SS.lib ;

# The top's resolved constraints come from the flat sessions of the next section

# Pin edges, closed layers and supply straps of both abstracts
$(HANDOFF_VIEWS)/abstract_checks.txt: scripts/check_abstract.py $(LP_HANDOFF)/lane_pair.lef $(VE_HANDOFF_VIEW)/vector_engine.lef
	$(PYTHON) $< --lef $(LP_HANDOFF)/lane_pair.lef --pin-edges south --closed M1-M6 --supply-layer M6 > $@.partial
	$(PYTHON) $< --lef $(VE_HANDOFF_VIEW)/vector_engine.lef --pin-edges west north south --closed M1-M9 \
	  --supply-layer M9 >> $@.partial
	mv $@.partial $@

# The budget table of the plan must match the partition's resolved constraints of every mode
# and corner. The budgets are the same at every corner, and only the reference register that
# they count from may differ.
$(HANDOFF_VIEWS)/budget_table.txt: scripts/partition_budgets.py doc/plan.rst $(LP_RESOLVED_SDC)
	$(PYTHON) $< --check doc/plan.rst $(LP_RESOLVED_SDC) > $@.partial
	mv $@.partial $@

.PHONY: handoff-budget-table
handoff-budget-table: $(LP_RESOLVED_SDC)
	$(PYTHON) scripts/partition_budgets.py --write doc/plan.rst $^

# The routed partition's netlist is written with its database
$(LP_BUILD)/final/lane_pair.v: $(LP_BUILD)/final/lane_pair.odb ;

# Source and name in the folder of every file that is copied as it is
HANDOFF_COPIES := $(LP_HANDOFF)/lane_pair.lef:lane_pair.lef \
                  $(foreach pair,$(HANDOFF_PAIRS),$(LP_HANDOFF)/lane_pair_$(pair).lib:lane_pair_$(pair).lib) \
                  $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/lane_pair_$(mode).sdc:lane_pair_$(mode).sdc) \
                  $(foreach pair,$(HANDOFF_PAIRS),$(LP_RESOLVED)/lane_pair_$(pair).sdc:lane_pair_$(pair).sdc) \
                  $(LP_BUILD)/stream/lane_pair.gds:lane_pair.gds \
                  $(LP_BUILD)/final/lane_pair.v:lane_pair.v \
                  $(LP_BUILD)/final/lane_pair.spef:lane_pair.spef \
                  $(LP_BUILD)/5_scan_stitch.chains:lane_pair.chains \
                  $(VE_HANDOFF_VIEW)/vector_engine.lef:vector_engine.lef \
                  $(foreach pair,$(HANDOFF_PAIRS),$(VE_HANDOFF_VIEW)/vector_engine_$(pair).lib:vector_engine_$(pair).lib) \
                  $(foreach pair,$(HANDOFF_PAIRS),$(VE_HANDOFF_VIEW)/vector_engine_$(pair).sdc:vector_engine_$(pair).sdc) \
                  $(HANDOFF_TOP_FINAL)/vector_engine_top.gds:vector_engine_top.gds \
                  $(HANDOFF_TOP_FINAL)/vector_engine.gds:vector_engine.gds \
                  $(HANDOFF_TOP_FINAL)/vector_engine.v:vector_engine.v \
                  $(HANDOFF_TOP_FINAL)/vector_engine.spef:vector_engine.spef \
                  $(HANDOFF_TOP_CHAINS):vector_engine.chains \
                  doc/test.rst:test.rst
HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair))))

# The flat netlist is the partition's module ahead of the top's, which instantiates it
$(HANDOFF)/MANIFEST: scripts/handoff_manifest.py $(HANDOFF_SOURCES) $(HANDOFF_MASK_CHANGES) \
                     $(HANDOFF_VIEWS)/abstract_checks.txt $(HANDOFF_VIEWS)/budget_table.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_COPIES); do cp $${pair%%:*} $(HANDOFF)/$${pair##*:}; done
	cat $(LP_BUILD)/final/lane_pair.v $(HANDOFF_TOP_FINAL)/vector_engine.v > $(HANDOFF)/vector_engine_flat.v
	$(if $(HANDOFF_MASK_CHANGES),cp $(HANDOFF_MASK_CHANGES) $(HANDOFF)/mask_changes.txt)
	$(PYTHON) $< --folder $(HANDOFF) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  $(if $(HANDOFF_MASK_CHANGES),--mask-changes)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
	@cat $(HANDOFF_VIEWS)/abstract_checks.txt $(HANDOFF_VIEWS)/budget_table.txt

# ----------------------------------------------------------------------------
# Accuracy of the hand-off views
# ----------------------------------------------------------------------------

# The top timed with the partition's views, and the top's own view in a shell, each against
# the flat design of the same layouts, in every mode at every corner of the views
COMPARE         ?= $(BUILD)/handoff_compare
COMPARE_CORNERS := $(HANDOFF_CORNERS)
COMPARE_PAIRS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(COMPARE_CORNERS),$(mode)_$(corner)))
COMPARE_FLAT    := $(LP_BUILD)/final/lane_pair.v $(LP_BUILD)/final/lane_pair.spef \
                   $(HANDOFF_TOP_FINAL)/vector_engine.v $(HANDOFF_TOP_FINAL)/vector_engine.spef
compare_env      = ABSTRACT_MODE=$(call view_mode,$(1)) ABSTRACT_CORNER=$(call view_corner,$(1)) ABSTRACT_SDC=$(VE_SDC) \
                   ABSTRACT_TOP_NETLIST=$(HANDOFF_TOP_FINAL)/vector_engine.v \
                   ABSTRACT_TOP_SPEF=$(HANDOFF_TOP_FINAL)/vector_engine.spef ABSTRACT_FIGURES=$@

# The top's resolved constraints of each mode and corner are written by its flat session,
# so that port delays count from the register that flat sign-off takes at that corner.
# The session then times the design again with the file as written.
$(COMPARE)/flat_%.figures: scripts/abstract_timing.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(VE_SDC) $(COMPARE_FLAT)
	$(call layout_stage,$<,$(call compare_env,$*) ABSTRACT_KIND=flat \
	  ABSTRACT_PARTITION_NETLIST=$(LP_BUILD)/final/lane_pair.v ABSTRACT_PARTITION_SPEF=$(LP_BUILD)/final/lane_pair.spef \
	  ABSTRACT_RESOLVED_SDC=$(VE_HANDOFF_VIEW)/vector_engine_$*.sdc)

$(foreach pair,$(HANDOFF_PAIRS),$(VE_HANDOFF_VIEW)/vector_engine_$(pair).sdc): $(VE_HANDOFF_VIEW)/vector_engine_%.sdc: \
    $(COMPARE)/flat_%.figures ;

$(COMPARE)/abstract_%.figures: scripts/abstract_timing.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(VE_SDC) $(COMPARE)/flat_%.figures \
                               $(LP_HANDOFF)/lane_pair_%.lib
	$(call layout_stage,$<,$(call compare_env,$*) ABSTRACT_KIND=abstract \
	  ABSTRACT_PARTITION_LIB=$(LP_HANDOFF)/lane_pair_$*.lib ABSTRACT_REFERENCE=$(COMPARE)/flat_$*.figures)

$(COMPARE)/top_view_%.figures: scripts/abstract_timing.tcl scripts/flat_design.tcl $(TIMING_HOOKS) $(VE_SDC) $(COMPARE)/flat_%.figures \
                               $(VE_HANDOFF_VIEW)/vector_engine_%.lib
	$(call layout_stage,$<,$(call compare_env,$*) ABSTRACT_KIND=top_view \
	  ABSTRACT_TOP_LIB=$(VE_HANDOFF_VIEW)/vector_engine_$*.lib ABSTRACT_REFERENCE=$(COMPARE)/flat_$*.figures)

COMPARE_FIGURES := $(foreach kind,flat abstract top_view,$(foreach pair,$(COMPARE_PAIRS),$(COMPARE)/$(kind)_$(pair).figures))

# The flat sessions must repeat the flat timing of the targets at the corners that the targets
# time, SS and FF, and TT has no such run. The summaries of make targets on the same databases
# are read as they stand, so that another top is held to its own targets run. A missing
# summary fails the comparison. The table is written before the verdict, so that it stands
# where a view is optimistic.
COMPARE_SUMMARY_CORNERS := $(filter $(FLAT_CORNERS),$(COMPARE_CORNERS))
COMPARE_SUMMARIES       := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(COMPARE_SUMMARY_CORNERS),\
                             $(HANDOFF_FLAT)/$(mode)_$(corner).summary))

$(COMPARE_SUMMARIES): ;

$(COMPARE)/comparison.rst: scripts/abstract_compare.py $(COMPARE_FIGURES) $(COMPARE_SUMMARIES)
	$(PYTHON) $< --figures $(COMPARE) --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) \
	  --flat-summaries $(HANDOFF_FLAT) --flat-summary-corners $(COMPARE_SUMMARY_CORNERS) --out $@

.PHONY: handoff-compare
handoff-compare: $(COMPARE)/comparison.rst

# Each check fails on a bad input. The view script runs on the routed partition with a
# damaged copy of its parasitics, and must stop where an output's wire cannot be read.
output_drive_test = LP_BUILD=$(FAIL_BUILD)/output_drive/$(1) LP_SDC=$(LP_SDC) SIGNOFF_MODE=func LP_VIEW_MODE=func \
                    LP_CORNER=SS LP_VIEWS=$(FAIL_BUILD)/output_drive/$(1)/views $(PNR) $(PNR_FLAGS) $(LP_FLOW)/views.tcl

.PHONY: handoff-fail-tests
handoff-fail-tests: FAIL_BUILD := $(COMPARE)/fail_tests
handoff-fail-tests: $(LP_HANDOFF)/lane_pair.lef $(COMPARE_FIGURES) $(COMPARE_SUMMARIES) $(LP_RESOLVED_SDC) \
                    $(LP_BUILD)/final/lane_pair.odb $(LP_BUILD)/final/lane_pair.spef
	$(call expect_failure,abstract_pin_edge,$(PYTHON) scripts/check_abstract.py --lef $(LP_HANDOFF)/lane_pair.lef \
	  --pin-edges north --closed M1-M6 --supply-layer M6,FAIL)
	$(call expect_failure,abstract_open_layer,$(PYTHON) scripts/check_abstract.py --lef $(LP_HANDOFF)/lane_pair.lef \
	  --pin-edges south --closed M1-M7 --supply-layer M6,FAIL)
	@sed 's/^\(``pm_out`` *out *\)[0-9]*/\1 1/' doc/plan.rst > $(FAIL_BUILD)/plan.rst
	$(call expect_failure,budget_table_drift,$(PYTHON) scripts/partition_budgets.py --check $(FAIL_BUILD)/plan.rst \
	  $(LP_RESOLVED_SDC),differs)
	@sed 's/^set_output_delay [0-9.]* \(.* -max .*{pm_out\[0\]}\]\)$$/set_output_delay 1.000 \1/' \
	  $(LP_RESOLVED)/lane_pair_func_FF.sdc > $(FAIL_BUILD)/lane_pair_func_FF.sdc
	$(call expect_failure,budget_corner_drift,$(PYTHON) scripts/partition_budgets.py --check doc/plan.rst \
	  $(filter-out $(LP_RESOLVED)/lane_pair_func_FF.sdc,$(LP_RESOLVED_SDC)) $(FAIL_BUILD)/lane_pair_func_FF.sdc,differ from)
	@rm -rf $(FAIL_BUILD)/compare && mkdir -p $(FAIL_BUILD)/compare && cp $(COMPARE_FIGURES) $(FAIL_BUILD)/compare/
	@sed -i '/^exchange setup/d' $(FAIL_BUILD)/compare/abstract_func_SS.figures
	$(call expect_failure,compare_missing_section,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,missing)
	@cp $(COMPARE)/abstract_func_SS.figures $(FAIL_BUILD)/compare/
	@sed -i 's/^\(into setup\) .*/\1 12.x/' $(FAIL_BUILD)/compare/abstract_func_SS.figures
	$(call expect_failure,compare_unreadable,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,cannot be read)
	@cp $(COMPARE)/abstract_func_SS.figures $(FAIL_BUILD)/compare/
	@sed -i 's/^\(port:rst_n setup\) .*/\1 99999.0/' $(FAIL_BUILD)/compare/top_view_func_SS.figures
	$(call expect_failure,compare_optimistic_view,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,OPTIMISTIC  top_view func SS port:rst_n)
	@cp $(COMPARE)/top_view_func_SS.figures $(FAIL_BUILD)/compare/
	@sed -i 's/^\(handoff_port:op_ready setup\) .*/\1 99999.0/' $(FAIL_BUILD)/compare/flat_bist_FF.figures
	$(call expect_failure,compare_handoff_sdc,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,OPTIMISTIC  hand-off constraints bist FF port op_ready)
	@cp $(COMPARE)/flat_bist_FF.figures $(FAIL_BUILD)/compare/
	@sed -i '/^handoff_reference ring_clk/d' $(FAIL_BUILD)/compare/flat_shift_SS.figures
	$(call expect_failure,compare_handoff_reference,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,handoff_reference ring_clk' is missing)
	@cp $(COMPARE)/flat_shift_SS.figures $(FAIL_BUILD)/compare/
	@sed -i '/^into hold/d' $(FAIL_BUILD)/compare/abstract_bist_TT.figures
	$(call expect_failure,compare_missing_tt_section,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,abstract_bist_TT.figures: section 'into hold' is missing)
	@cp $(COMPARE)/abstract_bist_TT.figures $(FAIL_BUILD)/compare/
	@rm -rf $(FAIL_BUILD)/summaries && mkdir -p $(FAIL_BUILD)/summaries && cp $(COMPARE_SUMMARIES) $(FAIL_BUILD)/summaries/
	@sed -i 's/^\(func  *FF  *hold  *wns  *\)[-0-9.]*/\1 99.9/' $(FAIL_BUILD)/summaries/func_FF.summary
	$(call expect_failure,compare_flat_summary,$(PYTHON) scripts/abstract_compare.py --figures $(FAIL_BUILD)/compare \
	  --modes $(HANDOFF_MODES) --corners $(COMPARE_CORNERS) --flat-summaries $(FAIL_BUILD)/summaries \
	  --flat-summary-corners $(COMPARE_SUMMARY_CORNERS) --out $(FAIL_BUILD)/compare/comparison.rst,flat func FF hold)
	@rm -rf $(FAIL_BUILD)/output_drive
	@for case in no_net no_path two_drivers; do \
	  mkdir -p $(FAIL_BUILD)/output_drive/$$case/final; \
	  ln -s $(abspath $(LP_BUILD)/final/lane_pair.odb) $(FAIL_BUILD)/output_drive/$$case/final/lane_pair.odb; \
	done
	@awk -v RS= -v ORS='\n\n' '!/\n\*P pm_out\[0\] O/' $(LP_BUILD)/final/lane_pair.spef \
	  > $(FAIL_BUILD)/output_drive/no_net/final/lane_pair.spef
	$(call expect_failure,output_drive_no_net,$(call output_drive_test,no_net),pm_out\[0\] has no parasitics)
	@sed -E '/^[0-9]+ (\S+ pm_out\[0\]|pm_out\[0\] \S+) \S+$$/d' $(LP_BUILD)/final/lane_pair.spef \
	  > $(FAIL_BUILD)/output_drive/no_path/final/lane_pair.spef
	$(call expect_failure,output_drive_no_path,$(call output_drive_test,no_path),no resistor path joins the driver of pm_out\[0\])
	@awk -v RS= -v ORS='\n\n' '/\n\*P pm_out\[0\] O/ { sub(/\n\*I [^\n]* O[^\n]*/, "&&") } 1' \
	  $(LP_BUILD)/final/lane_pair.spef > $(FAIL_BUILD)/output_drive/two_drivers/final/lane_pair.spef
	$(call expect_failure,output_drive_two_drivers,$(call output_drive_test,two_drivers),the net of pm_out\[0\] has 2 drivers)
	@echo "handoff fail tests: every check failed on its bad input"
