# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the lane-pair partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design          lane_pair
set platform        $::env(PLATFORM_DIR)
set site            asap7sc7p5t
set flavors         {R L SL}
set register_bank   fakeregfile_64x64
set survivor_store  fakeram7_256x32

# Cells the layout never adds. DFFHQx4 has no scan twin, and the others ease congestion.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization as placed; port buffers and timing repair add about 6% to the synthesized cells
set utilization     0.54
set repair_growth   1.06
set aspect_ratio    [expr {110.0 / 90.0}]
set core_margin     1.08
set clock_port      clk
set pin_layer       M5
set pin_side_layer  M4

# Macro roles: master, instance pattern, corner and orientation.
# Instance names keep the netlist's escaped brackets, so the patterns match indexes with *.
set macros {
  register_bank_0   fakeregfile_64x64  *.g_bank*0*.u_bank.*    south_west  MY
  register_bank_1   fakeregfile_64x64  *.g_bank*1*.u_bank.*    south_east  R0
  survivor_store_a  fakeram7_256x32    *.g_macro*0*.u_store.*  north_east  R0
  survivor_store_b  fakeram7_256x32    *.g_macro*1*.u_store.*  north_west  MY
}

# Keep-out around each macro in um: pin side, then the other sides
set macro_pin_halo  2.16
set macro_halo      1.08

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The rails reach M5 only through the via stacks under each strap, which set most of
# the static drop. Straps every 2.7 um instead of 5.4 um double the stacks and halve
# the rail run, and the drop fell from 0.85% to 0.42% against the 0.5% share.
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        2.7
set m5_offset       0.3
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m6_offset       0.513

# Two straps of each supply cross every macro (8.36 um wide)
set macro_m5_pitch  2.7
set macro_m5_offset 0.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 carries only cell pins and rails, and M7 belongs to the top
set signal_layers   M2-M6
set clock_layers    M4-M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.62
set setup_margin           0.0
set port_buffer            BUFx4_ASAP7_75t_R
set exchange_input_buffer  BUFx6f_ASAP7_75t_SL
set exchange_output_buffer BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     12
set scan_max_length 500
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_enable     scan_en

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavor
set scan_twin_rule  {{^DFFHQN(x[1-3]_ASAP7_75t_\w+)$} {SDFH\1}}

# A chain never ends on a synchronizer's first stage
set first_stage     *meta_q*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every cell lies within the reach of a group. The grid aims at 85% of it, since
# legalization and repair move cells after the groups are placed.
set spare_reach        30
set spare_reach_share  0.85
set spare_share        {1.0 2.5}
set spare_keepout      2.7
set spare_group_width  3.24

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# Every mode is timed at both corners in one session, so repairs serve them all
set timing_modes    {func bist shift}
set timing_corners  {SS FF}
set setup_corner    SS
set hold_corner     FF
set setup_scene     func_SS
set hold_scene      func_FF

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_root_buffer   BUFx12f_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew      25
set clock_max_slew      60

# ACS clock groups that take the exchange inputs (old_second and the three shadow sets)
set late_clock_groups   {1 4 5 6}
set late_clock_buffer   BUFx4_ASAP7_75t_SL

# The macros need 50 ps of hold at every corner, so their clock pins are fed this
# much ahead of the mean register arrival at SS
set macro_clock_pins    {clk rclk wclk}
set macro_clock_lead    40
set macro_clock_buffer  BUFx8_ASAP7_75t_SL
set macro_clock_trim    {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_lead_window   4

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# A wider hold margin pads the short exchange paths that share their last gates with
# the ACS setup paths, and sign-off reads hold within 3 ps of these estimates
set tree_setup_margin   20
set hold_margin         4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment    0.25
set route_setup_margin  15
# The router keeps off M1, which holds the cells' pins and the rails. An M1 jog across a
# pin's short arm widens the metal around the cell's V0, which rule V0.M1.AUX.3 forbids.
set route_bottom_layer  M2
set route_top_layer     M6
set route_seed          1

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# The router's timer reads the exchange ports a few ps below sign-off (pm_out about
# 20 ps), so the setup margin aims past the 10 ps kept at sign-off. Hold on the
# global-route estimate reads about 3 ps above the extracted wires and 1 ps above
# sign-off, and flat timing reads the partition's own hold paths within 0.1 ps of it.
set eco_setup_margin    15
set eco_hold_margin     5
set eco_scan_delay_cell BUFx2_ASAP7_75t_R

# Leakage recovery keeps this setup margin on every path through a swapped cell
set vt_recovery_margin  15

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# SS supply; the partition may drop 0.5% of it, 3.15 mV
set supply_voltage      0.63
set macro_power         {fakeram7_256x32 2.0e-3 fakeregfile_64x64 2.5e-3}
