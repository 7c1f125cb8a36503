# ----------------------------------------------------------------------------
# place.tcl
# Timing repair and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/5_scan_stitch.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legalizing moves cells; a second pass mends the paths that it lengthened
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_endpoints

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "placement: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cells $cell_area $macro_area]
puts [format "placement: utilization %.1f%% of a %.1f um2 core" [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
puts [format "placement: SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

save_stage 6_place
