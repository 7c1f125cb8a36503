# ----------------------------------------------------------------------------
# Makefile
# Synthesis and partition layout of the vector engine
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD := build
RTL   := $(wildcard rtl/*.sv)
MODES := func bist shift

.PHONY: all synth ci-flow lane_pair-floorplan lane_pair-power-grid lane_pair-scan-swap \
        lane_pair-global-place lane_pair-scan-stitch lane_pair-place lane_pair-reports \
        lane_pair-picture lane_pair-equivalence clean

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

$(LP_BUILD)/6_place.odb: $(LP_FLOW)/place.tcl $(LP_COMMON) $(LP_BUILD)/5_scan_stitch.odb
	$(call layout_stage,$<,$(LP_ENV))

# Setup at the slow corner, hold at the fast one
$(LP_BUILD)/reports/slow_%.rpt: $(LP_FLOW)/report.tcl $(LP_COMMON) $(LP_BUILD)/6_place.odb
	$(call layout_stage,$<,$(LP_ENV) SIGNOFF_MODE=$* LP_CORNER=SS LP_REPORT=$@)

$(LP_BUILD)/reports/fast_%.rpt: $(LP_FLOW)/report.tcl $(LP_COMMON) $(LP_BUILD)/6_place.odb
	$(call layout_stage,$<,$(LP_ENV) SIGNOFF_MODE=$* LP_CORNER=FF LP_REPORT=$@)

$(LP_BUILD)/lane_pair.png: $(LP_FLOW)/picture.tcl $(LP_BUILD)/6_place.odb
	$(call layout_picture,$<,$(LP_BUILD)/6_place.def)

lane_pair-floorplan:    $(LP_BUILD)/1_floorplan.odb
lane_pair-power-grid:   $(LP_BUILD)/2_power_grid.odb
lane_pair-scan-swap:    $(LP_BUILD)/3_scan_swap.odb
lane_pair-global-place: $(LP_BUILD)/4_global_place.odb
lane_pair-scan-stitch:  $(LP_BUILD)/5_scan_stitch.odb
lane_pair-place:        $(LP_BUILD)/6_place.odb
lane_pair-reports:      $(foreach mode,$(MODES),$(LP_BUILD)/reports/slow_$(mode).rpt $(LP_BUILD)/reports/fast_$(mode).rpt)
lane_pair-picture:      $(LP_BUILD)/lane_pair.png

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

# The part of the flow that runs on every landing: through global placement and stitching
ci-flow: lane_pair-scan-stitch lane_pair-equivalence
