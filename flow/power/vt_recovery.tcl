# ----------------------------------------------------------------------------
# vt_recovery.tcl
# Leakage recovery by threshold swap on a routed block
# ----------------------------------------------------------------------------

# Sourced by a level's repair stage with every mode and both corners loaded and the
# extracted wires read. The flavors share their layouts, so a swap needs no routing.

# Slowest first: a cell goes to the first flavor that keeps its paths above the margin
set vt_slower {SL {R L} L {R}}

# Cells that may change flavor: logic, flip-flops and the port buffers that placement keeps
# from repair, but no clock cell, latch, spare, tie or fixed cell. A flip-flop's own clock
# pin does not make it a clock cell.
proc vt_candidates {flavor} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$flavor $master]} continue
    if {[$inst isFixed] || ([$inst isDoNotTouch] && ![string match BUF* $master])} continue
    if {[regexp {^(ICG|DHL|DLL|TIE|FILLER|TAP|DECAP)} $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    set register [regexp {^(DFF|SDF)} $master]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$register && [[$iterm getMTerm] getName] eq "CLK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
        set clocked 1
        break
      }
    }
    if {!$clocked} { lappend found $inst }
  }
  return $found
}

# Worst slack of one side over every scene, in ps: through a cell's outputs, and at a
# flip-flop's data inputs, whose setup and hold times change with the flavor
proc vt_slack {inst side} {
  set register [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$side eq "min"} continue
    } elseif {!$register || ![$iterm isInputSignal] || $name eq "CLK"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Master of one cell; a cell kept from repair is released for the swap alone
proc vt_swap {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch $kept
}

# Swaps every candidate whose paths keep the setup margin, and whose data inputs keep the
# hold margin, most setup slack first, and returns the count of each swap. A swap that
# leaves less is taken back.
proc recover_leakage {margin hold_margin} {
  global vt_slower
  set counts {}
  foreach {flavor targets} $vt_slower {
    set ranked {}
    foreach inst [vt_candidates $flavor] {
      lappend ranked [list [vt_slack $inst max] $inst]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry slack inst
      if {$slack < $margin} break
      set master [[$inst getMaster] getName]
      foreach target $targets {
        set twin [regsub "_$flavor\$" $master _$target]
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        vt_swap $inst $twin
        if {[vt_slack $inst max] >= $margin && [vt_slack $inst min] >= $hold_margin} {
          dict incr counts "$flavor $target"
          break
        }
        vt_swap $inst $master
      }
    }
  }
  return $counts
}
