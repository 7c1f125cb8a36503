# ----------------------------------------------------------------------------
# partition_views.tcl
# Abstract and timing view of the placed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
file mkdir $views

read_kit
read_db $::env(LP_DB)

# The view is written without the port driving cells, so that the top's own
# drivers are not counted twice in every arc
set source [open $::env(LP_SDC)]
set lines {}
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    lappend lines $line
  }
}
close $source
set view_sdc $views/${partition}_$::SIGNOFF_MODE.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

read_checked_sdc $view_sdc
source_timing_hooks
source $platform/setRC.tcl
estimate_parasitics -placement

# One session per mode, with the slow corner alone loaded
write_timing_model -library_name ${partition}_$::SIGNOFF_MODE $views/${partition}_$::SIGNOFF_MODE.lib

# Layers that the partition uses are closed whole, so the top routes over it on M7 alone
if {$::SIGNOFF_MODE eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
}
