# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the vector engine top
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design            vector_engine
set platform          $::env(PLATFORM_DIR)
set site              asap7sc7p5t
set flavors           {R L SL}
set kit_macros        {fakeregfile_64x64 fakeram7_256x32}
set partition         lane_pair
set partition_pattern {^u_lane_pair_(\d+)$}

# Cells the layout never adds, as in the partition
set layout_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partition p stands in column p mod 4, row 0 (north, R0) for p < 4 and row 1 (south, MX)
set columns           4
set row_orientations  {R0 MX}
set channel_width     10.0

# The spine height is set by the horizontal wires across its middle, and the halo is a
# band along each partition pin edge that is kept free of rows for pin access
set spine_height      72.0
set partition_halo    4.32

# Pin slots are lost where a block touches the die edge, so the rows keep off the north and south edges
set edge_margin       2.16

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# Pin groups by edge: port patterns, layers, and the stretch of the edge in partition columns
set west_pins         {op_* ring_*}
set north_pins        {smp_* res_*}
set north_columns     {1 2}
set south_pins        {clk rst_n scan_en test_mode scan_in* scan_out*}
set clock_port        clk
set edge_pin_layer    M7
set side_pin_layers   {M4 M6}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018

# Die-wide mesh: M7 drops onto the partitions' M6 pins and onto the spine's rails,
# M8 and M9 carry the supply. M9 repeats within a pad, so every pad covers a strap of its net.
# The drop peaked at the partitions' centres, where current spreads sideways along M8, so M8
# repeats at the M9 pitch.
set m7_width          0.544
set m7_spacing        0.256
set m7_pitch          10.8
set m7_offset         2.0
set m8_width          1.6
set m8_spacing        1.6
set m8_pitch          10.8
set m8_offset         4.0
set m9_width          1.6
set m9_spacing        1.6
set m9_pitch          10.8
set m9_offset         4.0

# pdngen's default cut pitches break V6 and V8 spacing
set m7_cut_pitch      0.078
set m8_m9_cut_pitch   0.114

# The kit gives M8 and M9 no resistance, so the drop analysis takes the extraction rules' values
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Bumps: each supply on its own square grid, VSS offset by half a pitch in x and y.
# Each pad feeds the M9 straps of its net under it at points source_step apart.
set bump_pitch        50.0
set bump_pad          16.0
set bump_offset       12.5
set source_step       2.0
set supply_volts      0.63

# Partition power density for the drop at the top, until the partitions' own power is known (W/mm2)
set partition_power_density 1.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# Estimates price signal wires as M4 across and M5 along the partitions, where the spine's
# long nets run, instead of the platform's average of the thin lower layers
set signal_wire_layers {M4 M5}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.45
set setup_margin      0.0

# Timing-driven placement repairs at an overflow of 0.3, while the cells still lie in heaps, and
# kept 10,300 buffers from it on the first placed top. At 0 its repairs only steer the placement,
# and repair_design buffers the settled placement once, which takes about 3,600.
set place_kept_repairs 0.0

# Test ports that case analysis holds in the functional mode, and the buffer that each
# partition pin of theirs gets
set case_ports        {scan_en test_mode}
set case_port_buffer  BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spine cell lies within the reach of a group. The grid aims at 85% of it, since
# legalization and repair move cells after the groups are placed.
set spare_reach        40
set spare_reach_share  0.85
set spare_share        {1.0 2.5}
set spare_keepout      4.32
set spare_group_width  3.24

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

set timing_corners    {SS FF}
set setup_corner      SS
set hold_corner       FF

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer  M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_slew    60
set clock_max_skew    30

# Clock gates hung from one net, each capture gate with its launch gate. The write-back
# registers capture the permute network's through one gate of logic; with the two gates on
# branches that part at the tree's second level, 97 of those paths were among the 143 that
# missed the hold margin at FF and took the top's 331 tree-stage hold buffers (run R33).
set joined_clock_gates {u_wb_gate.u_icg u_perm_gate.u_icg}

# Insertion and skew limits across both levels, each partition's own tree included
set clock_insertion_limit 600
set clock_skew_limit      100

# A clock with this many registers or fewer may be left without a tree by the builder
set small_clock_sinks 10
set small_clock_buffer BUFx4_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

set tree_setup_margin 10
set hold_margin       10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment   0.25
set route_setup_margin 5

# Repair before routing bounds every net's capacitance (fF), as a second guard on the test
# enable nets, which the slew repair sees only with their case analysis lifted. At 120 fF a
# BUFx8 gives about 230 ps at SS against the limit of 320 ps.
set route_max_capacitance 120

# The router keeps off M1, which holds the cells' pins and the rails. An M1 jog across a
# pin's short arm widens the metal around the cell's V0, which rule V0.M1.AUX.3 forbids.
set route_bottom_layer M2
set route_top_layer    M7
set route_seed         1

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

set eco_setup_margin   5
set eco_hold_margin    10

# Flat timing counts the link budgets from the mean clock arrival over both levels, which at
# FF lies 7 ps before the mean of the top's own registers
set eco_link_hold_lead 7

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
