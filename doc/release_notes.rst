Lovell-TOE releases
===================

Release 2.1
-----------

Release 2.1 changes the offer form of both outbound links and lays out all three levels
again from synthesis of the changed sources, with the die, pins, floorplans and
constraints of 2.0. Only the derivative's floorplan changes, in the regions that hold
the ring's port registers.

The record run of ``c796fec`` (``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh
clone, 50.3 minutes) gave SIGNOFF PASS on all three levels, 28 checks passed on each,
with every own check passing (19, 18 and 22 lines), and wrote their rows of
``runs/signoff.csv`` (``475558c``). The confirming run of ``475558c``, which holds the record, exited 0 after 46.7 minutes
with SIGNOFF PASS on all three levels and the record judged (29 checks passed on each)
and all 59 own-check lines passing, with the same three final DEFs. CI (``.ci/run`` with an empty
environment and home) passed 19 steps on ``c796fec`` in 14.7 minutes while the record
run shared the machine, and on ``ea0e2e8`` alone in 12.3 minutes
(``runs/28_release_2_1.rst``).

What changed
~~~~~~~~~~~~

* ``res_valid`` and ``miss_valid`` stay high with the same beat until the first edge at
  which ready is high, and are low in the cycle after each transfer. Before, a beat was
  offered for one cycle and a refused one came back two or three cycles later as a
  6-bit LFSR picked, so a receiver whose ready repeated every 79 or 158 cycles at the
  other phases never got it. A receiver with ready high once in every P cycles now gets
  every beat within P cycles of its first offer (design review F2, F5 and F6).
  ``scripts/offer_bound``, which computed the LFSR's bounds, is gone.
* The bench holds both links to the held form, and ``backpressure`` ends with ready
  high one cycle in 2, 4, 13, 158 and 79 on each link, with the bound of P cycles.
* The derivative's ring port registers are held to regions of 8 pins instead of 16,
  because with the new netlist one of them was placed 21.1 um from its pin.

Figures
~~~~~~~

Release 2.0's record run and this release's, at SS with sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 900 MHz
     - 1 GHz grade
     - 2:1 derivative
   * - worst setup at SS
     - +65.5 / +80.4 ps
     - +29.0 / +38.9 ps
     - +90.7 / +79.3 ps
   * - worst hold at FF
     - +5.9 / +8.4 ps
     - +3.5 / +8.3 ps
     - +9.2 / +8.6 ps
   * - ALU bypass loop
     - +111.3 / +173.3 ps
     - +117.2 / +187.7 ps
     - +172.6 / +211.3 ps
   * - ``res_ready`` to ``out_valid``, setup
     - +304.3 ps
     - +224.7 ps
     - +299.6 ps
   * - ``miss_ready`` to ``miss_valid``, setup
     - +182.1 ps
     - +132.0 ps
     - +204.8 ps
   * - IR drop VSS
     - 2.04 / 2.03%
     - 2.27 / 2.26%
     - 2.37 / 2.37%
   * - power at TT
     - 86.05 / 86.17 mW
     - 95.65 / 95.43 mW
     - 85.95 / 86.00 mW
   * - cells from synthesis
     - 27,080 / 27,007
     - 27,076 / 27,004
     - 27,080 / 27,007

Open
~~~~

* No directed case pulses ``res_ready`` at the edge of a victim's read-out, where the
  EVICT's count of descriptors ahead starts. The EVICT monitor of every run is the only
  check of that edge.
* The plan's bound on a victim's wait leaves out an RST close behind the walker.
* ``make handoff-check`` fails one step on the grade: its SS Liberty view is 2.5 and
  3.8 ps looser in hold than sign-off at ``inst_data[101]`` and ``inst_data[120]``
  (2 ps allowed), where sign-off gives 94.7 and 103.5 ps of slack. Not traced.
* The router wrote the clock trunks' rule as tapered wire at 2 places in the grade and
  6 in the derivative, none in the 900 MHz level (``DRT-9920``), which the own spacing
  check neither judges nor locates.
* Release 2.0's open items stand: the capture-cycle rule, typical-only memory views,
  the reset fall caught late, 60 of 297 DRC windows, no antenna rules or device LVS,
  one mutant draw, coverage, mutants and gate-level runs at six slots only, and the
  derivative's scan ports away from their chains' ends.

Release 2.0
-----------

Release 2.0 is the head of the branch after ``8bf4c8a``, whose layouts and sign-off it
keeps; the commits after it change documents, pictures and the hand-off views' script.
It repairs three defects of the delivered function, narrows one timing exception, and
lays out all three levels again from synthesis of the repaired sources: the 900 MHz
level ``lovell_toe`` on the 4:1 strip, the 1 GHz grade ``lovell_toe_1ghz`` and the 2:1
derivative ``lovell_toe_2to1``. Die, pins, floorplans and constraints of each level are
those of 1.4, and the strip's pins are now held in ``flow/pins_4to1.def``. The ECO levels of 1.1 and 1.2 are no longer built, and their stages run
with the Makefile of commit ``7941a70``.

The record run of ``738ff5e`` (``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh
clone, 58.5 minutes) gave SIGNOFF PASS on all three levels, 28 checks passed on each,
with every own check passing (19, 18 and 22 lines), and wrote their rows of
``runs/signoff.csv``. The confirming run of ``8bf4c8a``, which holds the record,
exited 0 after 46.1 minutes with SIGNOFF PASS on all three levels and the record judged (29 checks passed on each) and all 59 own-check lines passing. ``make handoff-check`` read back the views of all three levels, 21 of 21 steps on each (``runs/27_release_2_0.rst``). CI (``.ci/run`` with an empty environment and home) on ``738ff5e``, which builds what the release builds, passed 19 steps in 15.6 minutes while the record run shared the machine, within the 30 minutes allowed.

What changed
~~~~~~~~~~~~

* An EVICT leaves only once every descriptor that the result link held when the
  victim's context was read out has been taken (design review F1). Before, an EVICT
  could leave with the context of a segment whose descriptor a reset then cut. The
  EVICT, and any MISS behind it, can now wait for ``res_ready``, which the host rules
  allow for.
* A refused beat on either outbound link comes back two or three cycles after the
  refused offer, as a 6-bit LFSR per link picks (F2). Before, it came back after exactly
  two, so a receiver with ready high one cycle in two at the other phase never got a
  beat. The interface specification gives the LFSR bit by bit and the bounds that a
  receiver can count on (``scripts/offer_bound``).
* A sub-field read within two words of its write gets the field at its own width, not
  the 32-bit ALU result (F3). The bypass mux has a registered per-bit select, so the
  one-cycle loop gains no gate.
* A capture cycle in test pulses only one of ``clk`` and ``ring_clk``, the case that
  the shift mode's hold exception between the clocks covers (F4).
* The bench adds the three defects' cases to ``backpressure``, ``reset_core`` and
  ``microcode``, a monitor of every EVICT against its connection's descriptors, and a
  check of every re-offer's cycle against the specification's LFSR. ``make
  slots-short`` runs all three of those runs at three slots.
* The interface and microcode documents state twelve behaviours that they had left
  open or stated wrongly (CTRL's upper bits, writes to read-only registers, the ring
  side's view of a core reset, PARITY_ERRORS, the miss link's zero bits, WRITE_DONE's
  data, when a header sees an install, the host's rule on descriptors, the idle core's
  read stage, pool_fail, the add flag ``below`` and the reserved codes, and two hazard
  rules).
* The strip's signal pins are committed (``flow/pins_4to1.def``, written by ``make
  pins-4to1`` from the pins stage of 1.0), because the pins stage, which places them by
  zone, moved the west and east pins with the new netlist.
* The floorplan check's scan trace passes clock inverters that synthesis uses as logic
  inverters, and the hand-off read-back counts an output pin with no net as a driver
  without a load.
* The hand-off views take each reset pin's share of its bound from sign-off's timing,
  with the wire from the pin inside it, so a parent now counts the driver's delay twice
  (22.3 to 29.2 ps on the safe side at SS) instead of missing the wire (3.2 ps too loose
  on the derivative's ``ring_rst_n``).
* ``make signoff`` judges three levels, and CI runs 19 steps.

Figures
~~~~~~~

Before (1.2, 1.3 and 1.4) and after, from the record run and ``make paths`` on it:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 900 MHz
     - 1 GHz grade
     - 2:1 derivative
   * - worst setup at SS
     - +50.1 / +65.5 ps
     - +49.9 / +29.0 ps
     - +110.0 / +90.7 ps
   * - worst hold at FF
     - +7.3 / +5.9 ps
     - +4.9 / +3.5 ps
     - +8.0 / +9.2 ps
   * - ALU bypass loop
     - +154.1 / +111.3 ps
     - +172.8 / +117.2 ps
     - +206.4 / +172.6 ps
   * - tag compare
     - +192.8 / +109.6 ps
     - +118.1 / +147.1 ps
     - +153.6 / +174.5 ps
   * - cells from synthesis
     - 26,493 / 27,080
     - 26,879 / 27,076
     - 26,493 / 27,080
   * - power at TT
     - 85.86 / 86.05 mW
     - 95.30 / 95.65 mW
     - 85.85 / 85.95 mW

The grade keeps the least margin, +29.0 ps, in the engine's interval compare
(``u_ooo_engine.x_start[0]`` to ``x_end[31]``). The ALU bypass loop keeps +111.3 to
+172.6 ps after the repair.

Open
~~~~

* The capture-cycle rule is the tester's to keep, and no check holds it.
* Everything that stood open in 1.4 and still applies: typical-only memory views, the
  reset fall caught late, 60 of 297 DRC windows, no antenna rules or device LVS, one
  mutant draw, coverage, mutants and gate-level runs at six slots only, and the
  derivative's scan ports away from their chains' ends.

Release 1.4
-----------

Release 1.4 is commit ``7941a70`` (tagged ``v1.4`` where it was made), which changes
nothing that is built from ``d369214``. It adds the 2:1 derivative,
``lovell_toe_2to1``, beside the four levels of 1.3.1, which it leaves as they are. The derivative is release 1.2's function at
900 MHz laid out anew on a core of the same area at 2:1, 229.500 by 114.750 um (die
231.660 by 116.910 um), with the same clock, constraints, targets, memories and pin
edges (``doc/plan.rst``, The 2:1 derivative). It is implemented from synthesis in
``build/2to1``, with a floorplan and a pins stage of its own and the shared stages
after them. No RTL, bench or constraint changes, and the four released levels keep
release 1.3's final DEF and GDS (own check ``rebuilt_1_3``).

The record run of ``5dd9da2`` (``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh
clone beside the project) gave SIGNOFF PASS on all five levels (28, 29, 29, 28 and 28
checks passed), wrote the derivative's rows into ``runs/signoff.csv`` and left the
other levels' rows as they were. One own check of the derivative failed there,
``floorplan_cases_2to1``, because its LEF case needs the hand-off LEF, which is written
after the sign-off. ``d27c5f7`` moves that case into ``make handoff-check``, and the
derivative's own checks then passed in the same clone (22 lines). The confirming run of
``d369214``, which holds the record, ran ``make -j3 signoff`` in a fresh clone and
exited 0 after 115.1 minutes: SIGNOFF PASS on all five levels with the record judged
(29, 30, 30, 29 and 29 checks passed) and all 93 own-check lines passing
(``runs/26_release_1_4.rst``). ``make handoff-check`` read back the views of all five
levels, 21 of 21 steps on each, and the derivative's LEF abstract passed its own check.

What changed
~~~~~~~~~~~~

* The derivative's floorplan keeps the strip's data flow on two macro rows: the
  contexts in one row along the south edge under the slot file, the tags on the north
  edge at the east end over the header registers, and the control store and the pool
  at the north-west. Every macro's halo lies inside the core, and the control store's
  zone is 19 um wide (design review D2). The control store turns R0, with its pins west
  toward the ring node.
* Each link's pins stand on the free span of its edge, in 1.0's bit order (D3), and the
  registers behind each run of 16 pins are held to a region 8 um deep beside them. The
  scan swap keeps a flop's region. Link ports stand within 18.8 um of their registers,
  against 90.9 um without the regions.
* The core reset synchronizer is anchored between the macro rows under the tags, and
  ECO 1's cut outputs keep +185.6 ps or more at SS (+50.1 ps in 1.2).
* New own checks: the floorplan check on the 2:1 outline (aspect 2:1, halos inside the
  core and apart, no pin on a macro's span, each port's register within 20 um of its
  pin), ``zone_density`` (the slot file's zone at 60% at most at the first placement),
  ``floorplan_cases_2to1`` (each of these checks fails on its case) and ``lef_pins``
  (``make handoff-check``: the derivative's LEF outline and every pin on its edge and
  layer).
* ``make signoff`` builds and judges five levels; ``make -j3 signoff`` builds the three
  implementations side by side, since stamps are written under a name of their own.
* ``make paths`` adds ECO 1's cut outputs and the context load into the slot file.
* CI adds the derivative's lock, design and bench, its flow through the scan stitch with
  the same gates, its equivalence proof, early run and floorplan check. On the release
  commit, alone on the machine, it passed 21 steps in 13.8 minutes.
* The README is shorter, and each release's history is here.

Figures
~~~~~~~

The four released levels' figures are those of 1.3. The derivative's beside release
1.2's, both from the record run (sign-off figures, the own skew, and ``make paths`` and
``make 2to1-paths`` with the run's parasitics):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.2 (``lovell_toe_eco2``)
     - 2:1 derivative (``lovell_toe_2to1``)
   * - setup at SS
     - +50.1 ps, ``u_rst_sync.stage2`` to ``miss_valid``
     - +110.0 ps, ``u_ooo_engine.n_start[2]`` to the pool's ``ren_in``
   * - setup at TT / FF
     - +250.9 / +315.3 ps, ``inst_data[99]`` to ``u_miss_link.inst_data_q[99]``
     - +267.9 / +325.2 ps, ``inst_data[127]`` to ``u_miss_link.inst_data_q[127]``
   * - hold at SS / TT
     - +16.6 / +10.9 ps, ``u_result_out.out_data[116]`` to a slot scratch register's
       scan input
     - +26.7 / +17.4 ps, a slot context register to the next one's scan input
   * - hold at FF
     - +7.3 ps, ``u_result_out.out_data[57]`` to a slot scratch register's scan input
     - +8.0 ps, ``ring_in_data[48]`` to ``u_ring_node.in_data[48]``
   * - shift mode setup at SS
     - +658.3 ps
     - +655.7 ps
   * - tag compare (one-cycle loop)
     - +192.8 ps
     - +153.6 ps
   * - ALU bypass loop (one-cycle loop)
     - +154.1 ps
     - +206.4 ps
   * - worst path into ``u_pcore.bypass_value``
     - +120.4 ps
     - +141.5 ps
   * - the pool's read enable
     - +97.9 ps
     - +110.0 ps
   * - ECO 1's cut outputs: ``hdr_ready``, ``res_valid``, ``miss_valid``, ``inst_ready``
     - +223.0, +134.4, +50.1, +52.7 ps
     - +223.2, +187.6, +185.6, +185.9 ps
   * - context load into the slot file
     - +580.2 ps
     - +616.6 ps
   * - skew within ``clk``, port skew (sign-off)
     - 54.1, 30.8 ps
     - 36.3, 18.2 ps
   * - own skew at SS / TT / FF
     - 57.5 / 43.5 / 37.4 ps
     - 51.5 / 34.5 / 26.4 ps
   * - mean insertion delay at SS / TT / FF
     - 374.2 / 279.0 / 225.8 ps
     - 349.5 / 257.7 / 206.8 ps
   * - total wire length, vias
     - 436,144 um, 445,661
     - 406,306 um, 427,473
   * - IR drop VDD / VSS
     - 1.18% / 2.03%, at the pool
     - 1.31% / 2.37%, at the pool
   * - power on the workload at TT
     - 85.86 mW (81.16 mW of it the memories' estimate)
     - 85.85 mW (81.16 mW)
   * - die area, starting utilization
     - 27,216 um², 53.00%
     - 27,083 um², 53.04%
   * - SLVT share, cells from synthesis
     - 0%, 26,493
     - 0%, 26,493

Two figures are worse in the derivative. The tag compare keeps 39.2 ps less: its data
path from the tag memory's clock takes 870.1 ps against 821.9 ps, one gate level more
after timing repair restructured the compare, with a slower first full adder (73.7 ps
of output slew against 36.9 ps), while the clocks give it 7 ps more than in 1.2. The
static drop rose by 0.12 points on VDD and 0.34 on VSS, both worst at the pool. In the
derivative the control store stands beside the pool in the north row, 2.4 um away, so
the two memories draw on the same M5 and M6 straps and on the VSS strap of M9 at x
26.9 um, where in 1.2 they stood in different rows. We read that from the layout and
did not run the analysis with one memory's power removed to prove it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The scan ports of the derivative are not held to their chains' ends (4 to 123 um).
* The grid stage of the derivative reports five places without an M5 to M6 via, four
  along the top edge at y = 115.07 um and one at (34.22, 77.74) um. The sign-off's grid
  and drop checks passed.
* Everything listed open for 1.3.1 stays open for every level.

Release 1.3.1
-------------

Release 1.3.1 is a verification release, which changes only the bench and the
project's own checks. No mask changes, and nothing that is built changes: the RTL, the
netlists, the constraints and the layouts of all four levels are those of 1.3, and
their final DEF and GDS keep 1.3's checksums (own check ``rebuilt_1_3``). Release 1.3.1
is commit ``48eaeca`` (tagged ``v1.3.1`` where it was made), which changes nothing that
is built from ``683a905``. The record run of ``da86c3b`` and the confirming run of
``683a905`` each ran ``make signoff`` in a fresh clone beside the project and gave
SIGNOFF PASS on every level (29, 30, 30 and 29 checks passed with the record judged).
The record came out unchanged, and all 71 own-check lines passed once one target's
printing was mended (``d756028``).
``make signoff`` from a clean checkout gives SIGNOFF PASS for ``lovell_toe``,
``lovell_toe_eco1``, ``lovell_toe_eco2`` and ``lovell_toe_1ghz``, with
``signoff/pending`` empty and every own check passing, so the 1 GHz grade is signed
off (``runs/24_release_1_3_1.rst``). ``make handoff-check`` read back the views of all
four levels, 21 of 21 steps on each.

What changed
~~~~~~~~~~~~

* Both benches offer no beat and judge no port of ``clk`` from time zero until ``rst_n``
  first takes effect (E), and no ring port until R. From E (and R) on every check runs
  as before. The 1.3 bench judged the ports at E-2 and E-1 at power-up, where a
  gate-level run still holds its random start, and failed the grade's synthesized
  netlist from the sign-off's first seed. It also failed the netlists of 1.1 and 1.2
  from seeds that the sign-off does not draw. The interface specification (Resets)
  leaves the ports undefined there, and the verification document gives the bench's rule
  at power-up (``doc/verification.rst``). Of the first twelve seeds of ``latency`` and
  ``reset_core``, the 1.3 bench failed 6 on the grade's synthesized netlist, 1 on its
  final one, 4 and 3 on the synthesized and final netlists of 1.1 and 1.2, and none on
  1.0's. The 1.3.1 bench passes all twelve on all eight.
* The bench runs at 3, 4 and 5 slots (``make slots``), with the bar of 64 cycles a
  segment at three and 48 from four. Two checks of the bench had assumed four or more
  slots: the write-back sweep of ``order`` and the count of headers taken while the
  core is halted in ``reset_core``. Nothing changes at six slots. All twelve runs of
  the 1.0 and ECO benches pass at each count, 72 runs in all. The RTL passed every run,
  so there is no design finding.
* New own checks: ``gate_starts`` (twelve random starts of ``latency`` and
  ``reset_core`` on each level's two netlists), ``powerup_case`` (the ECO bench must
  fail on a beat at E at power-up), ``gate_starts_case`` and ``rebuilt_1_3`` (all four
  levels against 1.3's checksums, in place of ``rebuilt_1_2``).
* The integration notes give the power-up rule: each reset low with its clock running
  up to E (or R), and the neighbours ignoring the block's ports, or held in reset, until
  then.
* CI adds the index checkers of the ECO and grade copies and the bench at three slots
  (``make slots-short``).

Figures
~~~~~~~

Every figure of the four levels is that of 1.3 (``runs/signoff.csv`` did not change in
the record run). The bench figures are the same at 3, 4, 5 and 6 slots: 16.00 cycles a
segment in ``workload``, 26.88 in ``mix``, 6 cycles from header to context and 1.00
cycles per dependent ALU microword.

Open
~~~~

Everything that stood open in 1.3 besides the grade's gate-level runs still stands.
Coverage, mutants and gate-level runs are judged at six slots only.

Release 1.3
-----------

Release 1.3 is commit ``e21281d`` (tagged ``v1.3`` where it was made), which changes
nothing that is built from ``5aa91a6``. It adds the 1 GHz speed grade,
``lovell_toe_1ghz``, beside the three 900 MHz levels of 1.2, which it leaves as they
are. The grade is release 1.2's function with ``clk`` at 1.0 ns, implemented again from
synthesis in ``build/1ghz`` on 1.2's die, pins and macro placement, as a drop-in for
the 900 MHz block (``doc/plan.rst``, The 1 GHz speed grade). ``make signoff`` now
rebuilds and judges all four levels (``runs/23_release_1_3.rst``): the record run of
``5aa91a6`` wrote the record, and the confirming run of ``dca3945`` judged it, each in a
fresh clone beside the project. The 900 MHz levels give SIGNOFF PASS with release 1.2's
final DEF and GDS (own check ``rebuilt_1_2``). The grade meets every timing target at
1.0 ns and gives SIGNOFF OPEN, with one item open, so the 1 GHz grade is not signed
off. It passed 27 checks (28 with the record judged), and every own check of the four
levels passed (61 lines) in both runs. Release 1.3.1 closed the open item. ``make
handoff`` and ``make handoff-check`` built and read back the views of all four levels,
the grade's in ``build/handoff_1ghz``.

What changed
~~~~~~~~~~~~

* The grade's constraints (``constraints/1ghz/``) are the 900 MHz ones with ``clk`` at
  1000 ps and the scan ports' functional budget at 300 ps. The port budgets keep their
  absolute values, and every exception keeps its reason at 1.0 ns.
* The stage scripts are shared and read the level's settings (``flow/grade_1ghz.tcl``):
  SLVT for logic only, 1.0's signal pins copied shape for shape, and the core reset
  synchronizer anchored in the middle of the strip, so that the handshake outputs that
  ECO 1 cuts with the synchronized reset meet their absolute budgets. No RTL changes.
  The worst cut output then keeps +107.0 ps at the first placement, where 1.2's layout
  would read about -61 ps.
* ``flow/cts.tcl`` bars SLVT while the tree is built, because the tree builder sizes
  its buffers among every loaded flavour; the first route had 947 SLVT tree buffers.
* New own checks: ``rebuilt_1_2`` holds the 900 MHz levels to 1.2's checksums, and
  ``lef_abstract`` (run by ``make handoff-check``) holds the grade's LEF abstract to
  1.2's size, pins and pin shapes.
* The interface specification says that the ports are undefined at power-up until the
  reset takes effect, and the neighbours must ignore them until then.
* CI adds the grade's lock, design and bench, its flow through the scan stitch with its
  gates, its equivalence proof and its early run.

Figures
~~~~~~~

The 900 MHz levels' figures are those of 1.2. The grade's, from the record run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (``lovell_toe_eco2``, 900 MHz)
     - 1 GHz grade (``lovell_toe_1ghz``)
   * - setup slack at SS / TT / FF
     - +50.1 / +149.8 / +212.8 ps
     - +49.9 / +158.7 / +214.1 ps
   * - hold slack at SS / TT / FF
     - +16.6 / +10.9 / +7.3 ps
     - +16.1 / +10.7 / +4.9 ps
   * - shift mode setup at SS, hold
     - +658.3 ps, +7.3 ps
     - +645.4 ps, +4.9 ps
   * - skew within ``clk``, port skew; own skew SS / TT / FF
     - 54.1, 30.8 ps; 57.5 / 43.5 / 37.4 ps
     - 36.6, 19.6 ps; 38.1 / 28.0 / 25.3 ps
   * - SLVT share
     - 0%
     - 2.1% (737 of 34,955 cells)
   * - IR drop VDD / VSS, power at TT
     - 1.18% / 2.03%, 85.9 mW
     - 1.32% / 2.26% (memories at 3.34 and 4.45 mW), 95.3 mW (90.1 mW of it the
       memories' estimate)
   * - cells from synthesis
     - 26,493
     - 26,879
   * - coverage, mutants (all / control)
     - 100% / 99.8%, 100% / 100%
     - 100% / 99.8%, 100% / 100%

The bench figures (16 and 26.88 cycles a segment, six cycles from header to context,
one cycle per dependent ALU microword) are those of 1.2, since RTL and bench are 1.2's.

The worst ``clk`` setup path at SS (+49.9 ps) runs from ``inst_data[127]`` through the
port's delay cell and a hold cell into ``u_miss_link.inst_data_q[127]``, inside the
610 ps budget. The worst hold at FF (+4.9 ps) is a scan hop from
``u_result_out.queue_data[115]`` into the slot file. The cut outputs keep +101.9 ps
(``miss_valid``) to +186.3 ps (``hdr_ready``). The plan's closure targets keep +80.7 ps
at the pool's read enable and +102.8 ps into ``u_pcore.bypass_value``, and the two
one-cycle loops +118.1 ps (tag compare) and +172.8 ps (ALU bypass loop), all at SS
(``make grade-paths``).

Open
~~~~

``signoff/pending`` holds one row, the grade's gate-level runs of its synthesized
netlist. The bench judges the ports at the two edges of power-up before the reset takes
effect, where the registers still hold the random start, and the grade's synthesized
netlist fails there from the first random start that the sign-off draws. The final
netlist passes from every start drawn. 1.2's synthesized netlist fails the same way
from other starts (5, 8, 10 and 11 of the first twelve on ``latency``), which the
sign-off does not draw. The bench is locked while the grade is closed. Everything that
stood open in 1.2 still stands, and the grade adds:

* The router wrote one place of the clock trunks' rule as tapered wire in the grade
  (``DRT-9920``), which the own spacing check does not judge and can't locate.
* The grade's memory views are the same typical-only estimates, with their power scaled
  to 1 GHz.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 2, a metal-only revision made on the routed 1.1
database. It is commit ``209c6d5``, which changes nothing that is built from ``32fe5e6``
(tagged ``v1.2`` where it was made; earlier tags did not survive landing, so the
commit is the reference).
``make signoff`` in fresh clones of
``2b95020`` (writing the record) and of ``32fe5e6`` (judging it) rebuilt the 1.0 database,
made ECO 1 on it and ECO 2 on that, and printed SIGNOFF PASS for all three levels,
``lovell_toe``, ``lovell_toe_eco1`` and ``lovell_toe_eco2``, with every own check
passing on each and ``frozen`` judged on both ECO levels (``runs/21_release_1_2.rst``).
``make handoff`` and ``make handoff-check`` then built and read back the views of all
three. The ECO 2 views in ``build/handoff_eco2`` are the hand-off of 1.2. The 1.0 and
1.1 views stay buildable beside them.

What changed
~~~~~~~~~~~~

* The clock tree's trunk nets carry a rule (``CTS_NDR_0``) that asks other wires to
  keep twice the layer's spacing from them. In 1.1 one wire that ECO 1 routed again,
  the ring reset net ``u_ring_node._0836_``, ran on M3 18 nm from the M3 metal of a via
  of ``clknet_1_0_0_ring_clk``, where the rule asks for 36 nm. No sign-off check judges
  the rule, so nothing bounded the coupling onto that clock net.
* A new own check, ``ndr_spacing`` (``scripts/ndr_spacing``), lists every such place in
  a final DEF. It finds none in 1.0, that one place in 1.1, and none in 1.2. It runs on
  the 1.0 and 1.2 levels in ``make signoff``, it must fail on the 1.1 database there
  (``ndr_spacing_on_1_1``), and CI runs it on a written case where it must fail.
* ECO 2 (``flow/eco2.tcl``) routes that net again, alone, with every other wire held
  and a keep-out that holds the rule's spacing round the clock's shapes; the clock's
  wire stays. No cell is added, removed, moved or resized, no connection changes, and
  the fill is that of 1.1. RTL, bench and synthesis are those of 1.1
  (``runs/20_eco2_layout.rst``).
* The own clock-skew check reads each corner's own parasitics (it read the slow
  corner's file for TT and FF as well). ASAP7 has one set of extraction rules, so the
  three files are the same and no figure moved.
* ``make signoff``, ``make handoff`` and ``make handoff-check`` cover all three levels,
  and the read-back fails if the 1.2 LEF abstract differs from 1.1's. CI compares ECO
  2's lock as well.

Masks
~~~~~

The 1.1 and 1.2 GDS differ on nine layers, which are the masks that change: M1, M2,
M3, M4 and M5, and V1, V2, V3 and V4. They are every layer that the rerouted net has
wire or vias on; M1 changes only by the metal of one via that lands on a pin. The cell
layers, V0, M6 to M9, V5 to V8 and the pin, label and boundary layers are unchanged,
and the ECO level's ``frozen`` check holds M6 to M9, Pad and V5 to V9 unchanged. A move
of only the piece of wire beside the clock would have changed M2, V2 and M3 alone, but
every track within four of it was taken by another net along its length.

Figures
~~~~~~~

All three levels come from the same run, the confirming run of ``32fe5e6``. ECO 2
changes one net's wires.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 (``lovell_toe``)
     - 1.1 (``lovell_toe_eco1``)
     - 1.2 (``lovell_toe_eco2``)
   * - setup slack at SS / TT / FF
     - +97.6 / +251.1 / +315.2 ps
     - +50.1 / +149.8 / +212.8 ps
     - +50.1 / +149.8 / +212.8 ps
   * - hold slack at SS / TT / FF
     - +16.6 / +10.9 / +7.3 ps
     - +16.6 / +10.9 / +7.3 ps
     - +16.6 / +10.9 / +7.3 ps
   * - shift mode setup at SS
     - +658.3 ps
     - +658.3 ps
     - +658.3 ps
   * - worst ``ring_clk`` path at SS
     - +4,735.4 ps
     - +4,707.6 ps
     - +4,702.1 ps (the rerouted net is on it)
   * - skew within ``clk``, port skew; own skew SS / TT / FF
     - 54.1, 30.8 ps; 57.5 / 43.5 / 37.4 ps
     - 54.1, 30.8 ps; 57.5 / 43.5 / 37.4 ps
     - 54.1, 30.8 ps; 57.5 / 43.5 / 37.4 ps
   * - places where another wire is nearer to a clock trunk than its rule allows
     - 0
     - 1
     - 0
   * - cells in the layout; cells added, removed, resized, moved
     - 26,580
     - 26,587; 7, 0, 0, 0
     - 26,587; 0, 0, 0, 0
   * - nets routed again
     - not applicable (the start)
     - 15
     - 1 (``u_ring_node._0836_``)
   * - masks changed from the level before
     - not applicable
     - not compared (ECO 1 adds cells, so the base layers change too)
     - 9: M1 to M5, V1 to V4
   * - IR drop VDD / VSS, power
     - 1.18% / 2.03%, 85.9 mW
     - 1.18% / 2.03%, 85.9 mW
     - 1.18% / 2.03%, 85.9 mW
   * - coverage, mutants (all / control)
     - 100% / 99.8%, 100% / 95%
     - 100% / 99.8%, 100% / 100%
     - 100% / 99.8%, 100% / 100%

The bench figures (16 and 26.88 cycles a segment, six cycles from header to context, one
cycle per dependent ALU microword) are those of 1.1, since RTL and bench are 1.1's.
ECO 2's sign-off compares its netlist with the same synthesis of the patched RTL
(26,493 cells) as 1.1, and the equivalence and RTL checks passed.

Open
~~~~

``signoff/pending`` is empty. Everything that stood open in 1.1 still stands, except
the wire beside the clock, which ECO 2 mends. ECO 2 adds the following.

* Nine masks change for one place, where a move of the piece alone would have changed
  three; no free track was found near it.
* The rule check of the keep-out method rests on the router's own behaviour: it keeps a
  rule's spacing only to wires that it may move. A later ECO must run the spacing check
  after its route, as ``make signoff`` does.
* The spacing check reads the DEF that the final database writes, and judges metal
  layers only; the rule gives no cut spacing. It takes the DEF's tapered pieces as
  outside the rule, as the DEF defines them.
* The keep-out ring makes the router warn once for each of its pieces (five), which are
  held at the layer's spacing from the clock while it routes; the check after the route
  finds no place.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a functional fix made on the routed 1.0
database. It is commit ``a0f05ec`` (tag ``v1.1``), which changes nothing that is built from
``a09a7b9``. ``make signoff`` in fresh clones of ``a09a7b9`` (writing the record) and of
``2211564`` (judging it) rebuilt the 1.0 database, made the ECO on it, and printed
SIGNOFF PASS for both levels,
``lovell_toe`` and ``lovell_toe_eco1``, with every own check passing on each and the
ECO's ``frozen`` check judged (``runs/19_release_1_1.rst``). The ECO's views are the
hand-off of 1.1. The 1.0 views stay buildable beside them.

What changed
~~~~~~~~~~~~

* The five handshake outputs (``hdr_ready``, ``inst_ready``, ``res_valid``,
  ``miss_valid``, ``ring_out_valid``) pass an AND gate with the synchronized reset of
  their clock. No beat now crosses a port at an edge at which its reset is in effect.
* The interface specification's Resets section states, port by port and for each reset
  alone, which beats are taken, which are answered and which are cut. The reference
  model follows it.
* The ECO is a patch of a copy and a script on the 1.0 database. ``eco/rtl.patch`` and
  ``eco/bench.patch`` change a copy of the sources, and ``flow/eco.tcl`` adds seven cells
  in filler sites (the five gates, and an inverter and a buffer that bring the core
  reset to the east ports in time), moves no cell of 1.0, and routes only the 15 nets
  whose pins change. The scan chains and the clock tree are those of 1.0
  (``runs/18_eco1_layout.rst``).
* The bench's ``reset_core`` and ``reset_ring`` runs offer a beat on every edge around
  each reset's assertion. Assertions bound into ``slot_file`` and ``ring_node`` check,
  over every run of the bench, that the reads that synthesis warns about (SV-276) stay
  inside their arrays whenever their value is used (``make eco-index-bounds``, an own
  check of the ECO level, ``doc/verification.rst``).
* ``make signoff``, ``make handoff`` and ``make handoff-check`` cover both levels, and CI
  runs the ECO's lock, design and bench groups as well.
* ``make paths`` now times in OpenROAD and reads the same slack as the sign-off in every
  path group (``runs/17_paths_trace.rst``).

Erratum of 1.0
~~~~~~~~~~~~~~

In 1.0, ``hdr_ready`` and ``inst_ready`` are registers cleared by the synchronized
reset, so each is still high in the cycle in which that reset is already low. A header
or install beat offered then is transferred at the edge at which the reset takes
effect, which also clears the register that holds it, and it is never answered. The
ring behaves alike: ``ring_out_valid`` is still high in the first cycle of a ring reset,
and a ring beat that arrives one edge before the ring reset takes effect is dropped.
The 1.0 interface specification also contradicted itself, saying both that those
readies are low during the reset and that beats taken before it takes effect are still
answered.

The case that shows it is the ECO's bench run on the 1.0 RTL (``make eco-erratum``).
Its ``reset_core`` run offers a header and an install beat on every edge around the
fall of ``rst_n``, and ``reset_ring`` does the same on ``ring_in`` around
``ring_rst_n``. Both fail on 1.0, and the other ten runs pass::

    ERROR: rst_n case 0: hdr: header 1 (conn b28cc030f3da96b61709cf02 seq 09d342d5)
           transferred at E, where rst_n is in effect
    ERROR: rst_n case 0: inst: INSTALL middle beat a10100000c81932477c4b735ca02aa37
           transferred at E, where rst_n is in effect
    ERROR: ring_rst_n case 0: ring_out: beat 400004005e000001, taken at R-2 and cut,
           left at R, where ring_rst_n is in effect

On the 1.1 RTL both runs pass. ``make signoff`` runs the erratum as one of the ECO
level's own checks, which passes only when exactly these two runs fail on 1.0.

Figures
~~~~~~~

Both levels come from the same run. The ECO changes only the five handshake paths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (``lovell_toe``)
     - 1.1 (``lovell_toe_eco1``)
   * - setup slack at SS / TT / FF
     - +97.6 / +251.1 / +315.2 ps
     - +50.1 / +149.8 / +212.8 ps
   * - hold slack at SS / TT / FF
     - +16.6 / +10.9 / +7.3 ps
     - +16.6 / +10.9 / +7.3 ps
   * - shift mode setup at SS
     - +658.3 ps
     - +658.3 ps
   * - worst ``ring_clk`` path at SS
     - +4,735.4 ps
     - +4,707.6 ps (``ring_out_valid``)
   * - skew within ``clk``, port skew
     - 54.1 ps, 30.8 ps
     - 54.1 ps, 30.8 ps
   * - cells in the layout
     - 26,580
     - 26,587 (seven added, none moved or removed)
   * - nets routed again
     - not applicable (1.0 is the start)
     - 15, each a net whose pins changed
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - not applicable (1.0 is the start)
     - unchanged
   * - IR drop VDD / VSS, power
     - 1.18% / 2.03%, 85.9 mW
     - 1.18% / 2.03%, 85.9 mW
   * - coverage, mutants (all / control)
     - 100% / 99.8%, 100% / 95%
     - 100% / 99.8%, 100% / 100%
   * - beats at an edge in reset (``reset_core``, ``reset_ring``)
     - both runs fail
     - none

The worst path of 1.1 is ``miss_valid``, whose reset now comes from the synchronizer
at the west end over a branch of one inverter and one buffer (``runs/18_eco1_layout.rst``).
Every other path, and every hold path, is that of 1.0. The ECO's sign-off compares its
netlist with a synthesis of the patched RTL (26,493 cells), which passed the
equivalence and RTL checks. The bench figures (16 and 26.88 cycles a segment, six
cycles from header to context, one cycle per dependent ALU microword) are unchanged.

Open
~~~~

``signoff/pending`` is empty. Everything that stood open in 1.0 still stands, except
the trace of ``make paths`` (now equal to the sign-off) and mutant 90, which the
sign-off set aside on the ECO's draw by its rule for reads that nothing uses, without
a proof. ECO 1 adds the following.

* The bench's index checkers for the reads that synthesis warns about are bound into
  the design with ``bind``, which the sign-off's bench refuses. They run as the ECO
  level's own check ``index_bounds`` in ``make signoff``, and not in CI.
* The reset-edge cases move the reset pins well between edges, so the later entry
  of a fall close to an edge (the fourth edge) is never exercised.
* The ring side sees a core reset only if it lasts over two ``ring_clk`` edges. The
  specification now says so, and the bench holds ``rst_n`` for 24 cycles.
* In the ECO's route one new wire passes a clock wire at the technology's spacing
  where the clock's own rule asks for double spacing (a warning of the router). The
  deck and the router find no violation there.
* The bench's twelve runs took 7.2 to 9.0 s of the sign-off's wall time on a busy
  machine, against the design file's 8 s.
* The 1.1 hand-off views come from the ECO's database. Their Liberty views were
  compared with the ECO's port timing under the same three parent constraints as 1.0.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``lovell_toe`` to chip integration, at commit
``6d5c8ec`` (tag ``v1.0``). The block is signed off at the specification's targets:
``make signoff`` in a fresh clone of that commit printed SIGNOFF PASS with the lock and
the record compared, every one of the project's own checks passed, and
``make handoff`` and ``make handoff-check`` built and read back every view
(``runs/16_release_1_0.rst``). The release adds documents, run records and the target
that draws the layout picture to ``f767f31``, whose closure run gave the same figures
(``runs/15_closure_signoff.rst``).

Contents
~~~~~~~~

The repository holds the RTL and its testbench, the reference model and the two
protocol models, the constraints for functional and shift mode, the layout flow from
synthesis to GDS, the sign-off configuration, and the documents. Nothing built is
committed. ``make handoff`` writes the following views into ``build/handoff/`` from
the database and parasitics that the sign-off judged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``lovell_toe.odb``, ``lovell_toe.def``
     - the routed and filled database, and its DEF
   * - ``lovell_toe.gds``
     - the layout with the standard cells merged; the memories stay empty cells
   * - ``lovell_toe.lef``
     - the abstract, with M1 to M8 obstructed and M9 left to the supply pins
   * - ``lovell_toe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of functional mode, one session a corner
   * - ``lovell_toe.v``
     - the final netlist, without fill and tap cells
   * - ``lovell_toe.spef``
     - the sign-off's extracted parasitics at SS
   * - ``lovell_toe_func.sdc``, ``lovell_toe_shift.sdc``
     - the constraints of both modes, written against the final netlist
   * - ``manifest.txt``
     - the commit and the sign-off verdict they were built from, and each view's SHA-256

The integration notes give the pins, clocks, resets, port budgets, scan chains, supply
pins, timing exceptions and the constraints that a parent must add to the timing
views. The memory map gives every logical array by macro instance and bit slice.

Figures
~~~~~~~

The README's table gives every target beside its figure. The main ones are setup
slack +97.6 ps at SS, hold slack +7.3 ps at FF, skew within ``clk`` 57.5 ps with the
memory clock pins, IR drop 1.18% on VDD and 2.03% on VSS, 26.88 cycles a segment on
the costliest sustained mix and 16 on in-order traffic, six cycles from header to
context, one cycle per dependent ALU microword, and 26,580 cells.

Open
~~~~

``signoff/pending`` is empty. The following stand open all the same.

* Estimates. The memory views are typical only, and the memory power is the
  specification's estimate (3 mW per single-port macro and 4 mW for the pool at full
  activity). The memories' paths get twice the cells' derate, and their power is 81.2
  of the 85.9 mW. Timing, power and drop that touch them are estimates.
* Mutant 90 survives: a stuck pool check of a store ahead of the held interval. It
  changes only the held length in the engine's own register, which the engine loads
  again from the slot before any read, so no port shows it. The sign-off's proof of
  it did not finish. Control mutants are at 95% against a bar of 70%.
* The bench reads four points of the specification in one way (listed in the
  verification document). One of them, the value of a read of another view of a
  context word within two words of its write, is what kills the clock-gate mutant.
* An RST close can take more than 48 cycles on its own, up to about 250, while the
  walker finishes an earlier list. The sustained rate stays at or under 40 cycles a
  segment on any mix (``doc/plan.rst``), and no per-segment bound is specified.
* The per-class cycle counts of the plan were taken by a probe that is not kept in the
  repository, and the absorb-with-FIN classes were derived only. The ``mix`` run
  measures the costliest classes at the ports.
* The timing views agree with the block's port timing within 0.7 ps only with three
  parent constraints: a 5% derate on the views' cells, the bound on the two reset
  pins, and ``scan_en`` held at 0. Shift mode has no timing view, and the comparison
  was made at SS only.

Not checked
~~~~~~~~~~~

* Antenna rules. The ASAP7 technology LEF has none, so neither the sign-off nor the
  flow checks antennas, and nothing stands in for them.
* DRC over the whole die. The sign-off's deck checks 60 of the die's 297 windows in a
  run, and three draws passed, so at most 180 windows were checked. The power grid
  alone was checked by the deck over the whole die on its bare layers
  (``runs/14_power_grid_m8.rst``).
* LVS of devices. The kit has no LVS deck for ASAP7, so the sign-off traced the GDS's
  metal and vias to the cells' pins without extracting devices, and the memories are
  black boxes with their LEF pins.
* The bench at three slots. The ``order`` run's own stimulus check fails at
  ``NUM_SLOTS`` 3, so the lowest slot count that the specification allows was not run.
  The block is built with six.
* The flow's worst-path report (``make paths``) reads 5.5 ps less setup slack at SS
  than the sign-off on the same layout. The difference was not traced for 1.0. It was
  traced after the release: the layout tool timed two inputs of one gate on the same
  net as switching together, and ``make paths`` now times in OpenROAD
  (``runs/17_paths_trace.rst``).
