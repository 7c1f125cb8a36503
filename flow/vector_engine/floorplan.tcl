# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, spine rows, partitions, halos and die pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $::env(VE_NETLIST)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set lib   [lindex [[ord::get_db] getLibs] 0]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set partitions [partition_instances]
set master     [[lindex $partitions 1] getMaster]
set width      [microns [$master getWidth]]
set height     [microns [$master getHeight]]
set rows       [expr {([dict size $partitions] + $columns - 1) / $columns}]
if {$rows != [llength $row_orientations]} {
  error "floorplan: [dict size $partitions] partitions need $rows rows"
}

set site_master [$lib findSite $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]

# The spine is a whole number of rows, and starts on a row boundary above the south row
set south_bottom [expr {ceil($edge_margin / $row_height - 1e-6) * $row_height}]
set spine_bottom [expr {$south_bottom + ceil($height / $row_height - 1e-6) * $row_height}]
set spine_rows   [expr {int(ceil($spine_height / $row_height - 1e-6))}]
set spine_top    [expr {$spine_bottom + $spine_rows * $row_height}]
set north_bottom $spine_top

# Columns start on a common multiple of the site and the M5 track pitch
set column_step  [expr {$site_width * 8}]
set column_pitch [expr {ceil(($width + $channel_width) / $column_step - 1e-6) * $column_step}]
set die_width    [expr {($columns - 1) * $column_pitch + $width}]
set die_width    [expr {ceil($die_width / $column_step - 1e-6) * $column_step}]
set die_height   [expr {$north_bottom + $height + $south_bottom}]

# Partitions must lie in the core, so the core is the whole die
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Rows are kept only in the spine, less a halo along each partition pin edge, so
# neither the partitions, the channels nor the pin access band can take a cell
set halo_rows   [expr {int(ceil($partition_halo / $row_height - 1e-6))}]
set rows_bottom [expr {$spine_bottom + $halo_rows * $row_height}]
set rows_top    [expr {$spine_top - $halo_rows * $row_height}]
foreach row [$block getRows] {
  set y [microns [[$row getBBox] yMin]]
  if {$y < $rows_bottom - 1e-6 || $y > $rows_top - $row_height + 1e-6} {
    odb::dbRow_destroy $row
  }
}

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f um, rows %.3f to %.3f um, partition %.3f x %.3f um" \
  $die_width $die_height $spine_bottom $spine_top $rows_bottom $rows_top $width $height]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Every partition faces the spine with its own south edge, where all its pins lie
dict for {index inst} $partitions {
  set column      [expr {$index % $columns}]
  set row         [expr {$index / $columns}]
  set orientation [lindex $row_orientations $row]
  set x [expr {$column * $column_pitch}]
  set y [expr {$row == 0 ? $north_bottom : $south_bottom}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  puts [format "floorplan: %-14s column %d, %s row, %s at %.3f %.3f" [$inst getName] $column \
    [expr {$row == 0 ? "north" : "south"}] $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The grid draws its M7 straps, a VDD and VSS pair each pitch centred from the offset on,
# out to the die edge. Pins on M7 keep off them by the end-of-line keep-out, and the
# wires that leave the pins keep their own tracks.
set strap_pair  [expr {2 * $m7_width + $m7_spacing}]
set strap_clear 0.4
set strap_bands {}
for {set x [expr {$m7_offset - $m7_width / 2}]} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
  lappend strap_bands [list [expr {max(0.0, $x - $strap_clear)}] [expr {min($die_width, $x + $strap_pair + $strap_clear)}]]
}

# The clock enters in the channel at the middle of the south edge
set track_offset 0.016
set track_pitch  0.064
set clock_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
foreach band $strap_bands {
  lassign $band left right
  if {$clock_x > $left && $clock_x < $right} {
    error [format "floorplan: the clock pin at %.3f um lies on an M7 strap" $clock_x]
  }
}
place_pin -pin_name $clock_port -layer $edge_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Side pins can only leave the die between the rows, where the spine meets the west edge
set north_start [expr {[lindex $north_columns 0] * $column_pitch}]
set north_end   [expr {[lindex $north_columns end] * $column_pitch + $width}]
set west_pins   [ports_matching $west_pins]
set north_pins  [ports_matching $north_pins]
set south_pins  [lsearch -all -inline -not -exact [ports_matching $south_pins] $clock_port]

set_io_pin_constraint -pin_names $west_pins  -region left:$rows_bottom-$rows_top
set_io_pin_constraint -pin_names $north_pins -region top:$north_start-$north_end
set_io_pin_constraint -pin_names $south_pins -region bottom:*

set strap_exclusions {}
foreach band $strap_bands {
  lassign $band left right
  foreach edge {bottom top} {
    lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $edge $left $right]
  }
}
place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layer -exclude right:* \
  {*}$strap_exclusions -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every partition's signal pins must lie on the edge that faces the spine
dict for {index inst} $partitions {
  set box    [$inst getBBox]
  set facing [expr {[$box yMin] >= round($spine_top * $dbu) ? [$box yMin] : [$box yMax]}]
  set away   0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {abs([$pin_box yMin] - $facing) > $dbu && abs([$pin_box yMax] - $facing) > $dbu} {
      incr away
    }
  }
  if {$away > 0} {
    error "floorplan: [$inst getName] has $away pins off the edge that faces the spine"
  }
}

# Channels between partitions of a row must be open and at most 12 um wide
foreach row {0 1} {
  set edges {}
  dict for {index inst} $partitions {
    if {$index / $columns == $row} {
      set box [$inst getBBox]
      lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
    if {$gap <= 0 || $gap > 12.0} {
      error [format "floorplan: channel %d of row %d is %.3f um wide" $i $row $gap]
    }
    puts [format "floorplan: channel %d of row %d is %.3f um wide" $i $row $gap]
  }
}

# Die pins keep to their edges, and none lies on the east edge
set die_right  [expr {round($die_width * $dbu)}]
set die_top    [expr {round($die_height * $dbu)}]
foreach {edge names} [list west $west_pins north $north_pins south [concat $clock_port $south_pins]] {
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set on_edge [switch -- $edge {
      west  { expr {[$box xMin] == 0} }
      north { expr {[$box yMax] == $die_top} }
      south { expr {[$box yMin] == 0} }
    }]
    if {!$on_edge || [$box xMax] == $die_right} {
      error "floorplan: pin $name is off the $edge edge"
    }
  }
}

save_stage 1_floorplan
