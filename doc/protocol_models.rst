Protocol models
===============

Four requesters share the connection table and the context memories: header
lookups, write-backs from the slots, installs and removes. A lookup reads a
connection's state in cycle 3 and its slot writes it back many cycles later, and an
install may take the same way in between. We check this protocol with two Murphi
models at the smallest size at which requests collide, one table set with two ways. ``table_messages`` follows the miss/install link message by
message and beat by beat. ``pipeline`` follows the lookup pipeline, the slots, the core
order and the install engine cycle by cycle. Both live in ``model/murphi`` and are
checked with rumur.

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
``rst_n`` can come at any point. It empties the table, the pool and the outbound
message, and leaves the host and its half-sent message as they were.

``seg_count`` is kept modulo 2 in every copy (table, EVICT, host), next to a record of
the latest value of each connection. The host is allowed to install over a
connection it knows to be in the table, with a new context of its own choice.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - one ID in one way
     - no connection is valid in both ways of the set
   * - a held connection is nowhere else
     - a connection whose context the host holds is neither in the table nor in an EVICT
   * - the host holds the latest context
     - every EVICT carried the latest ``seg_count``
   * - segment without the latest context
     - a segment found the latest ``seg_count`` in the table
   * - table links
     - every ``hold_link`` in the table points to an entry owned by that connection, and
       every owned entry is linked from its connection
   * - beat framing
     - the block takes each beat as what the host sent (head, bits [127:0] or bits
       [255:128]), and the host sees ``miss_first`` only between messages or after a
       cut EVICT
   * - every connection can return to the host
     - from every state the host can get all connections back (liveness)

Pipeline model
--------------

``pipeline`` models the six cycles of the plan's pipeline table for one set with two
ways, two connections, two slots and one pool entry. In every cycle the environment
chooses whether a header arrives and for which connection, whether the running
segment ends (so a segment takes any number of cycles), whether ``miss_ready`` is
high, and whether the host offers an INSTALL, either of a connection it holds or over
one in the table. A segment that ends may also store into the free pool entry or
absorb its own one.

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
* An install takes three beats, looks up its own ID, and marks the way it will change
  (its own way, or a valid victim way). A header in cycle 3 that hits the marked way
  waits there, with every header behind it. Once no slot holds that way, the victim's
  context is read and its list goes to the walker. In the next cycle the tag and the
  context are written, the lookups in cycles 1 to 3 go back ahead of cycle 0 and look
  up again, and the EVICT follows on the miss link.
* An install does not write before every header accepted before its first beat has
  passed cycle 3, unless the header in cycle 3 is stopped on the mark.

Each copy of a context (memory way, load register, slot) records whether it is behind
the latest ``seg_count``, which is an exact form of the counter for the data check. A
segment leaves every other copy of its connection behind, and so does an install over
a connection.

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
     - 2,846,092
     - 26,452,342
     - 78 s
   * - ``pipeline``
     - 6,452,637
     - 53,049,808
     - 152 s

The install wait bound is tight. With ``WAIT_LIMIT`` at 4 the pipeline model fails
with an install that waits for five segment ends: four headers accepted before its
first beat miss, and with both slots busy each of them needs a slot that an earlier
segment frees.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Fault constant
     - Rule removed
     - Check that fails
   * - ``FAULT_FRAME_BY_COUNT``
     - framing by ``inst_first`` after ``rst_n``
     - beat framing
   * - ``FAULT_STALE_LINK``
     - null link in EVICT and INSTALL
     - table links
   * - ``FAULT_NO_OWN_LOOKUP``
     - install looks up its own ID
     - one ID in one way
   * - ``FAULT_OVERWRITE_KEEPS_LIST``
     - an install over a connection frees its list
     - table links (leak)
   * - ``FAULT_HOST_IGNORES_EVICT``
     - host rule 1 below
     - a held connection is nowhere else
   * - ``FAULT_HOST_KEEPS_AFTER_RESET``
     - host rule 3 below
     - every connection can return to the host
   * - ``FAULT_ORDER``
     - strict slot order
     - descriptor out of order
   * - ``FAULT_MATCH_LOADED``
     - matching slots that still load
     - one live context per connection
   * - ``FAULT_LOOKUP_BEFORE_WB``
     - write-backs ahead of lookup reads
     - one live context per connection
   * - ``FAULT_NO_REPLAY``
     - replay at the table write
     - lookup result used after the tag changed
   * - ``FAULT_NO_MARK``
     - victim mark
     - EVICT of a connection that a slot holds
   * - ``FAULT_EARLY_WALKER``
     - list to the walker after the drain
     - segment follows a stale hold_link
   * - ``FAULT_NO_OLDER_WAIT``
     - wait for older headers
     - header accepted before the install sees the new table
   * - ``FAULT_OVERWRITE_NO_DRAIN``
     - drain before an install over a connection
     - segment without the latest context
   * - ``FAULT_CHAIN_ON_SWITCH``
     - no chaining onto a slot at its switch
     - deadlock

Rules for the specification
---------------------------

Writing the models forced the following decisions. Each one is a rule that the
specification must state, and the fault named with it shows what breaks without it.

#. The host sends INSTALL only for a connection whose latest context it holds, or
   over a connection it knows to be in the table. It never sends INSTALL or REMOVE for
   a connection whose EVICT may still come, that is after a REMOVE of it or an INSTALL
   whose victim way holds it, until that EVICT has arrived
   (``FAULT_HOST_IGNORES_EVICT``).
#. An INSTALL over a connection in the table hands that connection's old interval list
   to the walker (``FAULT_OVERWRITE_KEEPS_LIST``). The slice's updates to the
   connection since its install are replaced, as the interface specification says.
#. After an ``rst_n`` the host takes back every connection whose INSTALL head was
   taken before the reset, with its own copy, and the updates that the slice made to
   them are lost. An INSTALL head still offered during the reset is carried out after
   the sweep. The host drops a partly received EVICT when the next beat has
   ``miss_first`` (``FAULT_HOST_KEEPS_AFTER_RESET``).
#. The host takes miss-link beats without waiting for its own install beats to be
   taken, because an install that evicts needs the miss link. The message model
   assumes this.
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
#. An install marks the way it changes from its own lookup to its table write, and a
   header in cycle 3 that hits that way waits there with the headers behind it
   (``FAULT_NO_MARK``). An install over its own connection drains that way in the same
   way (``FAULT_OVERWRITE_NO_DRAIN``).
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

**rst_n inside an install** (R8, ``FAULT_FRAME_BY_COUNT``). The host sends the head of
INSTALL B and the bits [127:0] beat, then ``rst_n`` is pulsed while the bits
[255:128] beat is offered and held. Without framing by ``inst_first`` that beat is
taken as the head of a new message. The bench checks that the beat is dropped, that a
header of B then misses, and that the next INSTALL of B works.

**Stale pool link** (R3, ``FAULT_STALE_LINK``). A is installed and an out-of-order
segment stores an interval into a pool entry. REMOVE A sends an EVICT, the walker frees
the entry, and an out-of-order segment of B takes it. The host reinstalls A with
``hold_link_valid`` 1 and that index. The EVICT must carry a zero link, and the next
in-order segment of A must deliver without absorbing B's interval.

**Two installs of one ID** (R7, ``FAULT_NO_OWN_LOOKUP``). INSTALL A with victim way 0,
then INSTALL A with victim way 1. The second overwrites way 0 and nothing is evicted.
Headers of A hit with index ``{0, set}`` and whatever sat in way 1 still hits.

**Overwrite with a stored interval** (``FAULT_OVERWRITE_KEEPS_LIST``). A is installed
and stores an interval, then the host sends INSTALL A again. ``POOL_FREE`` must return
to 128 once the walker is done.

**Install crossing an EVICT** (host rule 1, ``FAULT_HOST_IGNORES_EVICT``). The host
sends REMOVE A and, before A's EVICT arrives, INSTALL A over it. A ends up in the table
while the host thinks it holds A. The bench's host must never do this, and checks
that it doesn't.

**rst_n with installed connections** (host rule 3,
``FAULT_HOST_KEEPS_AFTER_RESET``). A is installed, ``rst_n`` is pulsed, and a header
of A then misses. The host reinstalls A from its copy and the next header of A hits.

**Miss passes a loading hit** (R1, ``FAULT_ORDER``). B is installed. Headers B1 and C1
arrive back to back. B1 loads its context and C1 misses with its slot ready at once.
Descriptors must leave as B1, C1. The same run covers A1, A2, B1 with A2 chained onto
A1, where the descriptors must leave as A1, A2, B1.

**Header one cycle behind** (R6, ``FAULT_MATCH_LOADED``). A is installed. A1 and A2
arrive in consecutive cycles. A2 must see A1's update (``seg_count`` two above the
installed value after A2).

**Header behind a write-back** (``FAULT_LOOKUP_BEFORE_WB``, ``FAULT_CHAIN_ON_SWITCH``).
A is installed. A2 follows A1 with a gap that the bench sweeps from 0 to 60 cycles, so
that A2 reaches cycle 3 before, at and after the cycle in which A1 ends. Every A2 must
see A1's update, and the run must not hang.

**Lookups racing an install** (R7, ``FAULT_NO_REPLAY``). B is installed in way 0 and
headers of B stream at full rate. INSTALL A with victim way 0 arrives. Every B
descriptor is either a hit with B's context or a MISS, never a hit on A's context.

**Victim under traffic** (R2, ``FAULT_NO_MARK``). The same run: the install must
finish, B's EVICT must carry B's ``seg_count`` as B's last hit left it, and later B
headers miss.

**Victim with a stored interval** (``FAULT_EARLY_WALKER``). B has stored an interval and
B1, B2 are in slots when INSTALL A names B's way. B1 fills the hole and absorbs the
interval. Its descriptor must show DELIVER with ``rcv_nxt`` past the interval, and
``POOL_FREE`` must come back to 128.

**Overwrite under traffic** (``FAULT_OVERWRITE_NO_DRAIN``). A is installed and A1 is
in a slot when INSTALL A arrives with a new context. Headers of A after the install
must start from the installed context, not from A1's write-back.

**Older header held on the miss queue** (``FAULT_NO_OLDER_WAIT``). ``miss_ready`` is
held low until the miss queue is full and header C waits behind it. INSTALL C then
arrives, and ``miss_ready`` is released. C's descriptor must be MISS.

**Install wait** (``WAIT_LIMIT`` at 4). Both slots are busy, four headers of a
connection that is not installed arrive, and INSTALL of that connection follows. The
install must complete, and the bench prints the number of descriptors that left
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
