# --------------------------------------------------------------------
# vector_engine.limits.toml
# Sign-off limits of the complex vector engine
# --------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                      # the specification's corner, 0.63 V and 100 C

# Clocks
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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

# Operation link from the control DSP
[[timing.port]]
name = "op_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sample link from the sample memory
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Result link to the sample memory
[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Configuration ring
[[timing.port]]
name = "ring_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
load_ff = 10

# Throughput and memory test, from the testbench's FIGURE lines
[[goal]]
figure = "bench_cmac_per_cycle"
min = 16

[[goal]]
figure = "bench_correlations_per_cycle"
min = 64

[[goal]]
figure = "correlator_rate"
value = "bench_correlations_per_cycle / (16 * bench_correlators_per_lane)"
min = 1.0

[[goal]]
figure = "bench_k7_steps_per_cycle"
min = 1.0

[[goal]]
figure = "bench_k9_steps_per_cycle"
min = 0.25

[[goal]]
figure = "bench_bist_cycles"
max = 4000

# Outline at the RTL freeze: two rows of four partitions, 10.15 um channels, the spine
[[goal]]
figure = "die_area_um2"
max = 122710                       # 473.904 x 258.930 um
