# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of the partition's flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir .. scan swap_flops.tcl]
open_stage $build/2_power_grid.odb

swap_scan_flops $scan_twin_rule $scan_enable
global_connect
check_supplies

save_stage 3_scan_swap
