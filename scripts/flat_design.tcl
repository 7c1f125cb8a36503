# ----------------------------------------------------------------------------
# flat_design.tcl
# Both levels linked flat at one corner
# ----------------------------------------------------------------------------

# Standard cells of the corner and the macros' one typical view
proc read_corner_libraries {corner} {
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
  }
  read_liberty $nldm/fakeregfile_64x64.lib
  read_liberty $nldm/fakeram7_256x32.lib
}

# Settings of the timer's own, kept with the tools. The variable must be set, and may be
# empty for a timer that needs none, so that no session takes the timer's defaults unseen.
proc source_timing_hooks {} {
  if {![info exists ::env(TIMING_HOOKS)]} {
    error "timing session: TIMING_HOOKS is not set"
  }
  if {$::env(TIMING_HOOKS) ne ""} {
    uplevel #0 [list source $::env(TIMING_HOOKS)]
  }
}

# The top with its eight partitions and every instance's parasitics; returns the instances
proc link_flat_design {top_netlist top_spef partition_netlist partition_spef} {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design vector_engine
  source_timing_hooks
  set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lane_pair" *] {get_full_name $cell}]]
  if {[llength $instances] != 8} {
    error "flat design: [llength $instances] instances of lane_pair, expected 8"
  }
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
  return $instances
}
