# Lovell-TOE at the 1 GHz speed grade: the delivered function, implemented from synthesis
# at clk 1.0 ns on the 900 MHz level's die and pins
include = "signoff/lovell_toe_1ghz.limits.toml"
design = "$design_file"
patience = 3

# The design file is the delivered copy's with clk at 1.0 ns (make grade-source)
[vars]
design_file = "build/1ghz/design.json"
layout = "build/1ghz/flow"
netlist = "build/1ghz/flow/synth/lovell_toe.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

# Scan ports in functional mode: scan_en is held low there, so these paths never
# capture. The budgets keep every port constrained (30% of the period of each chain's
# clock; chain 7 is on ring_clk).
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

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
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_in_reset"]
reason = "four-phase command handshake between ring_clk and clk, and the core side's reset level that the ring side reads to refuse commands"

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

# Header bits [255:216] are outside every field the block uses
[[allow]]
what = "unread_input"
names = ["hdr_data[216]", "hdr_data[217]", "hdr_data[218]", "hdr_data[219]", "hdr_data[220]", "hdr_data[221]", "hdr_data[222]", "hdr_data[223]", "hdr_data[224]", "hdr_data[225]", "hdr_data[226]", "hdr_data[227]", "hdr_data[228]", "hdr_data[229]", "hdr_data[230]", "hdr_data[231]", "hdr_data[232]", "hdr_data[233]", "hdr_data[234]", "hdr_data[235]", "hdr_data[236]", "hdr_data[237]", "hdr_data[238]", "hdr_data[239]", "hdr_data[240]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]", "hdr_data[244]", "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[248]", "hdr_data[249]", "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]", "hdr_data[254]", "hdr_data[255]"]
reason = "header bits 255 to 216 carry nothing the slice uses; the interface specification marks them ignored"
