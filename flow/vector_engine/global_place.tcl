# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement in the spine
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/3_scan_swap.odb

global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $place_kept_repairs
estimate_parasitics -placement

check_endpoints -unstitched
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

save_stage 4_global_place
