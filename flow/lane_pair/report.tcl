# ----------------------------------------------------------------------------
# report.tcl
# Timing of the placed partition in one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/6_place.odb
estimate_parasitics -placement

set report $::env(LP_REPORT)
file mkdir [file dirname $report]

utl::redirectFileBegin $report
puts "Mode $::SIGNOFF_MODE at $corner, placement parasitics, ideal clocks"
puts ""
report_tns -max
report_wns -max
report_worst_slack -max
report_tns -min
report_wns -min
report_worst_slack -min
puts ""
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 1
check_setup -verbose -unconstrained_endpoints
utl::redirectFileEnd
