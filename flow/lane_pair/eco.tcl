# ----------------------------------------------------------------------------
# eco.tcl
# Post-route timing repair and incremental routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/10_detailed_route.odb 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

# Worst setup at the slow corner and worst hold at the fast one, over every mode
proc worst_slacks {} {
  global timing_modes setup_corner hold_corner
  set setup 1e9
  set hold  1e9
  foreach mode $timing_modes {
    set setup [expr {min($setup, [worst_slack -max -scene ${mode}_$setup_corner])}]
    set hold  [expr {min($hold,  [worst_slack -min -scene ${mode}_$hold_corner])}]
  }
  list $setup $hold
}

# Every instance with its master and place, and every net with its pins
proc layout_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    dict set nets [$net getName] $pins
  }
  list $cells $nets
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_built_tree
report_corners
lassign [worst_slacks] setup_before hold_before

lassign [layout_snapshot] cells_before nets_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
estimate_parasitics -global_routing
constrain_built_tree

# Flops that end a late path take their SLVT twin, which sets up sooner. Setup repair
# spends itself on the exchange outputs first and left these alone.
set swapped {}
foreach mode $timing_modes {
  set paths [find_timing_paths -path_delay max -scenes ${mode}_$setup_corner \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_setup_margin]
  foreach path $paths {
    set pin [$path pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH)\w+_ASAP7_75t_[RL]$} $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [regsub {_[RL]$} $master _SL]]
    dict set swapped [$inst getName] $master
  }
}
puts "eco: [dict size $swapped] flops at the end of late paths set to SLVT"

# Moving cells on a routed block lengthened the exchange outputs, so setup repair only
# sizes and buffers here
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin

# Hold repair leaves scan inputs whose driver also feeds an exchange output, because any
# load on that pin costs setup there. A delay cell in front of the scan input alone
# leaves the functional path as it is.
set scan_delays {}
foreach mode $timing_modes {
  set paths [find_timing_paths -path_delay min -scenes ${mode}_$hold_corner \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_hold_margin]
  foreach path $paths {
    set pin [$path pin]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[dict exists $scan_delays [$inst getName]]} continue
    set name eco_scan_delay_[dict size $scan_delays]
    dict set scan_delays [$inst getName] $name
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $eco_scan_delay_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "eco: [dict size $scan_delays] delay cells in front of scan inputs"

# Only changed cells are legalized, so the wiring of the others stays valid
lassign [layout_snapshot] cells_repaired
dict for {name entry} $cells_repaired {
  set inst [$block findInst $name]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $entry
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

lassign [layout_snapshot] cells_after nets_after

set added   0
set resized 0
set moved   0
set changed_cells {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    lappend changed_cells $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
    incr resized
    lappend changed_cells $name
  } elseif {[dict get $cells_before $name] ne $entry} {
    incr moved
    lappend changed_cells $name
  }
}
set removed [llength [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]]

# A net is routed again when its pins changed or one of its cells changed or moved
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "eco: %d cells added, %d removed, %d resized, %d moved; %d nets to route again" \
  $added $removed $resized $moved [dict size $touched]]

global_route -end_incremental

file delete -force $build/reports/eco_drc.rpt
set route_options [list \
  -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -or_seed $route_seed \
  -verbose 1]

# The router can stop on a pin without access (DRT-1231) on a net that the repair never
# touched. Every signal net is then routed again from its guides, which takes seconds here.
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_options
}

set report [open $build/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations routing violations"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_placement -verbose
check_endpoints

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_built_tree
lassign [worst_slacks] setup_repaired hold_repaired

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------

# The flavors share their layouts, so cells with room take a slower one without routing. A
# flip-flop also keeps the repair's hold margin at its data inputs.
source [file join $flow_dir .. power vt_recovery.tcl]
set swaps [recover_leakage $vt_recovery_margin $eco_hold_margin]
report_corners
lassign [worst_slacks] setup_after hold_after

set summary [open $build/reports/eco.rpt w]
puts $summary [format "%-24s %10s %10s" "" before after]
puts $summary [format "%-24s %10.2f %10.2f" "setup slack at SS (ps)" $setup_before $setup_after]
puts $summary [format "%-24s %10.2f %10.2f" "hold slack at FF (ps)" $hold_before $hold_after]
puts $summary [format "%-24s %10.2f %10.2f" "before leakage recovery" $setup_repaired $hold_repaired]
puts $summary [format "%-24s %10d %10d" "cells" [dict size $cells_before] [dict size $cells_after]]
puts $summary ""
puts $summary [format "%-24s %10d" "cells added" $added]
puts $summary [format "%-24s %10d" "cells removed" $removed]
puts $summary [format "%-24s %10d" "cells resized" $resized]
puts $summary [format "%-24s %10d" "cells moved" $moved]
puts $summary [format "%-24s %10d" "nets routed again" [dict size $touched]]
puts $summary [format "%-24s %10d" "routing violations" $violations]
foreach swap {{SL R} {SL L} {L R}} {
  set count [expr {[dict exists $swaps $swap] ? [dict get $swaps $swap] : 0}]
  puts $summary [format "%-24s %10d" "flavor [lindex $swap 0] to [lindex $swap 1]" $count]
}
close $summary
set summary [open $build/reports/eco.rpt]
puts [read $summary]
close $summary

save_stage 11_eco

if {$violations > 0} {
  error "eco: $violations routing violations are left"
}
