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

source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner
if {$kind eq "flat"} {
  link_flat_design $::env(HOLD_TOP_NETLIST) $::env(HOLD_TOP_SPEF) $::env(HOLD_PARTITION_NETLIST) \
    $::env(HOLD_PARTITION_SPEF)
} else {
  read_verilog $::env(HOLD_PARTITION_NETLIST)
  link_design lane_pair
  source_timing_hooks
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
