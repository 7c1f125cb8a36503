# ----------------------------------------------------------------------------
# corners.tcl
# Opens the top at the slow and fast corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set partition_views $::env(LP_VIEWS)

# Standard cell Liberty files of one corner
proc corner_libraries {name} {
  global platform
  set nldm $platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${name}_nldm_2[12]*.lib.gz]] 0]
    }
    lappend files [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_${name}_nldm_*.lib] 0]
  }
  return $files
}

# As open_stage, with setup timed at SS and hold at FF in one session, and the partition by
# its routed view of each corner. Behind a built tree the port budgets count from the mean
# register arrival, so the flag must be set before the constraints are read.
proc open_corners {input {tree_built 0}} {
  global platform flavors kit_macros partition partition_views layout_dont_use sdc \
         timing_corners clock_wire_layer signal_wire_layers build

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $partition_views/$partition.lef

  define_corners {*}$timing_corners
  foreach name $timing_corners {
    foreach file [corner_libraries $name] {
      read_liberty -corner $name $file
    }
    read_liberty -corner $name $partition_views/${partition}_$name.lib
  }

  # The constraints derate the macros by name, so their one typical view is read at each
  # corner. The timer refuses a library name twice, so each corner reads a copy of its own.
  set nldm $platform/lib/NLDM
  file mkdir $build/kit
  foreach name $timing_corners {
    foreach macro $kit_macros {
      set copy $build/kit/${macro}_$name.lib
      set source [open $nldm/$macro.lib]
      set text [read $source]
      close $source
      set target [open $copy w]
      puts -nonewline $target [regsub "^library\\($macro\\)" $text "library(${macro}_$name)"]
      close $target
      read_liberty -corner $name $copy
    }
  }

  read_db $input

  set ::clock_tree_built $tree_built
  read_checked_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_wire_rc -signal -layers $signal_wire_layers
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $layout_dont_use
  source_layout_hooks
}

# Reads the constraints again once the tree stands, so that port budgets count from
# the mean register arrival
proc constrain_built_tree {} {
  global sdc
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $sdc
}

# Setup repair sizes cells for slack and area on paths that met as well, which speeds up
# short paths and costs hold buffers, so it runs only where a path misses the margin
proc repair_setup_below {margin} {
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$worst >= $margin} {
    puts [format "repair: worst setup slack %.1f ps meets the margin of %s ps, no setup repair" $worst $margin]
    return
  }
  repair_timing -setup -setup_margin $margin
}

# Setup at SS and hold at FF
proc report_corners {} {
  global setup_corner hold_corner
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $hold_corner -group_path_count 5 -format end
}

# Shortest and longest rising delay of the partition's own tree at sharp clock edges,
# from its view of one corner
proc partition_tree_delay {corner} {
  global partition_views partition
  set source [open $partition_views/${partition}_$corner.lib]
  set text [read $source]
  close $source
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> numbers]} {
      error "clock tree: the $corner view of $partition gives no ${kind}_clock_tree_path"
    }
    set values [lmap value [lrange [split $numbers ,] 0 2] { string trim $value }]
    lappend found [expr "([join $values +]) / double([llength $values])"]
  }
  return $found
}

# Arrivals at the register clock pins of the top and, for each partition, at its clock
# pin plus its own tree
proc clock_insertion {corner} {
  global partition clock_insertion_limit clock_skew_limit
  lassign [partition_tree_delay $corner] inner_min inner_max

  set top_min 1e9
  set top_max -1e9
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] eq $partition} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set top_min [expr {min($top_min, $arrival)}]
    set top_max [expr {max($top_max, $arrival)}]
    incr count
  }

  set pin_min 1e9
  set pin_max -1e9
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    set pin_min [expr {min($pin_min, $arrival)}]
    set pin_max [expr {max($pin_max, $arrival)}]
  }

  set least [expr {min($top_min, $pin_min + $inner_min)}]
  set most  [expr {max($top_max, $pin_max + $inner_max)}]
  puts [format "clock tree: %s, %d top registers at %.1f to %.1f ps" $corner $count $top_min $top_max]
  puts [format "clock tree: %s, partition clock pins at %.1f to %.1f ps, their own trees %.1f to %.1f ps" \
    $corner $pin_min $pin_max $inner_min $inner_max]
  puts [format "clock tree: %s, insertion %.1f ps (limit %d), skew across both levels %.1f ps (limit %d)" \
    $corner $most $clock_insertion_limit [expr {$most - $least}] $clock_skew_limit]
}

# Saves a stage as a database, DEF and netlist
proc save_routed_stage {name} {
  global build
  write_db      $build/$name.odb
  write_def     $build/$name.def
  write_verilog $build/$name.v
}
