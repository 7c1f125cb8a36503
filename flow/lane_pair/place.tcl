# ----------------------------------------------------------------------------
# place.tcl
# Timing repair and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build/5_spare_cells.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over inputs under case analysis, and bist_en still switches in
# shift mode, so every input that meets logic directly gets a buffer here
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$master getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 1.0}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name ${name}_input -net_name ${name}_buffered]

  # Repairs would hand the loads back to the port net otherwise
  set_dont_touch $buffer
  set_dont_touch [get_nets [$net getName]]
  puts "place: [$bterm getName] buffered"
}

# The exchange ports sit on the one-cycle ACS loop, where a small port buffer costs
# 10 to 20 ps, so their buffers are set strong and kept so
foreach bterm [$block getBTerms] {
  if {![string match pm_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set strength [expr {[$bterm getIoType] eq "INPUT" ? $exchange_input_buffer : $exchange_output_buffer}]
    $inst swapMaster [[ord::get_db] findMaster $strength]
    set_dont_touch [get_cells [$inst getName]]
  }
}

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
