# ----------------------------------------------------------------------------
# rules.mk
# Layout stages of the vector engine top
# ----------------------------------------------------------------------------

BUILD      ?= build
MODES      ?= func bist shift
LP_BUILD   ?= $(BUILD)/lane_pair
LP_SDC     ?= constraints/lane_pair.sdc
VE_NETLIST ?= $(BUILD)/vector_engine/synth/vector_engine.v

VE_BUILD  := $(BUILD)/vector_engine
VE_VIEWS  := $(VE_BUILD)/views
VE_FLOW   := flow/vector_engine
VE_SDC    := constraints/vector_engine.sdc

SPARE_PICTURE ?= scripts/spare_picture.tcl

# Settings that only the layout tool knows are kept with the tools, in a file that
# every stage reads once the design is open
VE_HOOKS  ?= $(wildcard tools/layout_hooks.tcl)

VE_COMMON := $(VE_FLOW)/settings.tcl $(VE_FLOW)/load.tcl $(VE_SDC) $(VE_HOOKS) \
             $(VE_VIEWS)/lane_pair.lef $(VE_VIEWS)/lane_pair_func.lib
VE_ENV    := VE_BUILD=$(VE_BUILD) VE_SDC=$(VE_SDC) VE_NETLIST=$(VE_NETLIST) SIGNOFF_MODE=func \
             LAYOUT_HOOKS=$(VE_HOOKS)

.PHONY: vector_engine-views vector_engine-floorplan vector_engine-power-grid \
        vector_engine-scan-swap vector_engine-global-place vector_engine-scan-stitch vector_engine-spare-cells \
        vector_engine-place vector_engine-reports vector_engine-picture \
        vector_engine-clock-tree vector_engine-tree-repair vector_engine-global-route \
        vector_engine-route vector_engine-eco vector_engine-fill vector_engine-final \
        vector_engine-ir-drop

# ----------------------------------------------------------------------------
# Placed partition views
# ----------------------------------------------------------------------------

# One session per mode; the abstract comes with the functional view
$(VE_VIEWS)/lane_pair_%.lib: $(VE_FLOW)/partition_views.tcl $(VE_FLOW)/settings.tcl $(VE_FLOW)/load.tcl \
                             $(TIMING_HOOKS) $(LP_BUILD)/6_place.odb $(LP_SDC)
	$(call layout_stage,$<,$(VE_ENV) SIGNOFF_MODE=$* LP_DB=$(LP_BUILD)/6_place.odb LP_SDC=$(LP_SDC))

$(VE_VIEWS)/lane_pair.lef: $(VE_VIEWS)/lane_pair_func.lib ;

.SECONDARY: $(foreach mode,$(MODES),$(VE_VIEWS)/lane_pair_$(mode).lib)

# ----------------------------------------------------------------------------
# Floorplan to placement
# ----------------------------------------------------------------------------

$(VE_BUILD)/1_floorplan.odb: $(VE_FLOW)/floorplan.tcl $(VE_COMMON) $(VE_NETLIST)
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/2_power_grid.odb: $(VE_FLOW)/power_grid.tcl $(VE_COMMON) $(VE_BUILD)/1_floorplan.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/3_scan_swap.odb: $(VE_FLOW)/scan_swap.tcl flow/scan/swap_flops.tcl $(VE_COMMON) $(VE_BUILD)/2_power_grid.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/4_global_place.odb: $(VE_FLOW)/global_place.tcl $(VE_COMMON) $(VE_BUILD)/3_scan_swap.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/5_scan_stitch.odb: $(VE_FLOW)/scan_stitch.tcl flow/scan/stitch_chains.tcl $(VE_COMMON) $(VE_BUILD)/4_global_place.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/5_scan_stitch.v $(VE_BUILD)/5_scan_stitch.chains: $(VE_BUILD)/5_scan_stitch.odb ;

$(VE_BUILD)/5_spare_cells.odb: $(VE_FLOW)/spare_cells.tcl flow/spares/spare_cells.tcl $(VE_COMMON) $(VE_BUILD)/5_scan_stitch.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/6_place.odb: $(VE_FLOW)/place.tcl $(VE_COMMON) $(VE_BUILD)/5_spare_cells.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/reports/timing_%.rpt: $(VE_FLOW)/report.tcl $(VE_COMMON) $(VE_VIEWS)/lane_pair_%.lib \
                                  $(VE_BUILD)/6_place.odb
	$(call layout_stage,$<,$(VE_ENV) SIGNOFF_MODE=$* VE_REPORT=$@)

$(VE_BUILD)/vector_engine.png: export PICTURE_PARTITION_LEF := $(VE_VIEWS)/lane_pair.lef
$(VE_BUILD)/vector_engine.png: $(VE_FLOW)/picture.tcl $(SPARE_PICTURE) $(VE_BUILD)/6_place.odb $(VE_VIEWS)/lane_pair.lef
	$(call layout_picture,$<,$(VE_BUILD)/6_place.def)

# ----------------------------------------------------------------------------
# Clock tree to routing
# ----------------------------------------------------------------------------

# From the tree on, the partition is timed by its routed views, setup at SS and hold at FF
LP_VIEWS    ?= $(LP_BUILD)/views
VE_ROUTED   := $(LP_VIEWS)/lane_pair.lef $(LP_VIEWS)/lane_pair_SS.lib $(LP_VIEWS)/lane_pair_FF.lib
VE_CORNERS  := $(VE_FLOW)/corners.tcl $(VE_FLOW)/settings.tcl $(VE_FLOW)/load.tcl $(VE_SDC) $(VE_HOOKS) $(VE_ROUTED)
VE_BACK_ENV := $(VE_ENV) LP_VIEWS=$(LP_VIEWS)

$(VE_BUILD)/7_clock_tree.odb: $(VE_FLOW)/clock_tree.tcl $(VE_CORNERS) $(VE_BUILD)/6_place.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

$(VE_BUILD)/8_tree_repair.odb: $(VE_FLOW)/tree_repair.tcl $(VE_CORNERS) $(VE_BUILD)/7_clock_tree.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

$(VE_BUILD)/9_global_route.odb: $(VE_FLOW)/global_route.tcl $(VE_CORNERS) $(VE_BUILD)/8_tree_repair.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

$(VE_BUILD)/10_detailed_route.odb: $(VE_FLOW)/detailed_route.tcl $(VE_CORNERS) $(VE_BUILD)/9_global_route.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

# ----------------------------------------------------------------------------
# Post-route repair to final
# ----------------------------------------------------------------------------

# Parasitics of the route, extracted in a session of their own for the repair
$(VE_BUILD)/10_route_parasitics.spef: $(VE_FLOW)/extract.tcl $(VE_CORNERS) $(VE_BUILD)/10_detailed_route.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

# Setup and hold repair on the extracted route, with the partition's input hold budgets read
# from its constraints, then incremental routing of the nets it touched
$(VE_BUILD)/11_eco.odb: $(VE_FLOW)/eco.tcl $(VE_CORNERS) $(VE_BUILD)/10_detailed_route.odb \
                        $(VE_BUILD)/10_route_parasitics.spef scripts/input_budgets.tcl $(LP_SDC)
	$(call layout_stage,$<,$(VE_BACK_ENV) LP_SDC=$(LP_SDC))

$(VE_BUILD)/reports/eco.rpt: $(VE_BUILD)/11_eco.odb ;

$(VE_BUILD)/12_fill.odb: $(VE_FLOW)/fill.tcl $(VE_CORNERS) $(VE_BUILD)/11_eco.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

# Database, DEF, netlist and SPEF for sign-off and flat timing, with the figures of the
# routed top as the step's own output, so that its log is not the stream's
$(VE_BUILD)/reports/final.rpt: $(VE_FLOW)/final.tcl $(VE_CORNERS) $(VE_BUILD)/12_fill.odb
	$(call layout_stage,$<,$(VE_BACK_ENV))

$(VE_BUILD)/final/vector_engine.odb $(VE_BUILD)/final/vector_engine.def $(VE_BUILD)/final/vector_engine.v \
$(VE_BUILD)/final/vector_engine.spef: $(VE_BUILD)/reports/final.rpt ;

# The flat stream has the routed partition drawn in its cell, as sign-off reads it, and the
# top's own stream leaves that cell empty for the partition's stream to fill. The stream
# reader takes LEF paths from the DEF's folder, so they are absolute.
VE_LEFS := $(LP_LEFS) $(abspath $(LP_VIEWS)/lane_pair.lef)
VE_GDS  := PLATFORM_DIR=$(LP_KIT) GDS_DESIGN=vector_engine GDS_PARTITION=lane_pair \
           GDS_DEF=$(VE_BUILD)/final/vector_engine.def GDS_LEFS="$(VE_LEFS)" GDS_CELLS="$(LP_GDS)"

$(VE_BUILD)/final/vector_engine.gds: $(VE_FLOW)/gds_merge.py $(VE_BUILD)/final/vector_engine.def \
                                     $(LP_VIEWS)/lane_pair.lef $(LP_BUILD)/stream/lane_pair.gds
	$(call content_step,$(VE_GDS) GDS_OUT=$@ GDS_EMPTY="^fake" \
	  GDS_PARTITION_STREAM=$(LP_BUILD)/stream/lane_pair.gds klayout -zz -r $<)

$(VE_BUILD)/final/vector_engine_top.gds: $(VE_FLOW)/gds_merge.py $(VE_BUILD)/final/vector_engine.def $(LP_VIEWS)/lane_pair.lef
	$(call content_step,$(VE_GDS) GDS_OUT=$@ GDS_EMPTY="^(fake|lane_pair)" klayout -zz -r $<)

# Static drop of the routed top from the bumps
$(VE_BUILD)/reports/ir_drop.rpt: $(VE_FLOW)/ir_drop.tcl $(VE_CORNERS) $(VE_BUILD)/final/vector_engine.odb
	$(call layout_stage,$<,$(VE_BACK_ENV) VE_REPORT=$@)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

vector_engine-views:         $(foreach mode,$(MODES),$(VE_VIEWS)/lane_pair_$(mode).lib)
vector_engine-floorplan:     $(VE_BUILD)/1_floorplan.odb
vector_engine-power-grid:    $(VE_BUILD)/2_power_grid.odb
vector_engine-scan-swap:     $(VE_BUILD)/3_scan_swap.odb
vector_engine-global-place:  $(VE_BUILD)/4_global_place.odb
vector_engine-scan-stitch:   $(VE_BUILD)/5_scan_stitch.odb
vector_engine-spare-cells:   $(VE_BUILD)/5_spare_cells.odb
vector_engine-place:         $(VE_BUILD)/6_place.odb
vector_engine-reports:       $(foreach mode,$(MODES),$(VE_BUILD)/reports/timing_$(mode).rpt)
vector_engine-picture:       $(VE_BUILD)/vector_engine.png
vector_engine-clock-tree:    $(VE_BUILD)/7_clock_tree.odb
vector_engine-tree-repair:   $(VE_BUILD)/8_tree_repair.odb
vector_engine-global-route:  $(VE_BUILD)/9_global_route.odb
vector_engine-route:         $(VE_BUILD)/10_detailed_route.odb
vector_engine-eco:           $(VE_BUILD)/11_eco.odb
vector_engine-fill:          $(VE_BUILD)/12_fill.odb
vector_engine-final:         $(VE_BUILD)/reports/final.rpt $(VE_BUILD)/final/vector_engine.gds \
                             $(VE_BUILD)/final/vector_engine_top.gds
vector_engine-ir-drop:       $(VE_BUILD)/reports/ir_drop.rpt
