# ----------------------------------------------------------------------------
# eco.tcl
# Post-route timing repair and incremental routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/10_detailed_route.odb 1

set block [ord::get_db_block]
file mkdir $build/reports

# Worst slack and total negative slack of one side, over both corners
proc slack_figures {side} {
  list [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]
}

# Cells and buffers of the top, with partitions, taps and fillers left out
proc cell_counts {} {
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
  }
  list $cells $buffers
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

# Arrival of each edge at a pin at the hold corner, early and late, in ps
proc hold_arrivals {pin} {
  global hold_corner
  with_output_to_variable text [list report_arrival -scene $hold_corner -digits 3 $pin]
  set found {}
  foreach {-> edge early late} [regexp -all -inline {\(clk \^\) ([rf]) ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $edge [list $early $late]
  }
  return $found
}

# Margin of each timed partition input edge over its budget at the hold corner, counted as
# flat timing counts it: at the driver of the pin's net, after the partition's mean register
# arrival. Each entry holds the pin, the edge, the budget's index, the margin, and whether
# the edge's earliest path starts inside a partition.
proc budget_margins {} {
  global input_budgets partition_mean_lag hold_corner partition_pattern
  lassign [partition_tree_delay $hold_corner] tree_min tree_max
  set found {}
  foreach {index inst} [partition_instances] {
    set name [$inst getName]
    set clock [hold_arrivals [get_pins $name/clk]]
    if {![dict exists $clock r]} {
      error "input budgets: no clock arrives at $name/clk"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict get $clock r]] / 2.0 + ($tree_min + $tree_max) / 2.0 + $partition_mean_lag}]

    set inside {}
    foreach path [find_timing_paths -path_delay min -to [get_pins $name/*] -scenes $hold_corner \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set start [lindex [split [get_full_name [$path startpoint]] /] 0]
      dict set inside [get_full_name [$path pin]] [regexp $partition_pattern $start]
    }

    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input"} continue
      set budget [input_budget_index $input_budgets [string range [get_full_name $pin] [string length $name/] end]]
      if {$budget < 0 || ![dict exists $inside [get_full_name $pin]]} continue
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      set driven {}
      if {[llength $drivers] == 1} {
        set driven [hold_arrivals $drivers]
      }
      dict for {edge times} [hold_arrivals $pin] {
        if {[dict exists $driven $edge]} {
          set times [dict get $driven $edge]
        }
        lappend found [list $pin $edge $budget [expr {[lindex $times 0] - $mean - [lindex $input_budgets $budget 1]}] \
          [dict get $inside [get_full_name $pin]]]
      }
    }
  }
  return $found
}

# Worst margin and the edges below the budget of each budget, launched at the top, and the
# edges launched inside a partition
proc budget_summary {margins} {
  set summary {}
  foreach entry $margins {
    lassign $entry pin edge budget margin inside
    if {![dict exists $summary $budget]} {
      dict set summary $budget [list "" 0 0]
    }
    lassign [dict get $summary $budget] worst below launched
    if {$inside} {
      incr launched
    } else {
      if {$worst eq "" || $margin < $worst} { set worst $margin }
      incr below [expr {$margin < 0}]
    }
    dict set summary $budget [list $worst $below $launched]
  }
  return $summary
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Parasitics come from the route's own extraction, made in a session of its own
read_spef $build/10_route_parasitics.spef
constrain_built_tree
report_corners

set setup_before [slack_figures max]
set hold_before  [slack_figures min]
set cells_before [cell_counts]
lassign [layout_snapshot] placed_before nets_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so that the wiring of the rest stays valid
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

# The link inputs' hold is repaired against the earlier mean of both levels. The constraints
# are read again before the figures after the repair.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_link_hold_lead}] \
  [get_ports {op_valid op_data[*] smp_valid smp_data[*] res_ready}]

# Partition input budgets, as flat timing will count them
source [file join $flow_dir .. .. scripts input_budgets.tcl]
set input_budgets [partition_input_budgets $::env(LP_SDC) $::SIGNOFF_MODE]

# Flat timing of run R27 read each input launched at the top within 15 ps of its budget 1.7
# to 10.2 ps nearer to it than this estimate without the lag. Most of that is the mean
# register arrival, 7.9 to 8.7 ps after the clock pin's arrival and the middle of the view's
# tree paths, because the registers crowd the late end of the tree and the view's clock pin
# is lighter than the partition's own net.
set partition_mean_lag 10.5

set budgets_before [budget_summary [budget_margins]]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves

# The partitions' hold sign-off takes each input to change no earlier than its budget after
# the partition's mean register arrival. The views' hold arcs give only the partition's own
# need, which lies well before the budget, so each input edge launched at the top and within
# the hold margin of its budget has its check raised to the budget by a minimum delay. A
# repair of its own then delays the edges below, once the views' checks are met, because on
# the layouts of run R27 two more failing ends in the repair above cost 11 more buffers on the
# sample link.
# An input launched inside a partition, as the exchange is, reaches this timer through the
# view's early output arcs, which read up to 14 ps off flat timing pin by pin, so it is left
# to flat timing and to its own check.
set margins [budget_margins]
set raised {}
foreach entry $margins {
  lassign $entry pin edge budget margin inside
  if {$inside || $margin >= $eco_hold_margin} continue
  set transition [dict get {r rise f fall} $edge]
  set path [lindex [find_timing_paths -path_delay min -${transition}_to $pin -scenes $hold_corner \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} continue
  set raise [expr {[sta::time_sta_ui [$path data_arrival_time]] - $margin - $eco_hold_margin \
    - [sta::time_sta_ui [$path required]]}]
  if {$raise <= 0} continue
  set_min_delay -${transition}_to $pin $raise
  lappend raised $pin $transition
  if {$margin < 0} {
    puts [format "eco: %s %s %.1f ps before its budget" [get_full_name $pin] $transition [expr {-$margin}]]
  }
}
puts "eco: [expr {[llength $raised] / 2}] partition input edges raised to their hold budgets"

repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves

# A resized cell may overlap its neighbours, so it is freed for legalization
foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $placed_before $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

lassign [layout_snapshot] placed_after nets_after

set added   0
set resized 0
set moved   0
set changed {}
dict for {name entry} $placed_after {
  if {![dict exists $placed_before $name]} {
    incr added
  } elseif {[lindex [dict get $placed_before $name] 0] ne [lindex $entry 0]} {
    incr resized
  } elseif {[dict get $placed_before $name] ne $entry} {
    incr moved
  } else {
    continue
  }
  lappend changed $name
}
set removed 0
foreach name [dict keys $placed_before] {
  if {![dict exists $placed_after $name]} { incr removed }
}

# A net is routed again when its pins changed, or one of its cells is new, resized or moved
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed {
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

puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets to route again" \
  $added $removed $resized $moved [dict size $touched]]

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

global_route -end_incremental

proc route_touched {} {
  global build route_bottom_layer route_top_layer route_seed
  file delete $build/reports/eco_drc.rpt
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -or_seed $route_seed \
    -verbose 1
}

# With nothing touched the route stands as it was and the router is not called
set violations 0
if {[dict size $touched] > 0} {
  # The router can stop on a pin without an access point (DRT-1231) on a net that was not
  # touched. Those nets lose their wires too and the route is run once more.
  if {[catch {route_touched} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set stuck {}
    foreach {- inst_pin} [regexp -all -inline {(\S+/\S+)} $message] {
      set pin [get_pins -quiet $inst_pin]
      if {$pin ne ""} { lappend stuck [get_name [get_nets -of_objects $pin]] }
    }
    if {[llength $stuck] == 0} { error "eco: no net found in $message" }
    puts "eco: routing again after DRT-1231 on [llength $stuck] nets"
    global_route -start_incremental
    destroy_wires $stuck
    global_route -end_incremental
    route_touched
  }

  set report [open $build/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: $violations routing violations"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_endpoints

# The database goes out before extraction, which drops the router's patches
save_routed_stage 11_eco

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The figures below are those of the views' own checks, and the budgets are reported apart
foreach {pin transition} $raised {
  unset_path_exceptions -hold -${transition}_to $pin
}
constrain_built_tree

set setup_after [slack_figures max]
set hold_after  [slack_figures min]
set cells_after [cell_counts]

utl::redirectFileBegin $build/reports/eco.rpt
puts "Post-route repair of the top, setup at SS and hold at FF and SS, extracted parasitics"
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
puts [format "%-30s %10d %10d" "cells" [lindex $cells_before 0] [lindex $cells_after 0]]
puts [format "%-30s %10d %10d" "buffers" [lindex $cells_before 1] [lindex $cells_after 1]]
puts ""
puts [format "%-30s %10d" "cells added"        $added]
puts [format "%-30s %10d" "cells removed"      $removed]
puts [format "%-30s %10d" "cells resized"      $resized]
puts [format "%-30s %10d" "nets routed again"  [dict size $touched]]
puts [format "%-30s %10d" "routing violations" $violations]
puts ""
puts "Partition input budgets at FF as flat timing counts them, before and after the repair:"
puts "worst margin (ps) and edges below the budget of the inputs launched at the top, and edges"
puts "launched inside a partition, which are left to flat timing"
puts ""
puts [format "%-52s %10s %7s %4s %5s %7s %4s %5s" "" budget worst below inside worst below inside]
set budgets_after [budget_summary [budget_margins]]
set index 0
foreach entry $input_budgets {
  lassign $entry patterns budget
  set line [format "%-52s %7s ps" [join $patterns] $budget]
  foreach summary [list $budgets_before $budgets_after] {
    set worst ""
    lassign {0 0} below launched
    if {[dict exists $summary $index]} {
      lassign [dict get $summary $index] worst below launched
    }
    if {$worst eq ""} {
      append line [format " %7s %4s %5d" - - $launched]
    } else {
      append line [format " %7.1f %4d %5d" $worst $below $launched]
    }
  }
  puts $line
  incr index
}
puts ""
puts [format "%-30s %10d" "edges raised" [expr {[llength $raised] / 2}]]
puts ""
report_corners
utl::redirectFileEnd
puts [read [set handle [open $build/reports/eco.rpt]]]
close $handle

if {$violations > 0} {
  error "eco: $violations routing violations are left"
}
