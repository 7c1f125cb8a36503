# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing on M2 to M7 and repair on routed wires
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
report_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold waits for the extracted wires of the post-route repair. On the global-route estimate
# it read up to 15 ps worse than after the tree, and the buffers that it placed here were
# not needed once the wires were extracted.
# The timer gives no slew to nets that case analysis holds constant, so the slew repair would
# pass the test enable nets by, while sign-off judges their slew in every mode. Their case
# analysis is lifted for this repair and set again for the setup repair.
global_route -start_incremental
set_max_capacitance $route_max_capacitance [current_design]
unset_case_analysis [get_ports $case_ports]
repair_design
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] [get_ports $case_ports]
repair_setup_below $route_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_endpoints

report_clock_skew -setup -corner $setup_corner
report_clock_skew -hold -corner $hold_corner
report_corners
report_checks -path_delay max -scenes $setup_corner -fields {slew cap fanout}

save_routed_stage 9_global_route
