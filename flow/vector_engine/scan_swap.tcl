# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of the top's flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir .. scan swap_flops.tcl]
open_stage $build/2_power_grid.odb

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavor, as in the partition
set scan_twin_rule {{^DFFHQN(x[1-3]_ASAP7_75t_\w+)$} {SDFH\1}}
swap_scan_flops $scan_twin_rule scan_en
global_connect

# Every supply pin of the new flops must reach VDD or VSS
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "scan swap: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "scan swap: $open_pins supply pins are unconnected"
}

save_stage 3_scan_swap
