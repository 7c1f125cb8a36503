# ----------------------------------------------------------------------------
# functional_eco.tcl
# Functional change on the routed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(ECO_START) 1
uplevel #0 [list source $::env(ECO_HOOKS)]

set block  [ord::get_db_block]
set report $build/reports/functional_eco.rpt
file mkdir $build/reports

# Worst slack, total negative slack and failing endpoints of one side, over both corners
proc slack_figures {side} {
  list [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]
}

# Every instance with its master and place, and every signal net with its pins
proc layout_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# Driver of each input pin of every cell
proc input_drivers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend found [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] $driver]
      }
    }
  }
  return $found
}

proc is_filler {master_name} {
  global filler_cells
  foreach pattern $filler_cells {
    if {[string match $pattern $master_name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Start: the released top with its own extraction
# ----------------------------------------------------------------------------

read_spef $::env(ECO_START_SPEF)
constrain_built_tree
set setup_before [slack_figures max]
set hold_before  [slack_figures min]
lassign [layout_snapshot] placed_before nets_before
set drivers_before [input_drivers]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Fillers make room for the new gates and are placed again afterwards. A filler keeps its
# name where its place is unchanged, so only those next to new gates differ.
remove_fillers

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
apply_netlist_change $::env(ECO_NETLIST)

# Only the new gates move into legal places
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
filler_placement $filler_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

lassign [layout_snapshot] placed_after nets_after

set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name entry} $placed_after {
  if {![dict exists $placed_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $placed_before $name] 0] ne [lindex $entry 0]} {
    lappend resized $name
  } elseif {[dict get $placed_before $name] ne $entry} {
    lappend moved $name
  }
}
foreach name [dict keys $placed_before] {
  if {![dict exists $placed_after $name]} { lappend removed $name }
}

# Cells that stay but whose inputs now come from other drivers
set rewired {}
dict for {name pins} [input_drivers] {
  if {[dict exists $drivers_before $name] && $name ni $added && $name ni $resized &&
      [lsort [dict get $drivers_before $name]] ne [lsort $pins]} {
    lappend rewired $name
  }
}

# Registers, partitions and ports that the new gates reach through logic
set reached {}
set front {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend front $inst }
}
set seen {}
while {[llength $front] > 0} {
  set inst [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set reached [$sink getName] 1
      } else {
        lappend front $sink
      }
    }
    foreach bterm [$net getBTerms] { dict set reached [$bterm getName] 1 }
  }
}
set reached [dict keys $reached]

# Fill is counted apart from logic
proc split_fill {names snapshot} {
  set logic {}
  set fill {}
  foreach name $names {
    if {[is_filler [lindex [dict get $snapshot $name] 0]]} { lappend fill $name } else { lappend logic $name }
  }
  list $logic $fill
}
lassign [split_fill $added $placed_after] added_logic added_fill
lassign [split_fill $removed $placed_before] removed_logic removed_fill
lassign [split_fill $resized $placed_after] resized_logic resized_fill
lassign [split_fill $moved $placed_after] moved_logic moved_fill

# A net is routed again when its pins changed, or one of its cells is new or moved
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $added_logic $resized_logic $moved_logic] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
destroy_wires [dict keys $touched]

puts [format "functional eco: %d gates added, %d removed, %d resized, %d moved, %d nets to route again" \
  [llength $added_logic] [llength $removed_logic] [llength $resized_logic] [llength $moved_logic] [dict size $touched]]
puts [format "functional eco: fill %d added, %d removed, %d moved" \
  [llength $added_fill] [llength $removed_fill] [llength $moved_fill]]

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

global_route -end_incremental

proc route_touched {} {
  global build route_bottom_layer route_top_layer route_seed
  file delete $build/reports/functional_eco_drc.rpt
  detailed_route \
    -output_drc $build/reports/functional_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -or_seed $route_seed \
    -verbose 1
}

# The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. Those nets lose their wires too and the route is run once more.
set rerouted [dict keys $touched]
if {[catch {route_touched} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set stuck {}
  foreach {- inst_pin} [regexp -all -inline {(\S+/\S+)} $message] {
    set pin [get_pins -quiet $inst_pin]
    if {$pin ne ""} { lappend stuck [get_name [get_nets -of_objects $pin]] }
  }
  if {[llength $stuck] == 0} { error "functional eco: no net found in $message" }
  puts "functional eco: routing again after DRT-1231 on [llength $stuck] nets"
  global_route -start_incremental
  destroy_wires $stuck
  global_route -end_incremental
  route_touched
  set rerouted [lsort -unique [concat $rerouted $stuck]]
}

set drc [open $build/reports/functional_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "functional eco: $violations routing violations"

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_endpoints

# The database goes out before extraction, which drops the router's patches
save_routed_stage 12_fill

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_built_tree
set setup_after [slack_figures max]
set hold_after  [slack_figures min]

# Cells that differ from the start, for the sign-off configuration's exceptions
set listing [open $build/reports/functional_eco_cells.txt w]
foreach {kind names} [list added $added_logic removed $removed_logic resized $resized_logic moved $moved_logic \
                          rewired $rewired reached $reached \
                          fill_added $added_fill fill_removed $removed_fill fill_resized $resized_fill fill_moved $moved_fill] {
  foreach name [lsort $names] { puts $listing "$kind $name" }
}
close $listing

utl::redirectFileBegin $report
puts "Functional change of the routed top, setup at SS and hold at FF, extracted parasitics"
puts ""
puts [format "%-30s %10s %10s" "" before after]
foreach {label before after index} [list \
    "setup WNS (ps)"          $setup_before $setup_after 0 \
    "setup TNS (ps)"          $setup_before $setup_after 1 \
    "setup failing endpoints" $setup_before $setup_after 2 \
    "hold WNS (ps)"           $hold_before  $hold_after  0 \
    "hold TNS (ps)"           $hold_before  $hold_after  1 \
    "hold failing endpoints"  $hold_before  $hold_after  2] {
  puts [format "%-30s %10.1f %10.1f" $label [lindex $before $index] [lindex $after $index]]
}
puts ""
puts [format "%-30s %10d" "gates added"        [llength $added_logic]]
puts [format "%-30s %10d" "gates removed"      [llength $removed_logic]]
puts [format "%-30s %10d" "gates resized"      [llength $resized_logic]]
puts [format "%-30s %10d" "gates moved"        [llength $moved_logic]]
puts [format "%-30s %10d" "gates rewired"      [llength $rewired]]
puts [format "%-30s %10d" "registers reached"  [llength $reached]]
puts [format "%-30s %10d" "fillers added"      [llength $added_fill]]
puts [format "%-30s %10d" "fillers removed"    [llength $removed_fill]]
puts [format "%-30s %10d" "nets routed again"  [llength $rerouted]]
puts [format "%-30s %10d" "routing violations" $violations]
puts ""
report_corners
utl::redirectFileEnd
puts [read [set handle [open $report]]]
close $handle

if {$violations > 0} {
  error "functional eco: $violations routing violations are left"
}
if {[lindex $setup_after 0] < 0 || [lindex $hold_after 0] < 0} {
  error "functional eco: timing fails after the change"
}
