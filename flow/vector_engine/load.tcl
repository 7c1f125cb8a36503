# ----------------------------------------------------------------------------
# load.tcl
# Opens the top for one layout stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build $::env(VE_BUILD)
set views $build/views
set sdc   $::env(VE_SDC)
if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}

# Kit cells and macros at the slow corner
proc read_kit {} {
  global platform flavors kit_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $platform/lef/$macro.lef
  }

  set nldm $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $kit_macros {
    read_liberty $nldm/$macro.lib
  }
}

# Reads an SDC and fails on a constraint that matches nothing
proc read_checked_sdc {file} {
  utl::redirectStringBegin
  read_sdc $file
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched > 0} {
    error "$file: $unmatched constraints match nothing"
  }
}

# Kit views, the partition's abstract and its timing view of this mode, the design and its constraints
proc open_stage {input} {
  global design sdc views partition layout_dont_use platform signal_wire_layers

  read_kit
  read_lef $views/$partition.lef
  read_liberty $views/${partition}_$::SIGNOFF_MODE.lib

  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $design
  } else {
    read_db $input
  }

  read_checked_sdc $sdc
  source $platform/setRC.tcl
  set_wire_rc -signal -layers $signal_wire_layers
  set_dont_use $layout_dont_use
  source_layout_hooks
}

# Settings of the layout tool's own, kept with the tools
proc source_layout_hooks {} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
}

# Settings of the timer's own, kept with the tools, for sessions that write views. The
# variable must be set, and may be empty for a timer that needs none.
proc source_timing_hooks {} {
  if {![info exists ::env(TIMING_HOOKS)]} {
    error "layout stage: TIMING_HOOKS is not set"
  }
  if {$::env(TIMING_HOOKS) ne ""} {
    uplevel #0 [list source $::env(TIMING_HOOKS)]
  }
}

# The eight partitions, found by name, as a dict of index to instance
proc partition_instances {} {
  global partition partition_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $partition_pattern [$inst getName] -> index]} {
      if {[[$inst getMaster] getName] ne $partition} {
        error "[$inst getName] is a [[$inst getMaster] getName], not a $partition"
      }
      dict set found $index $inst
    }
  }
  if {[dict size $found] == 0} {
    error "no instance matches $partition_pattern"
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# Fails on an unconstrained endpoint. An endpoint that check_setup lists but that a
# set_max_delay bounds (the reset synchronizers' first stages) counts as constrained.
# With -unstitched, scan inputs that have no net yet are allowed, since the chains are
# stitched after global placement.
proc check_endpoints {args} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [utl::redirectStringEnd]
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} return

  set unstitched 0
  if {"-unstitched" in $args} {
    foreach inst [[ord::get_db_block] getInsts] {
      set scan_input [$inst findITerm SI]
      if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} { incr unstitched }
    }
    puts "endpoints: $unstitched scan inputs are not stitched yet"
  }

  set scan_inputs 0
  set open {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    if {[string match */SI $name]} {
      incr scan_inputs
      continue
    }
    set pin [get_pins -quiet $name]
    set bound ""
    if {[llength $pin] == 1} {
      utl::redirectStringBegin
      report_checks -to $pin -path_delay max
      set bound [utl::redirectStringEnd]
    }
    if {[regexp {max_delay} $bound]} {
      puts "endpoints: $name is bounded by a path delay"
    } else {
      lappend open $name
    }
  }
  if {$scan_inputs > $unstitched || [llength $open] > 0} {
    puts -nonewline $report
    error "endpoints: [expr {max(0, $scan_inputs - $unstitched) + [llength $open]}] of $count are unconstrained"
  }
}

# Saves the stage as a database and as DEF
proc save_stage {name} {
  global build
  write_db  $build/$name.odb
  write_def $build/$name.def
}
