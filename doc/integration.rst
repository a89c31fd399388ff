Lovell-TOE integration notes
============================

``lovell_toe`` is one hard block, placed 16 times on the NIC. Each instance sits
between the receive parser on its south side and the host queue manager on its north
side, with the host's miss/install link on the east side and the configuration ring,
clocks, resets and scan on the west side. The core is 324.054 by 81.270 um (die 326.214 by
83.430 um), a 4:1 strip fixed at RTL freeze from the real netlist at 53% starting
utilization. The formats of every port are in the interface
specification, and the reasons for the sizes below are in the plan.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - Edge
     - Ports
     - Signal pins
     - Neighbour
   * - south
     - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_ready``
     - 258
     - receive parser
   * - north
     - ``res_valid``, ``res_data[255:0]``, ``res_ready``
     - 258
     - host queue manager
   * - east
     - ``miss_valid``, ``miss_first``, ``miss_data[127:0]``, ``miss_ready``,
       ``inst_valid``, ``inst_first``, ``inst_data[127:0]``, ``inst_ready``
     - 262
     - host, miss/install link
   * - west
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[63:0]``, ``ring_out_valid``, ``ring_out_data[63:0]``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 151
     - clock and reset sources, neighbouring slices on the ring, scan controller

Header pins lie between about 234 and 313 um from the west end of the south edge,
under the tag memories, and result pins between about 62 and 224 um on the north edge,
above the slot file. North and south pins are on M5, and
east and west pins on M4. The die adds a 1.08 um margin around the core. The LEF gives
the exact positions.

Every port is registered inside the block behind one buffer, and every output comes
from a flop through one buffer. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output. The chip must meet the following budgets, which
count from the mean ``clk`` or ``ring_clk`` arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Interface
     - Clock
     - Delay outside the block, each way
   * - header link
     - ``clk``
     - 445 ps (``hdr_ready`` included)
   * - result link
     - ``clk``
     - 500 ps (``res_ready`` included)
   * - miss/install link
     - ``clk``
     - 610 ps
   * - ring
     - ``ring_clk``
     - 5 ns
   * - every port in shift
     - both, at 10 ns
     - 3 ns

The minimum external delay is 0 on every port. The block meets hold for inputs that
change no earlier than the clock edge at its registers, so a neighbour's output must not
change before that edge.

Clocks
------

``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz, and the two are asynchronous. Both
enter on the west edge near mid-height. Inside, ``clk`` runs on a trunk along the long
axis and a balanced spine to eight leaf trees, with skew held to 80 ps. Our estimate of
its insertion delay is about 380 ps. The Liberty view carries the real figure, and the
chip's tree should arrive at the ``clk`` pin early by that amount so that the block's
registers line up with the neighbours' registers.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each may assert and release at any time,
because each passes a two-flop synchronizer on its own clock. Every register inside has
a synchronous reset, so the reset's clock must run while the reset is asserted. Hold
each reset low for at least four cycles of its clock. A reset takes effect two or three
cycles after the pin falls.

Either reset may be used alone, and they need no order between them. After ``rst_n``
the block sweeps its table for 256 cycles with ``hdr_ready`` and ``inst_ready`` low,
and the core stays halted until the ring sets the enable in ``CTRL`` again. The control
store keeps its microprogram, so a core reset needs no reload. The interface
specification gives the full effect of each reset at the ports.

Ring
----

The slices form one daisy chain. ``ring_in_valid`` and ``ring_in_data`` of a slice come
from ``ring_out_valid`` and ``ring_out_data`` of the slice before it, and the first
slice's input and the last slice's output belong to the chip's ring master. A beat
addresses a slice by its hop count, so no slice number is strapped. With 16 slices a
beat reaches slice *n* (counted from 0) with ``hop`` = *n*, and each slice adds two
``ring_clk`` cycles, so a beat comes back to the master 32 cycles after it left.

The ring has no back-pressure. A slice whose ``ring_rst_n`` is asserted drops every
beat it receives and drives ``ring_out_valid`` low, so the chain is broken there until
two ``ring_clk`` cycles after the release. The master must not send while any slice's
ring reset is active.

The block's own ring paths take a few hundred ps of the 5 ns on each side. The route
between two neighbouring slices and the ``ring_clk`` skew between them share what is
left of the 10 ns period. Because the minimum delay is 0, the skew between neighbours
must stay below the route's own minimum delay, or the chip adds delay on that route.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to
6 hold the ``clk`` flops (about 1,000 each) and chain 7 holds the ``ring_clk`` flops
(about 300). Chain 7 must be shifted with ``ring_clk`` and chains 0 to 6 with ``clk``,
both at 10 ns, and no chain mixes the domains. The tester must drive both clock pins
from one timing set during shift, with a fixed phase between them, because the shift
constraints time the two clocks together (``scan_en`` reaches both domains within the
same 10 ns period). In shift ``scan_en`` is high, both resets are held inactive,
and every clock gate is open. In functional mode ``scan_en`` must be held low.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide with one pair every
21.6 um along the block. The chip's grid connects to them on M9. Inside, M8 and M9
carry only the block's supply, and signals use M1 to M7, so the chip has no signal
tracks over the block.

The block's static drop is held to 3% of the supply per net, measured from its M9
pins. The chip's own drop to those pins adds to it, so the chip grid must keep to its
share of the chip's limit. Our estimate of the block's power at full activity is
64 mW, of which the 14 memory macros take 43 mW. Both figures rest on the kit's
typical-only memory views and are estimates.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed database that sign-off judges.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the full layout with the standard cells merged. The kit ships no layout for
       the memory masters, so the GDS refers to the 14 macros by master name only, and
       the chip merges the memory release's layout for them.
   * - LEF
     - the abstract: size, pins with their layers, the M9 supply pins, and
       obstructions on M1 to M7 over the whole block
   * - Liberty
     - the timing model of the ports in functional mode at the sign-off corners, with
       the clock insertion delay. Its memory figures are estimates.
   * - netlist
     - the final Verilog netlist with scan stitched and the macros as instances of
       their masters
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the func and shift constraints that the block was signed off with

No view names the withdrawn 256-by-128 shape. A project script checks the netlist and
the layout for it.

Status
------

This section records what is open at each hand-off.

* The block is signed off (the README names the run). ``signoff/pending`` is empty.
* The outline is fixed at RTL freeze: a core of 324.054 by 81.270 um and a die of
  326.214 by 83.430 um, 3.99:1.
* Memory timing and power rest on the kit's typical-only views, so every figure that
  includes a macro is an estimate.
* There are eight scan chains: seven on ``clk`` of 1,258 to 1,261 flops and one on
  ``ring_clk`` of 288 flops. The exact lengths are written to ``scan_chains.txt`` by
  each layout run.
* ``make handoff`` writes the GDS, the abstract LEF, Liberty at SS, TT and FF, the
  netlist, the SPEF and both SDCs to ``build/handoff``. The Liberty views leave out
  exceptions written with ``-through`` or ``-to``, so they may be tighter than the block.
