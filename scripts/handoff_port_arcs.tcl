# ----------------------------------------------------------------------------
# handoff_port_arcs.tcl
# Arrivals past the partition's outputs in the top
# ----------------------------------------------------------------------------

# A view drives the top's net from its pin, with the partition's own output wire folded
# into its arc, where the flat design drives that wire and the top's as one net. On long
# exchange nets the view's far-end slew then comes out low, and the first top cell switches
# up to 6 ps early. Each net that a partition output drives is timed here, flat or with the
# model, so that the hand-off view's output arcs can be held to the flat design.

set kind        $::env(PORT_ARCS_KIND)
set timing_mode $::env(PORT_ARCS_MODE)
set corner      $::env(PORT_ARCS_CORNER)
set output_file $::env(PORT_ARCS_OUT)

set top             vector_engine
set partition       lane_pair
set partition_count 8

if {$kind ni {flat view}} {
  error "port arcs: unknown kind $kind"
}
if {$timing_mode ni {func bist shift capture}} {
  error "port arcs: unknown mode $timing_mode"
}
if {$corner ni {SS TT FF}} {
  error "port arcs: unknown corner $corner"
}

set needed {PORT_ARCS_SDC PORT_ARCS_TOP_NETLIST PORT_ARCS_TOP_SPEF}
if {$kind eq "flat"} {
  lappend needed PORT_ARCS_PARTITION_NETLIST PORT_ARCS_PARTITION_SPEF
} else {
  lappend needed PORT_ARCS_PARTITION_LIB
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "port arcs: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] cannot be read"
  }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The macros have a typical view only, which serves every corner with the SDC's 10% derate
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

if {$kind eq "view"} {
  read_liberty $::env(PORT_ARCS_PARTITION_LIB)
} else {
  read_verilog $::env(PORT_ARCS_PARTITION_NETLIST)
}
read_verilog $::env(PORT_ARCS_TOP_NETLIST)
link_design $top

set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] != $partition_count} {
  error "port arcs: [llength $instances] instances of $partition, expected $partition_count"
}
read_spef $::env(PORT_ARCS_TOP_SPEF)
if {$kind eq "flat"} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(PORT_ARCS_PARTITION_SPEF)
  }
}

set ::SIGNOFF_MODE [expr {$timing_mode eq "capture" ? "shift" : $timing_mode}]
set ::clock_tree_built 1
read_sdc $::env(PORT_ARCS_SDC)
if {$timing_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Each load of a partition output's net is timed through that output, late and early,
# for each edge at the output. A top cell is read at its output, so that the slew of the
# top's wire is counted in. A load on another partition is read at its pin with the view,
# and at the first cell inside that partition flat, where the pin itself is no timing point.
proc load_arrival {output_pin driver load side edge} {
  set load_name [get_full_name $load]
  set paths [find_timing_paths -path_delay $side -${edge}_through $output_pin -through $load \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return "" }
  set points [[lindex $paths 0] points]
  set names [lmap point $points {get_full_name [$point pin]}]

  set index [lsearch -exact $names $load_name]
  if {$index >= 0} {
    if {[get_property [get_cells -of_objects $load] ref_name] eq "lane_pair"} {
      set at $index
    } elseif {$index + 1 < [llength $points]} {
      set at [expr {$index + 1}]
    } else {
      set at $index
    }
  } else {
    # Flat, where neither partition pin is a timing point: the cell after the output's driver
    set index [lsearch -exact $names $driver]
    set receiver "[lindex [split $load_name /] 0]/"
    if {$index < 0 || $index + 1 >= [llength $names] || ![string match $receiver* [lindex $names $index+1]]} {
      return ""
    }
    set at [expr {$index + 1}]
  }
  return [list [lindex $names $at] [sta::time_sta_ui [[lindex $points $at] arrival]]]
}

# The cell pin that drives an output. In the routed netlist every output port is driven
# by a buffer on the net of the port's own name.
proc output_driver {output_pin} {
  global kind
  set name [get_full_name $output_pin]
  if {$kind eq "view"} { return $name }
  set inner [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $inner -filter "direction == output"] {
    if {[get_full_name $pin] ne $name} { lappend drivers [get_full_name $pin] }
  }
  if {[llength $drivers] != 1} {
    error "port arcs: $name has [llength $drivers] drivers inside the partition"
  }
  return [lindex $drivers 0]
}

set lines {}
lappend lines "kind $kind"
lappend lines "mode $timing_mode"
lappend lines "corner $corner"

set timed 0
set untimed 0
foreach instance $instances {
  foreach output_pin [get_pins -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output_pin]
    if {$net eq ""} continue
    set driver [output_driver $output_pin]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach edge {rise fall} {
        foreach side {max min} arrival_side {late early} {
          set found [load_arrival $output_pin $driver $load $side $edge]
          if {$found eq ""} {
            incr untimed
            continue
          }
          lassign $found point arrival
          lappend lines [format "arrival %s %s %s %s %s %.3f" [get_full_name $output_pin] $edge $arrival_side \
            [get_full_name $load] $point $arrival]
          incr timed
        }
      }
    }
  }
}
if {$timed == 0} {
  error "port arcs: no load of a $partition output could be timed"
}
lappend lines "untimed $untimed"

file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
puts "port arcs: $timed arrivals past the outputs of $partition, $untimed loads without a timed path"
