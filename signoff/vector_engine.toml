# ----------------------------------------------------------------------------
# vector_engine.toml
# Sign-off configuration of the vector engine top
# ----------------------------------------------------------------------------

include  = ["signoff/vector_engine.limits.toml", "signoff/vector_engine.sources.toml"]
design   = "design.json"
patience = 4

[vars]
layout    = "build/vector_engine"
partition = "build/lane_pair"

[files]
synth = "$layout/synth/vector_engine.v"
def   = "$layout/final/vector_engine.def"
gds   = "$layout/final/vector_engine.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vector_engine.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vector_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vector_engine.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the links of the functional modes
# ----------------------------------------------------------------------------

# Clocks and asynchronous resets
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Test ports: 40% of the clock on each side, held still by case analysis outside shift
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "test_mode"
modes    = ["func", "bist"]
input_ns = [0.0, 0.470]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

# The links keep their budgets while the chains shift
[[timing.port]]
name      = "op_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "lane_pair"
lef  = "$partition/views/lane_pair.lef"
gds  = "$partition/stream/lane_pair.gds"
lib  = { slow = "$partition/views/lane_pair_SS.lib", typical = "$partition/views/lane_pair_TT.lib", fast = "$partition/views/lane_pair_FF.lib" }

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta_q"]
reason = "the core reset pin is asynchronous and is synchronized to clk before any use"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta_q", "u_ring_pin_sync.meta_q"]
reason = "the ring reset pin is asynchronous and is synchronized before any use, to ring_clk for the ring domain and to clk for the core ends of the ring handshakes"

[[crossing]]
scheme = "reset"
from   = ["u_ring_reset_sync.sync_q"]
reason = "the ring reset also clears the core side of the handshakes, through a synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_req_q", "u_ring.cfg_ack_q", "u_ring.status_req_q", "u_ring.status_ack_q", "u_ring.cfg_valid_q"]
reason = "request and acknowledge of the configuration and status handshakes, and the core ready flag, each a level that is held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_snapshot_q"]
reason = "the configuration snapshot is held while the synchronized request is up, and the core copies it only on that request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_snapshot_q"]
reason = "the status snapshot is held while the synchronized request is up, and the ring side copies it only on that request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "op_data[76]", "op_data[77]", "op_data[78]", "op_data[79]", "op_data[80]",
  "op_data[81]", "op_data[82]", "op_data[83]", "op_data[84]", "op_data[85]",
  "op_data[86]", "op_data[87]", "op_data[88]", "op_data[89]", "op_data[90]",
  "op_data[91]", "op_data[92]", "op_data[93]", "op_data[94]", "op_data[95]"
]
reason = "reserved bits of the operation word, which every operation ignores (Complex Vector Engine Interface Specification, section 3)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement, and the RTL ties their outputs low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Full load is the longer multiply-accumulate stream of the workload run
[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
