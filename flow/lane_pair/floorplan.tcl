# ----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, pins, macros and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $::env(LP_NETLIST)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set lib   [lindex [[ord::get_db] getLibs] 0]

# ----------------------------------------------------------------------------
# Outline from the cell area
# ----------------------------------------------------------------------------

# Flops count at the area of their scan twins, which replace them after this stage
proc footprint {master} {
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> strength flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${strength}_ASAP7_75t_$flavor]
    if {$twin ne "NULL"} { set master $twin }
  }
  expr {double([$master getWidth]) * [$master getHeight]}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [footprint $master]}]
  } else {
    set cell_area [expr {$cell_area + [footprint $master]}]
  }
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

set site_master [$lib findSite $site]
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]

set core_area   [expr {($cell_area * $repair_growth + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# The one instance of master whose name matches pattern
proc find_macro {role master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $role matches [llength $found] instances of $master by $pattern"
  }
  return [lindex $found 0]
}

# Pins of both macro types are M4 shapes on the west edge: MY turns them east
foreach {role master pattern corner orientation} $macros {
  set inst   [find_macro $role $master $pattern]
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]

  switch -- $corner {
    south_west { set x $core_left;                    set y $core_bottom }
    north_west { set x $core_left;                    set y [expr {$core_top - $height}] }
    south_east { set x [expr {$core_right - $width}]; set y $core_bottom }
    north_east { set x [expr {$core_right - $width}]; set y [expr {$core_top - $height}] }
  }
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-16s %s at %.3f %.3f %s" $role [$inst getName] $x $y $orientation]

  # Keep-out: wider on the pin side, which faces the core
  if {$orientation eq "MY"} {
    set halo [list $macro_halo $macro_halo $macro_pin_halo $macro_halo]
  } else {
    set halo [list $macro_pin_halo $macro_halo $macro_halo $macro_halo]
  }
  lassign $halo west south east north
  set keep_out [list [expr {max($core_left, $x - $west)}] [expr {max($core_bottom, $y - $south)}] \
                     [expr {min($core_right, $x + $width + $east)}] [expr {min($core_top, $y + $height + $north)}]]
  create_blockage -region $keep_out
}

cut_rows -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clock enters at the middle of the south edge, which faces the spine.
# The other pins follow on the same edge once a first placement shows their loads.
set track_offset 0.012
set track_pitch  0.048
set clock_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Macros must sit inside the core, apart, never rotated, and with their pins towards the core
set core    [$block getCoreArea]
set middle  [expr {([$core xMin] + [$core xMax]) / 2}]
set checked {}
foreach {role master pattern corner orientation} $macros {
  set inst [find_macro $role $master $pattern]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $role lies outside the core"
  }
  if {[$inst getOrient] ne $orientation} {
    error "floorplan: $role is [$inst getOrient], not $orientation"
  }
  set west_half [expr {[$box xMax] <= $middle}]
  if {($orientation eq "MY") != $west_half} {
    error "floorplan: the pins of $role face the core edge"
  }
  foreach {other other_box} $checked {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $role overlaps $other"
    }
  }
  lappend checked $role $box
}

save_stage 1_floorplan
