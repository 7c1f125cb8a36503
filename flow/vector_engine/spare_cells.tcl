# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups over the globally placed spine
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir .. spares spare_cells.tcl]
open_stage $build/5_scan_stitch.odb

insert_spare_cells $clock_port $tap_cell

global_connect
check_endpoints

save_stage 5_spare_cells
