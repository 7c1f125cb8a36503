# ----------------------------------------------------------------------------
# resolved_sdc.tcl
# Partition constraints of one mode and corner, resolved
# ----------------------------------------------------------------------------

foreach name {LP_CORNER RESOLVED_MODE RESOLVED_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "resolved constraints: $name is not set"
  }
}

source [file join [file dirname [info script]] ../flow/lane_pair/load.tcl]

# The constraints set a variable named mode when read, so the mode has a name of its own
set resolved_mode $::env(RESOLVED_MODE)
set resolved      $::env(RESOLVED_SDC)
set final         $build/final

if {$resolved_mode ni {func bist shift capture}} {
  error "resolved constraints: unknown mode $resolved_mode"
}
if {$corner ni {SS TT FF}} {
  error "resolved constraints: unknown corner $corner"
}
set ::SIGNOFF_MODE [expr {$resolved_mode eq "capture" ? "shift" : $resolved_mode}]

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The session reads the constraints as the view session does, so that the reference
# register is picked on the same clock arrivals, and the drivers are put back at the end
set source [open $sdc]
set lines {}
set drivers {}
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" [string trimleft $line]]} {
    lappend drivers [string trimleft $line]
  } else {
    lappend lines $line
  }
}
close $source
if {[llength $drivers] == 0} {
  error "resolved constraints: $sdc sets no port driver"
}
file mkdir [file dirname $resolved]
set sdc [file rootname $resolved]_view.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

# ----------------------------------------------------------------------------
# Routed partition at one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
open_stage $final/$design.odb
source [file join [file dirname [info script]] flat_design.tcl]
source_timing_hooks
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

# A second corner would move the mean arrival, and with it the reference register
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
  error "resolved constraints: [llength $scenes] corners loaded, expected $corner alone"
}

# Port budgets count from the register nearest the mean, picked with the wires known
read_sdc $sdc
if {$resolved_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

file delete $resolved
write_sdc -digits 3 $resolved
set handle [open $resolved a]
puts $handle "\n# Port drivers, left out while the constraints were resolved"
puts $handle [join $drivers \n]
close $handle
puts "resolved constraints: $resolved_mode at $corner written to $resolved"
