# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched along the global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir .. scan stitch_chains.tcl]
open_stage $build/4_global_place.odb

set chains [stitch_scan_chains {^SDFHx} $scan_in_port $scan_out_port $scan_max_length $first_stage]
if {$chains != $scan_chains} {
  error "scan stitch: $chains chains on the ports, $scan_chains expected"
}

save_stage 5_scan_stitch
