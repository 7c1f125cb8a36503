# --------------------------------------------------------------------
# lane_pair.limits.toml
# Sign-off limits of the lane-pair partition
# --------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 58000                      # twice the planned 29,000

[limits]
ir_drop_pct = 0.5                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"

[power]
corner = "SS"                      # the specification's corner, 0.63 V and 100 C
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline at the RTL freeze: cells and macros at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 10118                        # 110.862 x 91.260 um
