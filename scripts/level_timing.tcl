# ----------------------------------------------------------------------------
# level_timing.tcl
# Hold chains and SLVT cell slack of one level
# ----------------------------------------------------------------------------

set level $::env(TIMING_LEVEL)
set out   $::env(TIMING_OUT)
foreach name {TIMING_DB TIMING_SPEF} {
  if {![file readable $::env($name)]} {
    error "level timing: $name $::env($name) cannot be read"
  }
}
file mkdir $out

# The level's own sessions of its layout stages, so that every mode, corner and port
# budget is the one that its repair saw
source flow/$level/corners.tcl
open_corners $::env(TIMING_DB) 1
source scripts/flat_design.tcl
source_timing_hooks
read_spef $::env(TIMING_SPEF)
constrain_built_tree
report_worst_slack -max
report_worst_slack -min

# The partition times its modes side by side, the top one mode in each session
if {[info exists timing_modes]} {
  set hold_scenes [lmap mode $timing_modes { list $mode ${mode}_$hold_corner }]
} else {
  set hold_scenes [list [list $::SIGNOFF_MODE $hold_corner]]
}

# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold*, and the post-route stage its scan input delay cells
# eco_scan_delay_*. A chain starts at a buffer whose input no such cell drives.
set hold_patterns {hold* eco_scan_delay_*}

proc is_hold_cell {name} {
  foreach pattern $::hold_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

if {$::env(TIMING_HOLD)} {
  set holds [get_cells -quiet $hold_patterns]
  set heads {}
  foreach cell $holds {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -quiet -of_objects $input]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [is_hold_cell [get_full_name [get_property $drivers instance]]]} continue
    lappend heads $cell
  }

  set handle [open $out/hold_paths.txt w]
  puts $handle "holds [llength $holds] heads [llength $heads]"
  foreach head $heads {
    set output [get_pins -of_objects $head -filter "direction == output"]
    foreach entry $hold_scenes {
      lassign $entry mode scene
      set paths [find_timing_paths -path_delay min -through $output -scenes $scene]
      if {[llength $paths] == 0} {
        puts $handle "path [get_full_name $head] $mode none"
        continue
      }
      set path [lindex $paths 0]
      set endpoint [get_property $path endpoint]
      puts $handle [format "path %s %s %.3f %s %s" [get_full_name $head] $mode [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[is_hold_cell [get_full_name [get_property $pin instance]]]} {
          puts $handle [format "point %s %.3f" [get_full_name $pin] [get_property $point arrival]]
        }
      }
    }
  }
  close $handle
  puts "level timing: [llength $heads] hold chains of [llength $holds] cells"
}

# ----------------------------------------------------------------------------
# SLVT cells
# ----------------------------------------------------------------------------

# Drivers of clock nets, clock gates included
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set clock_cells [get_full_name [get_property $pin instance]] 1
  }
}

# Slack is the worst over every scene of the session, setup at FF included, so it is
# never above the slack at SS
set handle [open $out/slvt_cells.txt w]
set found 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_SL $master] || [string match FILLER* $master]} continue
  incr found
  set clock [dict exists $clock_cells [get_full_name $cell]]
  set lines {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set load -
    if {$direction eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} { set load [format %.4f [get_property $net capacitance]] }
    }
    lappend lines [format "pin %s %s %s %s %s %s" [get_property $pin lib_pin_name] $direction \
      [get_property $pin slack_max] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $load]
  }
  puts $handle "cell [get_full_name $cell] $master $clock"
  puts $handle [join $lines \n]
}
close $handle
puts "level timing: $found SLVT cells"
