# Outside the build since release 2.0; it runs with the Makefile of commit 7941a70 (make signoff).
# Lovell-TOE after ECO 2: metal only, on the routed 1.1 database. Every other net's wire
# keeps the clock tree's double-spacing rule; RTL, bench, cells and connections are 1.1's.
include = "signoff/lovell_toe.limits.toml"
design = "$design_file"
patience = 3

# The same RTL, bench and synthesis as 1.1: the patched copy that ECO 1 made
[vars]
design_file = "build/eco1/design.json"
layout = "build/eco2/flow"
netlist = "build/eco1/synth/lovell_toe.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only wires change. Cells, connections, fill and the clock tree are 1.1's, and every
# layer but those that hold the rerouted net's wires and vias stays as it was: M1 to M5
# and V1 to V4 may change, and the layers listed here may not.
[frozen]
start = "build/eco1/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on the 1.1 database, which moves one signal net's wires and vias between M1 and M5"

# ECO targets
# Metal only: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# One place was found on 1.1, between the clock net clknet_1_0_0_ring_clk and the
# signal net u_ring_node._0836_. Only the signal net is routed again; the clock's wire
# stays as it was.
[[goal]]
figure = "nets_rerouted"
max = 1

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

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
