Lovell-TOE verification
=======================

The block is verified at its ports by one self-checking testbench, ``lovell_tb``
(``tb/lovell_tb.sv``, with its runs in ``tb/lovell_tb_tests.svh``), and a reference
model written from the interface specification (``model/lovell_model.sv``). The bench
loads the microprogram over the ring, drives traffic and host messages, and the model
predicts every descriptor, every MISS and EVICT message and every counter it reads back.
For the ``microcode`` run the model also executes a check program word by word from the
microword format in ``microcode.rst``. Nothing inside the design is observed. The bench
imports ``lovell_pkg`` for its sizes and codes only.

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
once, then CS_DATA_LO and CS_DATA_HI for each word, polling STATUS until the command has
left. It checks that CS_ADDR has wrapped to 0 and writes CTRL with the enable. Each run
ends by removing every connection left in the table, so that every context is compared
once more through its EVICT message, by waiting for the walker to return every pool
entry, and by a snapshot of the counters.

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
* ``PARITY_ERRORS`` may count lookups that meet a bad tag and still hit. It must be at
  least the number of PARITY descriptors. The parity run checks it exactly where only
  its 20 lookups can have met the bad tag, and again after two installs whose probes
  meet it, which must not count.

Counters are read after a SNAPSHOT at points where nothing is in flight, so SEGMENTS,
MISSES, DROPS, INSTALLS and EVICTIONS must match the model exactly. TIME from a
snapshot must lie between the cycles at which the SNAPSHOT write was sent and its
command had left.

Port rules
~~~~~~~~~~

Besides the contents, the bench holds the ports to these rules from the specification:

* ``res_valid`` and ``miss_valid`` are never high in two cycles in a row, and a beat
  that was offered and not taken is the next one offered, unchanged. Ready is
  registered at the pin, so the block offers each beat for one cycle at a time.
* Ring replies come exactly two ``ring_clk`` cycles after the beat was on the pins. A
  READ or WRITE to an unused address answers BAD_ADDRESS with data 0.
* From the fifth edge of an ``rst_n`` assertion until TIME 250 after its release,
  ``hdr_ready``, ``inst_ready``, ``res_valid`` and ``miss_valid`` are low. The first four
  edges allow for the reset synchronizer, and anything taken then is treated as lost.
  TIME 250 leaves a few cycles of margin on the 256-cycle sweep.
* ``ring_out_valid`` is low from the fourth edge of a ``ring_rst_n`` assertion until the
  reset has been released for two ``ring_clk`` cycles, and ring beats sent during the
  reset get no reply.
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

There are eleven runs, chosen with ``+test=NAME``. Every run prints ``FIGURE slots`` with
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
       without pool entries, and a first pool entry after H, all DROP_POOL, and
       retransmissions that show H unchanged. Unions with the tail that start before it
       while an unread entry lies between P1 and the tail (DROP_POOL) and one that starts
       inside it (STORED). Random reordering with overlaps and duplicates on four
       connections.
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
       stop and ``hdr_ready`` falls, and all is delivered after the enable.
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
       host installs it again.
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
       context field in the EVICT messages at the end, from the microword format.
     - V5
   * - ``host``
     - 1,500 headers on 640 connections, so that installs evict, with a host that
       answers misses with installs (case V4 below). The result link is always ready
       and the miss link half of the cycles.
     - V4

R9, R10 and R12 concern the layout and are covered by the flow and the sign-off.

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
       as a stimulus error.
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
       descriptor and be delivered after a CTRL write, with good tag parity. In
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

The model runs the program word by word, each word seeing every earlier write, which is
what the assembler's hazard rules guarantee. It refuses a program that reads TIME, reads
a scratch register before writing it, tests ``parity``, ``pool_fail`` or ``below`` after
an ``add``, or hands work to the out-of-order engine, since the specification leaves
those results open or the run does not need them. The program also clears
``hold_link_valid`` before every finish, because a link left valid would send the
walker down a list that does not exist once the connection is evicted.

The assembler has no mnemonic for ALU code 7 (pass b). The program writes it as
``mov d, zero, b``, and the bench changes the ALU field of every such word to 7 before
the load. Test codes 13 to 15 are not defined by the microword format, so no program
uses them.

Coverage and mutants
--------------------

The last sign-off run of the bench, coverage and mutants (``signoff run
signoff/lovell_toe.toml --only bench,coverage,mutants -j 4 --out build/bench_more/so3``)
passed all eleven runs and gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``build/bench_more/so``
     - ``build/bench_more/so3``
   * - Lines
     - 99.8% (1,132 of 1,134)
     - 100% (1,134 of 1,134)
   * - Branches
     - 99.6% (505 of 507)
     - 99.8% (506 of 507)
   * - Mutants, all modules
     - 28 of 30
     - 29 of 30 (96.7%)
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20 (95%)

The first column is an earlier run of the same command, with the counterexample cases
already in the bench but not yet the stores into a full pool, the tail unions and the
longer parity case. Three of its survivors fell to those cases:

* Bit 4 of MISSES stuck at 0 in the snapshot. No run read MISSES at a value with that
  bit set, so the parity run now sends 20 lookups into the set with the bad tag and
  compares every counter, which puts MISSES and PARITY_ERRORS at 20.
* A union of N with the tail that starts before the tail while an unread entry lies
  between P1 and the tail, taken instead of dropped. ``reorder`` now builds H, P1, P2 and
  a tail and sends two such unions.
* The open branch of the append after the tail with no free entry, which the stores
  into a full pool now reach.

One branch stays open, the ``else`` of the load-grant test in ``slot_file``. A slot waits
for its context load only while a write-back holds the memory, and that lasts one
cycle. An install's victim read or context write cannot come in the next cycle either,
because an install claims the table from its probe on and a header lookup cannot be
that close behind it.

Two mutants survive, and neither can be seen at the ports:

* The clock of the gate on context word 2 of slot 4, inverted. That register then loads
  at the falling edge in the middle of the write-stage cycle, with the enable and data
  of that cycle, instead of at the rising edge that ends it. The new value shows half a
  cycle early, and the only word that could notice is the one two behind the write when
  it reads a different view of word 2 (``drop_count`` after a write of ``snd_wnd``,
  say). The assembler refuses that read and the microword format leaves its result
  open. Context loads, forwards to a newer slot and write-backs all sample the register
  in later cycles.
* The pool check of a store ahead of H (store rule 2), stuck at "enough entries" in the
  logic of the engine's held length only. With the pool short of entries the segment is
  still dropped, and the engine's held length takes N's length, but a DROP_POOL writes
  no list field back into the context, so the wrong length is never seen. The stores
  into a full pool in ``reorder`` reach this case with lengths that differ from H's, and
  a retransmission that ends past H but short of the end that N's length would give
  shows that H kept its length.

The last figures recorded before these runs (29 of 30 and 20 of 20) came from a draw
over the RTL before the install discard and the tail appends. The draw follows the text
of each expression, so that change moved it, and 19 of 20 is the best the ports allow
on the new draw.

A second draw (``--seed 2``, run in ``build/bench_more/so_seed2``) catches 29 of 30 and
18 of 20. Its survivors are the ID written into the tag of a removed connection, which
no lookup reads back, the install barrier kept for every probe of an install, where only
the first probe can find it set, and a core that stops inside a segment when the enable
clears. The bench cannot see the last one, because the specification gives no bound on
when a CTRL write reaches the core side.

Run times
---------

The eleven runs take about 6 s of processor time together in Verilator on the RTL with
six slots, as the sign-off builds the bench, between 0.2 s (parity) and 1.3 s (table)
each. Every run spends about 1,000 ring beats, about 28 us of simulated time, on the
microprogram load, and the two back-to-back loads of ``microcode`` add about 4,100 more.

Open items
----------

The first version of the bench held the result and miss links to the AXI-style rule
that valid stays high until the beat is taken. ``backpressure`` and ``reset_core``
failed on it, with ``res_valid`` falling every other cycle while ``res_ready`` was low,
and no descriptor or message lost or repeated. The specification was then made
explicit about the one-cycle offer that a registered ready forces, and the bench
checks that rule instead.

The bench reads three points of the specification in one way, and would need changing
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
