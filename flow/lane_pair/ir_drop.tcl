# ----------------------------------------------------------------------------
# ir_drop.tcl
# Static drop of the routed partition at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage $build/final/$design.odb
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

set block  [ord::get_db_block]
set report $::env(LP_REPORT)
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------

# The fake macros carry no power of their own, so the plan's figure stands in
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# The top feeds every M6 strap, which are the partition's supply pins
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

utl::redirectFileBegin $report
puts "Static drop at $corner, $supply_voltage V, fed at the M6 supply pins"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -fed_at_ports -voltage_file [file rootname $report]_$net.csv
}
report_power
utl::redirectFileEnd
