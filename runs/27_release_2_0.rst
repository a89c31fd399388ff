Release 2.0: three repairs, every level laid out again
=====================================================

Three defects of the delivered function (the 1.0 sources with ECO 1's patches), at three
and at six slots, and one timing exception wider than its reason. The RTL changes are
too large for an ECO on a routed database, so the 900 MHz level, the 1 GHz grade and
the 2:1 derivative were each laid out again from synthesis of the repaired copy, and
the ECO levels of 1.1 and 1.2 left the build.

Defects and mends
-----------------

An EVICT overtook its connection's descriptors. ``miss_link`` started the EVICT as soon
as the victim's context was read out. The victim wait ends when the holding slot writes
back, after ``slot_done``, when the descriptor is only queued in ``result_out``. With
``res_ready`` low, the EVICT left carrying ``rcv_nxt`` R + 100, an ``rst_n`` then cut the
descriptor, and the host's copy counted 100 bytes that no descriptor reported.
``result_out`` now gives its occupancy (output register, queue, and a descriptor
entering the queue in that cycle) and each transfer. ``miss_link`` loads the count at
the read-out and starts the EVICT only when it has counted down to zero.

Beats starved behind a fixed offer phase. ``res_ready`` and ``miss_ready`` are
registered at the pin, so each link offers a beat for one cycle and, if it was refused,
offered it again exactly two cycles later. A receiver with ready high one cycle in two
at the phase where valid is low never got a beat. After a refusal a 6-bit LFSR per link
now picks two or three cycles. Offers stay one cycle long, so the bench's rule that
valid is never high two cycles running holds. Holding valid until ready was tried as
well: it broke that rule in every run of both benches, and the rule stays.

Sub-fields were bypassed at 32 bits. ``pcore`` forwarded the unmasked ALU result at
distance one (``bypass_value``) and two (``read_a`` and ``read_b`` take ``result``). The
distance-one mux now has a registered per-bit select loaded with the written field's
bits, so bits above a sub-field read zero with no gate added to the loop, and at
distance two the result is cut by a registered copy of the field.

The shift mode's hold exception between ``clk`` and ``ring_clk`` is narrowed by a rule
for the tester: a capture cycle pulses only one of the two clocks (integration notes
and both grades' shift constraints). Nothing checks the rule.

Tests, each a new last step of an existing run (the bench allows twelve runs), failed
on the unrepaired RTL on both benches at six and three slots::

    backpressure: descriptor first offered at TIME 45136 still not taken after 128 cycles, with res_ready high one cycle in 2
    reset_core: EVICT of conn f8076d19... left at TIME 1245 while the descriptor of its hit (seq 592342ab, DELIVER, rcv_nxt 5923430f) was offered and not taken
    microcode: descriptor 592 (seen/expected): rcv_nxt 57189067/00189067

and pass on the repaired RTL: sign-off's bench group 16 of 16 on the delivered copy and
on ``rtl/``, ``make slots-short`` 6 of 6 on both benches at three slots, and ``make
slots`` 72 of 72 at three, four and five slots (92 s).

Synthesis
---------

The repairs add 110 registers (96 of them the per-bit selects and the field register in
``pcore``). Synthesis of the delivered copy gives 27,080 cells against 26,493 in 1.2. In
a synthesis-only comparison at 1.111 ns the ALU bypass loop kept the same 18 gates, and
its slack went from 285.0 to 206.6 ps, because the adder after the mux came out one
full-adder stage longer. Control runs with only the distance-two mask moved the loop by
14 to 44 ps, so part of that is synthesis's own variation.

First run
---------

``make -j3 signoff`` of ``787991f`` in a fresh clone gave SIGNOFF FAIL on
``lovell_toe`` with 28 checks passed and one failed, ``record``: 9,778 excepted
endpoints against 9,668 recorded, the 110 new registers. Two more findings came from
that run, and the run was stopped before the grade's sign-off to start the record:

* Mutant 6 survived: bit 1 of the result link's LFSR stuck at 0 in its feedback, under
  which the LFSR only rotates its single 1. The interface specification now gives the
  LFSR bit by bit, and the bench predicts every re-offer from its own copy of each
  link's LFSR (``db44881``). On scratch copies with that mutant in either link,
  ``backpressure`` and ``reset_core`` fail (``res_valid high 2 cycles after the offer
  refused at TIME 25927, where the offer LFSR gives 3``), and ``table`` and ``host`` too
  on the miss link.
* ``floorplan_chains`` failed (``chain 4 ends at '', not scan_out[4]``, 9,102 of 9,212
  scan flops): the stitch had taken a flop's SI from the output of a CKINVDCx20 that
  synthesis used as a logic inverter in ``pcore``, and the trace passed only BUF, INV
  and HB cells. The own shift simulation had shifted every chain through. The trace now
  passes CKINV cells (``4dbcdea``) and finds all 9,212 flops in 8 chains.

Second run
----------

``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``4dbcdea`` in a fresh clone
took 45.9 minutes and exited 0, with SIGNOFF PASS on all three levels (28 checks passed
on each), every own check passing (19, 18 and 22 lines) and 30 of 30 mutants caught on
each level. It wrote the record (``9107fd0``). Two findings followed on its views:

* The first ``make handoff-check`` passed 21 of 21 steps on the 900 MHz level and the
  derivative and 19 of 21 on the grade, whose two constraint steps in the timer warned
  ``object 'NULL' not found``: three full adders' CON outputs in ``pcore`` are open,
  and the read-back asked the timer for the loads of their missing net. ``0311e91``
  counts such a pin as a driver without a load, and the read-back then passed 21 of 21
  on each level.
* The refresh of the integration notes from those views found the west and east pins
  of the 900 MHz level (and so of the grade) moved against 1.4: ``rst_n`` from
  y = 70.284 to 54.636 um, ``miss_data`` from 20.3-46.0 to 21.6-50.3 um. The pins stage
  placed the strip's pins by zone with ``place_pins``, whose result follows the netlist.
  North and south spans were kept. A block placed 16 times must keep its abstract, so
  ``de5517a`` commits the PINS section of the pins stage of a build of ``7941a70`` as
  ``flow/pins_4to1.def`` (``make pins-4to1`` writes it), which the 900 MHz level copies
  shape for shape. Its pins stage then gave all 929 signal pins the shapes of 1.4.

The confirming run of ``9107fd0`` had passed the 900 MHz level and the grade with the
record judged (29 checks each) when it was stopped for the new layouts.

Record run
----------

``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``738ff5e``, with the released
pins, in a fresh clone took 58.5 minutes (CI ran beside it for its first quarter hour)
and exited 0::

    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, 19, 18 and 22 lines, and the mutant draw caught 30 of 30 on
each level (20 of 20 in control logic). The three final DEFs were the same files as in
the project's build (``56e98f62...``, ``bd07f2c1...`` and ``c692154b...``). The record
is ``8bf4c8a``.

Before and after, at SS with sign-off's parasitics. Before is release 1.2 for the 900 MHz
level (the ECO 2 layout), 1.3 for the grade and 1.4 for the derivative; after is the
record run, with the paths from ``make paths``, ``make grade-paths`` and ``make
2to1-paths``:

======================================  ===================  ===================  ===================
Figure                                  900 MHz              1 GHz grade          2:1 derivative
======================================  ===================  ===================  ===================
worst setup                             +50.1 / +65.5 ps     +49.9 / +29.0 ps     +110.0 / +90.7 ps
worst hold (FF)                         +7.3 / +5.9 ps       +4.9 / +3.5 ps       +8.0 / +9.2 ps
ALU bypass loop                         +154.1 / +111.3 ps   +172.8 / +117.2 ps   +206.4 / +172.6 ps
worst path into ``bypass_value``        +120.4 / +82.0 ps    +102.8 / +43.3 ps    +141.5 / +161.4 ps
tag compare                             +192.8 / +109.6 ps   +118.1 / +147.1 ps   +153.6 / +174.5 ps
pool read enable                        +97.9 / +97.2 ps     +80.7 / +42.6 ps     +110.0 / +103.5 ps
``miss_valid`` (cut output)             +50.1 / +126.6 ps    +101.9 / +85.5 ps    +185.6 / +159.2 ps
skew within ``clk``                     54.1 / 43.4 ps       36.6 / 45.9 ps       36.3 / 39.1 ps
IR drop VDD / VSS                       1.18, 2.03 /         1.32, 2.26 /         1.31, 2.37 /
                                        1.19, 2.04%          1.32, 2.27%          1.31, 2.37%
power at TT                             85.86 / 86.05 mW     95.30 / 95.65 mW     85.85 / 85.95 mW
cells from synthesis                    26,493 / 27,080      26,879 / 27,076      26,493 / 27,080
wire length                             436,144 / 417,044    420,884 / 424,263    406,306 / 407,210
======================================  ===================  ===================  ===================

The grade keeps the least margin, +29.0 ps from ``u_ooo_engine.x_start[0]`` to
``x_end[31]``, in the engine's interval compare rather than in the repaired logic. The
ALU bypass loop keeps +111.3, +117.2 and +172.6 ps. The 900 MHz level, laid out from
synthesis rather than by ECO, no longer has its worst path on the cut outputs.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the record build passed 21 of 21 steps on
the 900 MHz level and the grade, and 20 of 21 on the derivative::

    handoff_check: miss ring_rst_n: the view's setup slack is 3.2 ps over sign-off's

The views set each reset pin's setup table to the block's share of the 1 ns bound,
taken as the bound less the slack and less the delay to the pin's loads. A parent sees
the view's pin capacitance and no wire, so the wire from the west pin to the ring reset's
input buffer, long on the 2:1 outline, fell out of the share. ``flow/handoff.tcl`` now
takes the slack from sign-off's own timing of the run and counts the whole path from
the pin in the share, so the parent counts the driver's delay twice, 22.3 to 29.2 ps on
the safe side at SS (``81245fd``). With it ``make handoff-check`` passed 21 of 21 steps
on each level in 10.5 minutes, the grade's LEF abstract matched the 900 MHz level's
(931 pins, 959 pin shapes), and the derivative's LEF passed ``lef_pins`` and failed its
off-edge case as it must.

Confirming run
--------------

``make -j3 signoff THREADS=8`` of ``8bf4c8a`` in a fresh clone exited 0 after 46.1 minutes with SIGNOFF PASS on all three levels and the record judged (29 checks passed on each) and all 59 own-check lines passing. CI (``.ci/run`` with an empty environment and home) on ``738ff5e``, which builds what the release builds, passed 19 steps in 15.6 minutes while the record run shared the machine, within the 30 minutes allowed.

Not run
-------

* The capture-cycle rule has no check, and no capture mode is timed.
* Coverage, mutants and gate-level runs are judged at six slots only, and the mutant
  draw was not repeated with other seeds.
* The offer bounds of the interface specification come from ``scripts/offer_bound``,
  a model of the LFSR, and the bench holds the RTL to that LFSR. Periods of 79 and 158
  cycles starve.
