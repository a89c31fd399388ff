Lovell-TOE verification
=======================

The block is verified at its ports by one self-checking testbench, ``lovell_tb``
(``tb/lovell_tb.sv``, with its runs in ``tb/lovell_tb_tests.svh``), and a reference
model written from the interface specification (``model/lovell_model.sv``). The bench
loads the microprogram over the ring, drives traffic and host messages, and the model
predicts every descriptor, every MISS and EVICT message and every counter it reads back.
For the ``microcode`` run the model also executes the check programs word by word from
the microword format and the pipeline in ``microcode.rst``. Nothing inside the design is
observed, except by the index checkers of ECO 1, which run outside the bench (see ECO 1
bench). The bench imports ``lovell_pkg`` for its sizes and codes only.

Testbench
---------

The bench plays the four neighbours of the slice. Each one runs in the clock domain of
its port and takes its work from queues that the runs fill.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Agent
     - What it does
   * - Parser
     - Offers headers on ``hdr_valid``/``hdr_data`` with a chosen gap or a start cycle,
       and holds each one until it is taken. Bits [255:216] carry random data.
   * - Host queue manager
     - Takes descriptors with ``res_ready`` always high, high a set share of cycles, or
       low until a set cycle.
   * - Host table manager
     - Takes MISS and EVICT messages with its own ``miss_ready`` pattern, and sends
       INSTALL and REMOVE messages. Fields that the block ignores carry random data.
       ``pool_tail``, which an install must clear, is random in the reinstall with a stale
       link and in the ``microcode`` run, and zero elsewhere. In the back-pressure run it
       installs every connection that misses. In the ``host`` run it answers misses as a
       host would, as described with that run. It keeps the host rules of the
       specification, and the model fails the run as a stimulus error if an INSTALL or
       REMOVE of a connection starts while that connection's EVICT may still come.
   * - Ring master
     - Sends one beat per ``ring_clk`` cycle with hop 0, matches every beat that comes
       back, and checks the op, hop, address and status of replies and that beats for
       other slices pass with the hop one lower. A command answered BUSY within eight
       ``ring_clk`` edges of an ``rst_n`` release is written again, because the ring side
       may still see the core side in reset then. Anywhere else BUSY for a single command
       fails the run.

``clk`` runs at the period given by ``+period_ns`` (1.111 ns from the sign-off) and
``ring_clk`` at 10 ns, started 0.37 ns late so that the edges never line up. Scan inputs
are held at 0.

Every run starts the same way. Both resets are held, ``ring_rst_n`` is released, then
``rst_n``. The ring master reads ID and loads the 256 words of ``ucode/receive.hex``,
or of ``tests/cases/microcode_check.hex`` in the ``microcode`` run. It writes CS_ADDR
once, then CS_DATA_LO and CS_DATA_HI for each word, polling STATUS until the command
has left. It checks that CS_ADDR has wrapped to 0 and writes CTRL with the enable.
Each run ends by removing every connection left in the table, so that every context is
compared once more through its EVICT message, by waiting for the walker to return
every pool entry, and by a snapshot of the counters.

At power-up the registers hold no defined state until a reset takes effect, so from
time zero to the first E, the edge at which ``rst_n`` first takes effect, the bench
offers no beat and judges no port of ``clk``. No transfer is counted there, and
neither the offer rules nor the scoreboard reads those edges. The ring ports are left
alone in the same way until the first R. From E (and R) on every check runs, the low
readies and valids while the reset is in effect included, and a reset asserted on a
running block is judged at every edge.

Up to release 1.3 the bench judged E-2 and E-1 at power-up too. A gate-level run
starts from random register values, and a start that left ``res_valid`` or
``miss_valid`` high there failed every run. Of the first twelve seeds of ``latency``,
that bench failed 6 on the grade's synthesized netlist (seed 1 among them, which the
sign-off draws) and 4 and 3 on the synthesized and final netlists of 1.1 and 1.2. The
own check ``gate_starts`` now runs ``latency`` and ``reset_core`` from twelve random
starts on the synthesized and final netlists of every level at each ``make signoff``
(``signoff/own_checks.rst``), and ``powerup_case`` holds the bench to a beat at E
(``runs/24_release_1_3_1.rst``).

Scoreboard
----------

The bench keeps its own copy of TIME. ``rst_n`` is released between two edges, so
TIME is 0 in the cycle that starts at the second rising edge after the release, and a
header taken at an edge was accepted in the cycle that ends there. ``time_hdr`` must
equal that count exactly. ``time_ctx`` must lie between ``time_hdr`` and the cycle in
which the descriptor leaves, and ``slot`` must be below ``NUM_SLOTS``.

Descriptors are matched to headers in acceptance order, field by field. The model
processes them in that order against its own table, so a descriptor that leaves early,
late or twice fails on the first field that differs. A MISS message must follow each
MISS or PARITY descriptor in the same order. Contexts are seen only when they leave in
an EVICT message. The model compares every field there, with ``hold_link``,
``hold_link_valid`` and ``pool_tail`` zero, and ``last_time`` between the ``time_ctx``
stamp of the last segment and the cycle its descriptor left. Words 4 and 5 are compared
in full, so they must read zero once an absorb or an RST has emptied the list.

The model keeps each interval list as the ordered intervals, without pool indices,
because no index is seen at the ports. It counts a list's spare entry as taken, as
``POOL_FREE`` does, so a list with *n* pool entries holds *n* + 1 entries. A store that
starts the first pool entry of a list needs two free entries and fails with DROP_POOL
if fewer are free. An INSTALL whose ID the model's table holds is discarded when its
first beat is taken, and counts in neither INSTALLS nor EVICTIONS.

Where the specification leaves an outcome free, the model accepts each allowed one and
nothing else:

* An install or remove is placed in the header order lazily. A header taken before the
  first beat of the message sees the old table. A header taken after the EVICT message
  has left, or 64 cycles after the last beat of a message that evicts nothing, sees the
  new table. For a header in between, the model predicts both and takes the one that the
  descriptor shows. Once a header has seen the new table, every later one does too, and
  the EVICT message must then carry the context exactly as those headers left it. Each
  op is settled at the latest when the run drains.
* Pool entries handed to the walker (after an eviction, a remove or an RST, each with
  the list's spare) are counted as perhaps free. ``POOL_FREE`` must lie between the sure
  and the possible free count. A segment whose outcome would depend on the walker fails
  the run as a stimulus error, so the runs that fill the pool start from a known count.
  Once the block has been idle long enough, the walker must be done and ``POOL_FREE``
  must equal the possible count exactly. The specification gives the walker no bound, so
  the bench reads a snapshot every 400 cycles and fails after 40 readings.
* ``PARITY_ERRORS`` counts each header whose lookup met a way of its set with bad
  parity, hits included, once per header. It must be at least the number of PARITY
  descriptors. The parity run checks it exactly where only
  its 20 lookups can have met the bad tag, and again after two installs whose probes
  meet it, which must not count.

Counters are read after a SNAPSHOT at points where nothing is in flight, so SEGMENTS,
MISSES, DROPS, INSTALLS and EVICTIONS must match the model exactly. TIME from a
snapshot must lie between the cycles at which the SNAPSHOT write was sent and its
command had left.

Port rules
~~~~~~~~~~

Besides the contents, the bench holds the ports to these rules from the specification:

* Once ``res_valid`` or ``miss_valid`` is high, valid stays high and the beat
  (``res_data``, or ``miss_first`` with ``miss_data``) stays unchanged up to and
  including the first edge at which ready is high. Valid is low in the cycle after
  that transfer. The bench keeps each link's untaken beat with the cycle of its first
  offer, and fails when valid falls or the beat changes before ready takes it, and when
  valid is high in the cycle after a transfer. A reset may cut a beat on the pins, so
  these rules are not applied from the fall of ``rst_n`` (from E in the ECO 1 bench)
  to the end of the sweep, and the beat held then is forgotten.
* In the fixed ready patterns of ``backpressure``, ready is high in one cycle of every
  P, and every beat must be taken within P cycles of its first offer, which is the
  specification's bound. Valid may therefore be high with one beat for at most P
  cycles, and the bench fails at the end of the Pth cycle of an offer if ready is
  still low then.
* Ring replies come exactly two ``ring_clk`` cycles after the beat was on the pins. A
  READ or WRITE to an unused address answers BAD_ADDRESS with data 0.
* From the fifth edge of an ``rst_n`` assertion until TIME 250 after its release,
  ``hdr_ready``, ``inst_ready``, ``res_valid`` and ``miss_valid`` are low. The first four
  edges allow for the reset synchronizer, and anything taken then is treated as lost.
  TIME 250 leaves a few cycles of margin on the 256-cycle sweep.
* ``ring_out_valid`` is low from the fourth edge of a ``ring_rst_n`` assertion until the
  reset has been released for two ``ring_clk`` cycles, and ring beats sent during the
  reset get no reply.

  These two reset rules are the ones of the release 1.0 bench. The bench of ECO 1
  replaces them with the rules of the specification, edge by edge (see ECO 1 bench
  below).
* An EVICT leaves only after the descriptors of its connection's hits. At its first
  beat, the descriptor offered and not taken must not be a hit of that connection, and
  a later descriptor of a header that was outstanding then must not be a hit of the
  same way whose ``time_ctx`` lies before the EVICT. Headers that miss after the remove
  may still follow it.
* An eviction under full-rate traffic leaves within ``NUM_SLOTS`` x 48 + 48 cycles of
  the first beat of the install. The extra 48 cycles cover the segment that the first
  slot is running when the install arrives.
* Around an ``rst_n`` reset, STATUS[3] reads 0 for a read sent 10 ns or more before
  ``rst_n`` falls, 1 for one sent from 50 ns after the fall until the rise, and 0 for
  one sent 50 ns or more after the rise. It rises and falls once. The 50 ns cover the
  two synchronizers (up to three cycles of each clock) and the edge on which the ring
  side samples the beat.
* In the ``host`` run, the bench's host never holds ``miss_ready`` low in a cycle in
  which one of its own install beats is offered and not taken.

Runs
----

There are twelve runs, chosen with ``+test=NAME``. Every run prints ``FIGURE slots`` with
``NUM_SLOTS``. ``+seed=N`` changes the random stimulus, and ``+verbose`` prints every
descriptor and message.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``workload``
     - 16 established connections in 12 sets (both ways used), 1,000 in-order segments
       of 1,460 bytes round robin with no gaps and no back-pressure, all hits. Prints
       ``FIGURE cycles_per_segment`` over descriptors 100 to 999 and fails above 48
       (64 with three slots). This run also gives the activity for power.
     -
   * - ``mix``
     - The same 16 connections and 1,360 hits weighted to the longest paths of the
       receive program: out-of-order stores that read P1 and the tail and write the
       pool, in-order segments that absorb H, P1 and P2, bare ACKs and window updates,
       and the stores that build each list, mostly right behind a segment of their own
       connection. No gaps and no back-pressure. Prints ``FIGURE cycles_per_segment``
       over descriptors 100 to 1,359 and fails above 48 (64 with three slots), with the
       count and cost of each class (see Throughput below).
     -
   * - ``latency``
     - 24 single headers, each sent when the block is idle, 20 hits in both ways and 4
       misses. Prints ``FIGURE header_to_context_cycles`` as the largest ``time_ctx``
       minus ``time_hdr`` over the hits and fails above 6.
     - R5
   * - ``reorder``
     - First, from an empty pool, the absorb example of the specification and the holes
       kept at the tail (cases V2 and V6 below). The pool filled to 128 entries (127
       intervals and the spare) by one connection, then DROP_POOL for lack of an entry,
       merges that need none, an absorb of H and P1 with P2 left as H, and the walker
       returning 126 entries after a remove, and a segment between H and P1 with the pool
       full. The store example of the specification. An append after the tail, DROP_POOL
       between P1 and T, and for unions longer than 2^24 - 1 with H, with P1 when N joins
       it through H, with P1 alone and with T. A union of N and H that reaches P1. Three
       RST closes in a row while the walker still frees the first list, so that the
       third waits for the release queue. A hole of one segment behind 46 segments of
       1,460 bytes. The receive rules (SYN, RST in and out of place, FIN in order, held
       behind a hole and bare, data after FIN, windows at and one past ``rcv_wnd``,
       duplicates, trims, an unknown state, a CLOSED context, ``drop_count`` wrap and
       sequence wrap). With the pool full, stores after the tail, ahead of H with and
       without pool entries, and a first pool entry after H, all DROP_POOL, a union with
       H right behind a drop ahead of it, and retransmissions that show H unchanged.
       Unions with the tail that start before it while an unread entry lies between P1
       and the tail (DROP_POOL) and one that starts inside it (STORED). Random
       reordering with overlaps and duplicates on four connections.
     - R4, V2, V6
   * - ``table``
     - Misses, installs by the host and retransmissions. Two misses of one connection
       answered by two installs of the same old context (case V1 below). Eviction by an
       install, remove of a present and an absent connection, an install of a held ID
       that must be discarded, two installs of one ID back to back of which the second is
       discarded. An install or a remove landing from 6 cycles before to 10
       cycles after lookups of its set, once with the victim in way 0 and once in way 1
       held by a slot of its own. A header that a full miss queue holds back before its
       lookup, and an install of its ID that arrives after it (the header must miss),
       with segments parked by the halted core so that the header waits in each slot in
       turn. A header of the victim swept over 28 cycles around the install's second
       probe. A MISS held on the miss link, then an install that must evict through it,
       with ``miss_ready`` raised only once the host's own install beats wait on
       ``inst_ready``. The EVICT must follow the MISS and the install must finish. A
       remove while slots hold the connection. An install over a connection under
       full-rate traffic, with the bound on the wait. Installs swept over 48
       cycles against three write-backs, so that the victim read, the context write and
       a hit's context load each meet a write-back.
       Evict, reuse of the pool entries by another connection, reinstall with a stale
       link and tail and retransmission. Installs of a connection that its own slots
       hold, swept over 200 cycles of its segments, each of which must be discarded. An
       eviction whose victim absorbs its whole pool list in slots while the install
       waits, with ``POOL_FREE`` back to 128. An install behind four misses of its own
       connection with every slot busy. A stray beat, installs cut by a new first beat
       after one and after two beats and by a first beat of unknown type, and a REMOVE
       without ``inst_first``. Last, with the table emptied, an install of a connection
       that holds three pool entries, which must leave the list in place for the absorbs
       that follow, and the same with H and one pool entry, where ``POOL_FREE`` must not
       change and one segment over both holes must empty the list.
     - R2, R3, R7, M1, M2, M4, V1
   * - ``order``
     - A miss right behind a hit that still loads its context, and two headers of one
       connection ahead of another hit, all from idle. Two headers of one connection
       with the second sent 0 to 60 cycles after the first, so that it meets the first
       one's slot while it runs, at its switch and during its write-back. The same with
       the core kept busy by other connections and the gap swept from 0 to 120 cycles
       (case V3 below). Then 800 headers on six connections with no gaps. Half repeat the
       previous connection, and they mix in-order, out-of-order, retransmitted and
       unknown connections.
     - R1, R6, M3, M6, V3
   * - ``backpressure``
     - ``res_ready`` low for 3,000 cycles, then ``miss_ready`` low for 3,000 cycles under
       misses: ``hdr_ready`` must fall and stay low, and nothing is lost. Both links
       ready 30% of cycles with the host installing what misses. An EVICT held after
       its first beat. The core disabled through CTRL with headers waiting: descriptors
       stop and ``hdr_ready`` falls, and all is delivered after the enable. Last, five
       fixed ready patterns, each first on the result link under 24 headers (20 hits
       and 4 misses) and then on the miss link under 8 misses and 4 installs that evict
       (20 beats). Ready is low until the link's first offer in the step, at TIME t0,
       and from then on it is high exactly in the cycles t0 + 1 + kP for P of 2, 4, 13
       and 158, and then in the cycles t0 + 2 + 79k, whatever valid does. Each step
       prints the longest wait of a beat, which must stay within P (see Port rules).
     -
   * - ``parity``
     - CTRL parity inject, then an install: the next 20 lookups of that set give
       PARITY and MISS messages with the parity bit, PARITY_ERRORS rises by exactly 20,
       every counter is compared, and CTRL still reads 3. Installs treat the bad way as
       empty, and their probes leave PARITY_ERRORS alone. Inject on the invalid tag of a
       remove and on an install that evicts, after which an install of the same ID no
       longer sees it.
     - R11 (only the ID parity can be injected from the ports)
   * - ``reset_core``
     - ``rst_n`` alone during traffic, with ring reads during the reset and a CTRL write
       at its end. Inside a three-beat install after one beat and after two, whose
       remaining beats the host still sends and the block must drop. Connections
       installed before a reset miss after it, and hit again once the host reinstalls
       them. Inside an EVICT message after its first beat, which must not be finished.
       A header and an install wait through the reset and must be taken in the first
       cycle that ready is high. STATUS read in every ``ring_clk`` cycle across a
       reset with a CTRL write inside it (case V5 below). Last, a second INSTALL A offered
       behind an install that waits for its eviction and held through a reset. It must
       be taken in the first cycle that ``inst_ready`` is high and carried out with the
       host's copy, while B, whose install was taken before the reset, misses until the
       host installs it again. Then a header whose descriptor is offered and refused with
       ``res_ready`` low, a REMOVE of its connection and a reset of 20 cycles. The EVICT
       must not leave while the descriptor waits, the host's copy must keep the old
       ``rcv_nxt``, and after the reinstall the retransmission must be delivered.
     - R8, V5
   * - ``reset_ring``
     - Traffic runs throughout. ID, BAD_ADDRESS reads and writes, beats that pass with a
       hop, done beats that pass unchanged, BUSY for a CS_DATA_HI write and a SNAPSHOT
       behind a command, with nothing changed by them, and the refused bit cleared by
       writing 1. ``ring_rst_n`` alone inside a control-store write and inside a
       snapshot, with junk beats during the reset and a STATUS read in the first cycle
       after it. Ring registers read 0 afterwards, and the core never stops.
     -
   * - ``microcode``
     - The check program ``tests/cases/microcode_check.uc`` in place of the receive
       program, loaded a second time with back-to-back command writes over a scrambled
       copy (case V5 below). Five connections with states 0 to 3 and 7 and random
       contexts, 64 headers with random flags, lengths and gaps, some back to back on
       one connection and a few misses, until every slot has carried a segment. The
       model predicts each descriptor's ``rcv_nxt``, ``state`` and action, and every
       context field in the EVICT messages at the end, from the microword format. Then,
       on 16 more connections, the two issue-rate programs with 200 segments each, which
       give ``FIGURE dependent_alu_cycles`` and fail above 1, and the stale-view program
       with 128 segments, which must reach every slot (both below). Last,
       ``tests/cases/subfield_bypass.uc`` writes ``id0 + id1`` into one of eight
       sub-fields and reads it one or two words later into ``rcv_nxt``, picked by the
       header flags. The descriptor must show the field at its own width.
     - V5
   * - ``host``
     - 1,500 headers on 640 connections, so that installs evict, with a host that
       answers misses with installs (case V4 below). The result link is always ready
       and the miss link half of the cycles.
     - V4

R9, R10 and R12 concern the layout and are covered by the flow and the sign-off.

Throughput
~~~~~~~~~~

Both sustained runs queue all their headers before the first one is taken, so
``hdr_valid`` stays high and the result link is always ready. The bench records the
cycle in which each descriptor leaves. ``cycles_per_segment`` is the time from
descriptor 100 to the last one, divided by the number of descriptors after 100 (899 in
``workload``, 1,259 in ``mix``). The first 100 cover the start, while the slots fill. The
result link can take a descriptor every two cycles, so the figure is the core's time per
segment with the slot switch included. The sign-off takes the larger of the two figures
as ``bench_max_cycles_per_segment``, and ``workload`` alone gives the power activity.

``mix`` repeats one round of 17 segments on each of its 16 connections, counted in units
of 1,460 bytes from ``rcv_nxt`` at the start of the round. A round is sent as seven
bursts, each burst being segments of one connection back to back:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Burst
     - Segments (units)
     - What they do
   * - A
     - [1], [3], [5]
     - H, the first pool entry with its spare, an append after P1
   * - B
     - [7], [8]
     - an append after the tail, a union with the tail (P1 and the tail read, one write)
   * - C
     - [10], [11], ACK
     - the same, and a bare ACK with a later ack number
   * - D
     - [13], [14]
     - the same
   * - E
     - [16], window update
     - an append after the tail, and a bare ACK with a new window only
   * - F
     - [0, 4), [4, 8)
     - in order: each absorbs H and P1 and reads P2, which becomes H
   * - G
     - [9, 16), ACK, window update
     - in order: absorbs H, P1 and the tail, which empties the list

The bursts of one letter go out for all 16 connections in a new random order before the
next letter starts. A list holds at most six pool entries and its spare, 112 entries for
16 connections, so no store runs out of entries or depends on the walker. The model
reports the pool reads and writes of every segment, and the bench takes the class from
them. Each class is charged the gap between each of its descriptors and the one before,
which is that segment's own time while the core is always busy. The run in
``build/signoff_bench`` (seed 1) gave:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class, in descriptors 101 to 1,359
     - Segments
     - Cycles each
   * - stores that read P1 and the tail and write the pool
     - 514
     - 32.00
   * - absorbs that read P1 and P2
     - 240
     - 30.00
   * - bare ACKs and window updates
     - 313
     - 16.00
   * - other stores (H, first pool entry, append after P1)
     - 192
     - 27.00
   * - all (``FIGURE cycles_per_segment``)
     - 1,259
     - 26.88

740 of these segments came right behind one of their own connection and took its
context from that slot, at no cost beyond their class. The costliest class, the store
that reads P1 and the tail, takes 32 cycles, which leaves 16 of the 48. Seeds 2 to 4
give the same figure.

Cases of the second plan reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second reading of the plan raised six cases (V1 to V6), each settled by a rule of the
specification. Each one has a directed bench case, and the scoreboard's comparison of
every descriptor and EVICT message with the model is the main check in all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 40

   * - ID
     - Case
     - Run
     - Bench case
   * - V1
     - Two headers of one connection miss, and the host answers both MISS messages with
       an INSTALL of the same context (``rcv_nxt`` 1000). A segment moves ``rcv_nxt``
       to 2000 between the two installs.
     - ``table``
     - The second INSTALL names the way of another connection as victim. It must be
       discarded, so the next segment at 2000 is DELIVER, the other connection still
       hits, INSTALLS counts only the first, and nothing is evicted.
   * - V2
     - With ``rcv_nxt`` 1000, segments at 1700, 1500, 1300 and 1100 (100 bytes each) are
       stored, then a retransmission of [1000, 2000) arrives.
     - ``reorder``
     - DELIVER with ``rcv_nxt`` 2000, leaving [1500, 1600) as H with one pool entry. A
       segment [2000, 2100) absorbs both, and ``POOL_FREE`` returns to 128.
   * - V3
     - A header looks up right when the previous slot of its connection writes back,
       while other connections keep the core busy and take the freed slot.
     - ``order``
     - One trial per gap from 0 to 120 cycles. Eight headers of other connections
       arrive 24 cycles apart, the first header of the connection one cycle after the
       first of them, and the second one at the gap, between two more headers of other
       connections. Over the sweep, the second header must have been accepted at every
       cycle from 8 before to 16 after the first one's descriptor left, or the run fails
       as a stimulus error. With three slots the others keep every slot busy, so the
       second header waits at the pins for a freed slot. A second sweep then follows
       with the eight headers 40 cycles apart, which reaches the offsets before the
       descriptor.
   * - V4
     - Installs that evict wait on ``inst_ready`` for the miss link, while the miss link
       is full of misses that the host must take.
     - ``host``
     - The host keeps two misses and drops a MISS that finds no room, but keeps every
       EVICT and takes its context as the latest copy. It sends one install at a time,
       to a free way if its set has one, never for a connection whose EVICT is due, and
       for a connection it knows to be held (a stale miss) with the other way named as
       victim. Every header must get its descriptor, every EVICT must arrive and the
       final removes compare every context. The run fails as a stimulus error unless it
       saw at least 100 evictions, a dropped MISS and an install of a held connection.
   * - V5
     - Ring commands while the core side is in reset, and command writes back to back.
     - ``reset_core``, ``microcode``
     - In ``reset_core``, a CTRL write of 3 (enable and parity inject) inside a reset of
       300 cycles must be answered BUSY, STATUS[3] must follow the timing in the port
       rules, STATUS[1] must be set, and CTRL must still read 1. After the reset, four
       segments of a connection installed then must wait 1,500 cycles with no
       descriptor and be delivered after a CTRL write, with good tag parity. All four
       must be taken while the core is halted, or exactly three with three slots,
       where the fourth finds every slot full and waits at the pins. In
       ``microcode``, the core is disabled and the whole store is written twice, first
       inverted and then with the check program, sending CS_DATA_LO and CS_DATA_HI in
       turn with no wait. The bench replays the replies in order to know where each
       accepted CS_DATA_HI stored its word, compares CS_ADDR with that, and writes every
       word that is missing or misplaced again with its own CS_ADDR, until the store
       holds the image. The run needs at least 64 BUSY answers, and its traffic depends
       on every word of the program that a hit can reach.
   * - V6
     - With ``rcv_nxt`` 0, segments 0, 2 and 4 (100 bytes each) are lost and 1, 3 and 5
       onward arrive in order, then the lost ones are retransmitted.
     - ``reorder``
     - Segments 1, 3 and 5 to 17 must all be STORED, with ``POOL_FREE`` 125 (two
       entries and the spare), and each retransmission DELIVER, ending at 1800 with the
       pool full again. A second connection loses every other segment up to 39 and then
       gets 40 to 43, which fills 19 pool entries through appends after the tail and
       unions with the tail, and its 20 retransmissions end at 4400.

The RTL written before these rules fails V1 (``rcv_nxt 000003e8/00000834 action
STORED/DELIVER`` on the segment at 2000), V5 in ``reset_core`` (the CTRL write inside
the reset answered OK) and V6 (``action DROP_POOL/STORED`` on segment 5). It passes V2,
V3 and the back-to-back load of V5. It fails V4 only through V1's rule, on a stale miss
that the host answers with an install, and with those installs left out the run passes.

Protocol model counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two Murphi models in ``model/murphi`` found six counterexamples (M1 to M6 in the
design review), and each one is repeated by a bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 14 44

   * - ID
     - Counterexample
     - Run
     - Bench case
   * - M1
     - An install over a connection in the table leaks its pool list.
     - ``table``
     - The last case. A connection stores three pool entries and an install of it is
       discarded, so ``POOL_FREE`` stays at 124 and the absorbs that follow use the
       list and bring it back to 128.
   * - M2
     - A slot's write-back undoes an install over its own connection.
     - ``table``
     - Installs of a connection that its slots hold. A header sent 70 cycles after the
       last install beat must see the context that the slots left.
   * - M3
     - A header chains onto a slot in its switch cycle and the pipeline hangs.
     - ``order``
     - The second header of a connection swept from 0 to 60 cycles.
   * - M4
     - A header accepted before an install, but held by a full miss queue, sees the
       install.
     - ``table``
     - Headers held back by a full miss queue, then an install of one of their IDs.
   * - M5
     - An install crosses the EVICT of its own connection.
     - every run
     - The model refuses an INSTALL or REMOVE from the bench's host while that
       connection's EVICT may still come.
   * - M6
     - A miss, ready at once, overtakes an older hit that still loads.
     - ``order``
     - A miss right behind a hit, both sent from idle.

Both counterexamples came from an install that replaced the context of a connection in
the table. Such an install is now discarded, and the two cases check that instead.

The bench cases written for the planted faults of the models are in the same runs, and
the protocol models page names the run of each. ``reset_core`` has framing after an
``rst_n`` inside an install, the reinstall after a reset, and a second INSTALL held
through a reset (``FAULT_HOST_TAKES_BACK_OFFERED``). ``table`` has the stale pool link,
two installs of one ID, lookups racing an install, a victim under traffic, a victim
whose slots empty its list while the install waits, a second install over a list of H
and one pool entry (``FAULT_DISCARD_FREES_LIST``), and an install that evicts while a
MISS waits on the held miss link (``FAULT_HOST_WAITS_FOR_INSTALL``). ``order`` has
headers one cycle apart.

The install behind four misses of its own connection prints how many descriptors left
between its last beat and the first header of that connection that hit. Bare ACKs of the
connection, sent after the last beat, find that point. The four misses have all been
accepted when the install arrives, so none of them still waits for a slot, and the count
is 0 on seeds 1 to 8.

Control-store check
~~~~~~~~~~~~~~~~~~~

The receive program uses only part of the microword. The check program reads every
header and context field through both operand ports, from the slot's registers and
through the bypass at distances one and two, and writes every destination, whole
context words first and then each sub-field merged into them. It uses every ALU
operation, every flag and every test that a hit can use, some of them inverted, gated
writes that happen and that do not, and branches taken and not taken. It finishes
with every action but MISS and PARITY, which stay on the miss path. Scratch
registers are read back at least three words after their write, because the bypass
would hide a fault in the register or in the operand select at shorter distances.

The model runs the program word by word. Each word sees every earlier write, except
that a read of another view of a context word written by one of the two words before
sees the word without that write (see Reads across a write below). The assembler's
hazard rules keep such reads out of this program. The model refuses a program that reads TIME, reads
a scratch register before writing it, tests ``parity``, ``pool_fail`` or ``below`` after
an ``add``, or hands work to the out-of-order engine, since the specification leaves
those results open or the run does not need them. The program also clears
``hold_link_valid`` before every finish, because a link left valid would send the
walker down a list that does not exist once the connection is evicted.

The assembler has no mnemonic for ALU code 7 (pass b). The program writes it as
``mov d, zero, b``, and the bench changes the ALU field of every such word to 7 before
the load. Test codes 13 to 15 are not defined by the microword format, so no program
uses them.

Issue rate of dependent ALU words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bypass loop must let an ALU word use the result of the word right before it in the
next cycle. The ``microcode`` run measures this at the result port with two programs
that differ only in a chain of 24 ALU words, ``tests/cases/dependent_alu_chain.uc`` and
``tests/cases/dependent_alu_plain.uc``. Each chained word reads the result of the word
before it on port A, port B or both, through ``add``, ``sub``, the logic operations and
a move. The chain's last result goes into ``rcv_nxt``, so the model checks every chain
through the descriptor, and a wrong bypass fails the run as well as a slow one.

The bench loads each program over the ring with the core halted and sends 200 segments
round robin over 16 connections with no gaps. For each program it takes the time from
descriptor 40 to descriptor 199 (159 intervals), and

   ``dependent_alu_cycles`` = (time with the chain - time without) / (159 x 24)

The program without the chain takes 16 cycles a segment, which is the rate that the
receive program's in-order path sustains in ``workload``, so the core is the bottleneck
under both programs and the difference is the chain's own time. The run fails above 1.
It also fails below 1, because a word cannot issue faster than one a cycle and a lower
figure would mean that the shorter program no longer keeps the core busy. The run in
``build/signoff_bench`` gave 16.00 and 40.00 cycles a segment, so 1.00.

The figure was shown once to catch a stall. ``tests/cases/dependent_alu_stall.uc`` puts
a ``nop`` behind every chained word, so that each one reads its predecessor through the
second bypass and takes two cycles, as it would with a one-cycle stall in the loop. With
it in place of the chain (``+test=microcode +chain=tests/cases/dependent_alu_stall.hex``)
the run gave 64.00 cycles a segment, ``FIGURE dependent_alu_cycles 2.00`` and BENCH FAIL.
A stall that only some dependent words meet would raise the figure by their share. The
figure counts cycles in simulation, and the loop's delay at 900 MHz is left to the
timing sign-off.

Reads across a write
~~~~~~~~~~~~~~~~~~~~

In the core's pipeline (Protocol core and microcode, Pipeline), a write lands in the
slot at the end of its write stage, and only the exact field that was written is
bypassed. A word one or two behind the write that reads another view of the same
context word (``snd_wnd`` after a write of ``ctx2``, say) therefore sees the word as it
was before the write. The assembler refuses such reads, and the model follows the
pipeline for them. It refuses a word that reads a field across writes of that field and
of another view of it, which the description does not settle.

``tests/cases/stale_view_check.uc`` makes such reads on purpose, at distances one and
two, on context words 2, 3 and 5: each sub-field after a write of the whole word, and
the whole word after writes of its sub-fields. It is assembled with the assembler's
hazard check off, by the command in its header. The ``microcode`` run loads it after the
issue-rate programs and sends 128 segments round robin over the same 16 connections,
which must reach every slot. Everything read goes into ``rcv_nxt`` and the context, so
each descriptor and each EVICT message checks it.

ECO 1 bench
-----------

Release 1.0 moves beats at the edge at which a reset takes effect. ``hdr_ready``,
``inst_ready``, ``res_valid`` and ``miss_valid`` are flops that the synchronized
``rst_n`` clears, so each is still high in the cycle before that edge, and a beat
offered then is transferred at the edge that clears the logic behind the port. It is
lost with no answer. ``ring_out_valid`` does the same on ``ring_rst_n``. The 1.0 bench
treated every beat of the first four edges of an ``rst_n`` assertion as lost and judged
``ring_out`` only from the fourth edge of a ring reset, so it passed. ECO 1 cuts the five
outputs with the synchronized reset of their clock, and the interface specification
(Resets) now says port by port which beats are taken, answered and cut.

The bench of the ECO is ``eco/bench.patch``. ``make eco-source`` applies it with the RTL
patch to the copy in ``build/eco1/source``, the delivered sources that every level
synthesizes and signs off, and the bench, model and design file of release 1.0 stay as
they are. The patch makes the reset timing exact, adds the
reset-edge cases to ``reset_core`` and ``reset_ring``, and adds the index checkers
described under Out-of-range reads.

Reset timing
~~~~~~~~~~~~

The model now holds the reset timing of the specification, and both agents judge every
edge by it. The bench moves each pin between two edges of its clock, so a reset always
takes effect at the third rising edge after the fall (E for ``rst_n``, R for
``ring_rst_n``) and holds up to the second edge after the rise. TIME keeps counting at
E-2 and E-1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edges
     - What the bench checks
   * - Before E
     - Every transfer counts as usual, at E-2 and E-1 too. Descriptors and messages are
       matched to the model in order. The first E at power-up is the exception: no port
       is judged before it.
   * - E
     - The model is reset. Every header still outstanding is cut and kept in a list, a
       MISS or EVICT message not finished is cut, and the install framing waits for a
       first beat.
   * - E to the end of the reset
     - ``hdr_ready``, ``inst_ready``, ``res_valid`` and ``miss_valid`` are low. Each one
       that is high is reported with the port, the edge and the beat. The bench then
       treats the beat as cut and goes on, so that one run lists every such edge, and
       fails at the end of the cases.
   * - After the reset
     - All four stay low until TIME 250, as before. Each descriptor must answer a header
       taken after the sweep, and one that answers a cut header fails the run with the
       header's number and the edge it was taken at.
   * - Every ``ring_clk`` edge
     - A beat taken at edge n leaves at the edge after n + 1, as the model passes it on or
       answers it, and ``ring_out_valid`` is low at every edge at which no beat is due.
   * - R-2 and R-1
     - The beats taken are cut and never leave.
   * - R to the end of the ring reset
     - The beats are ignored. The first beat taken is the one at the third edge after
       the rise.

The model's ring side answers reads of ID, reads and writes of CS_DATA_LO and accesses
to unused addresses, and passes every other beat with the hop one lower or unchanged.
A ring reset clears its CS_DATA_LO. The bench checks every bit of a reply that the
model can tell, and the status and data of the rest as each run asks.

A command answered BUSY is written again while the ring side may still see an ``rst_n``
reset. The bench now measures that window from the last ``clk`` edge in reset, so a
reset too short for any ``ring_clk`` edge to sample the pin is counted as well.

Reset-edge cases
~~~~~~~~~~~~~~~~

Each case restarts the traffic and lets one reset fall a little later into it, with a
beat offered at every edge of ``hdr``, ``inst`` and ``ring_in`` around the edge at which
the reset takes effect. The cases run first in their runs, and each run then goes on
with its 1.0 cases.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks besides the rules above
   * - ``reset_core``
     - 40 cases of ``rst_n`` alone. Six connections are installed, then 10 + n/8 headers
       with a miss in every four, eight INSTALLs of new connections in sets of their own
       and three REMOVEs of absent ones are queued at once and offered back to back, and
       a ring beat is sent at every ``ring_clk`` edge throughout. ``rst_n`` falls n cycles
       after the first header is driven (n = 0 to 39) and stays low for 24 cycles. The
       core is enabled again after the reset, and the traffic that waited runs.
     - The header offered through the reset is taken at the first edge at which
       ``hdr_ready`` is high. The headers taken after the sweep all miss, as the sweep
       left every set invalid. INSTALLS after a snapshot equals the installs taken
       whole after the sweep, so the last beats of an install cut by the reset complete
       nothing. Every ring beat is answered.
   * - ``reset_ring``
     - 16 cases of ``ring_rst_n`` alone, on six connections. A ring beat at every edge
       (reads of ID and CS_DATA_LO, writes of CS_DATA_LO, a read with hop 2, a done beat
       and a read of an unused address, in turn). ``ring_rst_n`` falls 2 + n edges after
       the stream starts (n = 0 to 15), 2 ns or 7 ns after an edge, and stays low for
       three to six edges. Headers, installs and removes start one ring edge before the
       fall, with enough beats to keep ``hdr`` and ``inst`` busy until the reset has ended.
     - CS_DATA_LO reads back the last write taken after the reset, or 0. Every header and
       install is answered as the model predicts, and two to five descriptors leave while
       the ring side is in reset in each case.

Each case prints a line. Four of the ECO copy's ``reset_core`` cases and one of
``reset_ring`` read::

   reset edges, rst_n case 0: before E 1 headers taken, 0 answered and 1 cut, 1 install beats taken; 9 headers answered after the sweep; 77 ring beats answered
   reset edges, rst_n case 4: before E 5 headers taken, 0 answered and 5 cut, 4 install beats taken; 5 headers answered after the sweep; 76 ring beats answered
   reset edges, rst_n case 23: before E 7 headers taken, 1 answered and 6 cut, 10 install beats taken; 5 headers answered after the sweep; 77 ring beats answered
   reset edges, rst_n case 39: before E 8 headers taken, 2 answered and 6 cut, 17 install beats taken; 6 headers answered after the sweep; 79 ring beats answered
   reset edges, ring_rst_n case 15: ring_rst_n low for 6 edges; 23 ring beats passed, 2 cut, 6 ignored; 5 descriptors left while the ring side was in reset, 16 in all

On release 1.0
~~~~~~~~~~~~~~

``make eco-erratum`` applies the bench patch alone to a second copy, on the 1.0 RTL, and
runs the sign-off's bench group on it through the ``design_file`` variable of the 900
MHz level's configuration. It succeeds only when ``reset_core`` and ``reset_ring`` fail and the other
ten runs pass, and it prints the failing lines. That is what it gave:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - On the 1.0 RTL
   * - ``reset_core``
     - Fails with 26 handshakes at E. Headers in cases 0 to 4, 22 and 38, install beats
       in 13 cases (first, middle and last beats of INSTALLs and a REMOVE), descriptors
       in cases 22 and 38 and a MISS beat in case 12.
   * - ``reset_ring``
     - Fails in all 16 cases. The beat taken at R-2 leaves at R.
   * - The other ten
     - Pass.

Some of the lines::

   ERROR: rst_n case 0: hdr: header 1 (conn b28cc030f3da96b61709cf02 seq 09d342d5) transferred at E, where rst_n is in effect (28799897)
   ERROR: rst_n case 2: inst: INSTALL first beat 33c01e00723ba9e86299d8262b66febe transferred at E, where rst_n is in effect (30883022)
   ERROR: rst_n case 12: miss: miss beat 1 00001098a9d06096744899ec3ed75ee9 transferred at E, where rst_n is in effect (41324200)
   ERROR: rst_n case 22: res: descriptor transferred (conn 72fbd963cca29631d3a85841 handle 00f0) at E, where rst_n is in effect (51814262)
   ERROR: 26 handshakes at edges at which their reset was in effect (TIME 679, 70675370)
   ERROR: ring_rst_n case 0: ring_out: beat 400004005e000001, taken at R-2 and cut, left at R, where ring_rst_n is in effect (28845370)
   ERROR: 16 handshakes at edges at which their reset was in effect (TIME 35443, 39441055)

The script behind the target, ``scripts/check_erratum``, was also run on the ECO copy's
report, where it failed because both reset runs pass there.

Out-of-range reads
~~~~~~~~~~~~~~~~~~

Synthesis warns (SV-276) that twelve reads may index a six-entry array with 6 or 7.
None of them needs an RTL change, because no value read out of range is ever used.
``cur`` is ``order[0]``, and the order queue only ever holds slot numbers, because it
is cleared to 0 by reset and loaded only with a free slot's number or with another of
its own entries. The same holds for ``candidate``, which is another entry of the queue.
``issue_position`` is ``allocated + issued``. It reaches 6 when every slot has been
issued, and then no lookup is waiting, so no replay reads the queue.

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - Lines
     - Read
     - Used when
     - Assertion
   * - ``slot_file`` 121
     - ``state[cur]``
     - a slot is allocated (``cur_valid``)
     - ``current_state``
   * - ``slot_file`` 148
     - ``order[issue_position]``
     - a replayed lookup is issued
     - ``replay_position``
   * - ``slot_file`` 153, 154
     - ``header[candidate]``, ``set[candidate]``
     - a replayed lookup is issued
     - ``replay_slot``
   * - ``slot_file`` 222, 227, 228
     - ``slot_ctx``, ``hit``, ``way``, ``set`` of ``cur``
     - the core finishes the slot (write-back or forward)
     - ``current_slot``
   * - ``slot_file`` 484, 486, 488, 489
     - ``scratch``, ``parity``, ``hit``, ``time_hdr``, ``time_ctx`` of ``cur``
     - the core reads the slot, from ``cur_valid`` to ``slot_done``
     - ``current_slot``
   * - ``ring_node`` 214
     - ``snapshot_counts[beat_address[2:0]]``
     - a counter is read with a snapshot ready. The case gives 6 and 7 arms of their
       own, so the bank is read only with 0 to 5.
     - ``counter_bank``, ``counter_outside_bank``

The assertions stand in ``tb/index_checks.sv`` of the patch, in two checker modules that
``bind`` attaches to ``slot_file`` and ``ring_node``. Each one fires only in a cycle in
which its read is used. ``counter_bank`` requires a counter read of 0 to 5 to return that
bank entry, and ``counter_outside_bank`` requires a read of 6 or 7 to return POOL_FREE or
TIME and not the bank. Verilator 5 takes the bind, but the sign-off refuses it in the
bench (``bench/inside``, "2 places where the bench reaches inside the design"). The
checkers therefore are not in the design file's bench list, and ``make eco-index-bounds``
runs them as a check of our own. It simulates every run of the copy's bench with the
checker file added, in four states, and prints ``OWN index_bounds``. It fails on a failed
assertion or run, and also when some checked read is never used in any run, since its
assertion would then prove nothing. On the ECO copy all twelve runs passed, and the
reads were used in 208,232 cycles (``cur`` with a slot allocated), 10,619 (slot
finished), 913 (replays), 388 (bank reads) and 116 (POOL_FREE and TIME reads).

Each assertion was seen to fail on a copy of the ECO sources with one local edit, run
through the same script and never committed:

.. list-table::
   :header-rows: 1
   :widths: 42 22 36

   * - Edit
     - Assertion
     - Its line in the log
   * - ``cur`` forced to 6 or 7
     - ``current_state``
     - ``state[cur] read with cur 6 while 1 slots are allocated``
   * - ``cur`` forced to 6 or 7 in the cycle of ``slot_done``
     - ``current_slot``
     - ``current slot read with cur 6 (cur_valid x, slot_done 1)``
   * - ``issue_position`` raised by 6
     - ``replay_position``
     - ``order[issue_position] read with issue_position 10 for a replay``
   * - ``candidate`` forced to 6 or 7
     - ``replay_slot``
     - ``header[candidate] and set[candidate] read with candidate 6 for a replay``
   * - bank read with the index plus one
     - ``counter_bank``
     - ``counter 0 read as 00000000, bank holds 000003e8``
   * - the arm for index 6 taken out
     - ``counter_outside_bank``
     - ``snapshot_counts[6] read past the six-entry bank (xxxxxxxx, expected 00000080)``

Every edited copy failed the check with ``OWN index_bounds`` 6 or 12, and the bench
itself failed in the same runs. The replay assertions fail only in the six runs that
replay lookups (``table``, ``backpressure``, ``parity``, both reset runs and ``host``).

What was run
~~~~~~~~~~~~

On the ECO copy, ``signoff run signoff/lovell_toe_eco1.toml --only lock,design,bench``
passed all twelve runs, and ``--only coverage,mutants`` passed with the same figures as
release 1.0: 100% of 1,134 lines, 506 of 507 branches (the same open branch in
``slot_file``), 30 of 30 mutants over all modules and 20 of 20 in control logic. The
sign-off set aside mutant 90, the pool check of store rule 2 described below, by rule
without proof and drew another, so no mutant survived. Only one mutant of the draw lies
in the five new gates (``res_valid`` stuck at 0), and ``latency`` kills it. ``make
eco-erratum`` and ``make eco-index-bounds`` gave the results above.

The release run of 1.1 (``runs/19_release_1_1.rst``) then ran the whole ECO sign-off
with this bench, the gate-level runs of both netlists included, and ``make signoff`` ran
``eco-index-bounds`` and the erratum run as the ECO level's own checks. Both passed.
Not run: a second mutant draw. CI ran neither ``eco-erratum`` nor ``eco-index-bounds``
then. From release 1.3.1 it runs the index checkers of the ECO copy and of the grade.

Coverage and mutants
--------------------

The sign-off run of the design, the bench, coverage and mutants with the twelve runs
(``signoff run signoff/lovell_toe.toml --only design,bench,coverage,mutants -j 4 --out
build/signoff_bench``) passed every run and gave the figures in the last column. The
middle column is the bench as it was before ``mix`` and the three new programs, the same
command with ``--only mutants`` in ``build/so_mut_base``, on the same RTL and so the
same draw.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Eleven runs
     - Twelve runs, ``build/signoff_bench``
   * - Lines
     - 100% (1,134 of 1,134)
     - 100% (1,134 of 1,134)
   * - Branches
     - 99.8% (506 of 507)
     - 99.8% (506 of 507)
   * - Mutants, all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)

On the RTL of release 2.1 the record run gave 100% of 1,148 lines and 512 of 513
branches (the same open branch), and 30 of 30 mutants in all modules and 20 of 20 in
control logic on each level (``runs/28_release_2_1.rst``).

One branch stays open, the ``else`` of the load-grant test in ``slot_file``. A slot waits
for its context load only while a write-back holds the memory, and that lasts one
cycle. An install's victim read or context write cannot come in the next cycle either,
because an install claims the table from its probe on and a header lookup cannot be
that close behind it.

The two survivors of the eleven runs were tried again.

* Mutant 6 inverts the clock of the gate on context word 2 of slot 4. That register then
  loads at the falling edge in the middle of the write-stage cycle, with the enable and
  data of that cycle, so a write shows half a cycle early. Context loads, forwards to a
  newer slot and write-backs sample the register in later cycles, and so does a word
  that reads it in the cycle after the write (three words behind), which sees the new
  value with or without the mutant. Only the read stage of the word two behind the write
  samples the register at the edge that ends the write stage, and for the exact field
  the bypass hides it. The stale-view program reads another view there, and the
  ``microcode`` run now kills the mutant. The sign-off's run of it fails on descriptor
  468, the fifth segment under the stale-view program (``rcv_nxt 74c18b80/68c7369f``,
  seen and expected). A read one word behind does not kill it, because it samples the
  register a cycle before the write lands.
* Mutant 90 holds the pool check of a store ahead of H (store rule 2) at "enough
  entries", in the logic of the engine's held length only. With the pool short of
  entries the segment is still dropped, and the engine's held length takes N's length,
  but a DROP_POOL writes no list field back into the context. The stores into a full
  pool in ``reorder`` reach this case with lengths that differ from H's, a
  retransmission that ends past H but short of the end that N's length would give shows
  that H kept its length, and a union with H sent right behind a second such drop on
  the same connection must start from H's own length. The mutant still survives. The
  engine takes H from the slot with every request, so the wrong length is replaced
  before anything reads it, and we know of no input that shows it at the ports. The
  sign-off's proof of it ran out of time (its log is empty), so it stays a survivor,
  within the control bar.

Earlier sign-off runs of the bench (``build/bench_more``) killed three other survivors
with the parity run's 20 lookups into the set with the bad tag (bit 4 of MISSES), the
tail unions in ``reorder`` and the stores into a full pool. A second draw (``--seed 2``,
run in ``build/bench_more/so_seed2`` with the eleven runs) caught 29 of 30 and 18 of 20.
Its survivors are the ID written into the tag of a removed connection, which no lookup
reads back, the install barrier kept for every probe of an install, where only the
first probe can find it set, and a core that stops inside a segment when the enable
clears. The bench cannot see the last one, because the specification gives no bound on
when a CTRL write reaches the core side. That draw was not run again with the twelve
runs.

Other slot counts
-----------------

The specification allows three to six slots, and the bench takes its bounds from
``NUM_SLOTS``: 48 cycles a segment from four slots on and 64 at three. ``make slots``
runs the twelve runs of the 1.0 bench and of the ECO 1 bench at three, four and five
slots in the simulator, each on a copy of its own RTL (``build/slots``) whose package
sets ``NUM_SLOTS``. A run passes as the sign-off judges one, and must also print
``FIGURE slots`` with the count of its copy. ``make slots-short`` runs ``workload``,
``mix``, ``order``, ``backpressure``, ``reset_core`` and ``microcode`` of both benches
at three slots only.

Two checks of the bench had assumed four or more slots: the ``order`` run's write-back
sweep (V3) and the count of headers taken while the core is halted (V5). Both now
follow ``NUM_SLOTS``, and at six slots every run keeps its stimulus, output and
figures. ``tests/cases/slots_six_slot_bench.sed`` puts the old assumptions back. On
the ECO copy's ``tb/lovell_tb_tests.svh``, ``make slots-short`` then fails ``order``
with ``stimulus: no second header accepted -8 cycles after the first one's
descriptor`` and ``reset_core`` with ``headers not taken while the core is halted``.

Every run passed at each count, 72 in all. ``make slots`` took 150 to 180 s and ``make
slots-short`` 15 to 18 s. The throughput figures do not move with the slot count, because the core, not
the slots, sets the rate in both sustained runs:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slots
     - Runs passed, 1.0 and ECO 1
     - ``workload``, cycles a segment
     - ``mix``, cycles a segment
   * - 3
     - 12 and 12
     - 16.00 (limit 64)
     - 26.88 (limit 64)
   * - 4
     - 12 and 12
     - 16.00 (limit 48)
     - 26.88 (limit 48)
   * - 5
     - 12 and 12
     - 16.00 (limit 48)
     - 26.88 (limit 48)

The sign-off's own bench group, in Verilator, also passed both benches at three
slots on the copies of ``build/slots``. CI runs neither target.

Run times
---------

The twelve runs take 5.6 s of processor time together in Verilator on the RTL with six
slots, as the sign-off builds the bench (``build/signoff_bench``), between 0.21 s
(parity) and 1.24 s (microcode) each. ``mix`` takes 0.43 s. An earlier run of the same
bench on a busier machine took 7.4 s. Every run spends about 1,000
ring beats, about 28 us of simulated time, on the microprogram load. The two
back-to-back loads of ``microcode`` add about 4,100 more, and its three later programs
about 3,100.

The ECO bench adds 43 us of simulated time to ``reset_core`` and 12 us to
``reset_ring``. The twelve runs of the sign-off's own builds, run one after the other on
the same machine, took 6.35 s of processor time against 5.95 s for the 1.0 bench, with
``reset_core`` at 0.9 s. The sign-off's figure ``rtl_simulation_s``, which adds up wall
times of runs that share the machine, read 7.2 s, 8.0 s and 9.0 s in three runs of the
final bench, as the machine's load varied, and 6.2 s for the 1.0 bench.

Open items
----------

The ECO bench leaves three points open:

* The index checkers run outside the sign-off's bench, because it refuses ``bind``.
  ``make signoff`` runs them as an own check of every level, and CI runs them on the
  delivered copy, which the 900 MHz level and the derivative share, and on the grade's
  copy.
* The bench moves each reset pin well between edges, so the later entry that the
  specification allows for a fall close to an edge is never exercised. ``rst_n`` is held
  for 24 cycles, at least two ``ring_clk`` cycles, because the ring side sees a core
  reset only if it lasts over two ``ring_clk`` edges, as the specification now says.
* The sign-off's wall-time figure for the twelve runs can pass 8 s on a busy machine.

The bench reads four points of the specification in one way, and would need changing
if they were settled otherwise:

* A CS_DATA_HI write takes CS_ADDR and CS_DATA_LO as they are at its own beat, and
  CS_ADDR rises at that beat, because every ring access finishes on the beat. The
  back-to-back load therefore writes CS_DATA_LO, and in its repair rounds CS_ADDR,
  while an earlier command is still in flight.
* STATUS[3] covers the ``rst_n`` reset itself and not the 256-cycle sweep after it, so
  commands are taken again during the sweep.
* The microword format names context word 6 as ``seg_count`` (code 16) and reads and
  writes it whole, so the model lets the check program write ``pool_tail`` through it.
  The EVICT message must still carry ``pool_tail`` as zero.
* A read of another view of a context word, one or two words after a write of it, sees
  the word without that write, because the write lands at the end of its write stage
  and only the exact field is bypassed. The hazard rules keep such reads out of the
  receive program, so only the stale-view program depends on this reading.
