# ----------------------------------------------------------------------------
# hold_flat_alone.tcl
# Partition hold endpoints, alone or flat
# ----------------------------------------------------------------------------

set kind        $::env(HOLD_KIND)
set corner      $::env(HOLD_CORNER)
set output_file $::env(HOLD_OUT)
set slack_limit 30

set needed {HOLD_PARTITION_NETLIST HOLD_PARTITION_SPEF HOLD_SDC}
if {$kind eq "flat"} {
  lappend needed HOLD_TOP_NETLIST HOLD_TOP_SPEF
} elseif {$kind ne "alone"} {
  error "hold endpoints: unknown kind $kind"
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "hold endpoints: $name cannot be read"
  }
}

set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram7_256x32.lib

read_verilog $::env(HOLD_PARTITION_NETLIST)
if {$kind eq "flat"} {
  read_verilog $::env(HOLD_TOP_NETLIST)
  link_design vector_engine
  read_spef $::env(HOLD_TOP_SPEF)
  foreach cell [get_cells -filter "ref_name == lane_pair" *] {
    read_spef -path [get_full_name $cell] $::env(HOLD_PARTITION_SPEF)
  }
} else {
  link_design lane_pair
  read_spef $::env(HOLD_PARTITION_SPEF)
}

# Every endpoint within the limit, in each mode
set handle [open $output_file w]
foreach mode {func bist shift} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack_limit] {
    puts $handle "$mode [get_full_name [$path pin]] [get_property $path slack]"
  }
}
close $handle
