# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees of the top, balanced to the partitions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/6_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The builder reads each partition's own tree from its view (max_clock_tree_path on clk),
# so the top registers come out balanced to the partitions' registers, not to their pins
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Spare flops are leaves of the tree now and are kept as they are from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

detailed_placement
constrain_built_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Small clocks
# ----------------------------------------------------------------------------

# A clock port that still drives register clock pins itself gets one buffer, so that
# every clock has a tree
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[$block findBTerm $name] getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      lappend direct [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $direct] == 0} continue
  if {[llength $direct] > $small_clock_sinks} {
    error "clock tree: $name drives [llength $direct] clock pins without a tree"
  }
  insert_buffer -buffer_cell $small_clock_buffer -load_pins $direct \
    -buffer_name ${name}_tree -net_name ${name}_tree_net
  puts "clock tree: $name drove [llength $direct] clock pins itself and now has a buffer"
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates whose registers feed each other
# ----------------------------------------------------------------------------

# Each capture gate is hung from the clock net of its launch gate behind one buffer, so
# that the two branches share the tree down to the gates and the derates fall only on the
# branches behind them. Of the buffer sizes, the one whose arrival at the capture gate
# lies nearest the tree's own arrival at the slow corner is kept.
foreach {capture launch} $joined_clock_gates {
  set capture_inst [$block findInst $capture]
  set launch_inst  [$block findInst $launch]
  if {$capture_inst eq "NULL" || $launch_inst eq "NULL"} {
    error "clock tree: joined gates $capture and $launch are not both in the design"
  }
  set tree_arrival [get_property [get_pins $capture/CLK] arrival_max_rise]
  set launch_net   [[$launch_inst findITerm CLK] getNet]
  set prefix       [string map {. _} [lindex [split $capture .] 0]]_join
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $capture/CLK] \
    -buffer_name $prefix -net_name ${prefix}_net
  set joins [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] ${prefix}*]
  if {[llength $joins] != 1} {
    error "clock tree: [llength $joins] buffers named ${prefix}* after joining $capture"
  }
  set join [lindex $joins 0]
  set input [[$block findInst $join] findITerm A]
  $input disconnect
  $input connect $launch_net
  detailed_placement
  estimate_parasitics -placement

  set best ""
  foreach cell $clock_buffers {
    replace_cell $join $cell
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins $capture/CLK] arrival_max_rise] - $tree_arrival)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $cell
      set best_gap $gap
    }
  }
  replace_cell $join $best
  estimate_parasitics -placement
  puts [format "clock tree: %s hung from the net of %s by %s (%s), %.1f ps from the tree's arrival at %s" \
    $capture $launch $join $best $best_gap $setup_corner]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion across both levels
# ----------------------------------------------------------------------------

clock_insertion $setup_corner

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose

report_clock_skew -setup -corner $setup_corner
report_clock_skew -hold -corner $hold_corner
report_corners

save_routed_stage 7_clock_tree
