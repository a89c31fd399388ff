# Lovell-TOE, the one flat level
include = "signoff/lovell_toe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lovell_toe.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan is stitched in the layout, so functional comparisons hold scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase command handshake between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_kind*", "u_ring_node.command_address*", "u_ring_node.command_high*", "u_ring_node.command_low*"]
gated_by = ["u_ring_node.u_request_sync.stage2"]
reason = "command bundle held stable while the request is high and taken on the clk side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_counts*", "u_ring_node.snapshot_pool_free*", "u_ring_node.snapshot_time*"]
gated_by = ["u_ring_node.u_acknowledge_sync.stage2"]
reason = "snapshot bank written on the clk side before the acknowledge and read on the ring side only after it"
