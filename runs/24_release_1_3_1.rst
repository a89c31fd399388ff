Release 1.3.1: the bench at power-up and at three slots
=======================================================

Release 1.3 left the 1 GHz grade open on ``gatesim``. The grade's synthesized netlist
failed every run from the sign-off's first random start, because the bench judged the
ports of ``clk`` at the two edges of power-up before ``rst_n`` takes effect (E), where
the registers still hold the random start. 1.3.1 changes the bench and nothing that is
built: no RTL, netlist, layout or constraint.

The bench at power-up
---------------------

Both benches now leave the ports of ``clk`` alone from time zero until the first E: no
header or install beat is offered there, and no transfer is counted or checked. The
ring agent of the ECO bench already judged nothing before the first R, and now also
offers its stream and noise beats only from R on. From E (and R) on every check runs as
before. The change to the 1.0 bench (``tb/lovell_tb.sv``)::

    --- a/tb/lovell_tb.sv
    +++ b/tb/lovell_tb.sv
    @@ -214,7 +214,9 @@ module lovell_tb;
     
       bit      install_offered;
     
    -  // Reset bookkeeping
    +  // Reset bookkeeping. At power-up the ports are undefined until rst_n first takes
    +  // effect (E), so no beat is offered and no port is judged before then.
    +  bit      powered = 0;
       bit      forbidden;
       bit      cutting;
       longint  ready_rise_time = -1;
    @@ -231,6 +233,7 @@ module lovell_tb;
           live_edges++;
         end
         cycle_start = live_edges >= 2 ? live_edges - 2 : -1;
    +    if (!rst_n && asserted_edges == 3) powered = 1;
         cutting = !rst_n && asserted_edges <= CUT_EDGES;
         forbidden = (!rst_n && asserted_edges > CUT_EDGES) || (rst_n && now < SWEEP_QUIET);
     
    @@ -258,7 +261,7 @@ module lovell_tb;
         if (rst_n && inst_rise_time < 0 && inst_ready) inst_rise_time = now;
     
         // Headers
    -    if (hdr_valid && hdr_ready) begin
    +    if (powered && hdr_valid && hdr_ready) begin
           send_t sent;
           sent = header_queue.pop_front();
           if (!cutting) begin
    @@ -278,7 +281,7 @@ module lovell_tb;
           bench_fail("res_valid high in two cycles in a row");
         if (res_untaken && res_valid && rst_n && res_data !== res_untaken_data)
           bench_fail($sformatf("descriptor changed before it was taken: %h, offered %h", res_data, res_untaken_data));
    -    if (res_valid && res_ready && !cutting) begin
    +    if (powered && res_valid && res_ready && !cutting) begin
           header_t h;
           bit [15:0] context_delta;
           if (outstanding.size() == 0) bench_fail($sformatf("descriptor with no header outstanding: %h", res_data));
    @@ -322,7 +325,7 @@ module lovell_tb;
         if (miss_untaken && miss_valid && rst_n && {miss_first, miss_data} !== miss_untaken_beat)
           bench_fail($sformatf("miss beat changed before it was taken: %h, offered %h", {miss_first, miss_data},
                                miss_untaken_beat));
    -    if (miss_valid && miss_ready && !cutting) begin
    +    if (powered && miss_valid && miss_ready && !cutting) begin
           if (verbose) $display("%0d: miss beat %b %h", now, miss_first, miss_data);
           if (miss_allow > 0) miss_allow--;
           if (miss_first) begin
    @@ -368,7 +371,7 @@ module lovell_tb;
         end
     
         // Install and remove beats
    -    if (inst_valid && inst_ready) begin
    +    if (powered && inst_valid && inst_ready) begin
           beat_t beat;
           beat = install_queue.pop_front();
           if (verbose) $display("%0d: install beat %b %h%s", now, beat.first, beat.data, cutting ? " (reset)" : "");
    @@ -393,7 +396,7 @@ module lovell_tb;
         if (header_idle > 0) begin
           header_idle--;
           hdr_valid <= 0;
    -    end else if (header_queue.size() > 0 && (header_queue[0].not_before < 0 || now >= header_queue[0].not_before)) begin
    +    end else if (powered && header_queue.size() > 0 && (header_queue[0].not_before < 0 || now >= header_queue[0].not_before)) begin
           hdr_valid <= 1;
           hdr_data <= pack_header(header_queue[0].h);
         end else begin
    @@ -404,7 +407,7 @@ module lovell_tb;
         install_offered = 0;
         if (install_idle > 0) begin
           install_idle--;
    -    end else if (install_queue.size() > 0 && (install_queue[0].not_before < 0 || now >= install_queue[0].not_before)) begin
    +    end else if (powered && install_queue.size() > 0 && (install_queue[0].not_before < 0 || now >= install_queue[0].not_before)) begin
           install_offered = 1;
           inst_first <= install_queue[0].first;
           inst_data <= install_queue[0].data;

and to the ECO bench, as ``eco/bench.patch`` makes it (``build/eco1/source``)::

    --- a/tb/lovell_tb.sv
    +++ b/tb/lovell_tb.sv
    @@ -212,7 +212,9 @@
     
       bit      install_offered;
     
    -  // Reset bookkeeping
    +  // Reset bookkeeping. At power-up the ports are undefined until rst_n first takes
    +  // effect (E), so no beat is offered and no port is judged before then.
    +  bit      powered;
       bit      in_reset;
       bit      core_live;
       bit      forbidden;
    @@ -254,6 +256,7 @@
       // Core clock agents
       always @(posedge clk) begin
         core_reset.step(rst_n);
    +    powered = core_reset.taken;
         in_reset = core_reset.in_effect;
         core_live = core_reset.live();
         now = cycle_start;
    @@ -307,7 +310,7 @@
         if (core_live && inst_rise_time < 0 && inst_ready) inst_rise_time = now;
     
         // Headers
    -    if (hdr_valid && hdr_ready) begin
    +    if (powered && hdr_valid && hdr_ready) begin
           send_t sent;
           sent = header_queue.pop_front();
           if (in_reset) begin
    @@ -329,7 +332,7 @@
           bench_fail("res_valid high in two cycles in a row");
         if (res_untaken && res_valid && core_live && res_data !== res_untaken_data)
           bench_fail($sformatf("descriptor changed before it was taken: %h, offered %h", res_data, res_untaken_data));
    -    if (res_valid && res_ready && !in_reset) begin
    +    if (powered && res_valid && res_ready && !in_reset) begin
           header_t h;
           bit [15:0] context_delta;
           foreach (cut_headers[k])
    @@ -377,7 +380,7 @@
         if (miss_untaken && miss_valid && core_live && {miss_first, miss_data} !== miss_untaken_beat)
           bench_fail($sformatf("miss beat changed before it was taken: %h, offered %h", {miss_first, miss_data},
                                miss_untaken_beat));
    -    if (miss_valid && miss_ready && !in_reset) begin
    +    if (powered && miss_valid && miss_ready && !in_reset) begin
           if (verbose) $display("%0d: miss beat %b %h", now, miss_first, miss_data);
           if (miss_allow > 0) miss_allow--;
           if (miss_first) begin
    @@ -423,7 +426,7 @@
         end
     
         // Install and remove beats
    -    if (inst_valid && inst_ready) begin
    +    if (powered && inst_valid && inst_ready) begin
           beat_t beat;
           beat = install_queue.pop_front();
           if (verbose) $display("%0d: install beat %b %h", now, beat.first, beat.data);
    @@ -450,7 +453,7 @@
         if (header_idle > 0) begin
           header_idle--;
           hdr_valid <= 0;
    -    end else if (header_queue.size() > 0 && (header_queue[0].not_before < 0 || now >= header_queue[0].not_before)) begin
    +    end else if (powered && header_queue.size() > 0 && (header_queue[0].not_before < 0 || now >= header_queue[0].not_before)) begin
           hdr_valid <= 1;
           hdr_data <= pack_header(header_queue[0].h);
         end else begin
    @@ -461,7 +464,7 @@
         install_offered = 0;
         if (install_idle > 0) begin
           install_idle--;
    -    end else if (install_queue.size() > 0 && (install_queue[0].not_before < 0 || now >= install_queue[0].not_before)) begin
    +    end else if (powered && install_queue.size() > 0 && (install_queue[0].not_before < 0 || now >= install_queue[0].not_before)) begin
           install_offered = 1;
           inst_first <= install_queue[0].first;
           inst_data <= install_queue[0].data;
    @@ -595,7 +598,7 @@
           ring_in_valid <= 1;
           ring_in_data <= beat.beat;
           ring_flight.push_back(beat);
    -    end else if (ring_stream || (!ring_rst_n && ring_noise)) begin
    +    end else if (ring_reset.taken && (ring_stream || (!ring_rst_n && ring_noise))) begin
           ring_beat_t beat;
           if (ring_stream) begin
             beat = next_stream_beat();

The 1.0 bench already treated the first four edges of a reset as cut, and judged the
offer rules only with ``rst_n`` high, so it passed before the change too. Its change
makes the window explicit and stops the offers, which no run made before E.

Failing case
~~~~~~~~~~~~

The sign-off's own gate-level builds of release 1.3 (the record build of ``5aa91a6``)
and of this record run were run again by their ``.cmd`` files, ``latency`` and
``reset_core`` from seeds 1 to 12 each, with the bench of their own commit. A run
passes with ``BENCH PASS`` and no error line.

==========================  ==================================  ===================
Netlist                     Before (1.3 bench): failing seeds   After (1.3.1 bench)
==========================  ==================================  ===================
1.0 synthesized             none (24 of 24 pass)                24 of 24
1.0 final                   none (24 of 24)                     24 of 24
ECO 1 synthesized           5, 8, 10, 11 (16 of 24)             24 of 24
ECO 1 final                 7, 11, 12 (18 of 24)                24 of 24
ECO 2 synthesized           5, 8, 10, 11 (16 of 24)             24 of 24
ECO 2 final                 7, 11, 12 (18 of 24)                24 of 24
1 GHz synthesized           1, 6, 8, 10, 11, 12 (12 of 24)      24 of 24
1 GHz final                 12 (22 of 24)                       24 of 24
==========================  ==================================  ===================

Each failing seed fails both tests, at the first or second edge, for example the
grade's synthesized netlist from seed 1::

    ERROR: descriptor with no header outstanding: 110a20cd...94be (TIME -1, 1500)

and seed 9 of the own check below, ``MISS of 527ba987... carries set ba (TIME -1,
1500)``, a miss beat read at E-1. ECO 2's netlists are ECO 1's (metal only), so they
fail the same seeds. 1.1 and 1.2 therefore passed ``gatesim`` only by the three
seeds that the sign-off draws.

The own check ``gate_starts`` (``signoff/own_checks.rst``) runs the same two tests
from twelve starts of its own generator on each of the eight netlists, at every
``make signoff``. With the 1.3 bench it failed starts 6 (ECO 1 and ECO 2 synthesized),
3 (ECO 1 and ECO 2 final) and 6 and 9 (grade synthesized) and, on the release's grade
final netlist, start 3. With the 1.3.1 bench all eight pass (confirming run below,
eight runs at a time):

=================  ==============  ==================
Netlist            Runs passed     Wall time, 8 cores
=================  ==============  ==================
1.0 synthesized    24 of 24, PASS  25 s (6 s build)
1.0 final          24 of 24, PASS  56 s (7 s build)
ECO 1 synthesized  24 of 24, PASS  35 s (5 s build)
ECO 1 final        24 of 24, PASS  85 s (5 s build)
ECO 2 synthesized  24 of 24, PASS  43 s (7 s build)
ECO 2 final        24 of 24, PASS  87 s (7 s build)
1 GHz synthesized  24 of 24, PASS  42 s (6 s build)
1 GHz final        24 of 24, PASS  83 s (6 s build)
=================  ==============  ==================

``tests/cases/powerup_beat_at_entry.v`` holds ``res_valid`` high at E and the edge
after it from time zero. ``make bench-powerup-case`` runs the ECO bench on the ECO's RTL
inside it, and every one of the twelve runs fails at E::

    ERROR: res: descriptor transferred (conn 000000000000000000000000 handle 0000) at E, where rst_n is in effect (2777)
    ERROR: res: descriptor transferred (conn 000000000000000000000000 handle 0000) at E+1, where rst_n is in effect (3888)

The same case around the grade's synthesized netlist fails all 24 runs of
``gate_starts`` (``make gate-starts-case``). The ECO bench still fails ``reset_core``
and ``reset_ring`` on the 1.0 RTL and passes the other ten runs (own check
``erratum_on_1_0``).

The bench at three to five slots
--------------------------------

At ``NUM_SLOTS`` 3 two checks of the bench failed on both benches, both on the bench's
own assumption of four or more slots:

* ``order``: ``stimulus: no second header accepted -8 cycles after the first one's
  descriptor``. With three slots the eight other headers, 24 cycles apart, keep every
  slot busy, so the second header waits at the pins and offsets -13 to -1 and 11 to 15
  are never reached. At fewer than four slots the sweep now runs a second time with
  them 40 cycles apart, the smallest spacing of 24, 32, 40 and 48 that reaches -8 to
  16.
* ``reset_core``: ``headers not taken while the core is halted``. Three slots take
  three headers, and the fourth waits at the pins as the specification says. The count
  is now the slot count up to four.

``make slots`` then ran all twelve runs of both benches at 3, 4 and 5 slots on copies
of their RTL with ``NUM_SLOTS`` set in the package: 72 of 72 passed, in 150 to 180 s.

=====  =================  ======================  ==================  ================
Slots  Runs passed        ``workload``, cycles    ``mix``, cycles     Bar, cycles a
       (1.0, ECO 1)       a segment               a segment           segment
=====  =================  ======================  ==================  ================
3      12, 12             16.00                   26.88               64
4      12, 12             16.00                   26.88               48
5      12, 12             16.00                   26.88               48
6      12, 12             16.00                   26.88               48
=====  =================  ======================  ==================  ================

The rate does not move with the slot count because the core sets it in both sustained
runs. No run failed on the RTL, so there is no design finding, and the released
six-slot build is not touched by this. At six slots both benches keep their stimulus,
output and figures: every run log of the simulator matched the earlier bench's apart
from paths and times, and the confirming run below judged the record of 1.3's
figures with this bench. ``tests/cases/slots_six_slot_bench.sed`` puts the two assumptions back, and
``make slots-short`` then fails ``order`` and ``reset_core`` at three slots.

Record run
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``da86c3b`` (the
power-up change, the rebuild check on the four levels, ``signoff/pending`` empty)
beside the project, with an empty build folder. It took 141.1 minutes, with the
gate-level and slot runs of this release on the same machine, and ended with exit status 0::

    LEVEL lovell_toe
    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    LEVEL lovell_toe_eco1
    SIGNOFF PASS lovell_toe_eco1: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    OWN erratum_on_1_0 2 2 PASS
    OWN powerup_case 12 12 PASS
    LEVEL lovell_toe_eco2
    SIGNOFF PASS lovell_toe_eco2: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    LEVEL lovell_toe_1ghz
    SIGNOFF PASS lovell_toe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    OWN rebuilt_1_3 8 8 PASS

All 62 own-check lines passed. ``gatesim`` passed both netlists of every level from
the three seeds and all ones (24 of 24 items each). The run rewrote
``runs/signoff.csv`` with exactly the committed content, so every recorded figure is
that of 1.3, and there was nothing to commit. Coverage (100% of 1,134 lines, 99.8% of
branches) and the mutant draws are those of the 1.3 record run on every level: the same
30 + 20 mutants drawn with the same verdicts (1.0 30 of 30 and 19 of 20, the others 30
of 30 and 20 of 20 with one set aside), only the run that first caught some of them
being another. The bench of this run is the power-up change alone; the three-slot
change came after it and leaves six slots as they were, which the confirming run
judged.

The final DEF and GDS, before (1.3 record build) and after (this run):

==================================  ======================  ======================
File                                1.3                     1.3.1
==================================  ======================  ======================
``build/flow/6_final.def``          ``7dac6cc25c872193``    ``7dac6cc25c872193``
``build/flow/6_final.gds``          ``602a6be13fb147dd``    ``602a6be13fb147dd``
``build/eco1/flow/6_final.def``     ``d1370c06617a55b7``    ``d1370c06617a55b7``
``build/eco1/flow/6_final.gds``     ``9122a1cdc7ebe5af``    ``9122a1cdc7ebe5af``
``build/eco2/flow/6_final.def``     ``d9c10cc014900559``    ``d9c10cc014900559``
``build/eco2/flow/6_final.gds``     ``61375567d902a364``    ``61375567d902a364``
``build/1ghz/flow/6_final.def``     ``5e183eb778661864``    ``5e183eb778661864``
``build/1ghz/flow/6_final.gds``     ``704a8ffe8e1823a3``    ``704a8ffe8e1823a3``
==================================  ======================  ======================

``signoff/release_1_3.sha256`` holds the full checksums, and ``rebuilt_1_3`` compares
them at every sign-off.

Confirming run
--------------

``make signoff THREADS=8`` in a fresh clone of ``683a905``, which holds every change of
the release (the power-up and three-slot benches, the ``gate_starts`` own checks and
CI's new steps), with an empty build folder. It took 142.5 minutes, with the hand-off
read-back running beside it, and judged the record on all four levels::

    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS lovell_toe_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
    SIGNOFF PASS lovell_toe_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
    SIGNOFF PASS lovell_toe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every sign-off figure equals the record, so every figure of 1.3 stands for 1.3.1.
``make signoff`` itself still ended with status 2. The target ``gate-starts-case``
printed the inner check's expected ``OWN gate_starts_case_powerup_beat_at_entry 0 24
FAIL`` on its standard output, and the own checks of the grade collected it as a
result of their own. Commit ``d756028`` sends that log to standard error. The grade's
own checks were then run again in the same clone on the same build, with the command
that ``make signoff`` gives them (228 s, status 0), and all 71 own-check lines of the
four levels passed, among them::

    OWN erratum_on_1_0 2 2 PASS
    OWN powerup_case 12 12 PASS
    OWN rebuilt_1_3 8 8 PASS
    OWN gate_starts_case 24 1 PASS

The sign-off runs themselves were not repeated after the fix, which changes only what
the case target prints. Its eight ``gate_starts`` checks are in the table under
Failing case, 456 s of wall time together.

Hand-off
--------

After the record run, ``make handoff`` (171 s) and ``make handoff-check`` (32.9
minutes, beside the confirming run) in the same clone built and read back the views
of the four levels: 21 of 21 steps passed on each, and the grade's LEF abstract equals
1.2's (``lef_abstract: macro lovell_toe SIZE 326.214 BY 83.43, 931 pins and 959 pin
shapes compared, all alike``). Every view equals the 1.3 record build's byte for byte (10 files
a level), and the SPEF differs only in its ``*DATE`` line.

CI
--

``.ci/run`` in a fresh clone of ``99f90d7``, with an empty environment and home
(``env -i PATH=$PATH HOME=$(mktemp -d) CI=true``), on the machine with nothing else
running: ``ci: 16 passed, 0 failed`` in 1,227 s (20.5 minutes), just above the
20-minute aim. Its new steps, the two index checker runs and ``slots-short``, passed
(``OWN index_bounds 0 0 PASS`` twice, ``slots 3 1.0: 4 of 4 passed``, ``slots 3 eco1:
4 of 4 passed``). The sign-off's RTL groups of 1.0, with mutants and coverage, took
248 s of it. The other steps were not timed one by one.

Not checked
-----------

* Coverage, mutants and the gate-level runs at 3, 4 and 5 slots. Only the twelve RTL
  runs of both benches were run there, with their fixed seeds.
* The bench still moves each reset pin well between clock edges, so a fall caught one
  edge late is not exercised, at power-up or later.
* The own check's starts come from the simulator's generator and are not the sign-off's
  seeds, and it uses the kit's cell models, not the sign-off's models from Liberty.
