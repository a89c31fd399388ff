Clock tree: trunk, gated branches and memory clock pins
=======================================================

Stage ``4_1_cts`` at six slots (28,300 cells before the tree).

The first trial tree hung each memory clock pin on the leaf net of the nearest
register. Several memories shared one leaf far from their pins, so their clocks came
150 to 480 ps after the registers, and hold repair at the memory inputs took 5,402
buffers::

    768.23 source latency u_ctx_store.u_ctx_w1_b3.u_macro/clk ^
   -289.04 target latency u_ctx_store.load_data[207]$_DFF_P_/CLK ^
   [INFO RSZ-0046] Found 1220 endpoints with hold violations.

We then built the planned trunk from the west entry. Four taps at the eighths of the
strip, each with its own tree and the clock gates' trees built separately, left the
gated registers about 200 ps late and the east tap without sinks. Building the gate
trees first balanced them, but the taps still ended 173 to 250 ps apart. The kept
structure is a root buffer at the west pin, one trunk to a buffer at the centre of the
core, the gate trees first and one tree from the centre. Left on the clock net, the
memory clock pins become leaves of that register tree, so they arrive with the flops.

=======================================  ==========  ============  ==========
Run                                      Skew SS ps  Memory pins   Hold cells
=======================================  ==========  ============  ==========
first trial, leaf of nearest register    491.7 (a)   395-768 ps         5,402
four taps, gate trees by tap                 219.5   not measured       6,900
centre trunk, memories on own buffer         127.7   up to 486 ps       6,410
centre trunk, memories in the tree            30.6   within flops       5,207
=======================================  ==========  ============  ==========

(a) the tool's own setup skew; the others are ``scripts/clock_skew`` at SS on
placement estimates, memory pins counted.

Final figures: 30.6, 28.5 and 27.8 ps at SS, TT and FF on the tree database, and
39.6, 28.8 and 24.8 ps on the final database with its parasitics. Sign-off's own
clock skew reads 36.2 ps.

Open: 4,425 of the 5,207 hold cells sit in front of scan inputs, where a chain's next
flop hangs on another leaf (up to 34 ps apart at FF). Reordering the chains by leaf
after the tree would remove most of them and has not been tried.
