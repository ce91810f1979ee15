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
