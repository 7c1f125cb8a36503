# ----------------------------------------------------------------------------
# ir_drop.tcl
# Static IR drop of the top grid from the bumps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/final/$design.odb 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement

# Partitions draw the planned density over their outline until their own power is known
foreach {index inst} [partition_instances] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu * 1e-6}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_density * $area}]
}

set report $::env(VE_REPORT)
file mkdir [file dirname $report]
utl::redirectFileBegin $report
puts [format "Static IR drop at SS, partitions at %.2f W/mm2, bumps %.0f um apart with %.0f um pads" \
  $partition_power_density $bump_pitch $bump_pad]
report_power -scene $setup_corner
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner $setup_corner -vsrc $build/power_sources_$net_name.csv
}
utl::redirectFileEnd
