# ----------------------------------------------------------------------------
# spare_picture.tcl
# Layout picture with the spare cell groups marked
# ----------------------------------------------------------------------------

# Sourced by a level's picture script once its DEF is read. Expects picture_name,
# picture_options and width_px, and writes the PNG named by PICTURE_PNG.

set png [file normalize $::env(PICTURE_PNG)]
file delete -force $png

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group boxes
# ----------------------------------------------------------------------------

# Spare instances are named spare_<row>_<column>_<kind>_<index>
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> row column]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $groups $row,$column]} {
    lassign [dict get $groups $row,$column] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set groups $row,$column $bounds
}
if {[dict size $groups] == 0} {
  error "spare picture: no spare cell in $::env(PICTURE_DEF)"
}
puts "spare picture: [dict size $groups] spare cell groups"

# The boxes are drawn as a region, which the viewer fills in the region color. The
# region exists only in this session's copy of the block, which is never written.
set margin [expr {round(1.0 * $dbu)}]
set region [odb::dbRegion_create $block spare_groups_picture]
dict for {group bounds} $groups {
  lassign $bounds x0 y0 x1 y1
  odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# ----------------------------------------------------------------------------
# Picture area and title
# ----------------------------------------------------------------------------

# The viewer draws pins and labels at a fixed size in pixels, so the border and the
# title band are set in pixels too. The title grows with the picture, so that it can
# still be read with the picture shown 1200 pixels wide.
set border_px 40
set title_px  [expr {max(16, round(16 * $width_px / 1200.0))}]
set die       [$block getDieArea]
set die_x0    [expr {[$die xMin] / double($dbu)}]
set die_y0    [expr {[$die yMin] / double($dbu)}]
set die_x1    [expr {[$die xMax] / double($dbu)}]
set die_y1    [expr {[$die yMax] / double($dbu)}]
set scale     [expr {($die_x1 - $die_x0) / ($width_px - 2 * $border_px)}]
set border    [expr {$border_px * $scale}]
set title_y   [expr {$die_y1 + $border + 1.5 * $title_px * $scale}]
set area      [list [expr {$die_x0 - $border}] [expr {$die_y0 - $border}] \
                    [expr {$die_x1 + $border}] [expr {$title_y + 1.5 * $title_px * $scale}]]
set title     "$picture_name as placed: [dict size $groups] spare cell groups in magenta"

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# Labels and display colors take effect only while the viewer runs, and save_image
# ignores them without it. The viewer is therefore opened for these commands alone and
# closes when they are done.
set drawing [join [list \
  [list gui::set_display_controls Misc/Regions visible true] \
  [list gui::set_display_controls Misc/Regions color #ff00ff] \
  [list gui::add_label [expr {$die_x0 - $border / 2}] $title_y $title "left center" white $title_px] \
  [list save_image -area $area -width $width_px {*}$picture_options $png] \
] "\n"]
gui::show $drawing false

if {![file exists $png]} {
  error "spare picture: $png was not written"
}
