# Layout settings of the 2:1 derivative (LEVEL_SETTINGS), read by flow/setup.tcl

# The floorplan and pins stages of this outline (flow/floorplan_2to1.tcl, flow/pins_2to1.tcl)
# take each link's bit order from 1.0's pins, and no position.
set pin_order_from $::env(LEVEL_PINS_FROM)

# The core reset synchronizer
# ECO 1 cuts hdr_ready, res_valid, miss_valid and inst_ready with the synchronized core
# reset, whose budget at the ports is absolute. Its two stages stand between the macro
# rows under the west end of the tags, so that the cut outputs on the south, north and
# east edges are each within about 120 um of it. rst_n then crosses about 160 um from its
# pin on the west edge, inside its 1.0 ns bound.
set anchors [list u_rst_sync.stage* [expr {1.08 + 160.0}] [expr {1.08 + 57.0}]]
