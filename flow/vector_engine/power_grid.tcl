# ----------------------------------------------------------------------------
# power_grid.tcl
# Spine rails, die-wide mesh and bump sources
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails exist only in the spine, the one place with rows. They rise to M7 in
# stacked vias, because M5 and M6 straps would run over the partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Partition drops
# ----------------------------------------------------------------------------

# The M7 straps land on each partition's M6 supply pins
define_pdn_grid -name partitions -macro -cells [list $partition] -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# Each pad feeds every M9 strap of its net that passes under it, at points
# source_step apart along the strap, instead of at one point in its middle
proc strap_points {net_name left bottom right top} {
  global block dbu source_step
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      if {$x < $left || $x > $right} continue
      set y0 [expr {max($bottom, double([$shape yMin]) / $dbu)}]
      set y1 [expr {min($top, double([$shape yMax]) / $dbu)}]
      for {set y [expr {$y0 + $source_step / 2}]} {$y < $y1} {set y [expr {$y + $source_step}]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_pad   [expr {$bump_pad / 2}]

set sources_toml [open $build/power_sources.toml w]
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set points {}
  set pads 0
  for {set bx [expr {$bump_offset + $shift}]} {$bx < $die_width} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by [expr {$bump_offset + $shift}]} {$by < $die_height} {set by [expr {$by + $bump_pitch}]} {
      set pad_points [strap_points $net_name [expr {$bx - $half_pad}] [expr {$by - $half_pad}] \
                                             [expr {$bx + $half_pad}] [expr {$by + $half_pad}]]
      if {[llength $pad_points] == 0} {
        error [format "power grid: the %s pad at %.1f %.1f covers no M9 strap" $net_name $bx $by]
      }
      set points [concat $points $pad_points]
      incr pads
    }
  }

  set vsrc [open $build/power_sources_$net_name.csv w]
  set entries {}
  foreach point $points {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $source_step $supply_volts]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $sources_toml "sources.$net_name = \[[join $entries {, }]\]"
  puts [format "power grid: %s fed by %d pads, %d points" $net_name $pads [llength $points]]
}
close $sources_toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin of every instance must reach VDD or VSS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power grid: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "power grid: $open_pins supply pins are unconnected"
}

# Every partition must take vias from the M7 straps on both supplies
foreach {index inst} [partition_instances] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set drops 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr drops
        }
      }
    }
    if {$drops == 0} {
      error "power grid: [$inst getName] gets no M7 drop on $net_name"
    }
    puts "power grid: [$inst getName] takes $drops M6 to M7 vias on $net_name"
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_power_grid
