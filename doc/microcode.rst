Protocol core and microcode
===========================

The protocol core (``pcore``) runs the receive checks of ``interface.rst`` as a
microprogram. It fetches one 64-bit, fully decoded microword per cycle from the
256-word control store (``u_cstore``) and works on one slot at a time, in arrival
order. Each word does one ALU operation over the slot's fields and can at the same
time branch, or gate its own write on a condition. Special words hand the held
interval to the out-of-order engine (``ooo_engine``) or finish the slot, which
queues the descriptor in ``result_out`` and pulses ``slot_done``.

The in-order path on an established connection takes 16 cycles per segment,
slot switch included, against the 48 that the throughput target allows.

Pipeline
--------

A word passes four stages. In fetch, the address goes to the control store, and
the word comes out of the macro in the next cycle, which is the read stage. There
the two operands are selected from the slot (``cur_hdr``, ``cur_ctx``,
``cur_scratch``), TIME or the immediate and registered. In execute the ALU runs and
the branch condition is evaluated. In write the result goes into the slot's context
or scratch registers through ``ctx_write_en`` and ``scratch_write_en``, and lands
there at the end of the cycle.

A word's result is bypassed to the next two words:

* the word right behind it takes the result register straight into the ALU (this
  is the one-cycle loop of operand select, adder and bypass mux);
* the word two behind picks the result register in its read stage, because the
  write has not reached the slot yet.

Both bypasses give the field as the write stage's merge leaves it, the low bits of the
result zero-extended to the field's width: the word right behind takes each bit through
a select registered with the field's bits, and the word two behind takes the result
register cut by a registered copy of the field.

Only the exact field that was written is bypassed. A different view of the same
context word (``ctx3`` after a write of ``state``, say) is not, and the assembler
refuses such a read within two words.

Branches are decided in execute and registered, and the fetch goes to the target in
the next cycle. The two words already fetched behind the branch are squashed, so a
taken branch costs two cycles and a branch that is not taken costs nothing. A finish
and an engine operation redirect the same way. A finish continues at its target
(word 0 for our program) once the next slot is on ``cur_*``, and an engine
operation continues at its target once the engine has written its list update into
the context.

Only a finish ever stalls in execute, while the result queue is full. A control
store write from the ring takes the macro for one cycle, and the word that was to be
fetched is fetched again in the next.

Slots
~~~~~

While no slot is active, the word at the last finish's target (word 0 after
``rst_n``) sits in the read stage. It moves on in the first
cycle in which ``cur_valid`` and ``core_enable`` are both high, so clearing the
enable stops the core at the next slot boundary. The finish word pulses
``slot_done`` and ``emit_valid`` in its write stage. Every write of the slot has
reached the context by then, and ``result_out`` takes the descriptor fields from
``cur_*`` in that same cycle. The next slot can then start in the read stage in the
following cycle.

Microword
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Use
   * - [63:58]
     - ``src_a``
     - operand A code
   * - [57:52]
     - ``src_b``
     - operand B code
   * - [51:46]
     - ``dest``
     - destination code, 0 for none
   * - [45:43]
     - ``alu``
     - ALU operation
   * - [42]
     - ``invert``
     - inverts the condition
   * - [41:38]
     - ``test``
     - slot test
   * - [37:36]
     - ``flag``
     - ALU flag
   * - [35]
     - ``branch``
     - 1: branch to ``target`` when the condition holds. 0: the condition gates the
       word's write
   * - [34:27]
     - ``target``
     - branch target, or the word to continue at after a special operation
   * - [26:24]
     - ``special``
     - 0 none, 1 absorb, 2 store, 3 release, 4 finish, 5 to 7 reserved
   * - [23:20]
     - ``action``
     - descriptor action of a finish
   * - [19:16]
     -
     - zero
   * - [15:0]
     - ``immediate``
     - value of operand code 28

The condition is ``invert ^ (test & flag)``. A word with all fields zero adds zero
to zero and writes nothing, so unused words are no-ops.

Operands
~~~~~~~~

The 26 slot fields are the header fields, the eight context words and the context
sub-fields. Sub-fields read as zero-extended values, and a write to a sub-field
takes the low bits of the result and keeps the rest of its word. Codes 1 to 9, 27
and 28 cannot be written.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - Name
     - Field
   * - 0
     - ``zero``
     - constant 0
   * - 1 to 3
     - ``id0`` to ``id2``
     - header ``conn_id`` words
   * - 4 to 9
     - ``seq``, ``ack``, ``len``, ``window``, ``flags``, ``handle``
     - header fields
   * - 10 to 15, 17
     - ``rcv_nxt``, ``snd_una``, ``ctx2``, ``ctx3``, ``hold_start``, ``ctx5``,
       ``last_time``
     - context words 0 to 5 and 7
   * - 16
     - ``seg_count``
     - word 6, bits [23:0]
   * - 18, 19
     - ``snd_wnd``, ``drop_count``
     - word 2, bits [15:0] and [31:16]
   * - 20 to 22
     - ``rcv_wnd``, ``state``, ``hold_valid``
     - word 3, bits [23:0], [27:24] and [28]
   * - 23 to 25
     - ``hold_len``, ``hold_link``, ``hold_link_valid``
     - word 5, bits [23:0], [30:24] and [31]
   * - 26
     - ``ctx_spare``
     - word 3, bits [31:29]
   * - 27
     - ``time``
     - TIME
   * - 28
     - ``immediate``
     - microword bits [15:0]
   * - 32 to 39
     - ``s0`` to ``s7``
     - scratch registers

Other codes read as zero.

ALU, tests and flags
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - ALU
     - Result
   * - 0
     - ``add``
     - a + b
   * - 1
     - ``sub``
     - a - b
   * - 2 to 5
     - ``and``, ``or``, ``xor``, ``andn``
     - a & b, a | b, a ^ b, a & ~b
   * - 6, 7
     - ``mov`` (pass a), pass b
     - a, b

The flags come from a + b for ``add`` and from a - b for every other operation, so
a move can carry a compare: ``mov snd_una, ack, snd_una`` writes ``ack`` with the
flags of ``ack - snd_una``. ``zero`` is set when the sum is 0, ``positive`` when it
lies in [1, 2^31 - 1] (b lies before a in sequence space), and ``below`` when the
subtraction borrows (a is below b, unsigned) and, for add, when a + b does not carry.

The tests are, by code: 0 always, 1 ``hit``, 2 ``parity``, 3 ``fin``, 4 ``syn``,
5 ``rst``, 6 ``ack``, 7 ``established``, 8 ``close_wait``, 9 ``open`` (state 1 or
2), 10 ``len_zero``, 11 ``hold`` (``hold_valid``), 12 ``pool_fail`` (the
engine's last operation, for whichever slot, dropped its segment, and 0 after
``rst_n``). Codes 13 to 15 are false. Flag codes are 0 always, 1 ``zero``,
2 ``positive`` and 3 ``below``.

Special operations
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Effect
   * - ``absorb``
     - The engine absorbs held intervals up to r, the word's ALU result, and writes
       ``rcv_nxt``, the held interval and ``pool_tail`` back into the context.
   * - ``store``
     - The engine stores the interval from operand A to the ALU result and writes
       the held interval and ``pool_tail`` back, or sets ``pool_fail`` and leaves the
       list as it was.
   * - ``release``
     - The engine hands the list's pool entries and spare to the walker and clears
       ``hold_valid``, context words 4 and 5 and ``pool_tail``.
   * - ``finish``
     - Waits for room in the result queue, queues the descriptor with ``action``
       and pulses ``slot_done``.

Hazard rules
~~~~~~~~~~~~

The assembler checks these along every fall-through path and stops with the line
numbers:

* a word must not read a different view of a context word that either of the two
  words before it writes;
* the word right after a gated write must not read that write's destination, since
  it is bypassed whether or not the write happens;
* a test of ``state`` or ``hold_valid`` must not follow right after a write of word 3;
* a finish must not write, and an engine operation must not write words 3 to 5;
* a special word has branch 0;
* only engine operations change ``hold_valid``, ``hold_start``, ``hold_len``,
  ``hold_link`` and ``hold_link_valid``.

The assembler does not check the last rule.

The engine's update also writes ``pool_tail`` in word 6, but it keeps the
``seg_count`` bits that the slot holds when the update lands, so an engine operation
may write ``seg_count``.

Words at a branch target see every earlier write, because of the two squashed
cycles.

Receive program
---------------

The program is ``ucode/receive.uc``. Word 0 splits hits from misses, and the words
after it follow the rules of ``interface.rst`` in order, with the common case falling
through every branch. Besides the rules, words 3 and 4 compute ``s0 = seq + len`` and
``s1 = seq + len - rcv_nxt`` in the ALU slots of branch words, so the trimmed and
out-of-order paths find both ready.

In-order path
~~~~~~~~~~~~~

An established connection, ACK set, no SYN, RST or FIN, payload in order, inside
the window and no held interval. Cycles are counted at the execute stage, with the
next slot ready.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Word
     - Operation
   * - 0
     - 0
     - ``br !hit, miss``
   * - 1
     - 1
     - ``mov last_time, time``
   * - 2
     - 2
     - ``add seg_count, seg_count, 1`` and ``br !open, drop_state``
   * - 3
     - 3
     - ``add s0, seq, len`` and ``br syn, drop_state``
   * - 4
     - 4
     - ``sub s1, s0, rcv_nxt`` and ``br rst, reset``
   * - 5
     - 5
     - ``mov snd_wnd, window``, if ``ack``
   * - 6
     - 6
     - ``mov snd_una, ack, snd_una``, if ``ack & positive``
   * - 7
     - 7
     - ``br len_zero, no_data``
   * - 8
     - 8
     - ``br close_wait, drop_state``
   * - 9
     - 9
     - ``cmp seq, rcv_nxt`` and ``br !zero, not_in_order``
   * - 10
     - 10
     - ``cmp rcv_wnd, len`` and ``br below, drop_window``
   * - 11
     - 11
     - ``add rcv_nxt, rcv_nxt, len`` and ``br hold, absorb``
   * - 12
     - 12
     - ``br fin, fin_check``
   * - 13
     - 13
     - ``finish deliver``
   * - 14
     -
     - write stage of the finish: descriptor queued, ``slot_done``
   * - 15
     -
     - next slot on ``cur_*``, word 0 in the read stage
   * - 16
     - 0
     - word 0 of the next segment

That is 14 words and no taken branch, so 16 cycles per segment. The slot switch
relies on ``slot_file`` presenting the next slot in the cycle after ``slot_done``.
Each cycle it takes longer adds one to the figure.

Other paths
~~~~~~~~~~~

Counted from one ``slot_done`` to the next, with the next slot ready and the result
link free. The Throughput section of the plan gives each class with its words, taken
branches and pool reads, and names the bench runs in which it was counted.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Path
     - Cycles
   * - in order, no held interval
     - 16
   * - in order with FIN
     - 22
   * - in order, held interval absorbed, no pool read
     - 24
   * - in order, absorb reading P1 and P2
     - 30
   * - in order with FIN, absorb that empties the list
     - 30 to 36
   * - trimmed to ``rcv_nxt``
     - 20
   * - trimmed, absorb reading P1 and P2
     - 34
   * - trimmed with FIN, absorb reading P1 and P2 that empties the list
     - 40
   * - duplicate
     - 19
   * - out of order, first interval
     - 26
   * - out of order, one pool read
     - 29
   * - out of order, union with the tail
     - 32
   * - out of order, DROP_POOL (no, one or two pool reads)
     - 29, 32, 35
   * - ACK only, or FIN without data
     - 16 to 18
   * - RST at ``rcv_nxt``
     - 18, more while the walker's queue is full
   * - DROP_STATE on SYN or a closed connection
     - 9 to 10
   * - MISS, PARITY
     - 7, 9

The longest path is 40 cycles, so every segment fits the 48-cycle budget except an RST
close whose release waits for the walker.

Out-of-order engine
-------------------

The engine takes its request in the write stage of the special word, with the held
interval and ``pool_tail`` from ``cur_ctx`` and the ALU result (and operand A for a
store). It works through the held interval and then at most two pool entries: P1 and
P2 for an absorb, P1 and the tail for a store. Each interval takes a prepare cycle,
which adds its start and length and compares the entry's index with ``pool_tail``, and
an evaluate cycle, which compares it with the new interval or with r and decides. A
pool entry adds a load cycle before that, which registers the entry read in the
evaluate cycle before it. The single pool write of a store is registered and lands in
the cycle that ``list_done`` reports the update to the core.

The tail's link names the spare, an allocated entry that holds no data. An append
writes the new interval into the spare, which becomes the tail, and allocates a new
spare, so it needs one free entry and no read beyond the tail. A list that gets its
first pool entry allocates the entry and its spare together. When the tail leaves the
pool, its spare is freed with it, and a store that joins P1 into H frees both in one
cycle when P1 is the tail.

The free list is a 128-bit map with a count of free entries (``pool_free``). A spare is
allocated, so it is not counted as free. The lowest and the highest free entry are
found in two registered steps. They differ exactly when at least two entries are free,
so the pair serves a first pool entry (the lowest) and its spare (the highest), and
every other allocation takes the lowest. Frees and allocations reach the map a cycle
late, so an allocation shows in the indexes four cycles after it is made. The next
request cannot reach its own allocation sooner than six cycles after it, so an entry
is never handed out twice.

The walker takes one released list at a time, from a ``release`` or from
``walk_valid``, each with the head and the tail index. A ``release`` leaves its list
in a one-entry queue, which the walker takes first, so an RST close waits for the
walker only when that queue is still full. It then waits until the walker has finished
the list in hand, which can take about 250 cycles, and that segment passes 48 cycles.
The walker reads one entry every two cycles, in cycles when the engine does not use
the read port, frees it and follows its link. After the tail it frees the spare in the
next cycle without reading it, because the spare holds nothing. A list of 127 entries
and its spare comes back in about 260 cycles.

Assembling
----------

The assembler is ``ucode/ucasm.py`` (Python 3, standard library only). From the
repository root::

   python3 ucode/ucasm.py ucode/receive.uc -o ucode/receive.hex

``--listing FILE`` also writes each word's address, its hex value and its source
line. The image has a comment line and then 256 lines of 16 hex digits, word 0
first, as ``$readmemh`` reads it. ``ucode/receive.hex`` is generated, and is
committed with its source.

Each line holds an optional label and up to three parts separated by ``;``: one ALU
operation (``add``, ``sub``, ``and``, ``or``, ``xor``, ``andn``, ``mov``, ``cmp``,
``nop``), one condition (``br COND, label`` or ``if COND``) and one special
operation (``absorb label``, ``store label``, ``release label``,
``finish ACTION``). A condition is a test, a flag or both joined by ``&``, with an
optional leading ``!``. A destination of ``-`` writes nothing, a plain number is
the immediate, and ``#`` starts a comment. For example::

   add seg_count, seg_count, 1 ; br !open, drop_state

adds one to ``seg_count`` and branches when the state is neither ESTABLISHED nor
CLOSE_WAIT. The write happens whether the branch is taken or not.
