# ----------------------------------------------------------------------------
# load.tcl
# Opens the partition for one layout stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build   $::env(LP_BUILD)
set sdc     $::env(LP_SDC)
set corner  [expr {[info exists ::env(LP_CORNER)] ? $::env(LP_CORNER) : "SS"}]
if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}

# Reads kit views, the design and its constraints; fails on a constraint that matches nothing
proc open_stage {input} {
  global platform flavors register_bank survivor_store layout_dont_use design sdc corner

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$register_bank.lef
  read_lef $platform/lef/$survivor_store.lef

  # The macros have a typical view only, which stands in at every corner
  set nldm $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $nldm/$register_bank.lib
  read_liberty $nldm/$survivor_store.lib

  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $design
  } else {
    read_db $input
  }

  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched > 0} {
    error "$sdc: $unmatched constraints match nothing"
  }

  source $platform/setRC.tcl
  set_dont_use $layout_dont_use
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

# Fails on an unconstrained endpoint. With -unstitched, scan inputs that have no net yet
# are allowed, since the chains are stitched after global placement.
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
  if {$count > $unstitched} {
    puts -nonewline $report
    error "endpoints: [expr {$count - $unstitched}] are unconstrained"
  }
}

# Fails on a supply pin of any instance that reaches neither VDD nor VSS
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "supplies: $open_pins supply pins are unconnected"
  }
}

# Saves the stage as a database, DEF and netlist
proc save_stage {name} {
  global build
  write_db      $build/$name.odb
  write_def     $build/$name.def
  write_verilog $build/$name.v
}
