include = "signoff/pms.limits.toml"
design = "design.json"
patience = 4

# clk_seq comes from the same PLL as clk_syn, with aligned edges
related_clocks = [["clk_syn", "clk_seq"]]

# the stage whose database is judged; a whole run takes the final one
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pms/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pms/base/$stage.odb"
gds = "build/flow/results/asap7/pms/base/6_final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pms_shift.sdc"]

# The chains do not shift in functional mode, and the specification gives their
# ports no functional budget. They get half a clk_syn period outside, so that no
# path from or to them is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_syn_n", "rst_seq_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is asynchronous and goes only to its own two-flop synchroniser"

[power]
mode = "func"
corner = "SS"
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.syn_reset", "u_ring_bridge.acknowledge", "u_ring_bridge.request"]
reason = "the clk_syn reset request and the bridge's request and acknowledge are single levels through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.hold_opcode", "u_ring_bridge.hold_address", "u_ring_bridge.hold_data"]
to = ["u_ring_bridge.copy_opcode", "u_ring_bridge.copy_address", "u_ring_bridge.copy_data"]
reason = "the ring side holds the access from its request until it sees the acknowledge; clk_syn copies it once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.answer_data", "u_ring_bridge.answer_status"]
to = ["u_ring_node.line"]
reason = "clk_syn holds the answer while it acknowledges; the ring node loads it only after the synchronised acknowledge"

[[allow]]
what = "constant_output"
names = ["vz_data[2]"]
reason = "the channel field is three bits wide for up to five channels, and with four its top bit is always 0"

# the hand-off views as committed, against the ones that make views builds
[[rebuilt]]
committed = "views/pms.lef"
built = "build/views/pms.lef"

[[rebuilt]]
committed = "views/pms_*.lib"
built = "build/views/pms_*.lib"
