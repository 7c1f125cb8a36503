# ----------------------------------------------------------------------------
# lane_pair.sdc
# Partition constraints in ps and fF, by mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

switch -- $mode {
  func    { set period 1176 }
  bist    { set period 1176 }
  shift   { set period 10000 }
  default { error "lane_pair.sdc: unknown mode $mode" }
}

set setup_uncertainty 35
set hold_uncertainty  8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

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
  # Functional mode: macro inputs come from the functional side of the BIST multiplexers
  set_case_analysis 0 [get_ports bist_en]
} elseif {$mode eq "bist"} {
  # BIST mode: macro inputs come from the broadcast BIST bus, timed at speed
  set_case_analysis 1 [get_ports bist_en]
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
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Exchange loop budget in ps, out of the 1176 ps cycle. The loop's margin holds the clock
# uncertainty, so each partition's share is given net of it. A top register launching a
# broadcast keeps the plan's 150 ps.
set cycle              1176
set source_budget      150
set top_wire_budget    300
set output_delay       [expr {$cycle - $setup_uncertainty - $source_budget}]

# Each end of the exchange gets 10 ps more than the plan's 150 and 450 ps, taken from the
# loop's margin, which falls from 196 to 175 ps after OCV. The slice select and the ACS
# came within 7 ps of the plan's shares after routing, while the top's exchange wires
# kept over 200 ps of slack. No budget of the top changes.
set exchange_source_budget      160
set exchange_destination_budget 460

# Trellis state exchange: the receiving partition keeps 460 ps for add, compare, select and setup.
# No exchange input changes earlier than 49 ps after the mean register arrival at FF, in the
# flat design, so the hold budget takes 40 ps of it.
set exchange_hold_budget 40
set exchange_inputs [get_ports {pm_in_a[*] pm_in_b[*]}]
set_input_delay {*}$outside -max [expr {$cycle - $setup_uncertainty - $exchange_destination_budget}] $exchange_inputs
set_input_delay {*}$outside -min $exchange_hold_budget $exchange_inputs

# Trellis state exchange: the sending partition keeps 160 ps for clock to output and slice select
set_output_delay {*}$outside -max [expr {$cycle - $setup_uncertainty - $exchange_source_budget}] [get_ports {pm_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pm_out[*]}]

# Issue bundle and broadcasts: a top register and the widest spine crossing, flopped on arrival.
# Each hold budget lies 8 to 14 ps below the earliest change that the flat design shows at
# FF for each group.
set issue_hold_budget     35
set broadcast_hold_budget 15
set reset_hold_budget     30
set issue_inputs     [get_ports {ctl_* wb_data[*]}]
set broadcast_inputs [get_ports {chip_* bm_data[*] sv_rd_en sv_addr[*]}]
set_input_delay {*}$outside -max [expr {$source_budget + $top_wire_budget}] $issue_inputs
set_input_delay {*}$outside -min $issue_hold_budget $issue_inputs
set_input_delay {*}$outside -max [expr {$source_budget + $top_wire_budget}] $broadcast_inputs
set_input_delay {*}$outside -min $broadcast_hold_budget $broadcast_inputs
set_input_delay {*}$outside -max [expr {$source_budget + $top_wire_budget}] [get_ports reset]
set_input_delay {*}$outside -min $reset_hold_budget [get_ports reset]

# The partition number is tied to a constant at each instance (make part-id-ties checks the
# routed top), so its paths keep a loose bound of two cycles for setup, counted without the
# clock latency, and have no hold check
set_max_delay -ignore_clock_latency [expr {2 * $cycle}] -from [get_ports {ctl_part_id[*]}]
set_false_path -hold -from [get_ports {ctl_part_id[*]}]

# BIST bus: registered at the top and broadcast like the issue bundle
set bist_hold_budget 50
set bist_inputs [get_ports {bist_en bist_rf_* bist_ram_* bist_data bist_clear}]
set_input_delay {*}$outside -max [expr {$source_budget + $top_wire_budget}] $bist_inputs
set_input_delay {*}$outside -min $bist_hold_budget $bist_inputs

# Operands, survivor words and BIST status: registered here, so the same 150 ps as the exchange
set register_outputs [get_ports {opr_data[*] sv_data[*] bist_fail[*]}]
set_output_delay {*}$outside -max $output_delay $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Scan ports: budgeted as at speed, although shift runs at 10 ns
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max [expr {$source_budget + $top_wire_budget}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max $output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
