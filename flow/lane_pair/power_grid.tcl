# ----------------------------------------------------------------------------
# power_grid.tcl
# Partition rails, straps and macro grids
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/1_floorplan.odb
set block [ord::get_db_block]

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

# M6 straps are the partition's supply pins, reached by the top through M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Denser M5 straps cross the macros' M4 supply bars
define_pdn_grid -name macros -macro -cells [list $register_bank $survivor_store] -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies

# At least two M5 straps of each supply must cross every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set crossing 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
        set overlap [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && $overlap >= 0.9 * [$box dy]} {
          incr crossing
        }
      }
    }
    if {$crossing < 2} {
      error "power grid: [$inst getName] is crossed by $crossing M5 straps of $net_name"
    }
    puts "power grid: [$inst getName] is crossed by $crossing M5 straps of $net_name"
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_power_grid
