# ----------------------------------------------------------------------------
# setup_flat_alone.tcl
# Partition setup endpoints, alone or flat
# ----------------------------------------------------------------------------

set kind        $::env(SETUP_KIND)
set output_file $::env(SETUP_OUT)
set mode        func

set needed {SETUP_PARTITION_NETLIST SETUP_PARTITION_SPEF SETUP_SDC}
if {$kind eq "flat"} {
  lappend needed SETUP_TOP_NETLIST SETUP_TOP_SPEF
} elseif {$kind ne "alone"} {
  error "setup endpoints: unknown kind $kind"
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "setup endpoints: $name cannot be read"
  }
}

source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries SS
if {$kind eq "flat"} {
  set instances [link_flat_design $::env(SETUP_TOP_NETLIST) $::env(SETUP_TOP_SPEF) \
    $::env(SETUP_PARTITION_NETLIST) $::env(SETUP_PARTITION_SPEF)]
} else {
  read_verilog $::env(SETUP_PARTITION_NETLIST)
  link_design lane_pair
  source_timing_hooks
  read_spef $::env(SETUP_PARTITION_SPEF)
  set instances {""}
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register to register, within one instance
# ----------------------------------------------------------------------------

# The top ties each instance's ctl_part_id, and flat timing propagates those constants. A
# gate with a part number bit at one input then passes one edge flat where the partition
# alone times both, which read up to 8.7 ps apart. The partition is timed alone once for
# each part number, with the number as case analysis, and each flat instance is matched to
# the number that its tie cells give.
set part_bits 3

proc tied_part_id {instance} {
  set id 0
  for {set bit 0} {$bit < $::part_bits} {incr bit} {
    set net [get_nets -of_objects [get_pins "$instance/ctl_part_id\[$bit\]"]]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_property [get_cells -of_objects $drivers] ref_name]
    if {[llength $drivers] != 1 || ![regexp {^TIE(HI|LO)} $cell -> level]} {
      error "setup endpoints: $instance/ctl_part_id\[$bit\] is not driven by one tie cell"
    }
    if {$level eq "HI"} { incr id [expr {1 << $bit}] }
  }
  return $id
}

proc instance_pins {pins instance} {
  if {$instance eq ""} { return $pins }
  set inside {}
  foreach pin $pins {
    if {[string match $instance/* [get_full_name $pin]]} { lappend inside $pin }
  }
  return $inside
}

if {$kind eq "flat"} {
  set passes [lmap instance $instances {list $instance [tied_part_id $instance]}]
} else {
  set passes {}
  for {set id 0} {$id < (1 << $part_bits)} {incr id} {
    lappend passes [list "" $id]
  }
}

set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set handle [open $output_file w]
foreach pass $passes {
  lassign $pass instance id
  if {$instance eq ""} {
    for {set bit 0} {$bit < $part_bits} {incr bit} {
      set_case_analysis [expr {($id >> $bit) & 1}] [get_ports "ctl_part_id\[$bit\]"]
    }
  }
  set starts [instance_pins $clock_pins $instance]
  set ends   [instance_pins $data_pins $instance]
  set count 0
  foreach path [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    puts $handle [format "%s %d %s %s %s" $mode $id [get_full_name [$path pin]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    incr count
  }
  set name [expr {$instance eq "" ? "lane_pair alone" : $instance}]
  if {$count == 0} {
    error "setup endpoints: no register-to-register path in $name, part $id"
  }
  puts "setup endpoints: $count in $name, part $id"
}
close $handle
