Lovell-TOE integration notes
============================

``lovell_toe`` is one hard block, placed 16 times on the NIC. Each instance sits
between the receive parser on its south side and the host queue manager on its north
side, with the host's miss/install link on the east side and the configuration ring,
clocks, resets and scan on the west side. The die is 326.214 by 83.430 um (core 324.054
by 81.270 um), a 4:1 strip fixed at RTL freeze. The 1 GHz speed grade
(``lovell_toe_1ghz``) is a drop-in on the same die and pins, and the 2:1 derivative
(``lovell_toe_2to1``) has an outline of its own. Both have sections below, and every
other figure is that of the 900 MHz level. The formats of every port are in the
interface specification, the reasons for sizes and budgets in the plan, and the
memories in the memory map.

Every figure below comes from one build of commit ``c796fec`` in a fresh clone. Its
record run, ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record``, laid out all three
levels from synthesis and ran the whole sign-off and the project's own checks on each,
and commit ``475558c`` holds its record. ``make handoff`` and ``make handoff-check``
then ran on the same layouts. Each table says which report or file of that build it
was read from, so that a build at the release commit replaces the figures one for one.
The sign-off passed on each level (28 checks passed and the rest were not applicable),
and so did every one of the project's own checks. The manifests of that build give the
commit "with local changes" because the sign-off run wrote its figures into
``runs/signoff.csv`` and ``make picture``, ``picture-grade`` and ``picture-2to1``
rewrote the three layout pictures in ``doc``. These four were the only files of the
clone that differed from the commit when the views were written.

Views
-----

``make handoff`` writes the views of each level into a folder of its own:
``build/handoff`` for the 900 MHz level, ``build/handoff_1ghz`` and
``build/handoff_2to1``. Each folder holds the same files, named after the top module.
The grade's and the derivative's took about 15 s each on four threads, by the times of
their logs. It needs a whole sign-off run on the same layout first, because the SPEF
and every timing view use the parasitics that the sign-off extracted, and it stops if
those are older than the final DEF. ``manifest.txt`` beside the views gives the
commit, the sign-off verdict and the SHA-256 of each view.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``lovell_toe.def``, ``.odb``
     - the routed, filled layout that the sign-off judged. The DEF is the portable form,
       and the database is the layout tool's own.
   * - ``lovell_toe.gds``
     - the full layout with the standard cells merged. The kit ships no layout for the
       memory masters, so the GDS holds the 14 macros as empty cells of their master
       names, and the chip merges the memory release's layout for them.
   * - ``lovell_toe.lef``
     - the abstract: size, signal pins on M4 and M5, the supply pins on M9, and
       obstructions over the whole block on M1 to M8
   * - ``lovell_toe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the functional-mode timing model of the ports at each sign-off corner, written
       in a session of its own, with the clock insertion delay. Its area (15,336 um² in
       the SS view) is that of the cells and macros, and the footprint is the LEF's.
   * - ``lovell_toe.v``
     - the final netlist, scan stitched, without fill and tap cells, with the macros as
       instances of their masters
   * - ``lovell_toe.spef``
     - the sign-off's extracted parasitics. ASAP7 has one set of extraction rules, so
       the SS, TT and FF files of the sign-off are the same and one is handed off.
   * - ``lovell_toe_func.sdc``, ``_shift.sdc``
     - the constraints of both modes as the block was timed, written out in plain SDC
       for the final netlist, with each port budget counted from a named register's
       clock pin

No view names the withdrawn 256-by-128 memory, which ``make handoff-check`` confirms.

Pins
----

The signal pins are 0.024 by 0.084 um, on M5 on the north and south edges and on M4 on
the east and west edges, at the positions of the LEF. The table gives the span of each
group along its edge, counted from the die's south-west corner (x on the north and
south edges, y on the east and west edges). It was read from the final DEF by the
read-back (``build/handoff_check/def_pins.txt``).

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 44 28

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span (um)
   * - south
     - M5
     - 258
     - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_ready``
     - 235.2 to 314.0
   * - north
     - M5
     - 258
     - ``res_valid``, ``res_data[255:0]``, ``res_ready``
     - 64.2 to 224.2
   * - east
     - M4
     - 262
     - ``miss_data[127:0]`` (20.3 to 46.0), ``miss_first``, ``miss_valid``,
       ``miss_ready``, ``inst_data[127:0]`` (21.2 to 47.3), ``inst_first``,
       ``inst_valid``, ``inst_ready``
     - 20.3 to 50.5
   * - west
     - M4
     - 151
     - ``clk`` (44.56), ``ring_clk`` (44.65), ``ring_in_*`` (52.0 to 72.1),
       ``ring_out_*`` (52.5 to 69.8), ``rst_n`` (70.28), ``ring_rst_n`` (56.08),
       ``scan_en`` (57.42), ``scan_in[7:0]`` (2.0 to 81.3), ``scan_out[7:0]`` (74.5 to 75.8)
     - 2.0 to 81.3

These are the pins of every release since 1.0, which the pins stage copies from
``flow/pins_4to1.def``.

The supply pins are the block's M9 straps, 15 for VDD and 15 for VSS, each 1.6 um wide
and running from y = 1.071 to 82.359 um. VSS starts at x = 5.28 um and VDD at 16.08 um,
and the two alternate every 10.8 um, so each net repeats every 21.6 um. The chip's
grid connects to them on M9. M1 to M8 are obstructed over the whole block, M8 carries
the block's own mesh, and M9 holds nothing but the supply pins.

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) and ``ring_clk`` at 100 MHz, and the two are
asynchronous. Both enter on the west edge near mid-height. Inside, ``clk`` runs on a
trunk along the middle of the strip to a buffer at the centre of the core, and one
balanced tree of 195 leaf buffers hangs from there (``build/flow/logs/4_1_cts.odb.log``).
The 15 memory clock pins are leaves of that tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean at the registers, sign-off
     - 361
     - 269
     - 217
   * - ``clk``, view's clock tree path, least to most
     - 298 to 365
     - 227 to 275
     - 186 to 226
   * - ``ring_clk``, mean at the registers, sign-off
     - 145
     - 102
     - 79
   * - ``ring_clk``, view's clock tree path, least to most
     - 99 to 125
     - 70 to 89
     - 55 to 69

The sign-off's means (figures ``clock_arrival_*`` of ``build/signoff_full/report.json``)
count from the clock source through the ``BUFx4_ASAP7_75t_R`` that drives the pin. The
views count from the pin with a sharp edge and carry no derate of their own. Their
figures are the least of the ``min_clock_tree_path`` arcs and the most of the
``max_clock_tree_path`` arcs, rise and fall, at the sharpest input slew of each
Liberty view. Skew within ``clk`` is 43.8 ps at the registers (sign-off) and 50.9 ps
with the memories' clock pins (the project's own check, ``build/own_final``), against
the specification's 80 ps. The chip's tree should reach each instance's ``clk`` pin
early by the mean insertion delay, so that the block's registers line up with their
neighbours', because the port budgets below count from that mean.

The 1 GHz grade
---------------

The 1 GHz speed grade (level ``lovell_toe_1ghz``) is a drop-in for the 900 MHz block
with ``clk`` at 1.0 ns. ``make handoff`` writes its views into ``build/handoff_1ghz``
from the grade's final database and the parasitics of its own sign-off run. The grade
is a layout of its own, synthesized at 1.0 ns (27,004 cells, figure ``synth_cells`` of
``build/signoff_1ghz/report.json``), so netlist, placement, clock tree, routing and
the obstructions of the LEF abstract differ from the 900 MHz level's. What the chip
sees at the boundary does not:

* The LEF abstract has the 900 MHz level's size, pins and pin shapes, the M9 supply
  pins included, because the grade's pins stage copies that level's pins.
  ``make handoff-check`` compares the two abstracts (``handoff-grade-lef``) and fails
  on any difference. In this build it compared 931 pins and 959 pin shapes and found
  them alike.
* The port budgets are the same absolute delays as at 900 MHz (445, 500 and 610 ps,
  5 ns on the ring), counted from the mean ``clk`` arrival at the registers, which is
  361.7 ps at SS in the grade against 361.3 ps at 900 MHz. Skew within ``clk`` is
  44.9 ps at the registers (sign-off) and 47.8 ps with the memories' clock pins (own
  check). The scan ports of chains 0 to 6 keep 30% of the period in functional mode,
  300 ps.
* ``rst_n`` and ``ring_rst_n`` keep a bound of one ``clk`` period, 1.0 ns. The core
  reset's synchronizer is fixed in the middle of the strip (``u_rst_sync.stage1`` at
  x = 190.0 um in the final DEF), so ``rst_n`` runs about 214 um (Manhattan) inside
  the block to reach it.

Four points differ for the chip. The grade uses SLVT cells for logic (1.2% of its
standard cells, 423 instances, own check ``slvt_share``), so its layout holds the SLVT
implant layers, which its LEF obstructs and the other levels' do not. Power on the
workload at TT is 95.43 mW against 86.17 mW. The static drop at full activity is 1.31%
on VDD and 2.26% on VSS, with the memories' power scaled to 1 GHz (3.34 and 4.45 mW,
estimates). The grade's scan chains also differ from the 900 MHz level's: chains 1 to 6
return their data inverted and chain 0 as shifted in, with 1,272 to 1,275 flops on each
``clk`` chain and 288 on chain 7 (``build/own_1ghz/scan_shift/chains.txt``).

``make handoff-check`` passed 20 of its 21 steps on the grade's views and failed the
comparison of the SS view with the grade's own port timing
(``build/handoff_check_1ghz/boundary.txt``). On two install inputs the view's hold
slack exceeds sign-off's by more than the comparison allows, by 2.5 ps on
``inst_data[101]`` and by 3.8 ps on ``inst_data[120]``, so on these pins the grade's
view shows more hold margin than the block has. On the miss/install inputs the view's
setup slack is up to 3.5 ps below sign-off's, which is on the safe side. Every other
data port group agreed within 0.7 ps, and the resets are 23.2 to 25.1 ps tighter. The
largest external delay that setup allows on each output group's worst port at SS, in
each level's view:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Output group (worst port)
     - 900 MHz view, ps
     - 1 GHz view, ps
   * - header link (``hdr_ready``)
     - 691.8
     - 547.5
   * - result link (``res_valid``)
     - 673.6
     - 665.9
   * - miss/install link (``inst_ready`` at 900 MHz, ``miss_valid`` at 1 GHz)
     - 766.0
     - 707.8
   * - ring (``ring_out_valid``)
     - 9,696.4
     - 9,679.2

The 1 GHz figures are read against a 1.0 ns period and the 900 MHz figures against
1.111 ns, so each group keeps its absolute budget (445, 500 and 610 ps) with room to
spare at both grades.

The 2:1 derivative
------------------

The 2:1 derivative (level ``lovell_toe_2to1``) is the 900 MHz block on an outline of
2:1, for a floorplan of the NIC with a squarer slot for the slice. It is not a drop-in
for the 900 MHz level, because its outline and pin positions are its own. The die is
231.660 by 116.910 um (27,083.4 um²), with a core of 229.500 by 114.750 um and the same
1.08 um margin. ``make handoff`` writes its views into ``build/handoff_2to1``, with the
same files as the other levels, from the derivative's final database and the
parasitics of its own sign-off run.

Every link keeps its edge and, within the link, the bit order of the 900 MHz level's
pins along that edge. The pins stand only on the spans of their edge that no memory
takes, and each port's register lies within 20 um of its pin (14.5 um at most, own
check ``floorplan_port_distance``). The signal pins are 0.024 by 0.084 um, on M5 on
the north and south edges and on M4 on the east and west edges. The table gives the
span of each group along its edge, counted from the die's south-west corner, and the
pitch between neighbouring pins (``build/handoff_check_2to1/def_pins.txt``).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 42 20 12

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span (um)
     - Pitch (um)
   * - south
     - M5
     - 258
     - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_ready``
     - 182.556 to 219.564
     - 0.144
   * - north
     - M5
     - 258
     - ``res_valid``, ``res_data[255:0]``, ``res_ready``
     - 48.012 to 134.364
     - 0.336
   * - east
     - M4
     - 262
     - ``miss_*``, ``inst_*``
     - 8.316 to 108.540
     - 0.384
   * - west
     - M4
     - 151
     - ``clk`` (58.332), ``ring_clk`` (58.524), then ``rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``ring_in_*`` and
       ``ring_out_*``, 74 below the clocks and 75 above them
     - 3.420 to 55.980 and 60.540 to 113.820
     - 0.720

The supply pins are the block's M9 straps, one pair every 21.6 um as on the strip, over
the new height (10 for VDD and 11 for VSS, from y = 1.071 to 115.839 um). The LEF
abstract has the new outline and these pins. ``make handoff-2to1-lef`` checks it
(``scripts/lef_pins``, run by ``make handoff-check``): the size must be 231.660 by
116.910 um, every signal pin must touch its edge on its layer, and the supply pins must
be on M9 alone. On the views of this build it finds 931 pins (258 south, 258 north, 262
east, 151 west and 2 supply) and no fault. The comparison with the 900 MHz level's
abstract does not apply to this level. ``make handoff-check`` passed all 21 steps on the
derivative's views, and its SS view agreed with the derivative's own port timing within
1.5 ps in every data port group, with the resets 23.9 to 25.2 ps tighter
(``build/handoff_check_2to1/boundary.txt``).

What the chip sees at the ports is otherwise that of the 900 MHz level:

* The function, the interface specification and the power-up and reset rules (Resets).
* The port timing budgets (445, 500 and 610 ps, 5 ns on the ring), counted from the
  mean ``clk`` arrival at the registers, which is 342.2 ps at SS, 252.1 ps at TT and
  202.1 ps at FF in the derivative.
* The constraints of both modes, the clocks (``clk`` at 1.111 ns and ``ring_clk`` at
  10 ns, both entering on the west edge near mid-height), the resets with their bound of
  1.0 ns, and the pin groups of the Liberty views.

The core reset's synchronizer is fixed between the macro rows under the west end of
the tags, so ``rst_n`` runs about 202 um (Manhattan) inside the block to reach it.
The derivative uses no SLVT cells. Power on the workload at TT is 86.00 mW (86.17 mW
at 900 MHz), and the static drop is 1.30% on VDD and 2.37% on VSS, with the memories
at the specification's 3 and 4 mW (estimates). Skew within ``clk`` is 36.2 ps at the
registers (sign-off) and 38.9 ps with the memories' clock pins (the project's own
check). The scan chains differ from the strip's: chains 1, 4, 5 and 6 return their data
inverted and chains 0, 2 and 3 as shifted in, with 1,272 to 1,274 flops on each
``clk`` chain and 288 on chain 7 (``build/own_2to1/scan_shift/chains.txt``).

The largest external delay that setup allows on each output group's worst port at SS,
in the derivative's view:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Output group (worst port)
     - 2:1 view, ps
   * - header link (``hdr_ready``)
     - 654.6
   * - result link (``res_valid``)
     - 664.1
   * - miss/install link (``inst_ready``)
     - 760.9
   * - ring (``ring_out_valid``)
     - 9,693.6

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes a
two-flop synchronizer on its own clock, and every register inside has a synchronous
reset, so the reset's clock must run while it is asserted. A reset must be low over at
least two rising edges of its clock to be taken for certain, and it takes effect at the
third rising edge after the pin falls (or the fourth). Either reset may be used alone,
and they need no order between them. Both must be asserted at power-up. No beat
crosses a port at an edge at which its reset is in effect, because the five handshake
outputs fall in the cycle before the first such edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does alone
   * - ``rst_n``
     - clears the pipeline, the slots, the pool's free list, TIME, the counters and
       the core side of CTRL, so the core stays halted until the ring sets the enable
       again. It then sweeps every table set to invalid over 256 cycles, with
       ``hdr_ready`` and ``inst_ready`` low and ``res_valid`` and ``miss_valid`` low. The
       control store and the contexts keep their contents, and the ring keeps running.
       After the sweep, install beats are dropped until one has ``inst_first``.
   * - ``ring_rst_n``
     - clears the ring stage and the ring side of the registers. Beats that arrive
       while it is in effect are ignored, the beats taken at the last two edges before
       it are cut, and ``ring_out_valid`` is low from the cycle before it takes effect
       until a beat taken after it leaves, so the chain is broken at this slice. The
       core side keeps running, and a command in flight is carried out whole or not at
       all. The pin also reaches a ``clk`` synchronizer, through which the core side
       sees the ring in reset.

The interface specification gives the full effect of each reset at the ports.

At power-up the registers hold no defined state until each reset takes effect, so
the ports of ``clk`` are undefined up to the edge before E and the ring ports up to
the edge before R. A gate-level run from a random start shows this: ``res_valid`` can
be high at the second edge. The parent must keep to two rules at power-up:

* Each reset is held low with its clock running for at least the edges up to and
  including E (or R), that is three rising edges of its clock after the pin is low, or
  four where the first edge comes too close to the fall.
* The neighbours ignore every port of the block until then, or are held in reset
  themselves over the same edges. A neighbour that samples a port earlier can take a
  beat that the block never sent.

From E (and R) on, the rules above hold as they do for a reset asserted on a running
block.

Port timing
-----------

Every data input is registered inside the block and every output comes from a flop,
with only buffers, delay cells and the flop's inverting output between the pin and the
register. ``res_ready`` and ``miss_ready`` also pass one gate into the valid flop of
their link. The five handshake outputs also pass one AND gate with their domain's
synchronized reset, so their paths start at the reset synchronizer as well. The block
was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each port.
Each budget is the delay outside the block, each way, counted from the mean ``clk`` or
``ring_clk`` arrival at the block's registers. The least external delay is 0 on every
port, so a neighbour's output must not change before that mean edge.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Interface
     - Clock
     - Functional mode
     - Shift mode
   * - header link
     - ``clk``
     - 445 ps (``hdr_ready`` too)
     - 3 ns
   * - result link
     - ``clk``
     - 500 ps (``res_ready`` too)
     - 3 ns
   * - miss/install link
     - ``clk``
     - 610 ps
     - 3 ns
   * - ring
     - ``ring_clk``
     - 5 ns
     - 3 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 6
     - ``clk``
     - 333 ps
     - 3 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 3 ns
     - 3 ns
   * - ``scan_en``
     - both
     - held at 0
     - 3 ns to each clock
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - 1 ns bound, no hold check
     - held at 1


Timing with the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views give the block's own port timing, provided the parent does three things,
each for the reason given.

* Derate the instances' cell delays by 5% early and late, as for its own cells.
  The views' clock-to-output and clock tree arcs carry no derate, while their setup
  and hold values already carry the block's 5% and the memories' 10%. Without it the
  outputs read 12 to 33 ps looser than the block, in setup and in hold (measured on the
  views of the earlier build of ``b7572e3`` and not repeated on this build).
* Bound the reset nets as the block does, in ps with the reset source's clock:
  ``set_max_delay 1000 -ignore_clock_latency -to [get_pins INST/rst_n]`` and
  ``set_false_path -hold -to [get_pins INST/rst_n]``, and the same for ``ring_rst_n``.
  The view's setup value on these two pins is the block's own share of that bound,
  because the model can't hold a bound without clock latency. The share is the bound
  less sign-off's own slack on the reset path at that corner (``sta.tsv`` of
  ``timing/func/CORNER`` in the sign-off run), so it holds the whole path from the pin
  to the synchronizer with its setup time, the wire from the pin and the delay of the
  driver that sign-off puts on the pin included: 280.8 ps for ``rst_n`` and 88.4 ps for
  ``ring_rst_n`` at SS, 185.7 and 57.7 at TT, 132.8 and 41.9 at FF. A parent adds its
  own driver's delay to that, so it counts the driver twice. The grade's share on
  ``rst_n`` is 304.3 ps at SS and the derivative's 244.3 ps. Timed as plain ``clk``
  inputs instead, the resets would get a whole period less that share in place of the
  1 ns bound.
* Hold ``scan_en`` at 0 in functional timing. The views are of the functional mode
  and have no arc on ``scan_en``. Shift mode is timed on the block alone with
  ``lovell_toe_shift.sdc``, and the chip delivers the tester timing below.

With that, the SS view agrees with sign-off's own timing of the data ports within
1.9 ps, and is 21.9 to 23.8 ps tighter on the resets. ``make handoff-check`` times the
SS view behind a parent with the block's drivers, loads, derates and budgets, each
budget counted from the same register clock as in sign-off, and sets every port beside
sign-off's slack at SS (``sta.tsv`` of ``build/signoff_full/timing/func/SS``). The
table gives, for the worst port of each group, the largest external delay that setup
allows and the least that hold allows, in ps (``build/handoff_check/boundary.txt``).

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 16 16 12 12

   * - Group
     - Ports
     - Budget
     - Setup, view / block
     - Hold, view / block
     - Spread, setup
     - Spread, hold
   * - header link
     - in
     - 445
     - 797.0 / 797.0
     - -72.8 / -73.0
     - -0.1 to +0.4
     - -0.3 to +0.1
   * - header link
     - out
     - 445
     - 691.8 / 692.8
     - -216.0 / -216.6
     - -1.0
     - -0.5
   * - result link
     - in
     - 500
     - 804.4 / 804.3
     - -94.3 / -94.3
     - 0.0
     - 0.0
   * - result link
     - out
     - 500
     - 673.6 / 673.8
     - -100.0 / -100.2
     - -0.7 to -0.2
     - -0.4 to 0.0
   * - miss/install link
     - in
     - 610
     - 737.0 / 737.0
     - -37.6 / -37.4
     - -1.9 to +0.1
     - 0.0 to +1.4
   * - miss/install link
     - out
     - 610
     - 766.0 / 766.0
     - -114.5 / -114.7
     - -0.7 to +0.1
     - -0.6 to 0.0
   * - ring
     - in
     - 5000
     - 9813.2 / 9813.0
     - -37.2 / -37.5
     - 0.0 to +0.3
     - -0.3 to +0.1
   * - ring
     - out
     - 5000
     - 9696.4 / 9696.6
     - -115.1 / -115.2
     - -0.3 to 0.0
     - -0.3 to 0.0
   * - scan
     - in
     - 333, 3000
     - 809.8 / 809.7
     - -31.9 / -31.9
     - 0.0 to +0.1
     - -0.1 to +0.2
   * - scan
     - out
     - 333, 3000
     - 740.4 / 741.0
     - -112.4 / -112.8
     - -0.7 to 0.0
     - -0.4 to -0.1
   * - resets
     - in
     - 0 (1 ns bound)
     - 697.3 / 719.2
     - none
     - -23.8 to -21.9
     - none

The spread is the view's slack less the block's over all ports of the group, so a
positive figure means the view is looser. The scan rows take the ``clk`` chains (333 ps)
and chain 7 on ``ring_clk`` (3 ns) together. The check fails where the view is looser
than the block by more than 2 ps. The differences that remain, and why:

* The spread of up to 1.9 ps was not traced port by port. It is of the size of the
  interpolation in the view's tables, which are indexed by the slews at its pins, where
  sign-off times the cells themselves.
* The reset share holds the whole path from the pin, the delay of the driver that
  sign-off puts on the pin included, so the view times the resets tighter than sign-off
  by about one driver delay, on the safe side. The share is one value at each corner,
  taken with that driver, so a parent driving the reset pins with a much slower edge
  sees the block's part of the bound a little short.
* The timing model leaves out exceptions written with ``-through`` or ``-to``. The
  constraints have none with ``-through``, and those with ``-to`` name a
  clock and cover register-to-register crossings inside the block, because every data
  port reaches registers of one clock only. Only ``ring_rst_n`` reaches both, and the
  resets are handled above.
* The comparison is at SS. Hold at FF, where the ports are tightest (8.4 ps on
  ``ring_in_data[36]`` in sign-off), rests on the FF view and was not compared port by
  port.

Shift mode and scan
-------------------

The block has eight scan chains. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``ring_clk`` flops, and no chain
mixes the domains. ASAP7's scan flop has only an inverted output, so a chain with an odd
number of inversions on its way returns its data inverted. The lengths and inversions
are those of the project's own shift simulation of the final netlist
(``build/own_final/scan_shift``), which shifted 256 bits through every chain with no
mismatch. The grade's and the derivative's chains are given in their sections.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 2, 5
     - ``clk``
     - 1272, 1274, 1274
     - as shifted in
   * - 1, 3, 4, 6
     - ``clk``
     - 1273, 1273, 1273, 1273
     - inverted
   * - 7
     - ``ring_clk``
     - 288
     - as shifted in

For shift, the tester drives ``clk`` and ``ring_clk`` at 10 ns from one timing set with a
fixed phase between them, because the shift constraints time the two clocks together
(``scan_en`` reaches both domains in the same period). ``scan_en`` is high, both resets
are held at 1, and every clock gate is open. A capture cycle, with ``scan_en`` low, must
pulse only one of ``clk`` and ``ring_clk``. The shift constraints leave hold between the
two clocks unchecked, and a capture that pulses both from one tester edge can take new
data where the pattern expects the old. Every input, ``scan_en`` and ``scan_in``
included, may change up to 3 ns after the mean clock arrival at the registers of its
clock (361 ps for ``clk`` and 145 ps for ``ring_clk`` after the pin at SS) and must hold
until that arrival. Every output is valid 3 ns before the next such arrival. In
functional mode ``scan_en`` must be held low. In the sign-off run the worst shift slack
at SS was 618 ps for setup and 18.6 ps for hold, and 6.56 ns and 100 ps at the outputs
(``report.json``, check ``slack``).

Power
-----

The block's static drop at full activity, from its M9 pins with ideal supplies, is
1.18% (8.3 mV) on VDD and 2.03% (14.2 mV) on VSS, both worst at the pool, against the
specification's 3% per rail (check ``ir`` of ``report.json``). The chip's drop to the M9
pins adds to it, so the chip grid must keep to what its own limit leaves after the
block's share. The sign-off's power on the workload at TT is 86.17 mW, of which the 14
memories take 81.16 mW (figures ``power_mw`` and ``macro_power_mw``).

Timing exceptions
-----------------

The constraints hold 13 exceptions, 7 in functional mode and 6 in shift. Chip-level
timing through the views needs none of them except the reset bounds above, because the
views already carry their effect. Flat timing of an instance from its netlist and SPEF
must apply all of them, written on the chip's clocks that reach ``clk`` and ``ring_clk``
and restricted to the instance's registers below. The endpoints are those of the paths
between each exception's ``-from`` and ``-to`` at SS, and for a case analysis the
register inputs it holds constant beyond those of the tie cells. They overlap, since a
hold false path covers the same paths as a bound. The read-back writes them by register
into ``build/handoff_check/exceptions_func.txt`` and ``exceptions_shift.txt``, and fails
if an exception covers none. It finds 9,312 distinct endpoints in functional mode and
9,434 in shift, with the same totals on the grade and the derivative. The sign-off run
counts 9,766 excepted endpoints of 49,287 timed ones over both modes (figures
``excepted_endpoints`` and ``timed_endpoints``), and gives no count by exception.

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 32 30

   * - #
     - Mode
     - Exception
     - Endpoints
     - Reason
   * - 1
     - func
     - ``set_case_analysis 0`` on ``scan_en``
     - 9,200: the scan-enable input of every scan flop
     - scan flops take D and the clock gates follow their enables in functional use
   * - 2
     - func
     - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``
     - 3: ``u_rst_sync.stage1``, ``u_ring_rst_sync.stage1``, ``u_ring_run_sync.stage1``
     - the resets are asynchronous at the pins and enter only their synchronizers, so
       each is bounded below one ``clk`` period
   * - 3
     - func
     - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - the same 3
     - the pins have no clock to hold against, and the synchronizers take it
   * - 4
     - func
     - ``set_max_delay 1000 -ignore_clock_latency`` from ``clk`` to ``ring_clk``
     - 34: ``u_ring_node.ring_out_data[31:0]`` (snapshot words), the acknowledge and
       core-reset synchronizers of ``u_ring_node``
     - the clocks are asynchronous. Each crossing passes a synchronizer or a word held
       stable while its synchronized flag crosses.
   * - 5
     - func
     - ``set_max_delay 1000 -ignore_clock_latency`` from ``ring_clk`` to ``clk``
     - 76: ``u_ring_node.taken_high``, ``taken_low``, ``taken_address``, ``taken_kind``
       (the command bundle), the request synchronizer, and ``u_ring_run_sync.stage1``
     - as 4, for the ring's held words and flags
   * - 6
     - func
     - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - the same 34 as 4
     - hold has no meaning between unrelated edges, and the synchronizers absorb it
   * - 7
     - func
     - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - the same 76 as 5
     - as 6
   * - 8
     - shift
     - ``set_case_analysis 1`` on ``rst_n``
     - 1: ``u_rst_sync.stage1``
     - both resets stay inactive while the chains shift
   * - 9
     - shift
     - ``set_case_analysis 1`` on ``ring_rst_n``
     - 2: ``u_ring_rst_sync.stage1``, ``u_ring_run_sync.stage1``
     - as 8
   * - 10
     - shift
     - ``set_max_delay 1000 -ignore_clock_latency`` from the ``clk`` registers to
       ``ring_clk``
     - 34, as 4
     - the functional crossings keep their bound, started at the registers so that
       ``scan_en`` keeps its setup check in the tester's period
   * - 11
     - shift
     - ``set_max_delay 1000 -ignore_clock_latency`` from the ``ring_clk`` registers to
       ``clk``
     - 75, as 5 without ``u_ring_run_sync.stage1``, which ``ring_rst_n`` holds here
     - as 10
   * - 12
     - shift
     - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - 323: the scan-enable pins of the 288 ``ring_clk`` scan flops and of one clock
       gate, with ``scan_en`` timed against ``clk``, and the 34 of 10
     - the crossings end on D pins, which the scan flops ignore while ``scan_en`` is
       high, and a capture cycle pulses only one of the two clocks, so no crossing is
       launched and captured from one tester edge. ``scan_en`` keeps its hold check
       through its own clock
   * - 13
     - shift
     - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - 9,108: the scan-enable pins of the 8,912 ``clk`` scan flops and of 121 clock
       gates, with ``scan_en`` timed against ``ring_clk``, and the 75 of 11
     - as 12

Numbers 1 to 7 follow ``constraints/func.sdc`` and 8 to 13 ``constraints/shift.sdc``,
and each has its reason as a comment there.

Read-back
---------

``make handoff-check`` reads every view back with the tools an integrator uses, and
fails on any view that does not load or does not match. In this build it took about
9.5 minutes on four threads for the three levels. The layout tool is the one named in
``tools/``, and the timer is OpenROAD, which the sign-off command times with. Each step
writes its log into ``build/handoff_check`` (``build/handoff_check_1ghz`` and
``build/handoff_check_2to1`` for the other levels), and the run ends with one line for
each step. Every step passed on the 900 MHz level and on the derivative, 21 of 21. The
grade passed 20 of 21 and failed the comparison of its SS view with sign-off, as its
section above describes. The table gives the 900 MHz level's figures.

.. list-table::
   :header-rows: 1
   :widths: 18 14 50 18

   * - View
     - Read by
     - What is checked
     - Result
   * - DEF, GDS
     - script
     - both are, by SHA-256, the files that the sign-off run judged
     - pass
   * - DEF
     - layout tool
     - loads with the kit's and the memories' LEF. Gives the die, 931 pins by edge and
       layer, and 34,903 instances without fill and taps, 14 of them macros.
     - pass
   * - LEF
     - layout tool
     - size equals the die. Every pin, signal and supply, equals the DEF's in layer and
       shape. M1 to M8 obstructed over the block, M9 free. Placed in a parent, every pin
       gets an access point (1,548 in all).
     - pass
   * - netlist
     - layout tool
     - links against the kit's and the memories' LEF and SS Liberty, every instance
       has a Liberty cell, and its 34,903 instances and masters equal the DEF's
     - pass
   * - Liberty, SS, TT, FF
     - layout tool and timer
     - loads with the LEF behind a parent. Every netlist port is a pin of the same
       direction, and every data port is timed through it, except the 40 unread header
       bits and ``scan_en``, and the resets on setup only.
     - pass, each corner in both
   * - SDC, func and shift
     - layout tool and timer
     - read on the netlist with the SPEF, with no name unmatched. Every driver with a
       load has parasitics (304 drivers without a load have none). No gap in the
       constraints but the 40 unread header bits. Each exception covers an endpoint.
       Worst setup and hold slack in the timer: func 80.4 and 18.6 ps, shift 617.6 and
       18.6 ps, the same as sign-off's.
     - pass
   * - Liberty SS against sign-off
     - timer
     - the port timing of the table above, within 2 ps where the view is looser
     - pass, within 1.9 ps on the data ports (1.5 in the derivative), the resets
       tighter. The grade fails, with two hold misses.
   * - GDS
     - KLayout
     - one top cell, outline equal to the die, a label for each of the 931 pins, the
       memories the only empty cells and placed as in the DEF
     - pass
   * - all
     - script
     - no mention of the withdrawn memory
     - pass

Three cases in ``tests/cases`` show that the check fails on a bad view. Each is a sed
script applied to a copy of the views, which ``make handoff-check
HANDOFF_CHECK_DIR=COPY HANDOFF_CHECK_OUT=OUT`` then reads. The results below were taken
on the views of release 1.0 (commit ``6d5c8ec``), and the cases were not run on the
views of this build.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Result
   * - ``handoff_check_lef_pin_dropped.sed`` on ``lovell_toe.lef``
     - fails 8 of 21 steps: the LEF with ``hdr_valid is in the DEF and has no pin in
       the LEF``, each Liberty step in both tools with ``hdr_valid has no pin in the
       view``, and the comparison, where ``hdr_valid`` is left unconnected
   * - ``handoff_check_lib_cut.sed`` on ``lovell_toe_TT.lib``
     - fails 2 of 21 steps: the TT Liberty step in both tools, which stop on a syntax
       error
   * - ``handoff_check_lib_hold_loose.sed`` on ``lovell_toe_SS.lib``
     - fails 1 of 21 steps, the comparison, with ``hdr_valid: the view's hold slack is
       213.1 ps over sign-off's``. The SS view still loads and times every port.

Estimates
---------

The kit's memory views are typical only, so every figure that passes through a macro
is an estimate: the memories' timing at SS and FF, which the constraints derate by 10%
in place of the cells' 5%, the block's internal minimum period in the views, the power
and the static drop. The port timing above does not pass through a macro, because every
port is registered next to the pin.
