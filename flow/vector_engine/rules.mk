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
VE_COMMON := $(VE_FLOW)/settings.tcl $(VE_FLOW)/load.tcl $(VE_SDC) \
             $(VE_VIEWS)/lane_pair.lef $(VE_VIEWS)/lane_pair_func.lib
VE_ENV    := VE_BUILD=$(VE_BUILD) VE_SDC=$(VE_SDC) VE_NETLIST=$(VE_NETLIST) SIGNOFF_MODE=func

.PHONY: vector_engine-views vector_engine-floorplan vector_engine-power-grid \
        vector_engine-global-place vector_engine-place vector_engine-reports \
        vector_engine-ir-drop vector_engine-picture

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One session per mode; the abstract comes with the functional view
$(VE_VIEWS)/lane_pair_%.lib: $(VE_FLOW)/partition_views.tcl $(VE_FLOW)/settings.tcl $(VE_FLOW)/load.tcl \
                             $(LP_BUILD)/6_place.odb $(LP_SDC)
	$(call layout_stage,$<,$(VE_ENV) SIGNOFF_MODE=$* LP_DB=$(LP_BUILD)/6_place.odb LP_SDC=$(LP_SDC))

$(VE_VIEWS)/lane_pair.lef: $(VE_VIEWS)/lane_pair_func.lib ;

.SECONDARY: $(foreach mode,$(MODES),$(VE_VIEWS)/lane_pair_$(mode).lib)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(VE_BUILD)/1_floorplan.odb: $(VE_FLOW)/floorplan.tcl $(VE_COMMON) $(VE_NETLIST)
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/2_power_grid.odb: $(VE_FLOW)/power_grid.tcl $(VE_COMMON) $(VE_BUILD)/1_floorplan.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/3_global_place.odb: $(VE_FLOW)/global_place.tcl $(VE_COMMON) $(VE_BUILD)/2_power_grid.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/4_place.odb: $(VE_FLOW)/place.tcl $(VE_COMMON) $(VE_BUILD)/3_global_place.odb
	$(call layout_stage,$<,$(VE_ENV))

$(VE_BUILD)/reports/timing_%.rpt: $(VE_FLOW)/report.tcl $(VE_COMMON) $(VE_VIEWS)/lane_pair_%.lib \
                                  $(VE_BUILD)/4_place.odb
	$(call layout_stage,$<,$(VE_ENV) SIGNOFF_MODE=$* VE_REPORT=$@)

$(VE_BUILD)/reports/ir_drop.rpt: $(VE_FLOW)/ir_drop.tcl $(VE_COMMON) $(VE_BUILD)/4_place.odb $(VE_BUILD)/2_power_grid.odb
	$(call layout_stage,$<,$(VE_ENV) VE_REPORT=$@)

$(VE_BUILD)/vector_engine.png: export PICTURE_PARTITION_LEF := $(VE_VIEWS)/lane_pair.lef
$(VE_BUILD)/vector_engine.png: $(VE_FLOW)/picture.tcl $(VE_BUILD)/4_place.odb $(VE_VIEWS)/lane_pair.lef
	$(call layout_picture,$<,$(VE_BUILD)/4_place.def)

vector_engine-views:        $(foreach mode,$(MODES),$(VE_VIEWS)/lane_pair_$(mode).lib)
vector_engine-floorplan:    $(VE_BUILD)/1_floorplan.odb
vector_engine-power-grid:   $(VE_BUILD)/2_power_grid.odb
vector_engine-global-place: $(VE_BUILD)/3_global_place.odb
vector_engine-place:        $(VE_BUILD)/4_place.odb
vector_engine-reports:      $(foreach mode,$(MODES),$(VE_BUILD)/reports/timing_$(mode).rpt)
vector_engine-ir-drop:      $(VE_BUILD)/reports/ir_drop.rpt
vector_engine-picture:      $(VE_BUILD)/vector_engine.png
