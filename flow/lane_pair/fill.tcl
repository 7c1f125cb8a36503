# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells in the gaps of the rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/11_eco.odb

# Fillers carry only the rails, so they are safe beside routed wires.
# Each threshold voltage has fillers of its own, and every flavor is offered.
filler_placement $filler_cells
global_connect

check_supplies
check_placement -verbose

save_stage 12_fill
