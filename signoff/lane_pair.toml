# ----------------------------------------------------------------------------
# lane_pair.toml
# Sign-off configuration of the lane-pair partition
# ----------------------------------------------------------------------------

include = "signoff/lane_pair.limits.toml"
design  = "designs/lane_pair.json"
patience = 3

[vars]
layout = "build/lane_pair"

[files]
synth = "$layout/synth/lane_pair.v"
def   = "$layout/final/lane_pair.def"
gds   = "$layout/stream/lane_pair.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lane_pair.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/lane_pair.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_pair.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan, added in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

# The partition's own setup margin, kept for the wire and view errors of the top
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

# The partition number is a constant of each instance, tied at the top; make part-id-ties
# checks the routed top's ties
[[crossing]]
scheme = "static"
from   = ["ctl_part_id"]
reason = "partition number, driven by tie cells at every instance of the top"

# Power and drop, from the top's bench with the partition in place
[power]
mode     = "func"
workload = "test=basic"

# ----------------------------------------------------------------------------
# Partition port budgets, from the exchange loop and broadcast plan
# ----------------------------------------------------------------------------

# Clock pin: driven like every other input
[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"

# State exchange in: 460 ps kept for add, compare, select and setup
[[timing.port]]
name      = "pm_in_*"
input_ns  = [0.040, 0.681]
driver    = "BUFx4_ASAP7_75t_R"

# State exchange out: 160 ps kept for clock to output and slice select
[[timing.port]]
name      = "pm_out*"
output_ns = [0.0, 0.981]
load_ff   = 10

# Registered outputs: 150 ps kept for clock to output
[[timing.port]]
name      = "opr_data*"
output_ns = [0.0, 0.991]
load_ff   = 10

[[timing.port]]
name      = "sv_data*"
output_ns = [0.0, 0.991]
load_ff   = 10

[[timing.port]]
name      = "bist_fail*"
output_ns = [0.0, 0.991]
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.991]
load_ff   = 10

# Broadcast inputs from top registers across the spine: 450 ps
[[timing.port]]
name      = "ctl_*"
input_ns  = [0.035, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "wb_data*"
input_ns  = [0.035, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "chip_*"
input_ns  = [0.015, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "bm_data*"
input_ns  = [0.015, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "sv_*"
input_ns  = [0.015, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "bist_*"
input_ns  = [0.050, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "reset"
input_ns  = [0.030, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
