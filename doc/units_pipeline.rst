Connection pipeline
===================

The connection pipeline takes a header from the pins to a working slot that the core
can run. Five units make it up: ``hdr_ingress`` holds the pin register, hashes the ID
and issues lookups, ``conn_table`` owns the four tag macros and the compare,
``slot_file`` holds the slots and keeps their order, ``ctx_store`` owns the eight
context macros and their arbiter, and ``miss_link`` runs both directions of the
miss/install link and the install engine. Port formats are in the interface
specification.

Normal operation
----------------

A header that meets no contention goes through the following steps. Each row ends
with the register that holds its result.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Step
     - Unit
   * - 0
     - ``hdr_valid`` and ``hdr_ready`` high, the header and TIME[15:0] are registered
       at the pins
     - ``hdr_ingress``
   * - 1
     - a free slot is reserved and takes the header, the 12 ID bytes are XORed to the
       set, and the set goes to all four tag macros
     - ``hdr_ingress``, ``slot_file``
   * - 2
     - tag words out, 96-bit compare and parity check in both ways, hit-way select,
       registered
     - ``conn_table``
   * - 3
     - the slot is allocated with its ``{way, set}`` and matched against the older
       slots. On a hit the context macros of the hit way get the set, and on a miss
       the ID goes into the miss queue
     - ``slot_file``, ``ctx_store``, ``miss_link``
   * - 4
     - context words out, way mux, load register
     - ``ctx_store``
   * - 5
     - the load register is written into the slot and ``time_ctx`` is stamped
     - ``slot_file``
   * - 6
     - the slot is ready, and is the current slot if it is the oldest
     - ``slot_file``

For a hit, ``time_ctx`` minus ``time_hdr`` is therefore 6. A miss has no context to
load, so its slot is ready in cycle 4 and the difference is 4. A header that chains
onto an older slot of its connection gets its context when the older slot finishes,
which may be sooner or later than cycle 6.

The cycle-2 register sits right behind the tag macros. Only the compare, the parity
trees and the hit select lie between the macro outputs and it, and the register keeps
``hit``, the hit way, ``parity`` (a way of the set failed parity) and, for each way,
whether it holds a valid tag with good parity.

The context read in cycle 3 is issued for every hit before the slot match is known,
so the long wires from the tags to the slot file and back do not sit in front of the
macro pins. If the slot then chains onto an older slot, or the header is stopped, the
data that comes back is ignored.

A header counts as uncontended when nothing else asks for the context macros in its
cycle 3. A write-back due in that cycle (the core finished a hit slot in cycle 2), an
install's context access or an older slot still waiting for its load each delay the
read by a cycle.

Slots
-----

``NUM_SLOTS`` slots (3 to 6) each hold the following.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Bits
     - Use
   * - header
     - 216
     - header bits [215:0], written in cycle 1
   * - ``time_hdr``
     - 16
     - TIME[15:0] in the cycle the header was accepted
   * - set
     - 8
     - hash of the ID, written in cycle 1
   * - way, hit, parity
     - 3
     - lookup result, written in cycle 3 (way is 0 on a miss)
   * - tail
     - 1
     - no newer slot of the same connection has chained onto this one
   * - predecessor
     - 3
     - the slot this one takes its context from
   * - ``time_ctx``
     - 16
     - TIME[15:0] in the first cycle the slot holds its context (or is ready, on a miss)
   * - context
     - 8 x 32
     - the connection's context
   * - scratch
     - 8 x 32
     - the core's scratch registers, never cleared

A slot moves through these states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - FREE
     - can be reserved
   * - RESERVED
     - holds a header whose lookup has not yet reached cycle 3
   * - LOAD_WAIT
     - a hit whose context read lost arbitration, asking again every cycle
   * - LOADING
     - context read granted, data two cycles away
   * - CHAINED
     - a hit on a connection that an older slot holds, waiting for that slot to finish
   * - READY
     - holds its context, or is a miss

An order queue keeps the slots in arrival order. Its front is the current slot, which
the core sees on ``cur_*`` once it is READY. Behind the front come the allocated slots,
then the reserved ones. Because lookups are issued and allocated in arrival order,
two counts (allocated and issued) say where each slot stands in the queue.

``hdr_ready`` is a register and the pins are not looked at, so it assumes that the
header in the pin register and one more at the current edge both take a slot. It is
high in the next cycle only if more slots are free than those two claims. For example,
with two free slots and headers waiting at the pins, two headers are taken in
consecutive cycles and ``hdr_ready`` then falls.

The core sees the current slot on ``cur_*``, with ``cur_hdr`` bits [255:216] zero. Its
context and scratch writes go to the current slot only, and ``slot_done`` ends it.
``cur_valid`` can be high again in the next cycle, when the next slot in order is
READY.

Forwarding and write-back
-------------------------

A hit in cycle 3 is compared with the ``{way, set}`` of every allocated slot that still
has its tail flag. At most one slot matches, because the tail passes to the newest
slot of a connection. On a match the new slot becomes CHAINED with the matching slot
as its predecessor and no memory read, and the older slot loses its tail flag.

When the core pulses ``slot_done``, the current slot leaves the queue and is freed
in the same edge. Its final context is its context register with the words that the
core writes in that same cycle merged in. Then one of three things happens:

* a CHAINED slot names it as predecessor: that slot takes the final context and is
  READY, and there is no write-back
* the hit in cycle 3 in this same cycle matches it: the new slot takes the final
  context directly and is READY
* otherwise, if it was a hit, the final context goes into the write-back buffer in
  ``ctx_store`` and is written to the macros in the next cycle

The write-back always has the context port in the cycle after ``slot_done``, so every
read that is granted later sees it. That is why the slot can be freed at once: a
header of the same connection that reaches cycle 3 one cycle later finds no slot, asks
for a read, and gets the port only after the write.

Example: A1, A2 (same connection) and B1 are accepted in three consecutive cycles.
A1 loads, A2 chains onto A1, and B1 loads. The core runs A1, and at its
``slot_done`` A2 takes A1's final context and A1 is freed without a write-back. The
core then runs A2, which is next in the order queue even if B1 was ready first. A2
has no successor, so its context is written back, and then the core runs B1.

Context port
------------

One single-port context access happens per cycle, chosen in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rank
     - Requester
     - Access
   * - 1
     - write-back buffer
     - write, in the cycle after ``slot_done``
   * - 2
     - install engine
     - write of the new context
   * - 3
     - install engine
     - read of the old context
   * - 4
     - slots in LOAD_WAIT
     - read, lowest slot number first
   * - 5
     - hit in cycle 3
     - read for the new slot

Only the four macros of the addressed way are enabled. Read data comes out of the
macros in the next cycle, passes the way mux and lands in the load register, and it is
written into the slot one cycle after that. The macros do not hold their outputs, so
the load register is only loaded by a returning read.

Lookup issue and the tag port
-----------------------------

The tag macros take one access per cycle: the reset sweep, an install's tag write, an
install's probe, or a header lookup. During the sweep nothing else runs. A header
lookup is issued in cycle 1 only when:

* no probe wants the cycle, and no install or remove is between its probe and the
  end of its writes
* no header is stopped on a victim (see below)
* the miss queue has more free entries than the lookups now in cycles 2 and 3, so
  that every lookup in flight can miss

The oldest header that has not looked up goes first. If that is the header just
registered at the pins, its ID and set come straight from the pin register, which is
what keeps cycle 1 within the table above. Otherwise they come from its slot.

Installs and removes
--------------------

An install or remove is carried out by the install engine in ``miss_link`` with the
message in its buffer. The engine moves through these states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Work
   * - RECEIVE
     - collects beats, ``inst_ready`` high
   * - READY
     - waits for its turn to probe
   * - PROBE
     - the probe is in cycles 2 and 3 of the lookup pipeline
   * - WAIT
     - a slot holds the way to be changed, which is marked as the victim
   * - TAG
     - writes the new tag (install) or an invalid tag (remove)
   * - READ
     - reads the context of the connection that leaves
   * - WRITE
     - writes the new context (install only)
   * - CAPTURE
     - copies the old context from the load register into the buffer
   * - SEND
     - sends the EVICT message and hands the interval list of the connection that
       leaves to the walker

The probe looks up the message's own ID through cycles 1 to 3 like a header, with
the set hashed from the ID (the set field of the message is not used). In cycle 3 the
engine decides what the message does:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Probe result
     - Outcome
   * - install, ID found
     - discarded. Nothing is written, evicted or counted, and the engine goes back to
       RECEIVE
   * - install, ID not found
     - the victim way is the target, with an eviction if it holds a valid tag with good
       parity
   * - remove, ID found
     - the way that holds it is the target, with an eviction
   * - remove, ID not found
     - nothing is done, and the engine goes back to RECEIVE

A discarded install costs only its probe, and the table keeps its own context, which is
at least as new as the host's copy. For the other outcomes, if an allocated slot holds
``{target way, set}``, the engine marks it as the victim and waits. Otherwise it goes
on.

The context of the connection that leaves is read only when there is an eviction. The
read and the new context write use the same buffer. The old context waits in the load
register while the new context is written, and is then copied into the buffer, which
then holds the EVICT message. Header lookups stay stopped from the probe to the copy,
and installs outrank the slots' loads at the context port, so the load register is not
overwritten in between. ``hold_link``, ``hold_link_valid`` and ``pool_tail`` are never
stored, so the installed context and the EVICT message both carry them as zero. If the
old context has ``hold_link_valid`` set, ``walk_valid`` offers its ``hold_link`` and
``pool_tail`` to the walker. ``inst_ready`` rises when the EVICT message has left and
the walker has taken the list.

For example, B holds H and two pool entries, which with the spare makes
``POOL_FREE`` read 125, when INSTALL A names B's way as the victim. Once no slot holds
B, the engine writes A's tag, reads B's context, writes A's context and sends the EVICT
message with B's context. The walker frees B's two entries and the spare, and
``POOL_FREE`` is back at 128 a few cycles later. A second INSTALL A that arrives after
that finds A in the table and is discarded.

A header that hits the marked victim in cycle 3 is stopped. It is not allocated, the
header lookups behind it in cycles 1 and 2 are flushed, and no header is issued until
the mark is cleared. The holding slots run on, the last one writes back, and when no
slot holds the victim any more the engine probes again. This time it goes on, and the
mark is cleared when the table change is complete. The stopped header
then looks up again from its slot, and misses if its connection has gone. A wait lasts
at most one segment time for each slot that holds the victim.

An install's probe must not overtake a header that was accepted before the install's
first beat, even one that is stopped and waiting. Each slot reserved when a first beat
arrives gets a barrier flag, which it drops when it is allocated, and the first probe
of the message waits until no flag is set. A probe after a wait does not look at the
flags, because the stopped header is behind it.

Because the probe passes through the same issue point as the headers, and no header is
issued from the probe until the writes are done, no lookup of the set is ever left in
cycles 1 to 3 behind a table change. The lookups ahead of the probe finish with the old
state, and the slots they allocate are seen by the probe's own cycle-3 check. The
table change is therefore atomic for every header, and a header accepted after the
EVICT message, or 64 cycles after an install that evicts nothing and waits for no
slot, sees the new state.

Tags and parity
---------------

A tag word is split over the lo and hi macros of its way.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [95:0]
     - connection ID
   * - [96]
     - valid
   * - [108:97]
     - parity of ID byte 0 to 11, each making its byte and itself even
   * - [109]
     - parity of the valid bit
   * - [127:110]
     - zero

The sweep writes all-zero words, which are invalid and have good parity. A way with
any bad parity bit never hits and counts as empty, so an install may overwrite it
without an eviction, and a lookup of its set reports ``parity``. ``event_parity``
pulses once for each header whose lookup met a way of its set with bad parity, hits
included. Probes are not counted.

A ``parity_inject`` pulse flips the byte-0 parity bit of the next install or remove
tag write. The sweep neither takes nor clears it, and ``rst_n`` clears a pending one.

Miss/install link
-----------------

The inbound pin register loads only while ``inst_ready`` is high. ``inst_ready`` is
still high in the cycle after the last beat of a message is taken, so one more beat may
come in. That beat stays in the pin register until the engine is back in RECEIVE. Framing
follows the interface specification, and after a reset the engine drops beats until
one has ``inst_first``.

The miss queue holds four MISS messages. Outbound, an EVICT has priority over the miss
queue when a new message starts, and beats of one message go out in order. An EVICT
starts only once the result link has passed every descriptor that it held when the
victim's context was read out: ``result_out`` gives its occupancy (output register,
queue and a descriptor entering the queue) and each transfer, and the link counts them
down from the read-out. ``miss_valid`` stays high with the same beat until an edge
with ``miss_ready`` high takes it. Apart from that valid flop, ``miss_ready`` only
reaches a register, so the sender learns of the transfer one cycle later and
``miss_valid`` is low in that cycle. The beats of an EVICT are therefore at least two
cycles apart. The result link offers its descriptors the same way.

Reset
-----

An ``rst_n`` reset clears the slots, the order queue, the pipeline valid bits, the miss
queue, the install engine, a pending parity inject and the outbound message. The table then
writes zero tags into sets 0 to 255, one per cycle, and reports ready after the last.
``hdr_ready`` and ``inst_ready`` are low until one cycle after that. Context macros and
slot data registers are not cleared.

Signals between the units
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Signal
     - From
     - To
     - Use
   * - ``hdr_take``, ``hdr_fields``, ``hdr_time``, ``hdr_set``
     - ``hdr_ingress``
     - ``slot_file``
     - reserve a slot for the header in the pin register
   * - ``slots_free``
     - ``slot_file``
     - ``hdr_ingress``
     - free slot count for ``hdr_ready``
   * - ``issue_pending``, ``issue_from_pin``, ``issue_slot``, ``replay_id``,
       ``replay_set``
     - ``slot_file``
     - ``hdr_ingress``
     - the oldest header still to look up
   * - ``issue_header``
     - ``hdr_ingress``
     - ``slot_file``
     - that header's lookup is issued
   * - ``lookup_valid``, ``lookup_probe``, ``lookup_slot``, ``lookup_set``,
       ``lookup_id``
     - ``hdr_ingress``
     - ``conn_table``
     - cycle-1 lookup or probe
   * - ``table_ready``
     - ``conn_table``
     - all
     - the sweep is over
   * - ``s2_valid``, ``s3_*``, ``probe_tag_id``
     - ``conn_table``
     - all
     - cycle-2 valid and the cycle-3 register, ID of the install's victim way
   * - ``flush``
     - ``slot_file``
     - ``conn_table``
     - a header in cycle 3 is stopped
   * - ``miss_push``
     - ``slot_file``
     - ``miss_link``
     - a MISS for the header in cycle 3
   * - ``set_held``, ``victim_held``
     - ``slot_file``
     - ``miss_link``
     - an allocated slot holds a way of the cycle-3 set, or the victim
   * - ``load_request``, ``load_request_slot``, ``load_request_index``
     - ``slot_file``
     - ``ctx_store``
     - a slot in LOAD_WAIT
   * - ``fast_load_grant``, ``load_grant``
     - ``ctx_store``
     - ``slot_file``
     - the cycle-3 read or a waiting slot's read is granted
   * - ``load_valid``, ``load_evict``, ``load_slot``, ``load_data``
     - ``ctx_store``
     - ``slot_file``, ``miss_link``
     - the load register holds a slot's context or the engine's old context
   * - ``writeback_valid``, ``writeback_index``, ``writeback_data``
     - ``slot_file``
     - ``ctx_store``
     - final context of a finished slot
   * - ``inst_arrival``, ``barrier_clear``
     - ``miss_link``, ``slot_file``
     - ``slot_file``, ``miss_link``
     - a first beat arrived, and every header before it has looked up
   * - ``probe_request``, ``probe_issue``, ``table_claim``, ``inst_id``
     - ``miss_link``, ``hdr_ingress``
     - ``hdr_ingress``, ``miss_link``
     - probe turn, and header issue stopped while the table changes
   * - ``probe_way``, ``tag_write``, ``tag_write_way``, ``tag_write_set``,
       ``tag_write_id``, ``tag_write_valid``
     - ``miss_link``
     - ``conn_table``
     - victim way of the install, and the tag write
   * - ``victim_valid``, ``victim_index``
     - ``miss_link``
     - ``slot_file``
     - the marked victim
   * - ``install_read``, ``install_write``, ``install_index``, ``install_data``,
       ``install_read_grant``, ``install_write_grant``
     - ``miss_link``, ``ctx_store``
     - ``ctx_store``, ``miss_link``
     - the engine's context accesses
   * - ``miss_space``
     - ``miss_link``
     - ``hdr_ingress``
     - free miss queue entries
