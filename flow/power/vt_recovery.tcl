# ----------------------------------------------------------------------------
# vt_recovery.tcl
# Leakage recovery by threshold swap on a routed block
# ----------------------------------------------------------------------------

# Sourced by a level's repair stage with every mode and both corners loaded and the
# extracted wires read. The flavors share their layouts, so a swap needs no routing.

# Slowest first: a cell goes to the first flavor that keeps its paths above the margin
set vt_slower {SL {R L} L {R}}

# Data cells that may change flavor: no register, clock cell, spare, tie or fixed cell
proc vt_candidates {flavor} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$flavor $master]} continue
    if {[$inst isFixed] || [$inst isDoNotTouch]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|FILLER|TAP|DECAP)} $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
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

# Worst setup slack through a cell's outputs over every scene, in ps
proc vt_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swaps every candidate whose paths keep the margin, most slack first, and returns the
# count of each swap. A swap that leaves a path below the margin is taken back.
proc recover_leakage {margin} {
  global vt_slower
  set counts {}
  foreach {flavor targets} $vt_slower {
    set ranked {}
    foreach inst [vt_candidates $flavor] {
      lappend ranked [list [vt_slack $inst] $inst]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry slack inst
      if {$slack < $margin} break
      set master [[$inst getMaster] getName]
      foreach target $targets {
        set twin [regsub "_$flavor\$" $master _$target]
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        replace_cell [$inst getName] $twin
        if {[vt_slack $inst] >= $margin} {
          dict incr counts "$flavor $target"
          break
        }
        replace_cell [$inst getName] $master
      }
    }
  }
  return $counts
}
