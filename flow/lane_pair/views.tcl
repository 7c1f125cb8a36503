# ----------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the routed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set views $::env(LP_VIEWS)
set final $build/final
file mkdir $views

# The views are written without the port driving cells, so that the top's own
# drivers are not counted twice in every arc
set source [open $sdc]
set lines {}
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    lappend lines $line
  }
}
close $source
set sdc $views/${design}_$corner.sdc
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
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Layers that the partition uses are closed whole, so the top routes over it on M7 alone
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
