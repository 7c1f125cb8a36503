# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top and its partitions
# ----------------------------------------------------------------------------

set flat_mode   $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set clocks      [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set stage       [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "final"}]
set report_file $::env(FLAT_REPORT)
set summary     $::env(FLAT_SUMMARY)

set top             vector_engine
set partition       lane_pair
set partition_count 8

# Every input must exist before the session starts
set inputs [dict create \
  top_netlist       $::env(FLAT_TOP_NETLIST) \
  top_spef          $::env(FLAT_TOP_SPEF) \
  partition_netlist $::env(FLAT_PARTITION_NETLIST) \
  partition_spef    $::env(FLAT_PARTITION_SPEF) \
  sdc               $::env(FLAT_SDC)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    error "flat timing: $name $path cannot be read"
  }
}
if {$flat_mode ni {func bist shift capture}} {
  error "flat timing: unknown mode $flat_mode"
}
if {$corner ni {SS FF}} {
  error "flat timing: unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Both levels, linked flat at the corner
# ----------------------------------------------------------------------------

# The macros have a typical view only, which serves both corners with the SDC's 10% derate
source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner
set instances [link_flat_design [dict get $inputs top_netlist] [dict get $inputs top_spef] \
  [dict get $inputs partition_netlist] [dict get $inputs partition_spef]]

# A driver without parasitics fails the run, unless it is a tie cell or drives nothing
set annotation [with_output_to_variable text {report_parasitic_annotation -report_unannotated}]
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    set pins [get_ports -quiet $name]
    if {$pins eq ""} continue
    set net [get_nets -quiet -of_objects $pins]
  } else {
    if {[string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pins]
  }
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "flat timing: [llength $missing] loaded drivers have no parasitics, e.g. [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# Capture runs on the shift clocks with the macros bypassed and scan_en low
set ::SIGNOFF_MODE [expr {$flat_mode eq "capture" ? "shift" : $flat_mode}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [dict get $inputs sdc]
if {$flat_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Checks of the corner
# ----------------------------------------------------------------------------

# Setup at SS; hold at both corners
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]

file mkdir [file dirname $report_file]
utl::redirectFileBegin $report_file
puts "Flat $top, mode $flat_mode, corner $corner, $clocks clocks, $stage"
puts ""
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  report_checks -path_delay $side -group_path_count 10 -format end
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1
}
check_setup -verbose -unconstrained_endpoints
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF, one path per group ordered by slack, of which the first is kept
if {[info exists ::env(FLAT_WORST_PATH)]} {
  if {![info exists ::env(FLAT_COMMIT)] || $::env(FLAT_COMMIT) eq ""} {
    error "flat timing: no commit given for the worst path"
  }
  set worst_check [expr {$corner eq "SS" ? "setup" : "hold"}]
  utl::redirectStringBegin
  report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  set worst_report [utl::redirectStringEnd]
  set first [string first "Startpoint:" $worst_report]
  set second [string first "Startpoint:" $worst_report [expr {$first + 1}]]
  if {$second > 0} {
    set worst_report [string range $worst_report 0 [expr {$second - 1}]]
  }
  if {$first < 0 || ![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $worst_report]} {
    error "flat timing: no $worst_check path found at $corner"
  }
  file mkdir [file dirname $::env(FLAT_WORST_PATH)]
  set handle [open $::env(FLAT_WORST_PATH) w]
  puts $handle [format "# flat %s with %d %s, mode %s, corner %s, worst %s path, netlists %s and %s, commit %s, written by scripts/flat_timing.tcl" \
    $top $partition_count $partition $flat_mode $corner $worst_check [dict get $inputs top_netlist] \
    [dict get $inputs partition_netlist] $::env(FLAT_COMMIT)]
  puts -nonewline $handle [string trimright [string range $worst_report $first end]]\n
  close $handle
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The report must hold each check's worst slack, or it was not written in full
set text [read [set handle [open $report_file]]]
close $handle

set lines {}
set failed 0
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {![regexp "worst slack $side (\\S+)" $text -> shown] || ![string is double -strict $shown]} {
    error "flat timing: $report_file holds no worst $check slack"
  }
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set count [sta::endpoint_violation_count $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} { incr failed }
  lappend lines [format "%-8s %-3s %-6s wns %9.1f ps  tns %11.1f ps  %6d failing endpoints  %s  (%s, %s clocks)" \
    $flat_mode $corner $check $worst $total $count $verdict $stage $clocks]
}

set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[info exists ::env(FLAT_CLOCK_REPORT)]} {
  source [file join [file dirname [info script]] clock_report.tcl]
}

if {$failed > 0} {
  error "flat timing: $failed checks have negative slack in mode $flat_mode at $corner"
}
