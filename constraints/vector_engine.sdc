# ----------------------------------------------------------------------------
# vector_engine.sdc
# Top-level constraints in ps and fF, by mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

switch -- $mode {
  func    { set period 1176 }
  bist    { set period 1176 }
  shift   { set period 10000 }
  default { error "vector_engine.sdc: unknown mode $mode" }
}
set ring_period       10000
set setup_uncertainty 35
set hold_uncertainty  8

create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Shift mode: scan chains shift through every flop and clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: macro wrappers drive read data from their bypass registers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and BIST modes: scan multiplexers select functional data
  set_case_analysis 0 [get_ports scan_en]
  # Functional and BIST modes: macro read data comes from the macros
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "func"} {
  # Functional mode: the partitions' macro inputs come from the functional side
  set_case_analysis 0 [get_pins {u_lane_pair_*/bist_en}]
} elseif {$mode eq "bist"} {
  # BIST mode: the partitions' macro inputs come from the broadcast BIST bus, timed at speed
  set_case_analysis 1 [get_pins {u_lane_pair_*/bist_en}]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical view, so they carry 10% instead of 5%
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Operation, sample and result links on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set op_budget   590
set link_budget 470

set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core -max $op_budget $op_inputs
set_input_delay  {*}$core -min 0          $op_inputs
set_output_delay {*}$core -max $op_budget [get_ports op_ready]
set_output_delay {*}$core -min 0          [get_ports op_ready]

set link_inputs [get_ports {smp_valid smp_data[*] res_ready}]
set_input_delay  {*}$core -max $link_budget $link_inputs
set_input_delay  {*}$core -min 0            $link_inputs

set link_outputs [get_ports {smp_ready res_valid res_data[*]}]
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0            $link_outputs

# ----------------------------------------------------------------------------
# Configuration ring on ring_clk
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]
set ring_budget 4000

set_input_delay  {*}$ring -max $ring_budget [get_ports {ring_in[*]}]
set_input_delay  {*}$ring -min 0            [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0            [get_ports {ring_out[*]}]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Scan ports get 40% of the clock on each side, since the tester's figures are not known yet
set test_budget [expr {0.4 * $period}]
set ring_chain  [expr {[llength [get_ports {scan_in[*]}]] - 1}]

set test_inputs [get_ports {scan_en test_mode}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max $test_budget [get_ports [concat $core_scan_in {scan_en test_mode}]]
set_input_delay  {*}$core -min 0            [get_ports [concat $core_scan_in {scan_en test_mode}]]
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0            [get_ports $core_scan_out]

# The last chain holds the ring's flops and shifts on ring_clk
set_input_delay  {*}$ring -max [expr {0.4 * $ring_period}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring -min 0                           [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0                           [get_ports "scan_out\[$ring_chain\]"]

# ----------------------------------------------------------------------------
# Clock crossings and asynchronous resets
# ----------------------------------------------------------------------------

# Ring to core: requests pass two-flop synchronizers and their data is held while the request is up,
# so one core period bounds the skew between data and request
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: the synchronizers make hold between the asynchronous clocks meaningless
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: status and acknowledges cross the same way, bounded by one core period
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets are asynchronous at the pins and enter two-flop synchronizers, bounded like a crossing
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
