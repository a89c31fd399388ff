Protocol models
===============

Four requesters share the connection table and the context memories: header
lookups, write-backs from the slots, installs and removes. A lookup reads a
connection's state in cycle 3 and its slot writes it back many cycles later, and an
install may take the same way in between. We check this protocol with two Murphi
models at the smallest size at which requests collide, one table set with two ways.
``table_messages`` follows the miss/install link message by message and beat by beat.
``pipeline`` follows the lookup pipeline, the slots, the core order and the install
engine cycle by cycle. Both live in ``model/murphi`` and are checked with rumur.

Each model carries its checks as invariants and assertions, and a message or a beat
that a state does not expect fails an assertion. The data of a context is reduced to
``seg_count``, which every segment raises, so that a lost or repeated update shows as a
copy that is behind. The interval list is reduced to ``hold_link_valid`` and one pool
entry.

Message model
-------------

``table_messages`` holds one set with two ways, three connections and one pool entry.
The host sends INSTALL (three beats, ``inst_first`` on the head) and REMOVE (one beat),
takes MISS and EVICT beats, and picks the victim way of each install. The block frames
inbound beats by ``inst_first`` as the interface specification says, carries out each
message against the table, and sends MISS and EVICT beats with ``miss_first``. A
segment is one atomic step here, a lookup that either updates the context in the
table or sends a MISS, because the pipeline timing belongs to the other model. An
``rst_n`` can come at any point, once in a run. It empties the table, the pool and the
outbound message, and leaves the host and its half-sent message as they were.

The host keeps a copy of every context, and it keeps its own picture of the table,
which it can work out exactly from the messages it has sent, because a discarded
INSTALL changes nothing. From that picture it knows which EVICT messages may still
come. It keeps at most two MISS messages (``HOST_QUEUE``) and may drop any MISS,
because its queue is shared with the other slices, but it keeps every EVICT. It
takes miss-link beats whether or not its own install beats are waiting. It may
install a connection it holds at any time, and it answers each MISS it kept with an
INSTALL carrying its own copy. That copy can be older than the table's when an earlier
INSTALL of the connection has landed in the meantime, for example:

#. The host sends INSTALL X with ``seg_count`` 0.
#. A header of X arrives before the install is carried out, so it misses.
#. The install is carried out, and the host answers the MISS with a second INSTALL X
   that carries the same copy.
#. A header of X hits and raises ``seg_count`` to 1 in the table.
#. The second INSTALL arrives and must be discarded, or X goes back to 0.

``seg_count`` is kept modulo 2 in every copy (table, EVICT, host), next to a record of
the latest value of each connection, so that a copy that is one segment behind shows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - one ID in one way
     - no connection is valid in both ways of the set
   * - the table holds the latest context
     - every context in the table has the latest ``seg_count``, so no install ever
       replaces it with an older copy
   * - INSTALL without the latest context
     - an INSTALL that is written carries the latest ``seg_count``
   * - a held connection is nowhere else
     - a connection whose context the host holds is neither in the table nor in an EVICT
   * - no connection is lost
     - every connection is held by the host, in the table, or in an INSTALL or EVICT
       on the link
   * - the host holds the latest context
     - every EVICT carried the latest ``seg_count``
   * - EVICT that the host does not wait for
     - the host's picture of the table predicted every EVICT
   * - table links
     - every ``hold_link`` in the table points to an entry owned by that connection, and
       every owned entry is linked from its connection
   * - beat framing
     - the block takes each beat as what the host sent (head, bits [127:0] or bits
       [255:128]), and the host sees ``miss_first`` only between messages or after a
       cut EVICT
   * - every connection can return to the host
     - from every state the host can get all connections back (liveness). Because
       ``rst_n`` comes once, a state that only a reset could leave fails this check,
       which makes it the deadlock check of this model

Pipeline model
--------------

``pipeline`` models the six cycles of the plan's pipeline table for one set with two
ways, two connections, two slots and one pool entry. In every cycle the environment
chooses whether a header arrives and for which connection, whether the running
segment ends (so a segment takes any number of cycles), whether ``miss_ready`` is
high, and whether the host offers an INSTALL, either of a connection it holds or of
one in the table (a second answer to its misses). A segment that ends may also store
into the free pool entry or absorb its own one.

The model has these rules and no other stall or bypass.

* A header is registered in cycle 0, reads the tags at the end of cycle 1 and has its
  hit and way in cycle 2.
* In cycle 3 it matches every allocated slot of its ``{way, set}``. It chains onto the
  newest one, which then skips its write-back and hands over the context at its
  switch. Without a match it takes a free slot and reads the context, which is
  written into the slot at the end of cycle 5. A miss takes a slot at once and puts a
  MISS into the miss link register, and waits in cycle 3 while that register is full.
* The core runs the oldest slot only, and only when it is ready.
* A slot that ends without a chained slot writes back and stays allocated until the
  write reaches the macros. A header in cycle 3 whose newest slot is writing back, or
  ends its segment in that same cycle, waits for the write.
* The context port serves the install engine first, then write-backs, then the
  cycle-3 read. The tag port serves the install engine first, then the cycle-1 read.
* An install takes three beats and looks up its own ID. If the ID is in the table, the
  install is discarded in that cycle. Otherwise it marks its victim way if that way is
  valid. A header in cycle 3 that hits the marked way waits there, with every header
  behind it. Once no slot holds that way, the victim's context is read and its list
  goes to the walker. In the next cycle the tag and the context are written, the
  lookups in cycles 1 to 3 go back ahead of cycle 0 and look up again, and the EVICT
  follows on the miss link.
* An install does not write before every header accepted before its first beat has
  passed cycle 3, unless the header in cycle 3 is stopped on the mark.

Each copy of a context (memory way, load register, slot) records whether it is behind
the latest ``seg_count``, which is an exact form of the counter for the data check. A
segment leaves every other copy of its connection behind.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - one live context per connection
     - at most one slot holds a connection's context (loading, ready, running or writing
       back), the others wait for it
   * - segment without the latest context
     - every segment starts from the context that the previous segment of its
       connection left
   * - EVICT without the latest context, EVICT of a connection that a slot holds
     - the eviction reads the context after the last slot wrote it back
   * - descriptor out of order
     - descriptors leave in arrival order
   * - lookup result used after the tag changed
     - a hit used in cycle 3 still names the connection in that way
   * - header accepted before the install sees the new table
     - the ordering rule of the interface specification, section Sharing and ordering
   * - segment follows a stale hold_link, pool entry owned by a connection in the table
     - the walker frees a list only after its connection left
   * - one ID in one way, a held connection is nowhere else
     - as in the message model
   * - install waits too long
     - an install waits for at most five segment ends with two slots
   * - deadlock
     - a state in which nothing can change (rumur's own check)

Running the models
------------------

``make model`` generates each checker with rumur, compiles it with ``-O2 -mcx16``,
runs it on four threads and fails on any error or on a run longer than 300 s.
``make model-faults`` rebuilds each model once for every fault constant in it. Each
constant removes one rule of the design or of the host, and the target fails unless
the checker then reports an error. Traces are in ``build/murphi/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15

   * - Model
     - States
     - Rules fired
     - Time
   * - ``table_messages``
     - 3,129,624
     - 27,114,592
     - 127 s
   * - ``pipeline``
     - 5,063,901
     - 42,675,018
     - 109 s

These figures are from the models with the discard of a second INSTALL. Before it,
``table_messages`` had 2,846,092 states (70 s) and ``pipeline`` 6,452,637 states
(147 s). The message model grew with the host's MISS queue and the single ``rst_n``,
and the pipeline model shrank because a discarded install no longer drains a way.
Every fault below was caught in the same run, the slowest being the pipeline's
``FAULT_INSTALL_OVERWRITES`` (8.4 million states, 151 s), whose trace needs two
installs with a segment between them, and ``FAULT_HOST_WAITS_FOR_INSTALL`` (86 s),
because a liveness failure is only reported once the whole state space is known.

The install wait bound is tight. With ``WAIT_LIMIT`` at 4 the pipeline model fails
with an install that waits for five segment ends: four headers accepted before its
first beat miss, and with both slots busy each of them needs a slot that an earlier
segment frees.

.. list-table::
   :header-rows: 1
   :widths: 30 14 32 24

   * - Fault constant
     - Model
     - Rule removed
     - Check that fails
   * - ``FAULT_FRAME_BY_COUNT``
     - messages
     - framing by ``inst_first`` after ``rst_n``
     - beat framing
   * - ``FAULT_STALE_LINK``
     - messages
     - null link in EVICT and INSTALL
     - table links
   * - ``FAULT_NO_OWN_LOOKUP``
     - messages
     - install looks up its own ID
     - one ID in one way
   * - ``FAULT_INSTALL_OVERWRITES``
     - messages
     - an INSTALL whose ID is in the table is discarded (the fault overwrites the
       context and hands the list to the walker)
     - the table holds the latest context
   * - ``FAULT_DISCARD_FREES_LIST``
     - messages
     - a discarded INSTALL leaves the list alone
     - table links
   * - ``FAULT_HOST_IGNORES_EVICT``
     - messages
     - host rule 1 below
     - INSTALL without the latest context
   * - ``FAULT_HOST_KEEPS_AFTER_RESET``
     - messages
     - host rule 3 below
     - no connection is lost
   * - ``FAULT_HOST_TAKES_BACK_OFFERED``
     - messages
     - host rule 3 below, for an INSTALL head still offered
     - INSTALL of a connection that the host has taken back
   * - ``FAULT_HOST_WAITS_FOR_INSTALL``
     - messages
     - host rule 4 below
     - every connection can return to the host
   * - ``FAULT_HOST_DROPS_EVICT``
     - messages
     - host keeps every EVICT
     - no connection is lost
   * - ``FAULT_ORDER``
     - pipeline
     - strict slot order
     - descriptor out of order
   * - ``FAULT_MATCH_LOADED``
     - pipeline
     - matching slots that still load
     - one live context per connection
   * - ``FAULT_LOOKUP_BEFORE_WB``
     - pipeline
     - write-backs ahead of lookup reads
     - one live context per connection
   * - ``FAULT_NO_REPLAY``
     - pipeline
     - replay at the table write
     - lookup result used after the tag changed
   * - ``FAULT_NO_MARK``
     - pipeline
     - victim mark
     - EVICT of a connection that a slot holds
   * - ``FAULT_EARLY_WALKER``
     - pipeline
     - list to the walker after the drain
     - segment follows a stale hold_link
   * - ``FAULT_NO_OLDER_WAIT``
     - pipeline
     - wait for older headers
     - header accepted before the install sees the new table
   * - ``FAULT_INSTALL_OVERWRITES``
     - pipeline
     - discard of an INSTALL whose ID is in the table (the fault drains the way and
       writes the host's copy, as before)
     - EVICT or segment without the latest context
   * - ``FAULT_CHAIN_ON_SWITCH``
     - pipeline
     - no chaining onto a slot at its switch
     - deadlock

The shortest trace of ``FAULT_INSTALL_OVERWRITES`` in the message model is the example
of the message model section: INSTALL X, a header of X misses, the install is carried
out, the host answers the MISS with INSTALL X, a header of X hits, and the second
INSTALL writes ``seg_count`` 0 over 1. In the pipeline model the fault also needs the
host's copy to fall behind, which the model tracks only in that build.

Rules for the specification
---------------------------

Writing the models forced the following decisions. Each one is a rule that the
specification must state, and the fault named with it shows what breaks without it.

#. An INSTALL carries the latest context that the host holds. The host may answer
   every MISS with an INSTALL, but it never sends INSTALL or REMOVE for a connection
   whose EVICT may still come, that is after a REMOVE of it or an INSTALL whose victim
   way holds it, until that EVICT has arrived (``FAULT_HOST_IGNORES_EVICT``). The host
   can tell when an EVICT may come, because the table changes only by its own
   messages and ``rst_n``.
#. An INSTALL whose ID is in the table is discarded. The table keeps its context,
   which is never older than the host's copy (``FAULT_INSTALL_OVERWRITES``), and the
   connection's interval list is left alone (``FAULT_DISCARD_FREES_LIST``). In the
   pipeline the install ends at its own lookup, so it sets no mark, drains nothing and
   waits for no older header.
#. After an ``rst_n`` the host takes back every connection whose INSTALL head was
   taken before the reset, with its own copy, and the updates that the slice made to
   them are lost (``FAULT_HOST_KEEPS_AFTER_RESET``). An INSTALL head still offered
   during the reset is carried out after the sweep, so its connection stays installed
   even when an earlier INSTALL of it was taken before the reset. With second answers
   to a MISS this is the common case, and a host that takes that connection back holds
   it while it is in the table (``FAULT_HOST_TAKES_BACK_OFFERED``). The host drops a
   partly received EVICT when the next beat has ``miss_first``.
#. The host takes miss-link beats without waiting for its own install beats to be
   taken, because an install that evicts needs the miss link
   (``FAULT_HOST_WAITS_FOR_INSTALL``). It may drop a MISS, since the next header of
   that connection misses again, but it must keep every EVICT
   (``FAULT_HOST_DROPS_EVICT``).
#. The core runs the slots strictly in allocation order. A miss slot is ready at once,
   so a ready-first choice would already let a miss pass an older hit that is still
   loading (``FAULT_ORDER``).
#. A header in cycle 3 matches slots from their allocation on, loading ones included
   (``FAULT_MATCH_LOADED``).
#. Write-backs go ahead of lookup reads at the context port, so a lookup never reads a
   context whose write-back is due (``FAULT_LOOKUP_BEFORE_WB``).
#. A header in cycle 3 that meets the switch of its connection's newest slot in the
   same cycle must not chain onto that slot as if it were still running. It takes the
   final context directly or waits for the write-back (``FAULT_CHAIN_ON_SWITCH``).
#. An install marks its victim way from its own lookup to its table write, and a
   header in cycle 3 that hits that way waits there with the headers behind it
   (``FAULT_NO_MARK``).
#. No lookup that read the tags before an install's write uses its result after the
   write (``FAULT_NO_REPLAY``).
#. The evicted list goes to the walker when the victim's context is read, after the
   last slot of the victim has written back (``FAULT_EARLY_WALKER``).
#. An install changes the table only after every header accepted before its first
   beat has passed cycle 3, except headers stopped on its mark and the headers behind
   them, which look up again (``FAULT_NO_OLDER_WAIT``).
#. The EVICT message leaves after the table write, so a header accepted after it sees
   the new table.
#. With two slots an install waits for at most five segment ends. In cycles this is
   unbounded while ``miss_ready`` is low, because the older headers of rule 12 can be
   missing and waiting for the miss queue. The bound of 64 cycles after an install that
   evicts nothing therefore holds only while ``miss_ready`` stays high.

Test cases from the counterexamples
-----------------------------------

Each counterexample is written here as a bench case. A, B and C are connections of
one set, and "installed" means that the host installed them earlier in the run.

**rst_n inside an install** (R8, ``FAULT_FRAME_BY_COUNT``, run ``reset_core``). The host
sends the head of INSTALL B and the bits [127:0] beat, then ``rst_n`` is pulsed while
the bits [255:128] beat is offered and held. Without framing by ``inst_first`` that beat
is taken as the head of a new message. The bench checks that the beat is dropped, that a
header of B then misses, and that the next INSTALL of B works.

**Stale pool link** (R3, ``FAULT_STALE_LINK``, run ``table``). A is installed and an
out-of-order segment stores an interval into a pool entry. REMOVE A sends an EVICT, the
walker frees the entry, and an out-of-order segment of B takes it. The host reinstalls A
with ``hold_link_valid`` 1 and that index. The EVICT must carry a zero link, and the
next in-order segment of A must deliver without absorbing B's interval.

**Two installs of one ID** (R7, ``FAULT_NO_OWN_LOOKUP``, run ``table``). INSTALL A with
victim way 0, then INSTALL A with victim way 1. The second is discarded, nothing is
evicted and INSTALLS counts one. Headers of A hit with index ``{0, set}`` and whatever
sat in way 1 still hits.

**Second answer to a miss** (``FAULT_INSTALL_OVERWRITES``, both models, run ``table``).
The host sends INSTALL A, and a header of A arrives before the install is carried out
and misses. The host answers that MISS with a second INSTALL A carrying the same
context, and a header of A hits before it arrives. The second install must be discarded:
the next header of A sees ``seg_count`` raised by the hit, INSTALLS counts one and no
EVICT leaves. The pipeline version holds a segment of A in a slot while the second
install arrives.

**Second install with a stored interval** (``FAULT_DISCARD_FREES_LIST``, run ``table``).
A is installed and out-of-order segments leave a pool entry in its list. The host sends
INSTALL A again. ``POOL_FREE`` must not change, and the in-order segment that fills the
holes must absorb every interval.

**Install crossing an EVICT** (host rule 1, ``FAULT_HOST_IGNORES_EVICT``, every run).
The host sends REMOVE A and, before A's EVICT arrives, INSTALL A over it. A ends up in
the table while the host thinks it holds A. The bench's host must never do this, and
checks that it doesn't.

**rst_n with installed connections** (host rule 3, ``FAULT_HOST_KEEPS_AFTER_RESET``, run
``reset_core``). A is installed, ``rst_n`` is pulsed, and a header of A then misses. The
host reinstalls A from its copy and the next header of A hits.

**rst_n under a second install** (host rule 3, ``FAULT_HOST_TAKES_BACK_OFFERED``, run
``reset_core``). A is installed and a header of A has missed. The host offers the head
of a second INSTALL A and holds it through ``rst_n``. After the sweep the install is
carried out, and the next header of A must hit with the host's copy. The bench's host
counts A as installed.

**Host takes the miss link while it installs** (host rule 4,
``FAULT_HOST_WAITS_FOR_INSTALL``, run ``table``). B is installed in way 0. The host
holds ``miss_ready`` low until a MISS of C waits on the link, then offers INSTALL A with
victim way 0, and raises ``miss_ready`` while its install beats still wait. B's EVICT
must follow the MISS, and the install must finish.

**Miss passes a loading hit** (R1, ``FAULT_ORDER``, run ``order``). B is installed.
Headers B1 and C1 arrive back to back. B1 loads its context and C1 misses with its slot
ready at once. Descriptors must leave as B1, C1. The same run covers A1, A2, B1 with A2
chained onto A1, where the descriptors must leave as A1, A2, B1.

**Header one cycle behind** (R6, ``FAULT_MATCH_LOADED``, run ``order``). A is installed.
A1 and A2 arrive in consecutive cycles. A2 must see A1's update (``seg_count`` two above
the installed value after A2).

**Header behind a write-back** (``FAULT_LOOKUP_BEFORE_WB``, ``FAULT_CHAIN_ON_SWITCH``,
run ``order``). A is installed. A2 follows A1 with a gap that the bench sweeps from 0 to
60 cycles, so that A2 reaches cycle 3 before, at and after the cycle in which A1 ends.
Every A2 must see A1's update, and the run must not hang.

**Lookups racing an install** (R7, ``FAULT_NO_REPLAY``, run ``table``). B is installed
in way 0 and headers of B stream at full rate. INSTALL A with victim way 0 arrives.
Every B descriptor is either a hit with B's context or a MISS, never a hit on A's
context.

**Victim under traffic** (R2, ``FAULT_NO_MARK``, run ``table``). The same run: the
install must finish, B's EVICT must carry B's ``seg_count`` as B's last hit left it, and
later B headers miss.

**Victim with a stored interval** (``FAULT_EARLY_WALKER``, run ``table``). B has stored
an interval and B1, B2 are in slots when INSTALL A names B's way. B1 fills the hole and
absorbs the interval. Its descriptor must show DELIVER with ``rcv_nxt`` past the
interval, and ``POOL_FREE`` must come back to 128.

**Older header held on the miss queue** (``FAULT_NO_OLDER_WAIT``, run ``table``).
``miss_ready`` is held low until the miss queue is full and header C waits behind it.
INSTALL C then arrives, and ``miss_ready`` is released. C's descriptor must be MISS.

**Install wait** (``WAIT_LIMIT`` at 4, run ``table``). Both slots are busy, four headers
of a connection that is not installed arrive, and INSTALL of that connection follows.
The install must complete, and the bench prints the number of descriptors that left
between its last beat and its table change as a figure.

What the models leave out
-------------------------

Both models cut the design down to what collides in one set. They leave out the
following, which the bench covers.

* More than one set, the hash, tag parity and PARITY descriptors.
* ``NUM_SLOTS`` from 3 to 6. The pipeline model has two slots and two connections,
  because three connections or three slots take it past five minutes. A single run
  with three connections explored 50 million states in 25 minutes without an error
  and did not finish.
* REMOVE and ``rst_n`` in the pipeline model. The message model covers both at the
  message level.
* A second ``rst_n`` in a run of the message model. The one reset can come in any
  state, but a reset that could always come would hide a deadlock from the liveness
  check.
* A host MISS queue deeper than two (``HOST_QUEUE``). One kept MISS is enough for the
  second install of the example above.
* A second INSTALL in the pipeline model that meets an earlier one of its connection
  on the link. The model has one install unit and no MISS queue, so its second
  installs always find the connection in the table. The message model covers the
  rest.
* Beats in the pipeline model, where an EVICT takes one miss-link cycle, and the
  timing of ``hdr_ready``, ``inst_ready`` and ``res_ready``. A segment of any length
  stands for result back-pressure.
* The core's 48 cycles, the latency figures and every cycle bound, including the
  64 cycles of rule 14.
* The interval arithmetic. The pool is one entry and the walker frees it at once,
  which is the earliest and so the hardest case for the ownership checks.
* The ring, the control store and ``ring_rst_n``.

The pipeline model follows the plan's pipeline. The connection pipeline description
implements the same rules in other ways: slots are reserved in cycle 1, an install
probes through the lookup pipeline and no header is issued behind the probe until its
writes are done (instead of a replay), a cycle-3 hit that meets a slot at its switch
takes the final context directly, the write-back buffer has the context port first,
and older headers are held back by barrier flags. Those mechanisms are not modeled
cycle for cycle. The bench cases above exercise them.
