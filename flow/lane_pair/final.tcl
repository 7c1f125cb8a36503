# ----------------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/12_fill.odb 1

set block [ord::get_db_block]
set final $build/final
file mkdir $final

# The DEF and database go out before extraction, which drops the router's patches
write_db      $final/$design.odb
write_def     $final/$design.def
write_verilog $final/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
constrain_built_tree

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
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "final: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cells $cell_area $macro_area]
puts [format "final: utilization %.1f%% of a %.1f um2 core" [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
puts [format "final: SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

report_clock_skew -setup -scenes $setup_scene
report_clock_skew -hold -scenes $hold_scene
report_clock_latency -scenes $setup_scene
report_corners
report_checks -path_delay max -scenes $setup_scene -fields {slew cap fanout}
report_checks -path_delay min -scenes $hold_scene -fields {slew cap fanout}
