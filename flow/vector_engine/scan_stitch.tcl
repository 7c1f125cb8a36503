# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched along the global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir .. scan stitch_chains.tcl]
open_stage $build/4_global_place.odb

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Ports 0 to 95 belong to the partitions' own chains. The top's chains follow
# them, and the last takes the ring_clk flops, so no chain crosses the two clocks.
set scan_max_length  500
set first_stage      *meta_q*
set partition_chains 96
set port_count       0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr port_count
  }
}
set ring_chain      [expr {$port_count - 1}]
set core_chains     {}
for {set index $partition_chains} {$index < $ring_chain} {incr index} {
  lappend core_chains $index
}
set ring_chains     [list $ring_chain]
set top_chains      [concat $core_chains $ring_chains]

set chains [stitch_scan_chains {^SDFHx} scan_in scan_out $scan_max_length $first_stage \
  -groups [dict create clk $core_chains ring_clk $ring_chains]]
if {$chains != [llength $top_chains]} {
  error "scan stitch: $chains chains on the ports, [llength $top_chains] expected"
}

# ----------------------------------------------------------------------------
# Chain list and netlist
# ----------------------------------------------------------------------------

write_scan_chains $build/5_scan_stitch.chains scan_in scan_out $scan_max_length $top_chains

save_stage 5_scan_stitch
write_verilog $build/5_scan_stitch.v
