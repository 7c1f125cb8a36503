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

# Chain list for the scan shift simulation
set chain_indexes {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend chain_indexes $index
}
write_scan_chains $build/5_scan_stitch.chains $scan_in_port $scan_out_port $scan_max_length $chain_indexes

save_stage 5_scan_stitch
