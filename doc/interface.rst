Lovell-TOE interface
====================

Lovell-TOE takes one parsed TCP segment header per beat from the receive parser,
finds its connection in a 512-entry table, runs the receive checks over the
connection's 256-bit control block (the context) and sends one 256-bit result
descriptor to the host queue manager for every header it accepts, in the order the
headers were accepted. Connections that are not in the table leave on the
miss/install link, and the host installs them there. Configuration and the
control-store load use a daisy-chained register ring on its own clock.

This page gives what is seen at the ports and through the ring registers. The
internal pipeline, floorplan and budgets are in the plan.

Ports
-----

Every input except the clocks and resets is registered at the pin, and every
output comes straight from a flop. ``res_ready`` and ``miss_ready`` also pass one gate
into the valid flop of their link. The five handshake outputs (``hdr_ready``,
``inst_ready``, ``res_valid``, ``miss_valid`` and ``ring_out_valid``) are flops that
pass one AND gate with the synchronized reset of their clock, so that they are low
while that reset is in effect (see Resets).
A transfer happens at every rising edge of ``clk`` at which valid and ready are both
high.

The block offers an outbound beat by raising ``res_valid`` (or ``miss_valid``).
Valid and the beat then stay unchanged until the first rising edge at which
``res_ready`` (or ``miss_ready``) is high, which transfers the beat, unless an
``rst_n`` reset takes effect first (see Resets). The block learns of the transfer from
registered copies of valid and ready, so valid is low for at least one cycle after
each transfer, and each outbound link carries at most one beat every two cycles. That
is far above the one descriptor per 48 cycles that the block sustains. Inbound links
may carry a beat in every cycle, and their senders may lower valid, or change the
beat, at any edge that does not take it.

A receiver may raise ready in any cycles it likes, with or without valid. If its
ready is high in at least one cycle of every P consecutive cycles, every beat is
taken within P cycles of its first offer, which means that valid stays high with one
beat for at most P cycles. Because of the low cycle after each transfer, such a
receiver is only sure of one beat every P + 1 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, synchronized inside
   * - ``hdr_valid``, ``hdr_data[255:0]``
     - in
     - clk
     - segment header beat
   * - ``hdr_ready``
     - out
     - clk
     - header link ready
   * - ``res_valid``, ``res_data[255:0]``
     - out
     - clk
     - result descriptor beat
   * - ``res_ready``
     - in
     - clk
     - result link ready
   * - ``miss_valid``, ``miss_first``, ``miss_data[127:0]``
     - out
     - clk
     - miss and eviction messages, ``miss_first`` on the first beat
   * - ``miss_ready``
     - in
     - clk
     - miss link ready
   * - ``inst_valid``, ``inst_first``, ``inst_data[127:0]``
     - in
     - clk
     - install and remove messages, ``inst_first`` on the first beat
   * - ``inst_ready``
     - out
     - clk
     - install link ready
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - ring_clk
     - ring beat from the previous slice (no ready)
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - ring_clk
     - ring beat to the next slice
   * - ``scan_en``
     - in
     -
     - scan shift enable, held low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains (stitched in the layout; ``scan_out`` is low before stitching)

Chain 7 holds the ``ring_clk`` flops and chains 0 to 6 the ``clk`` flops.

Header beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - ``conn_id``
     - connection ID (addresses and ports, opaque to the block)
   * - [127:96]
     - ``seq``
     - sequence number of the first payload byte
   * - [159:128]
     - ``ack``
     - acknowledgment number
   * - [175:160]
     - ``len``
     - payload length in bytes
   * - [191:176]
     - ``window``
     - window advertised by the peer
   * - [199:192]
     - ``flags``
     - FIN [192], SYN [193], RST [194], PSH [195], ACK [196], URG [197], ECE [198], CWR [199]
   * - [215:200]
     - ``handle``
     - buffer handle, returned in the descriptor
   * - [255:216]
     -
     - ignored

The table set of a connection is the XOR of the twelve bytes of ``conn_id``
(``set = conn_id[7:0] ^ conn_id[15:8] ^ ... ^ conn_id[95:88]``). The connection
index is ``{way, set}`` (9 bits).

Context
-------

The context is eight 32-bit words. Word *k* is bits [32k+31:32k].

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - [31:0]
     - ``rcv_nxt``
     - next sequence number expected
   * - 1
     - [63:32]
     - ``snd_una``
     - highest acknowledgment number seen from the peer
   * - 2
     - [79:64]
     - ``snd_wnd``
     - window last advertised by the peer
   * - 2
     - [95:80]
     - ``drop_count``
     - segments dropped (wraps)
   * - 3
     - [119:96]
     - ``rcv_wnd``
     - receive window in bytes, set by the host
   * - 3
     - [123:120]
     - ``state``
     - 0 CLOSED, 1 ESTABLISHED, 2 CLOSE_WAIT (other values act as CLOSED)
   * - 3
     - [124]
     - ``hold_valid``
     - the held interval is valid
   * - 3
     - [127:125]
     -
     - kept as written
   * - 4
     - [159:128]
     - ``hold_start``
     - start of the held (first) out-of-order interval
   * - 5
     - [183:160]
     - ``hold_len``
     - its length in bytes
   * - 5
     - [190:184]
     - ``hold_link``
     - pool index of the next interval
   * - 5
     - [191]
     - ``hold_link_valid``
     - a next interval exists in the pool
   * - 6
     - [215:192]
     - ``seg_count``
     - segments processed on this connection (wraps at 2^24)
   * - 6
     - [222:216]
     - ``pool_tail``
     - pool index of the last interval (valid with ``hold_link_valid``)
   * - 6
     - [223]
     -
     - kept as written
   * - 7
     - [255:224]
     - ``last_time``
     - TIME at which the core processed the last segment

``last_time`` depends on scheduling. It lies between the ``time_ctx`` stamp of the
segment's descriptor and the TIME at which that descriptor leaves.

Result descriptor
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - ``conn_id``
     - from the header
   * - [127:96]
     - ``seq``
     - from the header
   * - [159:128]
     - ``rcv_nxt``
     - ``rcv_nxt`` after processing (0 on a miss)
   * - [175:160]
     - ``len``
     - from the header
   * - [191:176]
     - ``handle``
     - from the header
   * - [207:192]
     - ``time_hdr``
     - TIME[15:0] in the cycle the header was accepted
   * - [223:208]
     - ``time_ctx``
     - TIME[15:0] in the first cycle the slot held its context (or, on a miss, was ready)
   * - [227:224]
     - ``action``
     - outcome, in the table below
   * - [231:228]
     - ``state``
     - connection state after processing (0 on a miss)
   * - [240:232]
     - ``index``
     - ``{way, set}`` of the hit (``{0, set}`` on a miss)
   * - [241]
     - ``hit``
     - the connection was found
   * - [244:242]
     - ``slot``
     - slot that carried the segment
   * - [252:245]
     - ``flags``
     - from the header
   * - [255:253]
     -
     - zero

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Action
     - Meaning
   * - 0
     - DELIVER
     - in-order data accepted, ``rcv_nxt`` advanced
   * - 1
     - STORED
     - out-of-order data kept in the interval list
   * - 2
     - DUPLICATE
     - all payload lies before ``rcv_nxt``
   * - 3
     - ACK_ONLY
     - no payload and no FIN taken
   * - 4
     - FIN
     - FIN taken, state CLOSE_WAIT
   * - 5
     - RESET
     - RST taken, state CLOSED
   * - 6
     - DROP_WINDOW
     - outside the receive window, or RST not at ``rcv_nxt``
   * - 7
     - DROP_POOL
     - the interval list cannot take the segment
   * - 8
     - DROP_STATE
     - connection closed, SYN set, or data after FIN
   * - 9
     - MISS
     - connection not in the table
   * - 10
     - PARITY
     - not found, and a tag of its set failed parity

TIME is a 32-bit count of ``clk`` cycles. An ``rst_n`` reset clears it. With
``rst_n`` released between two rising edges, TIME reads 0 in the cycle that starts
at the second rising edge after the release, and it rises by one every cycle.

Receive processing
------------------

Every accepted header yields exactly one descriptor. On a miss the descriptor
carries MISS (or PARITY) and the context is not touched. On a hit the core works
through the rules below in order and stops at the first rule that gives an action.
It then writes the context back and sends the descriptor. Sequence arithmetic is modulo 2^32. ``a`` lies before ``b`` when
``b - a`` is between 1 and 2^31 - 1, and ``a`` reaches ``b`` when ``a`` does not lie
after ``b``. ``S``, ``L``, ``A`` and ``W`` are the header's ``seq``, ``len``,
``ack`` and ``window``.

1. ``seg_count`` rises by one and ``last_time`` takes TIME.
2. In state CLOSED: DROP_STATE.
3. SYN set: DROP_STATE.
4. RST set: if ``S`` equals ``rcv_nxt``, the state becomes CLOSED, the interval
   list is released (``hold_valid``, words 4 and 5 cleared, the pool entries freed)
   and the action is RESET. Otherwise DROP_WINDOW.
5. ACK set: ``snd_wnd`` takes ``W``, and ``snd_una`` takes ``A`` if ``snd_una``
   lies before ``A``.
6. ``L`` is 0: if FIN is set, ``S`` equals ``rcv_nxt`` and the state is
   ESTABLISHED, ``rcv_nxt`` rises by one, the state becomes CLOSE_WAIT and the action
   is FIN. Otherwise ACK_ONLY.
7. In state CLOSE_WAIT with ``L`` above 0: DROP_STATE.
8. If ``S`` lies before ``rcv_nxt``: when ``S + L`` reaches ``rcv_nxt`` the action is
   DUPLICATE. Otherwise the segment is trimmed to start at ``rcv_nxt`` (its length
   becomes ``S + L - rcv_nxt``) and goes on as in order.
9. In order (``S`` equals ``rcv_nxt`` after any trim): if the length exceeds
   ``rcv_wnd`` the action is DROP_WINDOW. Otherwise ``rcv_nxt`` rises by the length
   and the held intervals are absorbed as below. If FIN is set, the state is
   ESTABLISHED and no held interval is left, ``rcv_nxt`` rises by one more, the state
   becomes CLOSE_WAIT and the action is FIN. Otherwise DELIVER.
10. Otherwise (``rcv_nxt`` lies before ``S``, or ``S`` is exactly 2^31 away): if
    ``S + L - rcv_nxt`` exceeds ``rcv_wnd`` the action is DROP_WINDOW. Otherwise the
    interval ``[S, S + L)`` is stored as below, with the action STORED or DROP_POOL.
    FIN is ignored on an out-of-order segment.

Every DROP action and DUPLICATE leave the context as rule 1 (and rule 5, where it
was reached) left it, except that a DROP action also raises ``drop_count`` by one. A
drop at rules 2 to 4 therefore does not take the ACK fields. DUPLICATE,
ACK_ONLY and the drops do not change ``rcv_nxt``.

Interval list
-------------

Each connection keeps its out-of-order data as intervals sorted by start. The first
one (H) is held in the context, and the rest are pool entries, from the one that
``hold_link`` names to the one that ``pool_tail`` names (the tail, T). ``hold_link_valid``
is set while the list has pool entries. A pool entry is a 64-bit word: start [31:0],
length [55:32], link [62:56] and [63], which is set in every entry written. Every
entry's link names the next entry, and the tail's link names a spare entry that is kept
allocated for the next append, so that appending after the tail writes only that
spare. Below, P1 is the entry that ``hold_link`` names and P2 the entry that P1 links
to. An interval ``[s, e)`` touches another ``[s2, e2)`` when ``s`` reaches ``e2`` and
``s2`` reaches ``e`` (overlap or adjacency). A segment reads at most two pool entries
and writes at most one. Intervals may come to touch their successor after a merge.
That is allowed and is cleaned up by later absorbs.

Absorb, after an in-order segment has moved ``rcv_nxt`` to ``r``. An interval is
reached when its start reaches ``r``, and absorbing it sets ``r`` to its end if that
end lies after ``r``.

1. If H is not held or not reached, nothing happens.
2. H is absorbed. Without pool entries the list becomes empty. Otherwise P1 is read
   and its entry freed.
3. If P1 is not reached it becomes H. Otherwise it is absorbed, and if P1 is the tail
   the list becomes empty. Otherwise P2 is read and its entry freed.
4. If P2 is reached and is the tail, it is absorbed and the list becomes empty.
   Otherwise P2 becomes H, even when reached, because absorbing it would need a third
   read. The next in-order segment absorbs it.

An entry that becomes H takes its link along, and ``hold_link_valid`` stays set
unless that entry was the tail. Whenever the tail leaves the pool (absorbed or
becoming H), its spare entry is freed too. An in-order segment is therefore never
dropped for lack of reads. For example, with ``rcv_nxt`` 1000, H ``[1100, 1200)`` and
the entries ``[1300, 1400)``, ``[1500, 1600)`` and ``[1700, 1800)``, a segment
``[1000, 2000)`` is delivered with ``rcv_nxt`` 2000. H and ``[1300, 1400)`` are
absorbed, and ``[1500, 1600)`` becomes H, still linked to ``[1700, 1800)``. The next
in-order segment absorbs both.

Store of an out-of-order interval N = ``[a, b)``:

1. No H: N becomes H with no link.
2. ``b`` lies before H's start: H moves to a free entry, and N becomes H, linked to
   it (one write). If the list had no pool entries, the moved H becomes the tail and
   takes a second free entry as its spare.
3. N touches H: H becomes the union. If the list has pool entries, P1 is read, and if
   P1's start reaches the new end, P1 joins the union, H takes P1's link and P1's
   entry is freed (with its spare, if P1 was the tail).
4. N lies after H and the list has no pool entries: N goes into a free entry linked
   from H. That entry becomes the tail and takes a second free entry as its spare.
5. Otherwise P1 is read. If ``b`` lies before P1's start, N goes into a free entry
   between H and P1. If N touches P1, P1 becomes the union and is written back.
6. Otherwise, if P1 is the tail, N lies after it and is appended: N is written into
   the tail's spare, which becomes the tail, and a free entry becomes the new spare.
7. Otherwise T is read. If N lies after T, N is appended as in 6. If N touches T, T
   becomes the union and is written back, provided that P1 links to T or that N does
   not start before T's start (an N that starts earlier could reach past an entry
   that was not read).
8. Any other case is DROP_POOL: N lies between P1 and T without touching either of
   them, a union with T would start before T while an unread entry lies between P1 and
   T, the pool has too few free entries, or a union would exceed 2^24 - 1 bytes.

A DROP_POOL leaves the list unchanged. Whenever the list becomes empty, context
words 4 and 5 and ``pool_tail`` are cleared along with ``hold_valid``, and whenever
it has no pool entries, ``hold_link``, ``hold_link_valid`` and ``pool_tail`` are zero.
Example: with ``rcv_nxt`` 1000, H ``[2000, 2100)`` and P1 ``[3000, 3100)``, a segment
``[2100, 2200)`` touches H (rule 3), so H becomes ``[2000, 2200)``. A segment
``[2500, 2600)`` then lies between H and P1, so it goes into a free entry (rule 5).
Segments that arrive in ascending order behind holes are appended at the tail (rules
4, 6 and 7), so a window with any number of holes is kept while the pool has room.

The pool has 128 entries, all free after ``rst_n``. A connection with pool entries
also holds one spare. The entries and the spare of a connection that is evicted or
closed by RST are freed by a background walker. They come back some cycles later, on
cycles when the pool's read port is idle, so a test must not count on their exact
return. The ``POOL_FREE`` counter shows the free count.

Miss/install link
-----------------

Both directions carry 128-bit beats. ``miss_first`` and ``inst_first`` mark the first
beat of each message. The first beat is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - ``conn_id``
     - connection ID
   * - [103:96]
     - ``set``
     - table set (outbound only; ignored inbound)
   * - [104]
     - ``way``
     - outbound EVICT: the way it left, zero on a MISS. Inbound INSTALL: the victim way
   * - [107:105]
     -
     - zero outbound, ignored inbound
   * - [111:108]
     - ``type``
     - outbound: 1 MISS, 2 EVICT. Inbound: 1 INSTALL, 2 REMOVE
   * - [112]
     - ``parity``
     - outbound MISS: a tag of the set failed parity, zero on an EVICT
   * - [127:113]
     -
     - zero outbound, ignored inbound

MISS and REMOVE are one beat. EVICT and INSTALL are three beats, the second
carrying context bits [127:0] and the third [255:128].

* A miss sends one MISS message, in header order, and the segment's descriptor
  carries MISS or PARITY.
* INSTALL looks up its own ID first. If a way holds it, the install is discarded:
  the table keeps its own context, which is at least as new as the host's copy, and
  nothing is written, evicted or counted. Otherwise the victim way is used: if it
  holds another valid connection, that connection is evicted (an EVICT message with
  its latest context), and then the new tag and context are written.
* REMOVE evicts the connection if it is present (an EVICT message) and does nothing
  otherwise.
* An EVICT leaves only once every descriptor that the result link held when the
  victim's context was read out has been taken. A descriptor whose effect the EVICT
  carries therefore leaves first, and a reset that cuts it cuts the EVICT too.
* An EVICT message carries ``hold_link``, ``hold_link_valid`` and ``pool_tail`` as
  zero, and an install writes them as zero whatever the host sends. The pool entries
  of the evicted list are freed by the walker. The held interval itself stays in the
  context.
* A way whose tag fails parity is treated as empty everywhere: it never hits, and an
  install may overwrite it without an eviction.

The host must keep three rules, which the protocol models showed to be needed:

* An INSTALL carries the latest context that the host holds for the connection. The
  host may answer every MISS with an INSTALL, because one for a connection that is
  already in the table is discarded. It never sends INSTALL or REMOVE for a
  connection whose EVICT may still come (after a REMOVE of it, or an INSTALL whose
  victim way holds it) until that EVICT has arrived.
* After an ``rst_n`` it takes back every connection whose INSTALL first beat was
  taken before the reset took effect, with its own copy, except a connection that has an INSTALL
  first beat still offered during the reset. That INSTALL is carried out after the
  sweep, so the connection stays in the table. A partly received EVICT is dropped
  when the next beat has ``miss_first``.
* It takes descriptors and miss-link beats without waiting for its own install beats
  to be taken or for a beat of the other link, because an install that evicts needs
  the miss link and can wait for a slot to finish. It may discard a MISS that it
  has no room for, because the next header of that connection misses again, but it
  must keep every EVICT.

An inbound beat with ``inst_first`` low where a first beat is expected is dropped.
A beat with ``inst_first`` high in the middle of an install drops the unfinished
install and starts a new message. Unknown types are dropped with their beat.

Ring
----

The ring carries one 64-bit beat per ``ring_clk`` cycle with no back-pressure.
Each slice passes every beat on two ``ring_clk`` cycles after it arrives.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - ``op``
     - 0 READ, 1 WRITE, 2 READ_DONE, 3 WRITE_DONE
   * - [61:56]
     - ``hop``
     - slices still to pass
   * - [55:40]
     - ``address``
     - register address
   * - [39:32]
     - ``status``
     - on a done beat: 0 OK, 1 BAD_ADDRESS, 2 BUSY
   * - [31:0]
     - ``data``
     - write data, or read data on READ_DONE

A READ or WRITE with ``hop`` 0 is for this slice. The slice carries it out, turns it
into READ_DONE or WRITE_DONE with its status (and the read data), and passes it on
with ``hop`` 0. A WRITE_DONE carries the written data unchanged. A READ or WRITE with a nonzero ``hop`` passes with ``hop`` one lower,
and done beats pass unchanged.

Registers
~~~~~~~~~

All registers live on the ring side, so every access finishes on the beat. Writes to
CTRL, CS_DATA_HI and SNAPSHOT issue a command to the core side, which takes a few
``ring_clk`` cycles. A command is refused with status BUSY, and changes nothing, while
another one is in flight and while the ring side sees the core side in reset
(STATUS[3]). Every command write therefore says in its WRITE_DONE beat whether it was
taken. A host that writes commands back to back, one per ``ring_clk`` cycle, gets
BUSY for most of them and must write each refused one again. Plain register writes
(CS_ADDR, CS_DATA_LO) are never refused.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4C544F45
   * - 0x0001
     - STATUS
     - RO, W1C
     - [0] command in flight, [1] a command was refused (write 1 to clear), [2] a snapshot is ready, [3] core side in reset
   * - 0x0002
     - CTRL
     - RW, command
     - [0] core enable, [1] parity inject. Reads return the value last written in bits [1:0], and 0 above them
   * - 0x0003
     - CS_ADDR
     - RW
     - [7:0] control-store address
   * - 0x0004
     - CS_DATA_LO
     - RW
     - microword bits [31:0]
   * - 0x0005
     - CS_DATA_HI
     - RW, command
     - microword bits [63:32]. The write stores {HI, LO} at CS_ADDR, then CS_ADDR rises by one
   * - 0x0006
     - SNAPSHOT
     - WO, command
     - copies the counters below into the ring side. Reads return 0
   * - 0x0010
     - SEGMENTS
     - RO
     - descriptors sent
   * - 0x0011
     - MISSES
     - RO
     - MISS and PARITY descriptors
   * - 0x0012
     - DROPS
     - RO
     - descriptors with a DROP action
   * - 0x0013
     - PARITY_ERRORS
     - RO
     - headers whose lookup met a way of its set with bad parity, hits included, once per header (install probes are not counted)
   * - 0x0014
     - INSTALLS
     - RO
     - installs written
   * - 0x0015
     - EVICTIONS
     - RO
     - EVICT messages sent
   * - 0x0016
     - POOL_FREE
     - RO
     - free pool entries
   * - 0x0017
     - TIME
     - RO
     - TIME

Counters read their value at the last completed snapshot, and 0 while STATUS[2] is
clear (from a SNAPSHOT write until it completes). Other addresses return 0 with
BAD_ADDRESS and ignore writes. Writes to the read-only registers are answered OK and
change nothing.

Parity inject makes the next tag write on the core side store a wrong parity bit for
byte 0 of the ID, and then clears itself on the core side. That write is an install's,
or a remove's that found its connection and writes the way invalid. The reset
sweep's writes do not count, and ``rst_n`` clears an inject that is still pending. The ring copy of CTRL
still reads 1 until it is written again. Reset leaves the ring copy unchanged too.

The microprogram is 256 words of 64 bits, written with the core disabled. A
control-store write while the core runs takes the memory for one cycle, so the
fetch waits a cycle. The core then fetches either the old or the new word (the order
is free).

Sharing and ordering
--------------------

Two segments of one connection are processed in arrival order, and the second sees
the context that the first left, however close together they arrive.

A header and an install or remove of the same set meet in the table. The table
changes atomically when the install or remove is carried out. A header accepted
before the first beat of the install reaches the block sees the old state, except a
header stopped on the install's victim and the headers behind it, which look up again
after the change. One accepted after the last beat of the install's EVICT message (or,
without an eviction, 64 cycles with ``miss_ready`` high after its last beat or after
the message ahead of it is done, whichever is later) sees the new state. In between
the order is free, but the header sees one state or the other, never a mix. While an install waits to evict a connection
that a slot holds, new headers of that connection wait before the lookup and then
look up again. They miss if the connection has gone.

Write-backs, lookups, installs and removes share the tag and context memories. Order
between them is free except as stated above.

A CTRL write during traffic takes effect on the core side a few cycles later, and
it has taken effect once STATUS[0] reads 0 after the write.
Clearing the enable stops the core at the next segment boundary. Headers are still
accepted until every slot is full.

Back-pressure
-------------

``res_ready`` and ``miss_ready`` may stay low for any time. Descriptors and messages
then wait. When every slot is busy, ``hdr_ready`` falls. When the miss queue is
full, lookups stop, and headers are still accepted until every slot is busy. ``inst_ready`` falls while an install
or remove waits for its turn or for its eviction to leave. Nothing is dropped.

Resets
------

Both resets must be asserted at power-up. Each passes a two-flop synchronizer, so it
takes effect at the third rising edge of its own clock after its pin falls (the
fourth when the fall comes too close to the first edge to be caught there). That is
the first edge at which the logic behind it is cleared. The reset stays in effect up
to and including the second rising edge after its pin rises (or the third). We call
the edge at which ``rst_n`` takes effect E and the one at which ``ring_rst_n`` takes
effect R.

At power-up the registers hold no defined state until the reset takes effect, so a
port may show a beat at the edges before E (or R), and the neighbours must ignore
every port of the block until then. The rules below hold for a reset asserted on a
running block.

No beat crosses a port of a reset's clock at an edge at which that reset is in
effect. The readies and valids that the block drives fall in the cycle before the
first such edge, and ``ring_in_valid`` is ignored at each of them. A beat taken before
the reset takes effect is either answered before it, or cut: it then gets no answer,
during or after the reset. The tables below say which, port by port, for each reset
asserted alone.

.. list-table:: ``rst_n`` alone
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Beats taken, answered and cut
   * - ``hdr``
     - Headers are taken at edges before E while ``hdr_ready`` is high, and at no
       edge from E until the table sweep has ended. Descriptors leave in the order
       in which their headers were taken, so the headers answered before E are the
       first ones, and every header after the last of them is cut.
   * - ``res``
     - No descriptor is transferred from E until a header taken after the sweep is
       answered. A descriptor still held in the cycle before E is not transferred,
       and its header is cut.
   * - ``inst``
     - Install beats are taken at edges before E while ``inst_ready`` is high, and at
       no edge from E until the sweep has ended. After the sweep the block drops
       inbound install beats until one has ``inst_first``. An INSTALL or REMOVE
       whose table write came before E was carried out, and any other is cut. Either
       way the sweep then leaves every set invalid.
   * - ``miss``
     - No beat is transferred from E until after the sweep. A MISS or EVICT message
       whose last beat was not transferred before E is cut and is never finished.
       The host drops the part it holds when the next beat has ``miss_first``.
   * - ``ring_in``, ``ring_out``
     - The ring side keeps running, and every ring beat is answered. The ring side
       sees the core side's reset two to three ``ring_clk`` cycles after it takes
       effect and its end two to three ``ring_clk`` cycles after it ends (counted to
       the ``ring_clk`` edge that answers the access), and in
       between STATUS[3] reads 1 and command writes are refused with BUSY. This
       needs the reset to stay in effect over at least two rising edges of
       ``ring_clk``. A shorter core reset may pass unseen by the ring side, and a
       command taken during it is then not refused. A ring
       command taken before that, and still in flight at the reset, is carried out
       again after it, with the same data, so it may take effect twice.

``rst_n`` clears the pipeline, the slots, the pool's free list, TIME, the counters
and the core side of CTRL (so the core is halted), and then sweeps every table set to
invalid over 256 cycles. During the reset and the sweep ``hdr_ready``,
``inst_ready``, ``res_valid`` and ``miss_valid`` are low. The control store and the
context memories keep their contents.

.. list-table:: ``ring_rst_n`` alone
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Beats taken, answered and cut
   * - ``ring_in``
     - A beat is taken at every edge before R. It is ignored at every edge at which
       the reset is in effect, so the first beat taken after the reset is the one at
       the third edge after the pin rises (the fourth when the rise is caught late).
   * - ``ring_out``
     - A beat taken at edge n is passed on, or answered if it is addressed to this
       slice, in the cycle after edge n + 1. ``ring_out_valid`` is low from the
       cycle before R until a beat taken after the reset leaves. The beats taken at
       the last two edges before R are therefore cut and never leave. A write among
       them can still have issued its command, which the core side then carries out
       whole or not at all.
   * - ``hdr``, ``res``, ``inst``, ``miss``
     - The core side keeps running, and every header and install is answered as
       without the reset.

``ring_rst_n`` clears the ring stage and the ring side of the registers. A command in
flight is either carried out whole on the core side or not at all.
