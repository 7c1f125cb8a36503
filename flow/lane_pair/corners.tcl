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

# As open_stage, with setup timed at SS and hold at FF in one session. Behind a built tree the port budgets count
# from the mean register arrival, so the flag must be set before the constraints are read.
proc open_corners {input {tree_built 0}} {
  global platform flavors register_bank survivor_store layout_dont_use design sdc timing_corners clock_wire_layer

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$register_bank.lef
  read_lef $platform/lef/$survivor_store.lef

  define_corners {*}$timing_corners
  foreach name $timing_corners {
    foreach file [corner_libraries $name] {
      read_liberty -corner $name $file
    }
  }

  # The macros' one typical view serves every corner. The timer refuses a library name
  # twice, so each corner reads a run-time copy under a name of its own.
  set nldm $platform/lib/NLDM
  file mkdir $::build/kit
  foreach name $timing_corners {
    foreach macro [list $register_bank $survivor_store] {
      set copy $::build/kit/${macro}_$name.lib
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
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched > 0} {
    error "$sdc: $unmatched constraints match nothing"
  }

  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_dont_use $layout_dont_use

  # The platform's clock wire value is an average of thin layers; the tree runs on M5
  set_wire_rc -clock -layer $clock_wire_layer
}

# Reads the constraints again once the tree stands, so that port budgets count from
# the mean register arrival
proc constrain_built_tree {} {
  global sdc
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $sdc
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
