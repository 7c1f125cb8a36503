# ----------------------------------------------------------------------------
# place.tcl
# Timing repair and detailed placement in the spine
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/5_spare_cells.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Test enables
# ----------------------------------------------------------------------------

# Repairs in the functional mode leave the nets of ports under case analysis as they are,
# so each partition pin of these ports gets a buffer of its own in the nearest spine row
set rows_bottom {}
set rows_top    {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_bottom eq "" || [$box yMin] < $rows_bottom} { set rows_bottom [$box yMin] }
  if {$rows_top eq ""    || [$box yMax] > $rows_top}    { set rows_top [$box yMax] }
}

foreach port $case_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {min(max([$box yMin], $rows_bottom), $rows_top) / double($dbu)}]
    set name [$inst getName]_$port
    set buffer [insert_buffer -buffer_cell $case_port_buffer \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net]
    set_dont_touch $buffer
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_endpoints

# Every top cell must lie in the rows of the spine
set spine_bottom {}
set spine_top    {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$spine_bottom eq "" || [$box yMin] < $spine_bottom} { set spine_bottom [$box yMin] }
  if {$spine_top eq ""    || [$box yMax] > $spine_top}    { set spine_top [$box yMax] }
}
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    puts "placement: [$inst getName] lies outside the spine"
    incr outside
  }
}
if {$outside > 0} {
  error "placement: $outside cells lie outside the spine"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

# The spine's free area is that of its rows
set spine_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_area [expr {$spine_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

puts [format "placement: %d cells, %.1f um2 with taps" $cells $cell_area]
puts [format "placement: spine utilization %.1f%% of %.1f um2" [expr {100 * $cell_area / $spine_area}] $spine_area]
puts [format "placement: SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

save_stage 6_place
