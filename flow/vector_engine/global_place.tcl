# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement in the spine
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/2_power_grid.odb

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

check_endpoints
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

save_stage 3_global_place
