Lovell-TOE design review
========================

The plan was reviewed against the requirements before any design work. The review
worked concrete cases through it step by step, in ordinary operation, at the limits,
under errors and across mode changes, and recomputed its budgets. Every finding below
came with a failing case. Each was fixed in the plan, and no requirement was eased.
Every serious finding has a bench run, a model or a flow run that covers it.

Bench runs are named by their ``+test=`` argument. The two Murphi models,
``table_messages`` and ``pipeline``, run with ``make model``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Results leave out of order. A1, A2 (one connection) and B1 are accepted in cycles
       0 to 2. A2 waits for the context of A1, B1 is ready first, and an "oldest ready
       slot first" rule runs B1 before A2.
     - serious
     - The core runs slots strictly in arrival order. A forwarded slot waits for its
       predecessor, and the context is copied during the slot switch.
     - ``+test=order`` (the scoreboard checks descriptor order)
   * - R2
     - Forwarding starves installs and removes. A bulk flow always has a newer header in
       a slot, so every slot forwards and skips its write-back. An install whose victim
       is that flow waits forever with ``inst_ready`` low, and new connections keep
       missing.
     - serious
     - A named victim is marked. New headers for it stop before cycle 3, the holding
       slot writes back, the eviction leaves, and the stopped headers look up again.
       The wait is at most ``NUM_SLOTS`` x 48 cycles.
     - ``pipeline`` model (no deadlock), ``+test=table`` (an install over a connection
       under full-rate traffic)
   * - R3
     - A stale pool link comes back. Connection A is evicted with link 5, the walker
       frees entry 5, B allocates it, the host reinstalls A with link 5, and the next
       absorb of A reads the interval of B.
     - serious
     - An eviction sends a null link and an install forces a null link. The held
       interval stays in the context.
     - ``pipeline`` model (pool ownership), ``+test=table`` (evict, reuse, reinstall,
       retransmit)
   * - R4
     - The interval length overflows. With one lost 1460-byte segment, 45 later segments
       merge to 65,700 bytes. Stored in 16 bits that is 164, so ``rcv_nxt`` ends
       65,536 bytes short after the retransmission.
     - serious
     - The length is 24 bits in the context and in the pool word (32 + 24 + 7 + 1 =
       64). A merge past 2^24 - 1 drops the segment.
     - ``+test=reorder`` (a hole behind more than 64 KB)
   * - R5
     - Microcode that reads TIME cannot show six cycles. The slot is ready in cycle 6,
       a microword reads TIME in cycle 7 at the earliest, and a free-running TIME cannot
       be lined up with the bench's cycles.
     - serious
     - ``rst_n`` clears TIME. Each slot stamps TIME when its header is accepted and when
       its context is written, into fixed descriptor bits. The bench checks the first
       stamp against its own count of handshakes.
     - ``+test=latency`` (prints ``header_to_context_cycles``)
   * - R6
     - A header one cycle behind another of the same connection misses the slot match.
       H1 and H2 of A are accepted in cycles 0 and 1. H2 matches in cycle 4, before the
       slot of H1 holds A in cycle 5. Both load ``rcv_nxt`` = 1000, and the write-back of
       H2 undoes the update of H1.
     - serious
     - Slots are allocated with ``{way, set}`` in cycle 3 and matched as soon as they
       are allocated. A slot is busy until its segment ends, and its write-back then has
       the context port in the next cycle, ahead of any read (see V3).
     - ``+test=order`` (back-to-back headers of one connection), ``pipeline`` model
   * - R7
     - An install or remove races lookups in flight. An install of Z over victim X goes
       ahead while header X3 is in cycles 1 to 4, so X3 loads the context of Z or later
       overwrites it. Two installs of one ID can also fill both ways.
     - serious
     - An install or remove claims its set, and lookups of that set in cycles 1 to 3
       replay. An install first looks up its own ID (since V1, it is discarded when
       found).
     - ``table_messages`` and ``pipeline`` models, ``+test=table`` (installs meeting
       lookups of the same set)
   * - R8
     - ``rst_n`` in the middle of a message misframes the miss/install link. The host
       holds beat 2 of an install through the reset, the block takes it as a new
       message, and every later message is one beat off.
     - serious
     - ``miss_first`` and ``inst_first`` mark the first beat. After ``rst_n`` the block
       drops beats until it sees ``inst_first``.
     - ``+test=reset_core`` (``rst_n`` during a three-beat install and a three-beat
       eviction)
   * - R9
     - The macros do not fit their zones. Four context pairs need 133.8 um of macro
       width alone in a 100 um zone, two tag pairs need 66.9 um in 60 um, and only one
       42 um row fits in each half of the 88 um height.
     - serious
     - The zones are derived again from the LEF. Contexts take about 166 um along the
       north edge and tags about 83 um along the south edge under their east end, with
       ingress west of the tags and about 100 um for the slot file and ALU. The later
       4:1 outline is lower than two macros, so contexts now stand on the south edge
       and tags on the north edge, in separate x ranges (see the plan).
     - floorplan run, placement run and its picture, the floorplan check in CI
   * - R10
     - The ``scan_en`` tree is never timed when ``scan_en`` is held in both modes.
     - minor
     - ``scan_en`` is held only in func and left free in shift, where it is timed as an
       input. Because it is held in one mode only, its tree is timed in the other.
     - sign-off timing in shift mode
   * - R11
     - Parity does not cover the valid bit. A flipped valid bit goes unseen, and the
       host reinstalls an older context.
     - minor
     - One parity bit covers the valid bit.
     - ``+test=parity``
   * - R12
     - The M6 straps run parallel to the M4 supply stripes of the macros and never
       connect to them.
     - minor
     - M5 straps over the macros at a pitch under 8 um connect to M4.
     - sign-off grid and macros checks

Findings not taken
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Reason
   * - The size ceiling of 100,000 cells is twice the planned figure.
     - The 50,000 cells were an estimate, and the ceiling only guards against runaway
       synthesis. The first synthesis set ``NUM_SLOTS`` to 6, the count nearest the
       estimate, and corrected the plan to about 27,000 cells. The ceiling is now twice
       that, 54,000.
   * - Skew, SLVT share and starting utilization are missing from the limits.
     - The sign-off's skew figure leaves out the memory clock pins, and its utilization
       counts the bounding box. Project scripts measure all three, and each stays in
       ``signoff/pending`` until it passes.
   * - ``NUM_SLOTS`` should be fixed at 4, so that a synthesis overshoot never costs
       throughput.
     - The specification accepts 3 to 6 slots, with 64 cycles at 3. The slot count is the
       design's sizing parameter, so the first synthesis sets it.

Findings of the protocol models
-------------------------------

The two Murphi models check ownership, data, order and deadlock at the smallest size
at which requests collide. The protocol models document describes them, what they leave
out and what each decision was. Each finding they make is entered in this table with
the fix and the test that repeats its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 5 15 33 9 20 18

   * - ID
     - Model
     - Counterexample
     - Severity
     - Fix
     - Test
   * - M1
     - ``both``
     - An INSTALL over a connection that is in the table drops the old context without reading it, so its pool list never reaches the walker and its entries leak. This was in the RTL.
     - serious
     - The overwrite reads the old context after the last write-back and hands its list to the walker. Since V1 such an install is discarded, so nothing is overwritten.
     - ``+test=table`` (the same install, now discarded, then POOL_FREE back to 128)
   * - M2
     - ``pipeline``
     - An INSTALL over its own connection while a slot holds it: the slot's later write-back undoes the install.
     - serious
     - The install drained its own way like a victim before it wrote. Since V1 it is discarded at its probe instead.
     - ``+test=table``
   * - M3
     - ``pipeline``
     - A header one cycle behind a finishing slot chains onto it in its switch cycle, is never fed, and the pipeline deadlocks.
     - serious
     - The header takes the final context directly in that cycle.
     - ``+test=order`` (gap swept from 0 to 60 cycles)
   * - M4
     - ``pipeline``
     - A header accepted before an install's first beat but held at cycle 3 by a full miss queue is replayed after the table write and sees the new entry.
     - serious
     - The install waits until every older header has passed cycle 3, except those stopped on its mark.
     - ``+test=table`` (full miss queue, then an install of the header's ID)
   * - M5
     - ``table_messages``
     - An INSTALL that crosses the EVICT of its own connection leaves two copies of the context.
     - serious
     - A host rule in the interface specification: no INSTALL or REMOVE while that connection's EVICT may still come.
     - host model of the bench keeps the rule
   * - M6
     - ``pipeline``
     - A miss slot, ready at once, overtakes an older hit that is still loading if the core runs the first ready slot.
     - serious
     - The core runs slots strictly in allocation order.
     - ``+test=order``

Second reading of the plan
--------------------------

A second reading of the plan against the requirements, after the RTL freeze, worked
six more cases through it. Three of them (V1, V5 and V6) failed on the design as it
stood and were fixed in the specification and the RTL. The other three were already
handled by rules that the plan's text did not show, and the text now does. The table
gives the case, the fix and the bench case that repeats it (described in
``verification.rst``). Every bench case was run on the RTL before and after the
change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Connection X misses twice and the host answers both misses with an INSTALL of
       ``rcv_nxt`` 1000. The first lands, a segment moves ``rcv_nxt`` to 2000 and is
       acknowledged, and the second INSTALL overwrites the context with 1000 again. The
       connection hangs.
     - serious
     - An INSTALL whose ID is in the table is discarded. The host may answer every
       MISS, and the overwrite path is gone from the RTL. The previous RTL failed the
       case (``rcv_nxt 000003e8/00000834``).
     - ``+test=table``, ``table_messages`` and ``pipeline`` models (planted fault
       ``FAULT_INSTALL_OVERWRITES`` caught)
   * - V2
     - A retransmission ``[1000, 2000)`` over H and three pool entries would need a third
       read, and a rule that drops it drops every identical retransmission too.
     - serious
     - Already handled: the absorb rules never drop an in-order segment. The third entry
       becomes H even when it is reached, and the next in-order segment absorbs it. The
       specification now gives this as its example.
     - ``+test=reorder``
   * - V3
     - A header of X reaches the slot match just after X's slot finished and was freed,
       and the slot is reused by Y. Waiting for "the earlier segment" never ends, or the
       header copies Y's context.
     - serious
     - Already handled: the slot is freed when its segment ends, and its write-back has
       the context port in the next cycle ahead of every read. A header matching in the
       ending cycle takes the final context directly, and a later one reads the memory
       after the write. The plan's text now says so.
     - ``+test=order`` (second header swept over 0 to 120 cycles with the core busy)
   * - V4
     - The host blocks on its next INSTALL while ``inst_ready`` is low and stops taking
       misses, and the install in the block waits for its EVICT to leave. Deadlock.
     - serious
     - Already a host rule: miss-link beats are taken without waiting for install
       beats. The specification now adds that the host may discard a MISS it has no room
       for, but never an EVICT.
     - ``+test=host`` (two-entry host queue, 640 connections), ``table_messages`` model
       (planted fault ``FAULT_HOST_WAITS_FOR_INSTALL`` caught)
   * - V5
     - A CTRL write during ``rst_n`` is answered OK while the register behind it is in
       reset, and back-to-back command writes outrun the crossing.
     - serious
     - Command writes are refused with BUSY while the ring side sees the core side in
       reset (new STATUS[3]), as they already were while another command was in
       flight. The previous RTL answered the CTRL write OK.
     - ``+test=reset_core`` (CTRL write inside a reset), ``+test=microcode`` (whole
       microprogram loaded with back-to-back beats, 834 BUSY answers, no lost word)
   * - V6
     - Segments 0, 2 and 4 are lost and the rest arrive in order. Segment 5 lies past the
       last pool entry, needs a new entry and a changed link, and is dropped, and so is
       every later segment.
     - serious
     - The context keeps the index of the last pool entry (``pool_tail``), and that
       entry links to a spare, so an append writes only the spare. A store reads P1 and
       then the tail. The previous RTL dropped segment 5 (``DROP_POOL/STORED``).
     - ``+test=reorder``

Closure review
--------------

A reading of the signed-off block at commit ``d222f8e`` found six faults in what the
sign-off rested on. None of them was a failing check. Each was fixed at its cause and
has a run that shows it, recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The throughput figure came only from the ``workload`` run, whose 1460-byte
       in-order segments take the shortest path. No out-of-order store, merge, absorb,
       back-to-back segment, pure ACK or window update fell inside its window, so the
       classes with the longest microprogram paths and the pool's two reads and one
       write were never measured.
     - serious
     - The plan derives the cycles of every segment class and the costliest sustained
       mix at six and four slots (35 cycles, none above 40). A twelfth bench run,
       ``mix``, sends a sustained mix of hits weighted to the costliest classes, and the
       throughput goal takes the worst run. It measured 26.88 cycles a segment. No
       design change was needed.
     - ``+test=mix``, goal ``throughput_excess_cycles``
   * - C2
     - The two paths fixed to one cycle (the tag read with its compare and hit-way
       select, and the ALU bypass loop) were in no record of the final layout, and the
       bench measured only the header-to-context latency, so a stall in the bypass loop
       would have passed.
     - serious
     - The ``microcode`` run times the same traffic under two programs that differ by a
       chain of 24 dependent ALU words and prints the cycles per chained word (1.00); a
       failing program with a stall reads 2.00 and fails. ``make paths`` reports both
       loops with their slack and stage delays on the final layout.
     - ``+test=microcode``, goal ``bench_max_dependent_alu_cycles``,
       ``runs/15_closure_signoff.rst``
   * - C3
     - Every M8 strap lay over an M6 strap of its own net, and the grid generator
       dropped the 90 stacks under them as obstructed. M8 joined only M9, and six M6
       straps had no stack.
     - minor
     - The M8 straps are a grid of their own, built after the stacks, so each takes in
       the stacks of the M6 strap under it. No stack is obstructed, and the drop fell
       from 2.42% to 2.03% on the worse rail.
     - ``runs/14_power_grid_m8.rst``, sign-off ``grid`` and ``ir``
   * - C4
     - The README called checks "passing or not applicable" without the reasons for the
       five that were not applicable.
     - minor
     - The README lists each with the command's reason, and says that nothing stands in
       for the antenna check.
     - README
   * - C5
     - Two mutants survived, and the record gave no attempt at a case that kills them.
     - minor
     - A check program that reads another view of a context word two words after its
       write kills the clock-gate inversion. The pool-check mutant changes only a length
       that the engine reloads before any read, and stays, with what was tried.
     - ``+test=microcode``, ``+test=reorder``, the verification document
   * - C6
     - The sign-off reported 13 exceptions over 9,668 endpoints, and no document gave
       them to chip-level timing.
     - minor
     - The integration notes list every exception with its mode, endpoints and reason,
       and the hand-off read-back fails on an exception that covers nothing.
     - ``make handoff-check``, the integration notes

ECO 1
-----

Release 1.0 lets a beat cross a port at the edge that clears the logic behind it. ECO 1
mends it with a change of the RTL made on the routed 1.0 database. The table also gives
the reads that synthesis reports as possibly out of range, which need no change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A header is offered in the cycle before E, the edge at which ``rst_n`` takes
       effect. ``hdr_ready`` is a flop that the synchronized reset clears only at E, so
       it is still high, the header is taken at E and is lost with no descriptor.
       ``inst_ready``, ``res_valid`` and ``miss_valid`` do the same, and
       ``ring_out_valid`` sends the ring beat taken at R-2 at R. The 1.0 bench counted
       every beat of the first four edges of a reset as cut and passed.
     - serious
     - ECO 1: each of the five handshake outputs passes one AND gate with the
       synchronized reset of its clock, so it is low in the cycle before E (or R). The
       interface specification (Resets) gives port by port which beats are taken,
       answered and cut.
     - ``+test=reset_core`` (40 cases of ``rst_n`` alone) and ``+test=reset_ring`` (16
       cases of ``ring_rst_n`` alone) in the ECO bench, ``make eco-erratum`` (both fail
       on the 1.0 RTL)
   * - E2
     - Synthesis warns (SV-276) that eleven reads in ``slot_file`` (lines 121, 148, 153,
       154, 222, 227, 228, 484, 486, 488 and 489) and one in ``ring_node`` (line 214) may
       index a six-entry array with 6 or 7.
     - minor
     - No RTL change. ``cur`` and ``candidate`` are entries of the order queue, which
       holds only slot numbers. ``issue_position`` reaches 6 only when every slot has
       been issued, and then no replay reads the queue. The case in ``ring_node`` gives
       indexes 6 and 7 arms of their own.
     - ``make eco-index-bounds`` (six bound assertions over the twelve runs, each seen to
       fail on an edited copy)

ECO 2
-----

The route of ECO 1 leaves one wire nearer to a clock wire than the clock tree's own
rule allows. No sign-off check judges that rule, so the project checks it itself, and
ECO 2 mends the place on the routed 1.1 database with metal alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3
     - In the 1.1 database the signal net ``u_ring_node._0836_``, routed again by ECO 1,
       runs on M3 18 nm from the M3 metal of a via of the clock trunk
       ``clknet_1_0_0_ring_clk``, whose rule ``CTS_NDR_0`` asks for 36 nm there
       (at 10.746 to 10.764 um, 40.459 to 40.493 um). The router had held the clock's
       wire and warned once. The coupling onto that clock net is not bounded
       by the rule that the tree was built with.
     - minor
     - ECO 2 routes ``u_ring_node._0836_`` again, alone, with every other wire held and a
       keep-out that holds the rule's spacing round the clock's shapes at the place; the
       clock's wire stays. No cell or connection changes. 1.0 held no such place.
     - ``own-ndr-spacing`` (1 place on 1.1, 0 on 1.0 and 1.2, and run on every level
       since), ``ndr-spacing-case`` (the check fails where it must), and in release 1.2
       ``own-ndr-spacing-1-1`` and ``frozen`` of the ECO 2 level

1 GHz speed grade
-----------------

The plan of the 1 GHz speed grade was read against the requirements, the grade's
limits and the released design's documents, constraints, scripts and run records, and
its budgets were recomputed at 1.0 ns. The other port groups hold there, by estimates
from the 1.1 and 1.2 views less 111 ps: the header inputs have about +123 ps,
``hdr_ready`` +112 ps, ``res_ready`` +222 ps and the miss/install inputs +26 ps. The
access and setup times of the memories fit the tag and context reads, and the bound of
one period on the crossings holds. Hold at FF, skew and the shift mode do not change
with the period, and the cycle counts of the goals rest on RTL that the grade leaves
as it is. The table gives the three faults that were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's starting figures were those of 1.0, but the grade implements the RTL
       of 1.2. There the worst ``clk`` path is ``miss_valid``, cut by the synchronized
       core reset, which comes from the synchronizer at the west end across about
       300 um to the east pins. It has +50.1 ps at 1.111 ns and, since the 610 ps
       budget is absolute, about -61 ps at 1.0 ns. ``inst_ready`` is on the same branch
       and ``res_valid`` keeps only about +23 ps. The best sizing of that branch in
       ECO 1 stopped at about +53 ps at 1.111 ns, so sizing alone can't close it.
     - serious
     - The grade starts from the figures of 1.2 and plans the reset's path to the cut
       outputs. Both synchronizer stages are fixed before global placement in the
       middle of the strip, 111 to 164 um from the pins of the cut outputs, and
       ``rst_n`` reaches the first stage inside its 1000 ps bound. The fallback is an
       RTL change in which each cut output comes straight from a flop and keeps the
       behaviour of ECO 1 cycle for cycle.
     - the grade's first placed timing at SS with the slack of each cut output
       (``runs/22_grade_1ghz.rst``), ``+test=reset_core`` and ``+test=reset_ring`` on
       the grade's RTL and netlists in the sign-off of ``lovell_toe_1ghz``
   * - G2
     - The margin of the ALU bypass loop was given for the loop alone (+154.1 ps at
       1.111 ns). The worst path into its register ``u_pcore.bypass_value`` starts at
       ``operand_b`` and has +120.4 ps at 1.111 ns, about +9 ps at 1.0 ns.
     - minor
     - The register is a named closure target beside the read enable of the pool.
     - ``make grade-paths`` (reports ``alu_bypass``, ``bypass_in``, ``pool_read`` and
       ``tag_compare``), ``runs/22_grade_1ghz.rst``
   * - G3
     - The memory power for the grade's IR analysis was the 900 MHz figure. Full
       activity at 1 GHz is 11% more accesses, so the unscaled figure would make the
       analysis kinder than at 900 MHz (an estimate of 2.26% against 2.14% on VSS).
     - minor
     - The grade's limits take 3.34 mW per single-port macro and 4.45 mW for the pool.
     - sign-off ``ir`` check of ``lovell_toe_1ghz``

Release 1.3.1
-------------

Release 1.3 left the grade open on its gate-level runs, and the cause lay in the
bench, not in the design. A reading of the bench against the interface specification
then asked for every slot count that the specification allows. The table gives the two
faults, both of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At power-up the bench judged the ports of ``clk`` at the two edges before E,
       where a gate-level run's registers still hold their random start. A start that
       leaves ``res_valid`` high at E-1 made a descriptor with no header outstanding.
       The grade's synthesized netlist failed every run from the sign-off's first
       random start. Of the first twelve starts of ``latency``, the ECO 1 and ECO 2
       netlists failed four (synthesized) and three (final), the grade's six and one,
       and 1.0's none, so 1.1 and 1.2 had passed only by the starts that the sign-off
       draws.
     - serious
     - Both benches offer no beat and judge no port of ``clk`` before the first E, nor
       a ring port before the first R, as the specification (Resets) leaves the ports
       undefined there. From E on every check runs as before. The integration notes
       give the power-up rule.
     - ``make bench-powerup-case`` (``tests/cases/powerup_beat_at_entry.v``: every run
       must fail at E), the ``gate_starts`` own checks on the eight netlists, and the
       sign-off's ``gatesim`` of the four levels (``runs/24_release_1_3_1.rst``)
   * - T2
     - The specification allows 3 to 6 slots, with 64 cycles a segment at three, but
       the bench had only run at six. At three slots ``order`` failed its own stimulus
       check (the write-back sweep never placed the second header just ahead of the
       first one's descriptor, because the other headers kept every slot busy), and
       ``reset_core`` expected four headers taken while the core is halted, where
       three slots take three.
     - minor
     - The sweep runs a second time at three slots with the other headers 40 cycles
       apart, and the halted count is the slot count up to four. Nothing changes at
       six slots. The RTL passed every run at 3, 4 and 5 slots, so there was no
       design finding.
     - ``make slots`` (72 runs), ``make slots-short`` in CI,
       ``tests/cases/slots_six_slot_bench.sed``

2:1 derivative
--------------

The plan of the 2:1 derivative was read against the requirements, and its outline, zone
widths, pin counts, port distances and channel contents were recomputed. The outline
and die arithmetic, the port budgets (every register within about 190 um of its pin
would still meet them), the raw reset's path and the pin counts per edge held. The table
gives the three faults that were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first floorplan stacked the contexts two deep and put the slot file in the
       30.75 um band between them (x 48 to 131 um), 2,532 um², or 2,353 um² inside the
       halos. Six slots of 832 flops with the rest of the slot logic take about
       2,310 um², 91 to 98% of the band, under the clock trunk and every east-west wire,
       and the macro rows fix the band's height.
     - serious
     - The contexts stay in one row along the south edge and the tags on the north edge
       at the east end, as in the strip. The slot file, the ALU and the result assembly
       take the zone above the contexts, sized at 60% local density.
     - own check ``zone_density`` on the first placement (``3_2_global``): the slot
       file's zone at 44.9% of 60% (``own-zone-density-2to1``). It fails on
       ``tests/cases/zone_density_slot_file_low.txt``.
   * - D2
     - The control store's zone was 17.0 um wide. The macro is 16.72 um and needs
       18.8 um with its halos, so it pushed into the ring node's zone or lost the halo
       on its pin edge.
     - minor
     - The zone is 19 um, 14 to 33 um from the core's west edge, and every halo lies
       inside the core.
     - own check ``floorplan_halos`` in ``scripts/check_floorplan.tcl``, 0 faults. It
       fails on ``tests/cases/floorplan_2to1_halo_edge.sed`` and
       ``floorplan_2to1_halo_overlap.sed`` (``make 2to1-cases``).
   * - D3
     - The header and result pins were allowed over neighbouring macros, where no
       register can stand within 31 um of the pin, against the rule that every port is
       registered at its pin. 258 pins at two M5 tracks each need only about 25 um of
       free edge.
     - minor
     - Pins stand only on the free spans of their edge, and the registers behind each
       run of 16 pins (8 on the ring) are held to a region 8 um deep beside them.
     - own checks ``floorplan_pin_spans`` (0) and ``floorplan_port_distance`` (worst
       14.5 um of 20), which fail on ``tests/cases/floorplan_2to1_pin_moved.sed``, and
       the LEF check ``lef_pins`` on the hand-off LEF (``make handoff-2to1-lef``)

Two points are left open. The port distance check shows the scan ports and does not
judge them (worst 132.7 um), because the stitch picks each chain's ends by location in
its band and the sign-off times the scan ports in both modes. The review's own figures
were recomputed by the plan from the placed memories. With every halo inside the core
and the rows on M4 tracks, 26.688 um of height remain between the rows (30.75 um in the
review). The slot file's zone has 7,343.6 um² of free rows (about 8,000 um²) and holds
3,295.9 um² of cells at the first placement, since the ALU and the result assembly share
it. The pins take 37.0 um of the south edge and 86.4 um of the north edge (about 40 and
93 um).

Release 2.0
-----------

A reading of the delivered function against the interface specification and the
microcode document found three defects of the RTL and one timing exception wider than
its reason. Each defect holds at three and at six slots and in every level, so each was
mended in ``rtl/`` and every level was laid out again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Install X, hold ``res_ready`` low, accept a header of X that is delivered and
       offered, then REMOVE X. The EVICT left with ``rcv_nxt`` R + 100, and an ``rst_n``
       then cut the descriptor, so the host's copy counted 100 bytes that no descriptor
       reported and the retransmission was a duplicate.
     - serious
     - The EVICT starts only once every descriptor that the result link held when the
       victim's context was read out has been taken.
     - ``+test=reset_core`` (the case itself) and a monitor in every run, at six and
       three slots
   * - F2
     - ``res_ready`` high one cycle in two, in the cycles in which ``res_valid`` is low.
       A refused beat came back exactly two cycles later, always in a cycle without
       ready, so no descriptor left and the block stopped. ``miss_ready`` alike. Any
       re-offer schedule fixed by the block's own state repeats while a beat is
       refused, so a ready of that period at the other phases starves it (79 or 158
       cycles for a 6-bit LFSR of two- and three-cycle gaps).
     - serious
     - Valid stays high with the beat until an edge with ready high takes it, so a
       receiver whose ready is high once in every P cycles gets each beat within P
       cycles. The interface specification states the form and the bound.
     - ``+test=backpressure`` (ready one cycle in 2, 4, 13, 158 and 79, counted from
       the first offer), on both links
   * - F3
     - ``add seg_count, id0, id1`` then ``mov rcv_nxt, seg_count`` in the next word:
       ``rcv_nxt`` got the 32-bit sum, not the 24-bit field. Alike for every sub-field
       at distances one and two.
     - minor
     - The bypass is cut to the written field by a registered per-bit select at distance
       one and a registered field mask at distance two.
     - ``+test=microcode`` (``tests/cases/subfield_bypass.uc``, 16 cases)
   * - F4
     - Shift mode cuts hold between ``clk`` and ``ring_clk`` because scan flops ignore D
       while ``scan_en`` is high, but it is also the only test-mode timing of a capture
       cycle, in which every scan flop takes D. A capture that pulsed both clocks from
       one tester edge could take new data where the pattern expects the old.
     - minor
     - A capture cycle pulses only one of the two clocks, stated in the integration
       notes and in the reason of both grades' shift exceptions.
     - no check: a rule for the tester

Release 2.1
-----------

The held offer form of F2 was reviewed against the requirements, the plan and the
interface specification alone. The review found two faults of the specification, both
mended in its text, and no fault of timing or throughput. It also pointed out that no
directed case pulses ``res_ready`` at the edge of a victim's read-out, where the EVICT's
count of descriptors ahead starts. The EVICT monitor of every run is the only check of
that edge.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - ``res_ready`` high in cycles 0, 1, 49, 50, 98, 99 and so on, so once in every 48.
       A beat taken at edge 0 leaves cycle 1 low, the next is taken at 49, and the
       link carries one descriptor per 49 cycles, not 48.
     - minor
     - The specification gives a receiver with ready once in every P cycles one beat
       every P + 1 cycles, besides the wait of P cycles.
     - the specification's text
   * - F6
     - A descriptor is held with ``res_ready`` low when ``rst_n`` falls. ``res_valid``
       falls in the cycle before E without a transfer, against the rule that valid
       stays high until ready.
     - minor
     - The offer rule names the reset as its exception, and the ``rst_n`` table speaks
       of a descriptor still held in the cycle before E.
     - ``+test=reset_core`` (the bench forgets the held beat from the fall of
       ``rst_n``)
