# ----------------------------------------------------------------------------
# handoff_views.tcl
# Abstract and timing view of the routed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner  $::env(VE_CORNER)
set handoff $::env(VE_HANDOFF)
set final   $build/final
file mkdir $handoff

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
set view_sdc $handoff/${design}_$corner.sdc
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
read_liberty $partition_views/${partition}_$corner.lib

read_db $final/$design.odb
read_spef $final/$design.spef

# Port budgets count from the mean register arrival of the built tree, found with the wires known
set ::clock_tree_built 1
read_checked_sdc $view_sdc
set_propagated_clock [all_clocks]
source_layout_hooks

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

if {$corner eq $setup_corner} {
  # The chip's bumps land on the M9 straps anywhere over the die, but the grid marks only
  # their ends on the die edge as pins. Every M9 strap is added to its supply pin in this
  # session alone, so that the abstract shows the full straps.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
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
