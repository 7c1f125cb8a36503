# ----------------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and parasitics of the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/12_fill.odb 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set final $build/final
file mkdir $final

# Fillers carry no logic, so the netlist leaves them out
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
  }
}

# The DEF and database go out before extraction, which drops the router's patches
write_db      $final/$design.odb
write_def     $final/$design.def
write_verilog -remove_cells $fillers $final/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

file mkdir $build/reports
utl::redirectFileBegin $build/reports/final.rpt
puts "Routed top at SS (setup) and FF (hold), extracted parasitics, partitions by their routed views"
puts ""

set cells 0
set buffers 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
  if {[string match *_SL [$master getName]]} { incr slvt }
}

set spine_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_area [expr {$spine_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]

puts [format "final: die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "final: %d cells, %d of them buffers, %.1f um2" $cells $buffers $cell_area]
puts [format "final: spine utilization %.1f%% of %.1f um2" [expr {100 * $cell_area / $spine_area}] $spine_area]
puts [format "final: SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

clock_insertion $setup_corner
report_clock_skew -setup -corner $setup_corner
report_clock_skew -hold -corner $hold_corner
report_clock_latency -corner $setup_corner
report_corners
report_checks -path_delay max -scenes $setup_corner -fields {slew cap fanout}
report_checks -path_delay min -scenes $hold_corner -fields {slew cap fanout}
utl::redirectFileEnd
