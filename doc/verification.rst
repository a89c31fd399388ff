Lovell-TOE verification
=======================

The block is verified at its ports by one self-checking testbench, ``lovell_tb``
(``tb/lovell_tb.sv``, with its runs in ``tb/lovell_tb_tests.svh``), and a reference
model written from the interface specification (``model/lovell_model.sv``). The bench
loads the microprogram over the ring, drives traffic and host messages, and the model
predicts every descriptor, every MISS and EVICT message and every counter it reads back.
Nothing inside the design is observed. The bench imports ``lovell_pkg`` for its sizes
and codes only.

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
       INSTALL and REMOVE messages. Fields that the block ignores carry random data. In
       the back-pressure run it installs every connection that misses.
   * - Ring master
     - Sends one beat per ``ring_clk`` cycle with hop 0, matches every beat that comes
       back, and checks the op, hop, address and status of replies and that beats for
       other slices pass with the hop one lower.

``clk`` runs at the period given by ``+period_ns`` (1.111 ns from the sign-off) and
``ring_clk`` at 10 ns, started 0.37 ns late so that the edges never line up. Scan inputs
are held at 0.

Every run starts the same way. Both resets are held, ``ring_rst_n`` is released, then
``rst_n``. The ring master reads ID, loads the 256 words of ``ucode/receive.hex``
(CS_ADDR once, then CS_DATA_LO and CS_DATA_HI for each word, polling STATUS until the
command has left), checks that CS_ADDR has wrapped to 0, and writes CTRL with the
enable. Each run ends by removing every connection left in the table, so that every
context is compared once more through its EVICT message, and by a snapshot of the
counters.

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
an EVICT message. The model compares every field there, with ``hold_link`` and
``hold_link_valid`` zero, and ``last_time`` between the ``time_ctx`` stamp of the last
segment and the cycle its descriptor left.

Where the specification leaves an outcome free, the model accepts each allowed one and
nothing else:

* An install or remove is placed in the header order lazily. A header taken before the
  first beat of the message sees the old table. A header taken after the EVICT message
  has left, or 64 cycles after the last beat of a message that evicts nothing, sees the
  new table. For a header in between, the model predicts both and takes the one that the
  descriptor shows. Once a header has seen the new table, every later one does too, and
  the EVICT message must then carry the context exactly as those headers left it. Each
  op is settled at the latest when the run drains.
* Pool entries handed to the walker (after an eviction, a remove, an RST or an install
  over a held ID) are counted as perhaps free. ``POOL_FREE`` must lie between the sure
  and the possible free count. A segment whose outcome would depend on the walker fails
  the run as a stimulus error, so the runs that fill the pool start from a known count.
* ``hold_start`` and ``hold_len`` are not compared once an absorb has emptied the list,
  because the specification does not say what they hold then.
* ``PARITY_ERRORS`` may count lookups that meet a bad tag and still hit, and install
  lookups. It must be at least the number of PARITY descriptors, and the parity run
  checks it exactly where only two lookups can have met the bad tag.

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

Runs
----

There are nine runs, chosen with ``+test=NAME``. Every run prints ``FIGURE slots`` with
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
   * - ``latency``
     - 24 single headers, each sent when the block is idle, 20 hits in both ways and 4
       misses. Prints ``FIGURE header_to_context_cycles`` as the largest ``time_ctx``
       minus ``time_hdr`` over the hits and fails above 6.
     - R5
   * - ``reorder``
     - The pool filled to 128 entries by one connection, then DROP_POOL for lack of an
       entry, merges that need none, an absorb of H and P1 with P2 left as H, and the
       walker returning 125 entries after a remove. The example of the specification.
       DROP_POOL beyond P2, between P1 and P2, and for a union longer than 2^24 - 1. A
       union of N and H that reaches P1. A hole of one segment behind 46 segments of
       1,460 bytes. The receive rules (SYN, RST in and out of place, FIN in order, held
       behind a hole and bare, data after FIN, windows at and one past ``rcv_wnd``,
       duplicates, trims, an unknown state, a CLOSED context, ``drop_count`` wrap and
       sequence wrap). Random reordering with overlaps and duplicates on four
       connections.
     - R4
   * - ``table``
     - Misses, installs by the host and retransmissions. Eviction by an install, remove
       of a present and an absent connection, an install over a held ID, two installs of
       one ID back to back. An install or a remove landing from 6 cycles before to 10
       cycles after lookups of its set. A remove while slots hold the connection. An
       install over a connection under full-rate traffic, with the bound on the wait.
       Evict, reuse of the pool entries by another connection, reinstall with a stale
       link and retransmission. A stray beat, an install cut by a new first beat, an
       unknown type and a REMOVE without ``inst_first``.
     - R2, R3, R7
   * - ``order``
     - 800 headers on six connections with no gaps. Half repeat the previous
       connection, and they mix in-order, out-of-order, retransmitted and unknown
       connections.
     - R1, R6
   * - ``backpressure``
     - ``res_ready`` low for 3,000 cycles, then ``miss_ready`` low for 3,000 cycles under
       misses: ``hdr_ready`` must fall and stay low, and nothing is lost. Both links
       ready 30% of cycles with the host installing what misses. An EVICT held after
       its first beat. The core disabled through CTRL with headers waiting: descriptors
       stop and ``hdr_ready`` falls, and all is delivered after the enable.
     -
   * - ``parity``
     - CTRL parity inject, then an install: the next lookups of that set give PARITY
       and MISS messages with the parity bit, PARITY_ERRORS rises by exactly 2, and CTRL
       still reads 3. Installs treat the bad way as empty. Inject on the invalid tag of
       a remove and on an install over a held ID.
     - R11 (only the ID parity can be injected from the ports)
   * - ``reset_core``
     - ``rst_n`` alone during traffic, with ring reads during the reset and a CTRL write
       at its end. Inside a three-beat install, whose remaining beats the host still
       sends and the block must drop. Inside an EVICT message after its first beat,
       which must not be finished. A header and an install wait through the reset and
       must be taken in the first cycle that ready is high.
     - R8
   * - ``reset_ring``
     - Traffic runs throughout. ID, BAD_ADDRESS reads and writes, beats that pass with a
       hop, done beats that pass unchanged, BUSY for a CS_DATA_HI write and a SNAPSHOT
       behind a command, with nothing changed by them, and the refused bit cleared by
       writing 1. ``ring_rst_n`` alone inside a control-store write and inside a
       snapshot, with junk beats during the reset and a STATUS read in the first cycle
       after it. Ring registers read 0 afterwards, and the core never stops.
     -

R9, R10 and R12 concern the layout and are covered by the flow and the sign-off.

Run times
---------

The nine runs take about 3.5 s of processor time together in Verilator on the RTL with
six slots, between 0.2 s (latency) and 0.6 s (order) each. Every run spends about
1,000 ring beats, about 28 us of simulated time, on the microprogram load.

Open items
----------

The first version of the bench held the result and miss links to the AXI-style rule
that valid stays high until the beat is taken. ``backpressure`` and ``reset_core``
failed on it, with ``res_valid`` falling every other cycle while ``res_ready`` was low,
and no descriptor or message lost or repeated. The specification was then made
explicit about the one-cycle offer that a registered ready forces, and the bench
checks that rule instead.
