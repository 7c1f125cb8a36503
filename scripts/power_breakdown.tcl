# ----------------------------------------------------------------------------
# power_breakdown.tcl
# Power of every flat instance in both windows
# ----------------------------------------------------------------------------

set activity_dir $::env(BREAKDOWN_ACTIVITY)
set out          $::env(BREAKDOWN_POWER_OUT)
file mkdir $out

foreach name {BREAKDOWN_TOP_NETLIST BREAKDOWN_TOP_SPEF BREAKDOWN_PARTITION_NETLIST BREAKDOWN_PARTITION_SPEF
              BREAKDOWN_SDC} {
  if {![file readable $::env($name)]} {
    error "power breakdown: $name $::env($name) cannot be read"
  }
}
foreach window {busy idle} {
  if {![file readable $activity_dir/${window}_activity.tcl]} {
    error "power breakdown: no activity of the $window window in $activity_dir"
  }
}

# ----------------------------------------------------------------------------
# Both levels at SS, as the idle power target reads them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries SS
link_flat_design $::env(BREAKDOWN_TOP_NETLIST) $::env(BREAKDOWN_TOP_SPEF) $::env(BREAKDOWN_PARTITION_NETLIST) \
  $::env(BREAKDOWN_PARTITION_SPEF)

set ::SIGNOFF_MODE func
read_sdc $::env(BREAKDOWN_SDC)
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every driver of a net that carries a clock, clock gates included
set handle [open $out/clock_cells.txt w]
set drivers 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts $handle [get_full_name [get_property $pin instance]]
    incr drivers
  }
}
close $handle
if {$drivers == 0} {
  error "power breakdown: no clock net has a driver"
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

proc pin_activity {name density duty} {
  global period_ns missing
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    incr missing
    return
  }
  set_power_activity -pins $pin -activity [expr {$density * $period_ns}] -duty $duty -clock clk
}

set_power_activity -input -activity 0 -duty 0

# Fillers and taps have no Liberty view and no power
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set viewed {}
set cells [lmap cell $leaves {
  set master [get_property $cell ref_name]
  if {![dict exists $viewed $master]} {
    dict set viewed $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
  }
  if {![dict get $viewed $master]} continue
  set cell
}]
puts "power breakdown: [llength $cells] of [llength $leaves] leaf instances have a Liberty view"

foreach window {busy idle} {
  set missing 0
  source $activity_dir/${window}_activity.tcl
  if {$missing > 0} {
    error "power breakdown: $missing pins of the $window window are not in the netlist"
  }

  with_output_to_variable groups {report_power -format json -digits 8}
  set handle [open $out/${window}_groups.json w]
  puts $handle $groups
  close $handle

  with_output_to_variable instances {report_power -instances $cells -format json -digits 8}
  set handle [open $out/${window}_instances.json w]
  puts $handle $instances
  close $handle

  set handle [open $out/${window}_window.txt w]
  puts $handle "$window $window_ns"
  close $handle
  puts "power breakdown: $window window $window_ns ns written"
}
