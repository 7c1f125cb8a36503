# ----------------------------------------------------------------------------
# report.tcl
# Timing of the placed top in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/6_place.odb
estimate_parasitics -placement

set report $::env(VE_REPORT)
file mkdir [file dirname $report]

utl::redirectFileBegin $report
puts "Mode $::SIGNOFF_MODE, slow corner, placement parasitics, ideal clocks, partitions by their placed timing view"
puts ""
report_tns
report_wns
report_worst_slack -min
puts ""
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}

# Worst leg of the state exchange, which no top register breaks
report_checks -path_delay max -through [get_pins u_lane_pair_*/pm_out*] \
  -to [get_pins u_lane_pair_*/pm_in_*] -fields {slew cap fanout}

report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose -unconstrained_endpoints
utl::redirectFileEnd
