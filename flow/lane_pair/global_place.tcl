# ----------------------------------------------------------------------------
# global_place.tcl
# Pin assignment and timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/3_scan_swap.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A first placement without timing shows where each pin's logic lies
global_placement -skip_io -density $place_density

set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne $clock_port && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $pin_side_layer -ver_layers $pin_layer

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every pin must lie on the south edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMin] != 0} {
      error "global placement: pin [$bterm getName] is off the south edge"
    }
  }
}

check_supplies

check_endpoints -unstitched

report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

save_stage 4_global_place
