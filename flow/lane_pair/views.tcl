# ----------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the routed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set views $::env(LP_VIEWS)
set final $build/final
file mkdir $views

# A hand-off view is written for one mode, and capture is shift with scan_en low. The
# layout's own views, without a mode, take the functional constraints.
set view_mode [expr {[info exists ::env(LP_VIEW_MODE)] ? $::env(LP_VIEW_MODE) : ""}]
if {$view_mode ne ""} {
  if {$view_mode ni {func bist shift capture}} {
    error "views: unknown mode $view_mode"
  }
  set ::SIGNOFF_MODE [expr {$view_mode eq "capture" ? "shift" : $view_mode}]
  set view_name ${design}_${view_mode}_$corner
} else {
  set view_name ${design}_$corner
}

# The views are written without the port driving cells, so that the top's own
# drivers are not counted twice in every arc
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
set sdc $views/${view_name}.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

# One corner per session; with several loaded, every view takes the slow clock to output
set ::clock_tree_built 1
open_stage $final/$design.odb
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

# Port budgets count from the register nearest the mean, picked with the wires known
read_sdc $sdc
if {$view_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source_timing_hooks

write_timing_model -library_name $view_name $views/$view_name.lib

# Layers that the partition uses are closed whole, so the top routes over it on M7 alone
if {$corner eq $setup_corner && $view_mode in {"" func}} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The mode's constraints as the timer resolved them, with the port drivers put back
if {$corner eq $setup_corner && $view_mode ne ""} {
  set resolved $views/${design}_$view_mode.sdc
  write_sdc -digits 3 $resolved
  set handle [open $resolved a]
  puts $handle "\n# Port drivers, left out of the timing views"
  puts $handle [join $drivers \n]
  close $handle
}

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

# The timing model writes some port checks below the timer's own, which made the top
# read the exchange up to 19 ps better than flat timing, so every view is raised to it
source [file join [file dirname [info script]] ../../scripts/view_port_arcs.tcl]
hold_view_to_timer $views/$view_name.lib

# Each output's late arcs take its own wire into the drive resistance and its early arcs
# leave the wire out, which bounds the top's net behind the pin from both sides
source [file join [file dirname [info script]] ../../scripts/view_output_drive.tcl]
state_output_drive $views/$view_name.lib $final/$design.spef
