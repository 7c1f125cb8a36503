# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells in the gaps of the spine rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/11_eco.odb 1

# Fillers carry only the rails, so they are safe beside routed wires
filler_placement $filler_cells
global_connect
check_placement -verbose

save_routed_stage 12_fill
