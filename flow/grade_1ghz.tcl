# Layout settings of the 1 GHz speed grade (LEVEL_SETTINGS), read by flow/setup.tcl

# SLVT joins LVT and RVT for the logic that timing repair sizes. Flops, clock gates and
# the clock tree stay LVT, as at 900 MHz.
set flavours {L R SL}

# A drop-in for release 1.2: its signal pins, shape for shape, from the 1.2 final DEF
# (make passes the path in LEVEL_PINS_FROM).
set pins_from $::env(LEVEL_PINS_FROM)

# The core reset synchronizer
# ECO 1 cuts hdr_ready, res_valid, miss_valid and inst_ready with the synchronized core
# reset, whose budget at the ports is absolute (445, 500, 610 ps). At 900 MHz the
# synchronizer stood by rst_n at the west end, about 300 um from the east pins, and
# miss_valid kept +50 ps at 1.111 ns, about -61 ps at 1.0 ns. Its two stages stand here
# in the middle of the strip instead, just above the context row: about 130 um from the
# miss/install pins, 160 um from res_valid on the north edge and 110 um from hdr_ready
# on the south edge. rst_n crosses the 190 um from its pin inside its 1.0 ns bound.
set anchors {
  u_rst_sync.stage* 190.0 46.0
}
