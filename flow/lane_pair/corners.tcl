# ----------------------------------------------------------------------------
# corners.tcl
# Opens the partition at the slow and fast corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Standard cell Liberty files of one corner
proc corner_libraries {name} {
  global platform register_bank survivor_store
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

# As open_stage, with every mode timed at the slow and fast corners in one session, so
# that hold repair sees the BIST and shift paths too. Behind a built tree the port budgets
# count from the mean register arrival, so the flag must be set before the constraints
# are read.
proc open_corners {input {tree_built 0}} {
  global platform flavors register_bank survivor_store layout_dont_use design sdc timing_corners timing_modes clock_wire_layer

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$register_bank.lef
  read_lef $platform/lef/$survivor_store.lef

  # The macros' one typical view serves every corner. The timer refuses a library name
  # twice, so each corner reads a run-time copy under a name of its own.
  set nldm $platform/lib/NLDM
  file mkdir $::build/kit
  foreach name $timing_corners {
    set libraries($name) [corner_libraries $name]
    foreach macro [list $register_bank $survivor_store] {
      set copy $::build/kit/${macro}_$name.lib
      set source [open $nldm/$macro.lib]
      set text [read $source]
      close $source
      set target [open $copy w]
      puts -nonewline $target [regsub "^library\\($macro\\)" $text "library(${macro}_$name)"]
      close $target
      lappend libraries($name) $copy
    }
    foreach file $libraries($name) {
      read_liberty $file
    }
  }

  read_db $input

  set ::clock_tree_built $tree_built
  foreach mode $timing_modes {
    set_mode $mode
    foreach name $timing_corners {
      define_scene ${mode}_$name -mode $mode -liberty $libraries($name)
    }
    read_mode_constraints $mode
  }
  set_mode [lindex $timing_modes 0]

  source $platform/setRC.tcl
  set_dont_use $layout_dont_use

  # The platform's clock wire value is an average of thin layers; the tree runs on M5
  set_wire_rc -clock -layer $clock_wire_layer
}

# Reads the constraints of one mode; fails on a constraint that matches nothing
proc read_mode_constraints {mode} {
  global sdc
  set ::SIGNOFF_MODE $mode
  utl::redirectStringBegin
  read_sdc -mode $mode $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched > 0} {
    error "$sdc: $unmatched constraints match nothing in mode $mode"
  }
  if {$::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Reads the constraints again once the tree stands. The port budgets count from the
# register nearest the mean arrival, which is picked when the constraints are read, so
# this must follow every new estimate or extraction of the wires.
proc constrain_built_tree {} {
  global timing_modes
  set ::clock_tree_built 1
  foreach mode $timing_modes {
    read_mode_constraints $mode
  }
  set_mode [lindex $timing_modes 0]
}

# Worst setup and hold of every scene, then the worst paths
proc report_corners {} {
  global timing_modes timing_corners setup_corner hold_corner
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach mode $timing_modes {
    report_checks -path_delay max -scenes ${mode}_$setup_corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes ${mode}_$hold_corner -group_path_count 5 -format end
  }
}
