# ----------------------------------------------------------------------------
# clock_tree.tcl
# Register clock tree and early macro clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/6_place.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would balance the macros against the flops. They are taken off
# the clock here and fed early from the finished tree instead.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clocks] macros taken off the clock"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Spare flops are leaves of the tree now and are kept as they are from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ----------------------------------------------------------------------------
# Late ACS groups
# ----------------------------------------------------------------------------

# Useful skew: the ACS registers that capture the exchange inputs sit behind their own
# gates and come out of the tree about 20 ps early, so their input paths miss by a few
# ps while their outputs to pm_out keep 15 ps. One buffer behind each of these gates
# moves them later.
foreach inst [$block getInsts] {
  if {![regexp {g_group\\?\[(\d+)\\?\]\.u_gate\.u_icg$} [$inst getName] -> group]} continue
  if {$group ni $late_clock_groups} continue
  set gated [[$inst findITerm GCLK] getNet]
  insert_buffer -net [$gated getName] -buffer_cell $late_clock_buffer \
    -buffer_name acs_group_${group}_late -net_name acs_group_${group}_late
  puts "clock tree: ACS group $group clocked one buffer later"
}

detailed_placement
estimate_parasitics -placement
constrain_built_tree

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------

# Mean arrival at the register clock pins, macros and clock gates left out
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[string match ICG* [get_property $inst ref_name]] || [get_property $inst is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$total / $count}
}

# Output pins of the tree's buffers, with their arrival and place
proc tree_taps {net} {
  set taps {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lassign [$inst getLocation] x y
          lappend taps [list $pin [get_property $pin arrival_max_rise] $x $y [$output getNet]]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $taps
}

set register_arrival [mean_register_arrival]
set target [expr {$register_arrival - $macro_clock_lead}]
puts [format "clock tree: registers at %.1f ps, macro clock pins aimed at %.1f ps" $register_arrival $target]

# The tap whose arrival plus the buffer's delay comes nearest the aim, with a small
# price on distance from the macro's clock pin
proc nearest_tap {taps aim pin_x pin_y} {
  global dbu
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap pin arrival x y net
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $aim) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# First guess at the buffer's delay into the macro's clock pins, in ps
set buffer_delay 40.0

set macro_buffers {}
dict for {name pins} $macro_clocks {
  set inst [$block findInst $name]
  set pin_x 0
  set pin_y 0
  foreach entry $pins {
    set box [[$inst findITerm [lindex $entry 0]] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }

  set taps [tree_taps [$block findNet [lindex $pins 0 1]]]
  set tap [nearest_tap $taps [expr {$target - $buffer_delay}] $pin_x $pin_y]
  if {$tap eq {}} {
    error "clock tree: no tap for $name"
  }
  set tap_net [lindex $tap 4]

  set loads {}
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $tap_net
    lappend loads [get_pins $name/[lindex $entry 0]]
  }

  # The buffer stands level with the pins, just outside the keep-out
  set offset [expr {$macro_pin_halo + 0.5}]
  set x [expr {$pin_x / double($dbu) + ([$inst getOrient] eq "MY" ? $offset : -$offset)}]
  set y [expr {$pin_y / double($dbu)}]
  set buffer_name [string map {. _ \\ {} [ _ ] _} $name]_clock
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net]
  dict set macro_buffers $name [list [get_name $buffer] $taps $pin_x $pin_y]
}

# Two more passes move each buffer to the tap that its measured delay asks for
foreach pass {1 2} {
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival] - $macro_clock_lead}]
  dict for {name entry} $macro_buffers {
    lassign $entry buffer_name taps pin_x pin_y
    set buffer [$block findInst $buffer_name]
    set input [$buffer findITerm A]
    set macro_pin [get_pins $name/[lindex [dict get $macro_clocks $name] 0 0]]
    set tap_arrival [get_property [get_pins $buffer_name/A] arrival_max_rise]
    foreach tap $taps {
      if {[[lindex $tap 4] getName] eq [[$input getNet] getName]} {
        set tap_arrival [lindex $tap 1]
      }
    }
    set delay [expr {[get_property $macro_pin arrival_max_rise] - $tap_arrival}]

    set tap [nearest_tap $taps [expr {$target - $delay}] $pin_x $pin_y]
    lassign $tap tap_pin arrival x y tap_net
    if {[$tap_net getName] ne [[$input getNet] getName]} {
      $input disconnect
      $input connect $tap_net
    }
    puts [format "clock tree: %s hangs on %s at %.1f ps, %.1f ps before its pins" \
      $name [get_full_name $tap_pin] $arrival $delay]
  }
}

# Tap arrivals come in steps of a tree level, so the buffer's strength trims what is
# left: a stronger one drives its long wire faster and brings the macro earlier
foreach pass {1 2 3} {
  set register_arrival [mean_register_arrival]
  set changed 0
  dict for {name entry} $macro_buffers {
    set buffer [$block findInst [lindex $entry 0]]
    set arrival [get_property [get_pins $name/[lindex [dict get $macro_clocks $name] 0 0]] arrival_max_rise]
    set lead [expr {$register_arrival - $arrival}]
    set size [lsearch $macro_clock_trim [[$buffer getMaster] getName]]
    if {$lead < $macro_clock_lead - $macro_lead_window && $size < [llength $macro_clock_trim] - 1} {
      incr size
    } elseif {$lead > $macro_clock_lead + $macro_lead_window && $size > 0} {
      incr size -1
    } else {
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $macro_clock_trim $size]]
    puts [format "clock tree: %s leads by %.1f ps, buffer set to %s" $name $lead [lindex $macro_clock_trim $size]]
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

set register_arrival [mean_register_arrival]
dict for {name pins} $macro_clocks {
  foreach entry $pins {
    set arrival [get_property [get_pins $name/[lindex $entry 0]] arrival_max_rise]
    puts [format "clock tree: %s/%s at %.1f ps, %.1f ps ahead of the registers" \
      $name [lindex $entry 0] $arrival [expr {$register_arrival - $arrival}]]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_placement -verbose

report_clock_skew -setup -scenes $setup_scene
report_clock_skew -hold -scenes $hold_scene
report_corners

save_stage 7_clock_tree
