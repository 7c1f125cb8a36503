# ----------------------------------------------------------------------------
# handoff_views.tcl
# Abstract and timing view of the routed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner  $::env(VE_CORNER)
set handoff $::env(VE_HANDOFF)
file mkdir $handoff

# The routed top is this build's own unless another database is named
set final [expr {[info exists ::env(VE_HANDOFF_FINAL)] ? $::env(VE_HANDOFF_FINAL) : "$build/final"}]

# A view of one mode is named with it, and capture is shift with scan_en low. Without a
# mode the view is the functional one under the corner's name alone. The resolved
# constraints are written by the flat timing session instead, because port delays count
# from the register that the flat design takes as reference, and with the partitions as
# views that register cannot be found here.
set view_mode [expr {[info exists ::env(VE_VIEW_MODE)] ? $::env(VE_VIEW_MODE) : ""}]
if {$view_mode ne ""} {
  if {$view_mode ni {func bist shift capture}} {
    error "handoff views: unknown mode $view_mode"
  }
  set ::SIGNOFF_MODE [expr {$view_mode eq "capture" ? "shift" : $view_mode}]
  set view_name ${design}_${view_mode}_$corner
} else {
  set view_name ${design}_$corner
}

# The partition's view of the same corner, by default the one that the layout used
set partition_library [expr {[info exists ::env(VE_PARTITION_LIB)] ? $::env(VE_PARTITION_LIB) \
                                                                   : "$partition_views/${partition}_$corner.lib"}]

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The timer counts a port's driving cell into every arc of the view, where the chip's own
# driver will be counted again, so the view's constraints leave set_driving_cell out
set source [open $sdc]
set lines {}
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    lappend lines $line
  }
}
close $source
set view_sdc $handoff/${view_name}_view.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

# ----------------------------------------------------------------------------
# Kit, partition and top at one corner
# ----------------------------------------------------------------------------

# With several corners loaded, every view takes the slow corner's clock to output
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $kit_macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $partition_views/$partition.lef

foreach file [corner_libraries $corner] {
  read_liberty $file
}

# The macros have a typical view only, which stands in at every corner
foreach macro $kit_macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $partition_library

read_db $final/$design.odb
read_spef $final/$design.spef

# Port budgets count from the mean register arrival of the built tree, found with the wires known
set ::clock_tree_built 1
read_checked_sdc $view_sdc
if {$view_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source_layout_hooks
source_timing_hooks

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name $view_name $handoff/$view_name.lib

if {$corner eq $setup_corner && $view_mode in {"" func}} {
  # The chip's bumps land on the M9 straps anywhere over the die, but the grid marks only
  # their ends on the die edge as pins. Every M9 strap is added to its supply pin in this
  # session alone, so that the abstract shows the full straps. The grid's rail and strap
  # ends on M1 to M8 are taken off the pins, since the supply enters on M9 alone and the
  # east edge, which abuts the second engine, must carry no pin.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set term [$block findBTerm $net_name]
    foreach old_pin [$term getBPins] {
      set layers [lsort -unique [lmap box [$old_pin getBoxes] {[$box getTechLayer] getName}]]
      if {$layers ne "M9"} {
        odb::dbBPin_destroy $old_pin
      }
    }
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
        odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "abstract: $net_name has no M9 strap"
    }
    $pin setPlacementStatus FIRM
    puts "abstract: $straps M9 straps added to $net_name"
  }

  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}

# ----------------------------------------------------------------------------
# Port arcs of a view of one mode
# ----------------------------------------------------------------------------

# The model checks the reset pins against the clock with the engine's tree inside, and so
# credits them with the tree's latency, which their path delay bound ignores. Held to the
# timer, each reset check becomes what the bound demands. The clock-to-output delays are
# kept as written, because timed in this session they came out up to 36 ps above the
# model, while the view in a shell reads them within 3 ps of the flat design.
if {$view_mode ne ""} {
  source [file join [file dirname [info script]] ../../scripts/view_port_arcs.tcl]
  hold_view_to_timer $handoff/$view_name.lib
}
