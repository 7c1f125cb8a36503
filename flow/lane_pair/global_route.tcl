# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/8_tree_repair.odb 1

set block [ord::get_db_block]
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
constrain_built_tree
report_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold waits for the extracted wires of the post-route repair. The cells that hold repair
# placed here on the global-route estimate, on the exchange inputs among them, met hold
# without their cells once the wires were extracted.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_placement -verbose
check_endpoints

report_clock_skew -setup -scenes $setup_scene
report_clock_skew -hold -scenes $hold_scene
report_corners
report_checks -path_delay max -scenes $setup_scene -fields {slew cap fanout}

save_stage 9_global_route
