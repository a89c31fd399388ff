Release 2.1: outbound beats held until ready, every level laid out again
========================================================================

Both outbound links could starve a legal receiver. ``result_out`` and ``miss_link``
offered a beat for one cycle and, after a refusal, offered it again two or three cycles
later as a 6-bit LFSR picked. The LFSR stepped only on refusals, so while one beat was
refused the offers followed a fixed sequence of 63 gaps, 158 cycles in all, which met 63
of the 158 phases of a ready with period 158 and 51 of the 79 phases of a ready with
period 79. A receiver with ready high at one of the other phases never got the beat.
Any re-offer schedule fixed by the block's own state repeats the same way, so a longer
LFSR would only have moved the period.

Mend
----

Valid now stays high with the same beat until the first edge with ready high.
``res_ready`` and ``miss_ready`` feed the valid flop of their link through one gate,
besides the registered copy that tells the sender of the transfer a cycle later, and
valid is low in that cycle. The LFSRs are gone, which takes 73 cells off synthesis
(27,080 to 27,007). A receiver whose ready is high once in every P cycles now gets every
beat within P cycles of its first offer. The interface specification states the form
and the bound, and a review of the change against the requirements, the plan and the
specification added two sentences to it (design review F5 and F6).

The bench now fails when valid falls or the beat changes before an edge with ready
high, and when valid is high in the cycle after a transfer. ``backpressure`` ends with
ready high only in t0 + 1 + kP for P = 2, 4, 13 and 158, then in t0 + 2 + 79k, where t0
is the link's first offer, on the result link and then on the miss link. The 158 and 79
steps, added alone to the previous bench, fail on the previous RTL::

    descriptor first offered at TIME 49368 still not taken after 159 cycles, with res_ready high one cycle in 158
    miss link beat first offered at TIME 49589 still not taken after 159 cycles, with miss_ready high one cycle in 158
    descriptor first offered at TIME 49368 still not taken after 81 cycles, with res_ready high one cycle in 79
    miss link beat first offered at TIME 49589 still not taken after 81 cycles, with miss_ready high one cycle in 79

On the held form every step passes, with the longest waits (from the record run's bench
log)::

    ready patterns: 24 descriptors with res_ready high one cycle in 158 from 1 after the first offer, longest wait 157 cycles
    ready patterns: 8 MISS and 4 EVICT messages with miss_ready high one cycle in 79 from 2 after the first offer, longest wait 78 cycles

Each new check of the offer form failed on a scratch mutant of the RTL (valid dropped
while held, the beat changed while held, valid high after a transfer).

First record run
----------------

``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``66b4135`` in a fresh clone
took 51.6 minutes. It gave SIGNOFF PASS on all three levels, 28 checks passed on each,
and 30 of 30 mutants caught on each, but make exited 2 on one own check of the
derivative::

    check_floorplan: miss ring_out_data[50] stands 21.1 um from its register u_ring_node.ring_out_data\[50\]$_SDFF_PP0_ (limit 20 um)
    OWN floorplan_port_distance 21.1 20 FAIL

The derivative holds the registers behind each run of 16 pins to a region 8 um deep.
The ring's pins share the west edge with the scan and reset pins, so 16 of them span
about 13 um along the edge, and with the new netlist the placer put that register at
the far corner of its region, 12.9 um along and 7.7 um deep. The worst was 18.8 um in
2.0. ``c796fec`` makes the ring's runs 8 pins long (17 regions instead of 9), and a
layout of the derivative with it had its worst port at 14.5 um.

Record run
----------

``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ``c796fec`` in a fresh clone
took 50.3 minutes (CI ran beside it for 15 minutes) and exited 0::

    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, 19, 18 and 22 lines, with ``floorplan_port_distance`` at 14.5 um
on the derivative, and the mutant draw caught 30 of 30 on each level (20 of 20 in
control logic). The 900 MHz and grade layouts were the same files as in the first record
run (final DEFs ``06ab8d69...`` and ``926c27a9...``), and the derivative's is
``526d0951...``. The record is ``475558c``. ``make slots`` passed 72 of 72 runs at three,
four and five slots on both benches.

Before is the record run of release 2.0, after is this run, with the paths from ``make
paths``, ``make grade-paths`` and ``make 2to1-paths`` at SS with sign-off's parasitics:

======================================  ===================  ===================  ===================
Figure                                  900 MHz              1 GHz grade          2:1 derivative
======================================  ===================  ===================  ===================
worst setup                             +65.5 / +80.4 ps     +29.0 / +38.9 ps     +90.7 / +79.3 ps
worst hold (FF)                         +5.9 / +8.4 ps       +3.5 / +8.3 ps       +9.2 / +8.6 ps
ALU bypass loop                         +111.3 / +173.3 ps   +117.2 / +187.7 ps   +172.6 / +211.3 ps
worst path into ``bypass_value``        +82.0 / +164.1 ps    +43.3 / +134.9 ps    +161.4 / +153.4 ps
tag compare                             +109.6 / +164.8 ps   +147.1 / +88.9 ps    +174.5 / +183.2 ps
pool read enable                        +97.2 / +80.4 ps     +42.6 / +63.0 ps     +103.5 / +79.3 ps
``miss_valid`` (cut output)             +126.6 / +170.2 ps   +85.5 / +98.0 ps     +159.2 / +151.7 ps
skew within ``clk``                     43.4 / 43.8 ps       45.9 / 44.9 ps       39.1 / 36.2 ps
IR drop VDD / VSS                       1.19, 2.04 /         1.32, 2.27 /         1.31, 2.37 /
                                        1.18, 2.03%          1.31, 2.26%          1.30, 2.37%
power at TT                             86.05 / 86.17 mW     95.65 / 95.43 mW     85.95 / 86.00 mW
cells from synthesis                    27,080 / 27,007      27,076 / 27,004      27,080 / 27,007
wire length                             417,044 / 416,503    424,263 / 415,663    407,210 / 410,962
======================================  ===================  ===================  ===================

``res_ready`` now reaches ``u_result_out.out_valid`` with +304.3, +224.7 and +299.6 ps
of setup slack at SS, and ``miss_ready`` reaches ``u_miss_link.miss_valid`` with +182.1,
+132.0 and +204.8 ps (a timer run on each final DEF with the SS parasitics, reporting
from the two pins). The grade's least margin is now the input path
``inst_data[124]`` to ``u_miss_link.inst_data_q[124]`` (+38.9 ps), and the pool read
enable holds the worst path of the other two levels. The other moves, up to 70 ps on the
ALU loop and 58 ps on the grade's tag compare, come with a new synthesis and placement
of the same logic, not from the change.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the record build passed 21 of 21 steps on
the 900 MHz level and the derivative, and 20 of 21 on the grade, whose comparison of the
SS view with sign-off's port timing failed on two hold figures::

    handoff_check: miss inst_data[101]: the view's hold slack is 2.5 ps over sign-off's
    handoff_check: miss inst_data[120]: the view's hold slack is 3.8 ps over sign-off's

The tolerance is 2 ps. Sign-off gives those two input paths 94.7 and 103.5 ps of hold
slack at SS with no external delay, so a parent that trusts the view is off by a few ps
where the margin is some 90 ps, but the view is looser than the block and the step
fails. The cause was not traced: the view is the timer's own model of the port, and in
2.0 every data port agreed within 0.8 ps. The grade's LEF abstract matched the 900 MHz
level's (931 pins, 959 pin shapes), and the derivative's LEF passed ``lef_pins`` and
failed its off-edge case as it must.

Confirming run
--------------

``make -j3 signoff THREADS=8`` of ``475558c``, which holds the record, in a fresh clone
exited 0 after 46.7 minutes::

    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lovell_toe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lovell_toe_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 59 own-check lines passed, and the three final DEFs were the record run's files.
CI (``.ci/run`` with an empty environment and home) passed 19 steps on ``c796fec`` in
14.7 minutes while the record run shared the machine, and on ``ea0e2e8``, whose later
commits are documents and pictures, alone in 12.3 minutes.

Not run
-------

* No directed case pulses ``res_ready`` at the edge of a victim's read-out, where the
  EVICT's count of descriptors ahead starts. The EVICT monitor of every run is the only
  check of that edge.
* Coverage, mutants and gate-level runs are judged at six slots only, and the mutant
  draw was not repeated with other seeds.
* The capture-cycle rule has no check, and no capture mode is timed.
