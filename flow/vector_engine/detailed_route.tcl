# ----------------------------------------------------------------------------
# detailed_route.tcl
# Detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/9_global_route.odb 1

set block [ord::get_db_block]
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -or_seed $route_seed \
  -verbose 1

# The router's report lists what its last iteration left
set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_endpoints

save_routed_stage 10_detailed_route

if {$violations > 0} {
  error "detailed route: $violations violations are left"
}
