# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion and skew across both levels
# ----------------------------------------------------------------------------

# Sourced at the end of a flat timing session, with the design linked and constrained

set clock_report_file $::env(FLAT_CLOCK_REPORT)
set clock_summary     $::env(FLAT_CLOCK_SUMMARY)
set measured_clock    clk
set insertion_limit   600.0
set skew_limit        100.0
set macro_clock_pins  {clk rclk wclk}

file mkdir [file dirname $clock_report_file]
set handle [open $clock_summary w]

if {!$::clock_tree_built} {
  puts $handle [format "%-8s %-3s %-9s not measured, the clocks are ideal  FAIL  (%s)" $flat_mode $corner clock $stage]
  close $handle
  error "clock report: no tree is timed, so insertion and skew cannot be measured"
}

# ----------------------------------------------------------------------------
# Sinks of both levels
# ----------------------------------------------------------------------------

# Register clock pins, without the clock gates, and every macro clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
set macro_count 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name $macro_clock_pins {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if {$pin ne ""} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_count
    }
  }
}

# ----------------------------------------------------------------------------
# Arrival of the rising edge at each sink
# ----------------------------------------------------------------------------

# Skew is the spread of the late arrivals, so that the OCV derate is not counted as skew
set count 0
set early_min ""
set late_min  ""
set late_max  ""
set partition_sinks 0
foreach {name pin} $sinks {
  if {$measured_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock report: $name has no clock arrival"
  }
  incr count
  if {[string match u_lane_pair_* $name]} { incr partition_sinks }
  if {$early_min eq "" || $early < $early_min} { set early_min $early; set early_pin $name }
  if {$late_min eq ""  || $late < $late_min}   { set late_min $late;   set late_min_pin $name }
  if {$late_max eq ""  || $late > $late_max}   { set late_max $late;   set late_max_pin $name }
}
if {$count == 0 || $partition_sinks == 0 || $partition_sinks == $count} {
  error "clock report: $count sinks of $measured_clock, $partition_sinks in partitions, so both levels are not seen"
}
set skew [expr {$late_max - $late_min}]

# ----------------------------------------------------------------------------
# Report and summary
# ----------------------------------------------------------------------------

utl::redirectFileBegin $clock_report_file
puts "Clock $measured_clock, mode $flat_mode, corner $corner, $stage"
puts "$count sinks ($partition_sinks in partitions, $macro_count macro clock pins)"
puts [format "earliest arrival  %8.1f ps  %s" $early_min $early_pin]
puts [format "latest arrival    %8.1f ps  %s" $late_max $late_max_pin]
puts [format "earliest late     %8.1f ps  %s" $late_min $late_min_pin]
puts [format "skew              %8.1f ps  (late arrivals, limit %.0f ps)" $skew $skew_limit]
puts ""
report_clock_latency -clock $measured_clock -digits 1
report_clock_skew -setup -clock $measured_clock -digits 1
report_clock_skew -hold -clock $measured_clock -digits 1
utl::redirectFileEnd

set insertion_verdict [expr {$late_max <= $insertion_limit ? "PASS" : "FAIL"}]
set skew_verdict      [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
set lines [list \
  [format "%-8s %-3s %-9s min %8.1f ps  max %8.1f ps  limit %5.0f ps  %s  (%s, %d sinks)" \
    $flat_mode $corner insertion $early_min $late_max $insertion_limit $insertion_verdict $stage $count] \
  [format "%-8s %-3s %-9s %8.1f ps  limit %5.0f ps  %s  (%s, %d sinks)" \
    $flat_mode $corner skew $skew $skew_limit $skew_verdict $stage $count]]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$insertion_verdict eq "FAIL" || $skew_verdict eq "FAIL"} {
  error "clock report: insertion [format %.1f $late_max] ps or skew [format %.1f $skew] ps is over its limit"
}
