Lovell-TOE plan
===============

Lovell-TOE is the TCP receive offload slice of the 400G NIC, and the chip carries 16
of them. The receive parser hands the slice one parsed segment header per beat. The
slice hashes the 96-bit connection ID to one of 256 sets of a two-way connection table,
loads the connection's 256-bit context into a working slot, and runs a microcoded 32-bit
protocol core over it. The core checks sequence, window and flags, keeps out-of-order
data as a list of intervals in a shared pool, and writes the context back. Every
accepted header yields one 256-bit result descriptor, in arrival order. Connections
that are not in the table leave on the miss/install link, and the host installs them
there. Configuration and the control-store load come over a daisy-chained register
ring on its own clock.

The block is one flat level in ASAP7 with the top module ``lovell_toe``. It holds about
27,000 standard cells at six slots and 14 SRAM macros and runs at 900 MHz (1111 ps) at
the SS corner. It is a 4:1 strip between the parser and the host queue manager. Headers
enter at the south edge, turn through the tag and context memories, and results leave
at the north edge. What is seen at the ports and through the ring registers is
specified in the interface specification, and this plan covers what lies behind the
ports.

The work per segment follows "A 10GHz TCP offload accelerator for 10Gb/s Ethernet in
90nm dual-VT CMOS" (ISSCC 2003, paper 14.7): a connection lookup, a context load into a
working register, and a core with fully decoded microwords, 26 operand fields, a
3-stage 32-bit ALU and a two-cycle branch penalty. Its reorder block (the paragraph on
the reorder block) keeps two CAMs, one of first and one of last+1 sequence numbers, and
merges a new payload with its neighbours in two lookups and one write. We keep that
bound of two reads and one write per segment, but hold the intervals as linked entries
in one 1R1W memory, so the pool is shared by all 512 connections. A CAM finds the
neighbour of a new payload wherever it lies, and a linked list does not. The context
therefore keeps the index of the list's last entry as well as its first interval, and
the last entry always links to a spare entry, so that the common case behind a loss
(segments arriving in order behind one or more holes) is an append with one write. "A
10Gbps Ethernet TCP/IP Processor" (Hot Chips 15, slide "Packets Reordering") gives the
same scheme.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Unit
     - Job
     - Cells at the first synthesis
   * - ``hdr_ingress``
     - header register, hash of the 96-bit ID to the 8-bit set, start of the lookup
     - 711
   * - ``conn_table``
     - four tag macros, compare in both ways, hit-way select, parity, the reset
       sweep, tag writes for installs and removes
     - 1,475
   * - ``ctx_store``
     - eight context macros, load, write-back and install writes, the memory arbiter
     - 1,619
   * - ``slot_file``
     - ``NUM_SLOTS`` slots with header, context and scratch registers, slot state,
       slot match and forwarding
     - 7,867 at 4 slots, 10,384 at 6
   * - ``pcore``
     - sequencer, control store, select decode, operand select, ALU, special ops,
       TIME
     - 2,433
   * - ``ooo_engine``
     - pool macro, free list, merge sequencer, background free walker
     - 3,101
   * - ``result_out``
     - descriptor assembly and the result link
     - 1,093
   * - ``miss_link``
     - miss and eviction messages out, install and remove messages in
     - 2,674
   * - ``ring_node``
     - ring stage, configuration and status registers, counters, the clock-domain
       crossing
     - 2,393
   * - block
     -
     - 23,397 at 4 slots, 25,969 at 6

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_sp_256x64``,
``sram_1r1w_128x64``, ``clock_gate`` and ``sync_2ff``. The slot count ``NUM_SLOTS``
is a parameter of ``lovell_pkg`` with the range 3 to 6, and it is the design's sizing
parameter. The specification estimated about 50,000 cells, and the first synthesis set
``NUM_SLOTS`` to the value whose count lies nearest that figure. The table gives that
synthesis (the first synthesis and placement record). A slot costs about 1,260 cells,
so even six slots, the most the specification allows, give only 25,969 cells, and
``NUM_SLOTS`` is 6. The planned size is corrected to about 27,000 cells at six slots,
and the netlists since then have had 26,376 to 26,594. The cell ceiling in the
specification's limits is twice the corrected size (54,000). Nothing is added to reach
any size.

Pipeline and latency
--------------------

A header without contention reaches its slot in six cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - header accepted (``hdr_valid`` and ``hdr_ready``) and registered at the pins
   * - 1
     - hash, then the set goes to the address pins of all four tag macros
   * - 2
     - tag words out, compare in both ways with parity, hit-way select, registered
   * - 3
     - match against the allocated slots, a slot is allocated with its ``{way, set}``,
       and the context macros get the set and the way enable
   * - 4
     - context words out, way mux, registered next to the slot file
   * - 5
     - context written into the slot, which is ready in cycle 6

Six cycles is the specification's limit, so no cycle of this table may be split. The
bench reads the latency from the two TIME stamps in the descriptor.

A slot is allocated in cycle 3 and stays busy until its segment ends. A header of the
same connection that reaches cycle 3 while the slot is busy, or in the very cycle it
ends, finds it in the slot match. Such a header does not read the context memory. Its
slot takes the context from the earlier slot at the slot switch, and the earlier slot
skips its write-back. A header that reaches cycle 3 later finds no slot and reads the
memory, and because the write-back has the context port in the cycle after the segment
ends, ahead of every read, that read returns the written-back context. The core runs
slots strictly in arrival order, so a forwarded slot waits for its predecessor. A miss
goes out on the miss link from cycle 3, and the segment still takes a slot with no
context, so that every accepted header yields one descriptor in order.

Lookups, write-backs, installs and removes share the single-port tag and context macros
through one arbiter in ``ctx_store``. An install first looks up its own ID and is
discarded if a way already holds it, because the table's context is then at least as
new as the host's copy. One ID therefore never sits in both ways, and a late answer to
an early miss never rolls a connection back. An install or
remove claims its set, and lookups of that set that are already in cycles 1 to 3 replay
after it. When an install or remove names a victim that a slot holds, the victim is
marked. New headers for it stop before cycle 3, the holding slot writes back when its
segment ends, the eviction leaves, and the stopped headers look up again. That wait is
at most ``NUM_SLOTS`` x 48 cycles.

Throughput
----------

The core is the bottleneck. It runs one slot at a time in arrival order, so what a
segment costs is the time from one ``slot_done`` to the next. With the pipeline of the
microcode document that is one cycle for every microword that executes, two more for
every taken branch, two more for the finish, whose redirect to word 0 is the slot
switch, and the wait for the out-of-order engine after a special word. The next slot's
word 0 is in the read stage in the cycle after ``slot_done``, so the switch costs
nothing beyond its two cycles as long as the next slot is READY by then.

The engine takes its request in the write stage of the special word. The held interval
takes a prepare and an evaluate cycle, each pool entry adds a load cycle in front of
those two, and ``list_done`` follows the last decision by one cycle, after which the
fetch is redirected like a branch. The next word therefore executes 6, 9 or 12 cycles
after the special word for no, one or two pool reads, which is 5, 8 or 11 cycles more
than an ordinary word. The one pool write is registered and lands with ``list_done``,
and the free list is updated beside the sequencer, so neither adds a cycle. The walker
reads only in cycles when the engine leaves the read port idle, so it never delays an
absorb or a store.

Segment classes
~~~~~~~~~~~~~~~

The table counts each class on an established connection with the next slot ready.
Words are the microwords executed, finish included, and taken branches leave out the
finish. The last column names the bench runs in which a probe on ``slot_done``
counted the same figure at six and at four slots (four by an edited copy of the RTL).
The probe ran beside the bench and is not kept in the repository, so its counts can't
be repeated from it. The ``mix`` run of the bench measures the costliest classes at the
ports. Figures without a run are derived only.

.. list-table::
   :header-rows: 1
   :widths: 40 10 9 9 9 23

   * - Class
     - Words
     - Taken
     - Pool reads
     - Cycles
     - Counted in
   * - in order, no held interval
     - 14
     - 0
     - 0
     - 16
     - every run, ``workload``
   * - in order with FIN
     - 18
     - 1
     - 0
     - 22
     - ``reorder``
   * - trimmed to ``rcv_nxt``
     - 16
     - 1
     - 0
     - 20
     - ``order``, ``reorder``
   * - in order, absorbs the held interval and the pool entries it reaches
     - 15
     - 1
     - 0, 1, 2
     - 24, 27, 30
     - ``order``, ``reorder``
   * - trimmed to ``rcv_nxt``, then absorbs
     - 17
     - 2
     - 0, 1, 2
     - 28, 31, 34
     - ``order``, ``reorder``
   * - in order with FIN, absorbs the whole list
     - 19
     - 2
     - 0, 1, 2
     - 30, 33, 36
     -
   * - trimmed with FIN, absorbs the whole list
     - 21
     - 3
     - 0, 1, 2
     - 34, 37, 40
     -
   * - out of order, into the held interval or the first pool entry and its spare
     - 15
     - 2
     - 0
     - 26
     - ``order``, ``reorder``
   * - out of order, P1 read and one write (insert ahead of P1, union with P1,
       append behind P1 as the tail), or a merge that closes the hole between H and P1
     - 15
     - 2
     - 1
     - 29
     - ``order``, ``reorder``
   * - out of order, P1 and the tail read and one write (union with the tail, append
       into the tail's spare)
     - 15
     - 2
     - 2
     - 32
     - ``reorder``
   * - duplicate or old
     - 13
     - 2
     - 0
     - 19
     - ``order``, ``reorder``
   * - pure ACK or window update
     - 10
     - 2
     - 0
     - 16
     - ``reorder``, ``table``
   * - FIN without data
     - 14
     - 1
     - 0
     - 18
     - ``reorder``
   * - drop, pool empty
     - 16
     - 3
     - 0, 1, 2
     - 29, 32, 35
     - ``reorder`` (0 and 1 reads)
   * - drop, third read needed
     - 16
     - 3
     - 2
     - 35
     - ``reorder``
   * - drop, length past 2\ :sup:`24` - 1
     - 16
     - 3
     - 0, 1, 2
     - 29, 32, 35
     - ``reorder``
   * - drop, window (in order, trimmed, out of order)
     - 13 to 15
     - 1 to 3
     - 0
     - 17, 21, 22
     - ``reorder``
   * - drop, state (closed, SYN, CLOSE_WAIT)
     - 5 to 11
     - 1
     - 0
     - 9, 10, 15
     - ``reorder``
   * - RST at ``rcv_nxt`` (release)
     - 9
     - 1
     - 0
     - 18
     - ``reorder``
   * - miss, parity error
     - 3
     - 1, 2
     - 0
     - 7, 9
     - ``table``, ``parity``

A merge that closes the hole at ``rcv_nxt`` is an in-order segment, so it falls into
the absorbing classes. A window update without payload runs the path of a pure ACK,
because ``snd_wnd`` and ``snd_una`` are written on every path from word 5 on. A drop for
a third read also covers a union with the tail that starts before it when the tail is
not right behind P1, since the entries between them were never read.

Forwarding and the slot switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot that chains onto an older slot of its connection takes the final context at that
slot's ``slot_done`` and is READY in the next cycle, which is the cycle the switch
needs. Back-to-back segments of one connection therefore cost exactly their own
classes, with no write-back and no load between them. In the ``order`` run every one of
the 777 forwarded slots at six slots and the 708 at four started without a wait. The
result link takes a descriptor every other cycle, so while ``res_ready`` is high a finish
never waits for room in the result queue.

Context load and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is freed at its ``slot_done``, and its write-back takes the context port in the
next cycle, ahead of every read. ``hdr_ready`` rises in the cycle after that, the next
header is accepted one cycle later, and after the six cycles of latency the slot holds
its new context 8 cycles after ``slot_done``. The probe saw exactly 8 cycles for every
slot of the ``workload`` run at both slot counts. The new header is last in arrival
order, so the core reaches it only after the ``NUM_SLOTS`` - 1 slots ahead of it have
run, and it waits only if those segments take fewer than 7 cycles together. The
shortest segment is a miss of 7 cycles, so the slack is at least 14 cycles at four
slots and 28 at six, and 41 and 73 behind in-order data. The refill's own context read
in cycle 3 falls 4 cycles after its write-back, and write-backs are at least 7 cycles
apart, so a refill never meets a write-back at the port. A read that does meet one,
or an install's context access, loses one or two cycles, which the slack covers.

Neither the context load nor the write-back can therefore stall the core at six or at
four slots while headers wait at the pins. In the ``order`` run's random mix at full
rate (5% misses, 15% out of order, 8% old or overlapping, the rest in order, about half
of them back to back on one connection) the core took 16,051 cycles for 800 segments,
20.1 a segment, at both slot counts, and waited only for the first header. Over all
runs the core waited on a header that the block had held at its pins only during a
victim wait in the ``table`` run and with ``res_ready`` or ``miss_ready`` held low in
the ``backpressure`` run. At three slots only two segments are ahead, which leaves 7
cycles of slack behind two misses, so a lookup held back by an install can reach the
core. The specification allows 64 cycles there.

Sustained rate
~~~~~~~~~~~~~~

The longest class is trimmed in-order data with FIN that absorbs the held interval and
two pool entries, 40 cycles. It cannot repeat on one connection, because the FIN closes
it and its intervals must first be stored by segments of 26 to 32 cycles. The costliest
class that can repeat without end is a store that is dropped after both pool reads (a
third read needed, the pool empty, or a length overflow at the tail), 35 cycles,
because it leaves the list as it was. The costliest sustained mix therefore takes 35
cycles a segment at six and at four slots, and no mix takes more than 40, against the
specification's 48 (64 at three slots).

One class can exceed 48 cycles on its own. The release of an RST close waits while the
walker's one-entry queue still holds a list, until the walker has finished the list in
hand. That list can hold about 120 entries, so the wait can reach about 250 cycles, and
the ``reorder`` run shows an RST of 66 cycles behind a list of 40 entries. The walker
frees an entry every two cycles, and every entry was allocated by a stored segment, at
most two by one segment, so over a sustained mix these waits add at most 4 cycles to a
stored segment and the mix stays at or under 40 cycles. An install that waits for a
victim stops the lookups for up to ``NUM_SLOTS`` x 48 cycles, and a result or miss
link held low stops the core, and neither is part of a traffic mix.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Name
     - Kind
     - Figure
   * - ``clk``
     - core clock, west edge
     - 1111 ps (900 MHz) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - ``ring_clk``
     - ring clock, west edge
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - ``clk`` reset, active low
     - asynchronous at the pin, synchronized inside
   * - ``ring_rst_n``
     - ``ring_clk`` reset, active low
     - asynchronous at the pin, synchronized inside
   * - func
     - functional mode
     - both clocks at speed, ``scan_en`` held at 0
   * - shift
     - scan shift mode
     - both clock pins at 10 ns, both resets held inactive, ``scan_en`` timed as an
       input

Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. Every register has a
synchronous reset from its domain's reset synchronizer, because the ASAP7 scan flops
have no asynchronous reset. Each domain's clock must therefore run while its reset is
asserted. The crossings between the domains and the paths from the raw reset pins are
bounded by ``set_max_delay`` of 1.0 ns, below one ``clk`` period.

A reset of one domain leaves the other running. An ``rst_n`` reset clears the
pipeline, the slots, the pool free list, TIME and the core side of the configuration,
halts the core, and then sweeps invalid tags into all 256 sets over 256 cycles. The
control store and the context memories keep their contents. A ``ring_rst_n`` reset
clears the ring stage and the ring side of the crossing, and the ``clk`` side returns to
idle with no command half done. The interface specification gives the effect of each
reset at the ports.

From release 1.1 (ECO 1) the five handshake outputs, ``hdr_ready``, ``inst_ready``,
``res_valid``, ``miss_valid`` and ``ring_out_valid``, pass an AND gate with the
synchronized reset of their clock. A ready or valid register is cleared by the edge at
which the reset takes effect, so without the gate it is still high in the cycle before
that edge, and a beat offered then would cross the port at the very edge that clears the
logic behind it.

Memories
--------

The withdrawn 256-by-128 shape is rebanked onto 256x64 macros read in the same cycle.
Each tag way is a pair of ``fakeram_256x64`` (bits [63:0] and [127:64]), each context
way is four of them (bank *k* holds context bits [64k+63:64k]), the control store is
one, and the interval pool is one ``fakeregfile_128x64``. That makes 13 single-port
macros and one 1R1W macro. All four tag macros are read in the same cycle, and a context
load reads the four macros of the hit way together. The memory map gives each macro's
instance path, bit slices and addresses.

The kit set-up step builds the run-time memory set from the installed platform with
only these two masters, so any reference to the withdrawn shape fails the build. A
project script also checks the netlist and the layout for it.

Timing budgets
--------------

Two paths are fixed at one cycle and planned first, the tag read of cycle 2 and the
ALU bypass loop. We take the cell delays from the kit's SS Liberty at 0.63 V and 100 C
(the LVT groups SEQ, SIMPLE, AO and INVBUF), reading each cell's worst arc at the input
slew that the stage before it gives and at its real load. The load is the fanout's pin
capacitance plus 0.173 fF/um of wire from the platform's RC table. Logic is LVT at x1
drive (the synthesis script keeps the xp cells out), and the flop is
``SDFHx1_ASAP7_75t_L``, the scan flop that every register becomes at the stitch.

A path has 975 ps, which is the 1111 ps period less 33 ps of setup uncertainty, 80 ps
for the whole skew window and 23 ps of clock OCV. We charge the whole window because the
memory clock pins are hung on the register tree after it is balanced. The OCV term is
5% early and late on the part of the two clock branches below the spine split, about
230 ps each (see the clock tree below), which gives 0.05 x 230 x 2 = 23 ps. Cell delays
get the 5% late derate, and the macro's clock-to-output gets 10% because its view is
typical only. Setup is added as the library gives it.

Tag read (cycle 2)
~~~~~~~~~~~~~~~~~~

Each way's hit is the AND of the 97-bit match of ID and valid bit and a parity-good term
over the 13 parity groups. Note that the parity branch sets the path. It reaches the
last AND gate in 220 ps, and the compare branch in 119 ps (an XNOR2x1 of 23 ps and two
AND5x1 levels of 48 ps).

.. list-table::
   :header-rows: 1
   :widths: 44 30 13 13

   * - Step
     - Cells
     - Load (fF)
     - Delay (ps)
   * - macro clock to ``rd_out``, 218 ps typical + 10%
     - ``fakeram_256x64``
     - 4.0
     - 240 (estimate)
   * - byte parity over 8 bits and the parity bit
     - 4 levels of XOR2x1
     - 1.3 to 1.8
     - 132
   * - 13 parity errors to 3
     - OR5x1
     - 2.2
     - 64
   * - parity good
     - NOR3x1
     - 1.4
     - 24
   * - way hit
     - AND5x1
     - 1.0
     - 47
   * - hit fan-out across the channel
     - BUFx4
     - 8.5
     - 44
   * - hit-way select
     - AO22x1
     - 1.4
     - 39
   * - cells, 350 ps with 5% derate
     -
     -
     - 367
   * - setup
     - ``SDFHx1``
     -
     - 26
   * - total
     -
     -
     - 633 (estimate)

The tag path uses 633 of 975 ps and leaves 342 ps for wire resistance and placement.
The compare stays inside one channel, because a tag pair holds the lo and hi words of
one way. At RVT the same cells take 480 ps, so the path would still fit, with about
200 ps to spare.

ALU bypass loop
~~~~~~~~~~~~~~~

The plan fixes the operand select, the 32-bit add and the bypass mux at one cycle,
and we budget them as one chain. The operand select picks one of 36 inputs (26
slot fields, eight scratch registers, TIME and an immediate). The microword carries
each operand select as a 6-bit code, which is decoded to 36 select lines and buffered
out to the 32 bit slices. Those lines reach the AO222 about 90 ps after the bypassed
result (184 against 93 ps), so the select register starts the critical path.

.. list-table::
   :header-rows: 1
   :widths: 44 30 13 13

   * - Step
     - Cells
     - Load (fF)
     - Delay (ps)
   * - select register clock to Q
     - ``SDFHx1``
     - 1.5
     - 66
   * - select decode, 6 to 36 lines
     - NAND3x1, NOR2x1
     - 1.3, 1.7
     - 50
   * - select trunk and branch to 8 slices
     - BUFx6f, BUFx4
     - 7.3, 6.2
     - 68
   * - operand select, 36 to 12 to 3 to 1
     - AO222x2, OR4x1, OR3x1
     - 1.1 to 4.3
     - 147
   * - bypass mux
     - AO22x1
     - 1.7
     - 37
   * - inversion for subtract and compare
     - XOR2x1
     - 3.2
     - 44
   * - propagate and generate
     - XOR2x1
     - 2.8
     - 41
   * - 5 prefix levels
     - AOI21x1, OAI21x1
     - 2.9 to 5.7
     - 209
   * - sum
     - XNOR2x1
     - 1.0
     - 37
   * - cells, 698 ps with 5% derate
     -
     -
     - 733
   * - setup
     - ``SDFHx1``
     -
     - 26
   * - total
     -
     -
     - 759

The chain uses 759 of 975 ps and leaves 216 ps for wires. The longest of them brings
the slot fields along the slot file's band above the contexts, up to about 140 um from
the ALU at the band's west end, which is about 100 ps with a repeater. At RVT the same
chain takes 1028 ps before any wire, so the ALU and its operand select must be LVT.

The core's RTL registers the selected operands at the end of its read stage, so the
chain is split in two cycles, and each fits with more room than the chain. The execute
loop (the result register, the bypass mux with its 32-bit select fan-out, the adder and
the result select) takes about 600 ps. The read stage starts at the control store's
output (240 ps, an estimate) and runs through the decode, the operand select and the
write forward to the operand register, about 555 ps in all.

Other cycles
~~~~~~~~~~~~

Cycle 3 carries the longest wires, from the hit registers below the tag channels
(x about 240 to 300 um) west through the column between the macro rows to the slot
match at the east end of the slot file (about 215 um), and on to the address pins of
the context channels, up to 150 um further west. That is about 230 um, or about 160 ps
on M7 with a BUFx4 every 100 um, next to a few levels of compare and allocation logic,
so the cycle stays well inside 975 ps. Cycle 4 has the macro clock-to-output, the way
mux in the channel and the run north out of the channel to the registers in the slot
file.

Port budgets
~~~~~~~~~~~~

Each port is registered at the pin through one buffer, because the sign-off wants a
buffer at every port that switches. An input passes a ``BUFx2`` (26 ps) to the flop's D
(setup 26 ps), which costs 53 ps with derate. An output flop drives a ``BUFx4`` that
loads the 10 fF port (64 ps clock to Q plus 49 ps), which costs 118 ps with derate.
Budgets count from the mean clock arrival at the registers. What is left inside the
block is the period less the external delay, the 33 ps uncertainty, 40 ps for a port
register that sits half the skew window from the mean, and 19 ps of OCV on about
380 ps of clock latency.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 14 17 17

   * - Interface
     - Period (ps)
     - External (ps)
     - Inside (ps)
     - Input wire (ps)
     - Output wire (ps)
   * - header link, south
     - 1111
     - 445
     - 574
     - 521
     - 456
   * - result link, north
     - 1111
     - 500
     - 519
     - 466
     - 401
   * - miss/install link, east
     - 1111
     - 610
     - 409
     - 356
     - 291
   * - ring, west, on ``ring_clk``
     - 10000
     - 5000
     - 4908
     - 4855
     - 4790
   * - every port in shift
     - 10000
     - 3000
     - 6908
     - 6855
     - 6790

The tightest is the miss/install output at 291 ps, so its registers sit at the east end
under the tags, most of them within 35 um of the pins (about 25 ps of wire).
``res_ready`` and ``miss_ready`` also pass one gate (about 40 ps) into the valid flop of
their link, which leaves about 425 and 315 ps of input wire. That flop is the one that
drives ``res_valid`` or ``miss_valid``, so it already sits near the link's pins.

The reset cut of ECO 1 puts the core reset synchronizer, at the west end, on the paths
of the four core handshake outputs. Its own tree is built for the thousands of
registers with a synchronous reset and reaches the east edge about 600 ps after the
clock, over 300 ps too late for the miss/install budget. The four gates therefore take
the reset from a branch of their own, an inverter at the synchronizer and one buffer
halfway along the 300 um to the east pins, which leaves them about 30 ps at SS in the
layout flow's own timing. The ring output has 5 ns and takes its reset from the ring
reset's tree. The header
figure also binds ``hdr_ready`` and the result figure ``res_ready``. The external
minimum is 0 on every port, so hold at FF is fixed with buffers between the pin buffer
and the input flop.

Floorplan
---------

Outline
~~~~~~~

The starting utilization counts the synthesized standard cells and the macros over the
core:

   core area = (standard-cell area + macro area) / 0.53

The macro areas come from the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 16

   * - Master
     - Size (um)
     - Count
     - Area (um²)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 13
     - 9,129.1
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - 280.9
   * - total
     -
     - 14
     - 9,410.0

The floorplan script applies the formula to the synthesized netlist, takes the height
from the 4:1 aspect and rounds it up to whole rows of 0.27 um, and then rounds the width
up to whole sites of 0.054 um.

The outline was fixed at RTL freeze from the netlist of 26,594 cells at six slots. In
the LEF sizes they take 4,548 um², and with the macros that is (4,548 + 9,410) / 0.53 =
26,336 um² of core, or 81.1 um of height at 4:1. The core is therefore 6,001 sites by
301 rows, 324.054 by 81.270 um (26,336 um², 53.0%, 3.99:1), and the die with its
1.08 um margin is 326.214 by 83.430 um (27,216 um²). The die area joins the
specification's limits as a goal. The script keeps these figures as constants, so a
later netlist only changes the reported utilization. The planning estimate of 50,000
cells at 0.14 um² each had given a core of 30,962 um², 351.9 by 88.0 um.

The strip is lower than two memories stacked (84 um), so no two macros share an x
range. All 14 stand side by side along the long axis, the eight context memories on
the south edge and the four tag memories on the north edge east of them. The macros
and their channels take 262 um of the 324 um.

Macro pairs
~~~~~~~~~~~

A ``fakeram_256x64`` has all its signal pins on one 42 um side edge, on M4. The macros
stand in facing pairs, with their pins turned into one shared channel. The channel holds
the logic that belongs there (the compare or the way mux) and the hold buffers at the
macro inputs. A context channel is closed by the south edge and opens north onto the
slot file. A tag channel is closed by the north edge and opens south onto the header
registers and the hash.

The hold buffers set the channel's width. At FF, a macro input needs about 55 ps of
delay, which is the macro's hold time of 50 ps and the 8 ps hold uncertainty, plus up
to 30 ps of late macro clock, less 33 ps of clock to Q. That is about five ``BUFx2``
at 12 ps. A pair has 148 inputs (address, chip enable, write enable and 64 data bits on
each macro), so a channel holds about 740 buffers of 0.073 um², or 54 um². A tag pair
adds 97 XNOR2x1, 104 XOR2x1 and the AND trees (about 40 um²), for about 94 um². A
context pair adds 64 AO22x1 for the way mux (8 um²), for about 63 um².

We give the channel 6.0 um between the two pin edges. Rows stop 1 um short of each
macro edge, which leaves a placeable band 4.0 um wide and 42 um long, or 168 um², so the
tag and context channels fill 56% and 38% of it. A pair then spans

   16.72 + 6.0 + 16.72 = 39.44 um

and with 2.06 um between the backs of neighbouring pairs (a 1 um halo on each back and
the rest to the site grid), it takes 41.5 um of the long axis. The four context pairs
take 166 um along the south edge and the two tag pairs 83 um along the north edge. The
gaps between the backs of two pairs carry only wires and get hard placement blockages.

The two rows overlap by 2.8 um in height (the contexts reach 42.0 um and the tags start
at 39.2 um), so the cells under the tags and the slot file above the contexts meet only
in the gap between the two rows. The backs of the last context pair and the first tag
pair therefore stand 8 um apart, and the column of rows between them carries the header
fields, the hit and the install data on every layer. With the usual 2.06 um there,
global routing overflowed at that corner.

Zones
~~~~~

The floorplan script places the tag pairs from the east edge, 10 um in, and the context
pairs 8 um west of them. The control store starts 14 um from the west edge and the pool
about 2 um east of it. The column between the pool and the contexts takes up any change
of width.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - x (um)
     - North half
     - South half
   * - 0 to 14
     - ring node, reset synchronizers, clock and scan entry
     - as north
   * - 14 to 61
     - ``u_cstore`` (14 to 31), then the sequencer at its pins and the out-of-order
       engine
     - ring node under the control store, ``u_pool`` (33 to 41) and the out-of-order
       engine at its pins
   * - 61 to 225
     - slot file, operand select and ALU at its west end, result assembly, result pins
       on the north edge
     - context pairs for banks 0 to 3, way mux and hold buffers in their channels
   * - 225 to 233
     - column between the rows
     - as north
   * - 233 to 314
     - tag pairs for way 0 and way 1
     - header pins on the south edge, ingress and hash, the tag compare below the
       channels, the miss/install link and part of the slots' header registers
   * - 314 to 324
     - miss/install pins on the east edge
     - as north

The slot file's context registers spread along the band above the four channels, and a
context load runs north out of its channel into them. The core's ALU and operand
registers sit at the west end of the slot file (x about 80 to 120 um), beside the
sequencer. The placed design (stage ``3_4_placed``) fills the zones as follows, with
every buffer that placement added.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Free area (um²)
     - Cell area (um²)
     - Utilization
   * - 0 to 14 um
     - 1,092
     - 176
     - 16%
   * - 14 to 61 um, north half
     - 1,189
     - 151
     - 13%
   * - 14 to 61 um, south half
     - 1,433
     - 401
     - 28%
   * - 61 to 225 um, north half
     - 6,142
     - 3,056
     - 50%
   * - four context channels
     - 630
     - 297
     - 47%
   * - column between the rows
     - 549
     - 261
     - 47%
   * - two tag channels
     - 326
     - 63
     - 19%
   * - 233 to 314 um, south half
     - 3,023
     - 1,129
     - 37%
   * - 314 to 324 um
     - 765
     - 1
     - 0%

The slot file's band above the contexts is the crowded region. It holds over half the
cells in 37 um of height, and nearly every wire along the strip passes through it, so
its horizontal tracks are the ones that run short. Placement aims at 55% density and
widens cells where its route estimate passes 90% of the tracks, the clock gates of the
slot file build their short trees without the double-spaced clock rule, and global
routing keeps no reserve on M4 and M6. The placer keeps the miss/install registers with
the rest of the link under the tags, most of them within 35 um of the east pins, and
leaves the east zone to the pins.

Macro placement
~~~~~~~~~~~~~~~

Macros stand upright, in R0 or MY only, so that their pins face west (R0) or east (MY)
on M4. In each pair the west macro is MY and the east macro R0. The x figures below
count from the core's west edge, and y from its south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 42 20 16

   * - Pair
     - Macros, west then east
     - x (um)
     - y (um)
   * - context bank 0
     - ``u_ctx_w0_b0`` (MY), ``u_ctx_w1_b0`` (R0)
     - 61.1 to 100.6
     - 0 to 42.0
   * - context bank 1
     - ``u_ctx_w0_b1``, ``u_ctx_w1_b1``
     - 102.7 to 142.1
     - 0 to 42.0
   * - context bank 2
     - ``u_ctx_w0_b2``, ``u_ctx_w1_b2``
     - 144.1 to 183.6
     - 0 to 42.0
   * - context bank 3
     - ``u_ctx_w0_b3``, ``u_ctx_w1_b3``
     - 185.7 to 225.1
     - 0 to 42.0
   * - tag way 0
     - ``u_tag_w0_lo`` (MY), ``u_tag_w0_hi`` (R0)
     - 233.1 to 272.5
     - 39.2 to 81.2
   * - tag way 1
     - ``u_tag_w1_lo``, ``u_tag_w1_hi``
     - 274.6 to 314.0
     - 39.2 to 81.2
   * - control store
     - ``u_cstore`` (MY), pins east to the sequencer
     - 14.0 to 30.7
     - 39.2 to 81.2
   * - pool
     - ``u_pool`` (MY), pins east to the engine
     - 33.0 to 41.4
     - 0 to 33.6

A context pair holds the same bank of both ways, so the way mux and the write data stay
inside one channel. A tag pair holds one way, so its 96-bit compare stays inside one
channel. Rows stop 1 um beside and 2 um above and below every macro. Tap cells go every
25 um and at both ends of every row, the short rows in the channels included.

The pool's abstract leaves M4 open just inside its pin edge, where its supply stripes
end 24 nm short of the pins. Where an M5 track crosses the pins, the router lands vias
on them and runs M4 into that gap, and at x = 32.7 um it left 314 spacing faults there.
The script therefore moves the pool east by whole sites until its pins lie midway
between two M5 tracks, which puts it at 33.0 um.

Pins
~~~~

Headers enter on the south edge under the tags, between 234 and 313 um (258 pins in 79
um). Results leave on the north edge above the slot file, between 63 and 223 um (258
pins in 160 um). The miss/install link uses the east edge (262 pins), and the ring,
clocks, resets and scan use the west edge (151 pins). ``clk`` and ``ring_clk`` sit
within 3 um of mid-height on the west edge, where the clock trunk starts. North and
south pins are on M5 and east and west pins on M4. The die adds a 1.08 um margin around
the core for the pins. Signals and clocks route on M1 to M7, and M8 and M9 carry only
power.

Power grid
~~~~~~~~~~

The grid has the following layers.

* M1 and M2 rails (0.018 um) along every row boundary.
* M5 straps (0.12 um, vertical), one VDD and one VSS every 5.4 um over the standard
  cells and every 3.6 um over the macros.
* M6 straps (0.288 um, horizontal), VDD and VSS alternating every 2.7 um.
* M8 straps (1.6 um, horizontal), one pair every 27 um, each centred over an M6 strap
  of its own net. They are built after the stacks, so each strap takes in the stacks of
  that M6 strap at its M9 crossings. Their vias to M9 use the stacks' column pitch
  (0.34 um).
* M9 straps (1.6 um, vertical), one pair every 21.6 um. They are the block's supply
  pins.
* Stacked vias from M6 through M7 and M8 to M9 at each crossing of one net. M7 carries
  only these stacks and signals.

The macros' supply is 55 horizontal M4 stripes per net at a 0.768 um pitch. The M6
straps run parallel to them and never cross them, so the M5 straps connect to the
stripes. At a pitch under 8 um, at least two M5 straps of each net cross every
macro's 16.72 um width, and at 3.6 um four or five do.

We estimate the static drop from the following power, all at full activity.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Load
     - Power (mW)
   * - 13 single-port macros at 3 mW
     - 39 (estimate)
   * - pool macro at 4 mW
     - 4 (estimate)
   * - standard cells, 7,000 um² at 3 µW/um²
     - 21 (estimate)
   * - total
     - 64 (estimate)

The 7,000 um² of cells comes from the first estimate of 50,000 cells and is kept as a
margin over the 6,130 um² that the run table gives for the final layout. The 3 µW per
um² of cell area is our estimate for 900 MHz logic with about 7,000 flops on a gated
clock. It is about 0.4 µW per cell. The densest region is a context or tag pair, 6.3 mW
in 41.5 by 44 um, or 3.4 µW/um² (4.9 µA/um² at 0.7 V), and we apply that density
everywhere. The sign-off feeds each net over its M9 pins, and the worst point of each
layer adds up as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Drop (mV)
   * - M9 to M6 stacks (about 8 cuts per via level)
     - 1.63
   * - M6 between M9 straps
     - 2.04
   * - M6 to M5 vias (2 cuts)
     - 0.85
   * - M5 between M6 straps
     - 0.37
   * - M5 to the rails (one cut per via level)
     - 0.91
   * - M1 and M2 rails between M5 straps
     - 0.27
   * - total per net
     - 6.1 (estimate)

Over a macro the last two rows become the M4 stripes and their vias, and the higher
density (6.1 µA/um²) with the denser M5 gives 5.8 mV. The estimate is 6.1 mV per net,
0.87% of 0.7 V, against the specification's 3% (21 mV). The M6 run between M9 straps is
the largest term. The sign-off figure comes from the workload run's power, so it
replaces this estimate. The chip's own drop to the M9 pins adds to the block's, and the
specification's 3% is the block's share.

Clock tree
~~~~~~~~~~

``clk`` enters at the west pin at mid-height. A root buffer beside the pin drives a
trunk along the strip to a buffer at its centre (x = 162 um). Mid-height there is the
top edge of the context row, so the centre buffer stands in the first rows above that
row, out of the channels. The clock script places both buffers before CTS runs. CTS
first builds the short trees behind the clock gates and then one balanced tree from the
centre buffer over the whole core, so that the main tree sees the delay behind each
gate. The gated trees take no double-spaced rule, because most of them lie in the slot
file's crowded band, and the main tree's upper levels keep it. We hold skew within
``clk`` to 80 ps, and the insertion delay is about 400 ps at SS.

The tree is built from the trunk's net rather than the port, so the 14 memory clock
pins become leaves of the register tree. Each is 25 fF, about fifty flop clock pins,
and the macro's internal clock delay is already in its clock-to-output. A tree of their
own would clock the memories well ahead of their flops. The sign-off's skew figure
leaves the memory clock pins out, so a project script measures skew over every ``clk``
sink, macros included.

``ring_clk`` enters beside ``clk`` and gets its own small tree in the west zone, for
about 300 flops.

The trunk nets that keep the double-spaced rule (``CTS_NDR_0``: twice the layer's
spacing, 36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7) are 65 at release
1.0. The own check ``ndr_spacing`` holds every other wire to that spacing on the final
layout, since no sign-off check judges it; how an ECO keeps it is under ECO routes below.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and the clock tree are LVT. Synthesis maps logic to LVT and RVT, and SLVT is
used only where the post-route repair needs it, at most 32% of instances, which a
project script counts. The ALU and its operand select stay LVT, as derived above, and
the tag path would fit at RVT.

Scan
~~~~

There are eight chains. Chains 0 to 6 hold the ``clk`` flops (about 7,000, so about
1,000 each) and chain 7 holds the ``ring_clk`` flops (about 300). No chain mixes the two
domains. A chain is ordered by placement, and each synchronizer is stitched as its two
stages in a row, so that stage 1 drives only stage 2 and no chain ends on stage 1.
Clock gates (``ICGx1`` with its test enable on ``scan_en``) gate the slot, ingress,
result and link registers and open in shift.

``scan_en`` is held at 0 in func and left free in shift, where it is timed as an input
with the 3 ns budget. Its buffer tree to about 7,300 scan flops and clock gates takes
about six levels, about 350 ps at SS, far inside the 6.9 ns left.

Verification and sign-off
-------------------------

The interface specification, the reference model (the bench's scoreboard) and the
protocol models come before the RTL. The protocol models are two small Murphi models
that ``make model`` runs outside CI: ``table_messages`` for the miss, install,
eviction and remove messages against the table states, and ``pipeline`` for the
slots, forwarding, the arbiter and the pool list, cycle by cycle. The self-checking
testbench is written from the specification by a different author than the RTL. It
loads the control store over the ring and measures only at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bench run
     - What it covers
   * - ``workload``
     - sustained traffic, prints ``FIGURE cycles_per_segment`` and gives the activity
       for power
   * - ``latency``
     - uncontended headers, prints ``FIGURE header_to_context_cycles``
   * - ``reorder``
     - holes, merges, absorbs, pool exhaustion and a hole behind more than 64 KB
   * - ``table``
     - misses, installs, evictions and removes, also against lookups of the same set
   * - ``order``
     - back-to-back and interleaved segments of one connection
   * - ``backpressure``
     - ``res_ready`` and ``miss_ready`` held low, full slots
   * - ``parity``
     - injected tag parity errors
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and during messages, an access in the first cycle
       after it
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, an access in the first cycle after it
   * - ``microcode``
     - a check microprogram loaded over the ring, scored word by word against the
       microword format, and the same traffic under two programs that differ by a chain
       of dependent ALU words, which prints ``FIGURE dependent_alu_cycles``
   * - ``host``
     - a host that answers every miss through a two-entry queue
   * - ``mix``
     - sustained hits on the costliest classes (stores that read both pool entries,
       absorbs, back-to-back segments, pure ACKs and window updates), prints
       ``FIGURE cycles_per_segment``

Every run prints ``FIGURE slots``. The throughput goal takes the worst
``cycles_per_segment`` of the two sustained runs. The verification document gives the runs in full.

The sign-off command runs with ``signoff/lovell_toe.toml``, which includes the
specification's locked limits. Project scripts cover what it does not measure: a scan
shift simulation through every chain, a four-state reset simulation with no unknown
control output, skew over every ``clk`` sink, the SLVT share, the starting
utilization, and the absence of the withdrawn shape in the netlist and the layout. CI
runs the lock, design and bench checks, the flow through global placement with the
early sign-off check and the floorplan and scan check, and the equivalence proof of
that netlist. ``make signoff`` rebuilds from a clean checkout to GDS and runs the whole
sign-off outside CI.

RTL freeze
----------

The RTL was first frozen with NUM_SLOTS at 6 (commit ``6425988``). The bench then
passed all ten runs with 99.9% of lines and 99.6% of branches covered, and the first
whole sign-off had passed timing at every corner in both modes. The outline fixed from
that netlist kept two stacked macro rows and came out at 3.38:1, which missed the 4:1
strip. From the freeze on, every RTL change needs a reason from a report, a review or
a failing test, stated in its commit.

Two changes came after that freeze. The protocol models found that an install over a
connection already in the table never handed its old interval list to the walker
(commit ``0d2395a``). A second reading of the plan then found the cases V1, V5 and V6
of the design review, and the install discard, the command refusal in the core reset
and the list tail went into the RTL (commits ``bc0087d`` and ``cc53dcb``). The first of
these changes was later made moot by the install discard.

The RTL was frozen again after those changes, at 26,594 cells, and the outline was
fixed from that netlist with the single macro row per x range described above
(6,001 sites by 301 rows, 3.99:1 at 53.0%). It replaces the first outline, which no
longer met a target of the specification.

After release 1.0 a reading of the RTL against the requirements found that a beat can
cross a handshake port at the edge at which the port's reset takes effect, and be lost
(the reset-edge case of the design review). The fix was ECO 1: the RTL, bench and model
changes are patches in ``eco/`` that ``make`` applies to a copy, and ``flow/eco.tcl``
made the change on the routed 1.0 database with seven new cells in filler sites, no
cell of 1.0 moved and only the 15 nets whose pins change routed again.

After release 1.1 the new check of the clock's double-spaced rule found one place in
the 1.1 database where a wire of ECO 1 stands at the layer's spacing beside a clock
trunk's via. ECO 2 mended it with metal alone on the routed 1.1 database
(``flow/eco2.tcl``): no RTL, bench, patch or cell changes, and one net routed again.

Releases 2.0 and 2.1 repair defects of the delivered function (an EVICT that overtook its
connection's descriptors, outbound offers that could miss a receiver's ready for ever,
and sub-fields bypassed at 32 bits), each in the RTL of ``rtl/``, below the patches of ``eco/``. Such
changes are no ECO of a few gates, so every level is laid out again from synthesis of
the delivered copy (``make eco-source``): the 900 MHz level in ``build/flow``, the 1 GHz
grade and the 2:1 derivative. The ECO stages and their sign-off configurations stay in
the tree and run with the Makefile of commit ``7941a70``.

ECO routes
~~~~~~~~~~

An ECO on a routed database routes only the nets that it touches, with every other
net's wires held (wire type ``FIXED`` while the router runs, the old type after), so
that nothing else moves. The router keeps a non-default rule's spacing only to wires
that it may move. Beside a held clock wire it draws the new wire at the layer's own
spacing and warns, as it did once in ECO 1 (``tools/README.rst`` quotes the warning).
A later ECO keeps the clock's rule as ECO 2 does:

1. Run ``scripts/ndr_spacing`` on the ECO's routed DEF. Each place it lists names the
   clock net, the layer, the other net and the box of the clock's shapes there.
2. Take up the other net's wire, and put a keep-out ring round the clock's shapes on
   that layer: one database unit wide, the layer's spacing away from them, and cut
   where the clock's own wire crosses it, so that the held clock meets no keep-out. No
   wire fits between ring and clock, and any wire outside keeps the layer's spacing to
   the ring, so it keeps more than the rule's spacing to the clock. A keep-out that
   covers the clock's shapes themselves shorts with the held clock wire, and the route
   does not close.
3. Route the net again with everything else held. The router's warning then counts the
   ring's pieces, which are held and stand at the layer's spacing from the clock; the
   stage prints their number, and takes the keep-outs away after the route.
4. Run the check again on the final DEF: it must find no place (``make signoff`` runs it
   on every level).

Freeing the clock nets instead, so that the router may move them, made it write 116
pieces of the clock trunks as tapered wire. Keeping the fewest masks asks for moving
only the piece of wire beside the clock, which would change M2, V2 and M3 alone.
``make eco2-moves`` tries that for ECO 2's place, track by track; on 1.1 every track
within four to either side was taken by another net along the piece, so the net was
routed again whole, which changes every layer that it has wire or vias on.

The 1 GHz speed grade
---------------------

The 1 GHz speed grade is the same block with ``clk`` at 1.0 ns. It has the delivered
function, the sources of ``rtl/`` with the patches of ``eco/``, ``NUM_SLOTS`` at 6, the
same microcode and the same bench. It is a level of its own, ``lovell_toe_1ghz``, and a
drop-in for the 900 MHz block, with the same die (326.214 by 83.430 um), the same pins
and the same macro placement and power grid. The pins are copied shape for shape from
the 900 MHz level's pins stage, which itself copies the pins that 1.0's pins stage
placed by zone (``flow/pins_4to1.def``), since a new netlist would move the pins that
the stage places. ``ring_clk`` and the shift
mode stay at 10 ns.

The grade is implemented from synthesis in ``build/1ghz``, with its constraints in
``constraints/1ghz/`` and its layout settings in ``flow/grade_1ghz.tcl``. The settings load
SLVT for logic only. Flops, clock gates and the clock tree stay LVT, which
``flow/setup.tcl`` and ``flow/cts.tcl`` enforce, and the SLVT share stays within the
specification's 32% of instances. Any RTL change for the grade would be a patch of its
own, applied after those of ``eco/`` to a copy, and must keep every cycle count of the
specification, so both one-cycle loops stay one cycle and header-to-context stays
within six cycles.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

The clock tree is built the same way on the same floorplan, so its two branches below
the spine split are still about 230 ps and the clock OCV stays 23 ps. A path therefore
has 1000 - 33 - 80 - 23 = 864 ps. The port budgets are absolute and keep their values
in ps, so everything that the period loses is lost inside the block. The table gives
what each port leaves inside as the period less the external delay and the 33 ps
uncertainty, which is the required time that timing reports at a port register on
the mean clock arrival. The port table above also charges 59 ps for a register half
the skew window off the mean and for OCV, and by that count the miss/install outputs
keep 298 ps, or 180 ps of wire once the flop and the port buffer are paid.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Budget (ps)
     - At 1111 ps
     - At 1000 ps
   * - one-cycle path, after uncertainty, skew window and clock OCV
     - 975
     - 864
   * - left by the tag read (633 ps, estimate)
     - 342
     - 231
   * - left by the ALU chain (759 ps, estimate)
     - 216
     - 105
   * - inside, header link (445 ps outside)
     - 633
     - 522
   * - inside, result link (500 ps outside)
     - 578
     - 467
   * - inside, miss/install link (610 ps outside)
     - 468
     - 357
   * - inside, ring (5 ns outside, on ``ring_clk``)
     - 4967
     - 4967
   * - inside, scan ports in func (30% of the period outside)
     - 745
     - 667
   * - crossings and raw resets (``set_max_delay``)
     - 1000
     - 1000

The tag read keeps 231 ps for wire and placement, with its compare inside one channel.
The ALU chain as budgeted keeps 105 ps, about what its longest wire takes, but the RTL
splits it at the operand register, and the execute loop (about 600 ps) and the read
stage (about 555 ps) keep 264 and 309 ps. The bound on the crossings and the raw reset
pins stays 1000 ps, which is now exactly one ``clk`` period. Shift keeps its 3 ns port
budgets at 10 ns.

Reset to the cut outputs
~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of release 1.2 is one that 1.0 does not have. ECO 1 cuts ``hdr_ready``,
``inst_ready``, ``res_valid`` and ``miss_valid`` with the synchronized core reset, and
``ring_out_valid`` with the ring reset, which is not critical at 10 ns. At 900 MHz the
core reset synchronizer stood near ``rst_n`` at the west end, with its second stage at
x = 23.3 um, about 300 um from the east pins. There ``miss_valid`` kept +50.1 ps at
1.111 ns, which is about -61 ps at 1.0 ns, ``inst_ready`` hangs on the same branch,
and ``res_valid`` keeps only about +23 ps. The best sizing of that branch in ECO 1
reached about +53 ps at 1.111 ns, so sizing alone can't close it.

In the grade we move the synchronizer to the middle of the strip. The placement script
places the cells named in the ``anchors`` setting before global placement (procedure
``anchor_cells`` in ``flow/place.tcl``) and fixes them there. The grade's setting puts
both stages in the row at y = 45.900 um, just above the context row, with
``u_rst_sync.stage1`` at x = 189.972 um and ``u_rst_sync.stage2`` at x = 191.322 um.
The raw ``rst_n`` then runs about 214 um from its pin to the first stage, inside its
1000 ps bound. The table gives the grade's first placed run (stage ``3_4_placed``, SS,
placement parasitics, ideal clocks), with the Manhattan distance from the second stage.

.. list-table::
   :header-rows: 1
   :widths: 24 30 18 14 14

   * - Path
     - Pin (um)
     - Distance (um)
     - Slack (ps)
     - Bound (ps)
   * - ``miss_valid``
     - east edge, (326.172, 47.244)
     - 136
     - +107.0
     - 357
   * - ``inst_ready``
     - east edge, (326.172, 50.508)
     - 139
     - +105.5
     - 357
   * - ``res_valid``
     - north edge, (64.716, 83.388)
     - 164
     - +100.8
     - 467
   * - ``hdr_ready``
     - south edge, (255.948, 0.042)
     - 111
     - +160.7
     - 522
   * - ``rst_n`` to ``u_rst_sync.stage1``
     - west edge, (0.042, 70.284)
     - 214 to the first stage
     - +652.7
     - 1000

On ``miss_valid`` the second stage takes 70.6 ps from clock to QN, an SLVT ``INVx5``
that drives the four cut gates takes 36.9 ps, the ``AND2x2`` 68.7 ps and the port
buffer (``BUFx2``) 72.9 ps, so the output arrives at 250.0 ps against 357.0 ps
required. The worst ``clk`` path of that run was +56.9 ps, into
``u_conn_table.s2_id[62]``, so the reset no longer sets the block's timing. With these
margins at placement no RTL change was needed, and the grade has no patch of its own.
Had placement not closed the paths, the fallback was an RTL change in which each cut
output comes straight from a flop and keeps the behaviour of ECO 1 cycle for cycle.

Closure targets
~~~~~~~~~~~~~~~

Two paths of the 1.0 layout lose nearly all their margin at 1.0 ns, and we name them
as closure targets. The read enable of the pool (``u_ooo_engine.u_pool.u_macro/ren_in``)
had +97.6 ps at 1.111 ns, the worst ``clk`` path of 1.0, and reads about -13 ps at
1.0 ns. The worst path into the ALU bypass loop's register ``u_pcore.bypass_value``
starts at ``operand_b`` and had +120.4 ps, about +9 ps at 1.0 ns. We expect
placement, sizing and SLVT to close both. ``make grade-paths`` reports, on the grade's
final layout with its sign-off parasitics, both one-cycle loops (the tag compare and
the ALU bypass loop), the worst path into the bypass register and the worst path into
the pool's read enable. The grade's run record, ``runs/22_grade_1ghz.rst``, gives the
figures.

The IR analysis of the grade takes the memory power at 1 GHz. Full activity at 1 GHz
is 11% more accesses than at 900 MHz, so the specification's 3 and 4 mW become 3.34 mW
per single-port macro and 4.45 mW for the pool (estimates). Logic power rises with the
clock too, so the drop is judged again at the new activity.

The 2:1 derivative
------------------

The 2:1 derivative is the 900 MHz block laid out again on an outline of 2:1, for a
floorplan of the NIC that has a squarer slot for the slice. It is a level of its own,
``lovell_toe_2to1``, first released as 1.4. Its function is the delivered one, and the
clock, the constraints of both modes, the targets, the 14 memories and
the edge of every link stay as they are. The core keeps the area that the RTL freeze
fixed and only changes its shape, and the level's limits are the 900 MHz limits with
the die-area goal of the new outline.

``make 2to1`` implements the level again from synthesis in ``build/2to1`` (26,493
cells and 9,102 registers at 1.111 ns). Its settings are in ``flow/level_2to1.tcl``,
and the outline has a floorplan and a pins stage of its own (``flow/floorplan_2to1.tcl``
and ``flow/pins_2to1.tcl``), which find the memories and ports by query. Every other
stage is the one that all levels run. The figures in this section come from the level's
first implementation and its sign-off run (``runs/25_derivative_2to1.rst``), before the
repairs of release 2.0.

Outline
~~~~~~~

The frozen core area is 26,336 um² (Outline above). At 2:1 the height is
sqrt(26,336 / 2) = 114.75 um, exactly 425 rows of 0.27 um, and the width twice that,
229.5 um, exactly 4,250 sites of 0.054 um. The core is therefore 229.500 by 114.750 um
(26,335.1 um²). With the same 1.08 um margin for the pins the die is 231.660 by
116.910 um, or 27,083.4 um², which is the level's goal on the die area (27,084 um² at
most) and about 133 um² less than the strip's die, since the margin runs round a shorter
perimeter. The derivative's netlist fills 53.04% of the core (4,557.7 um² of cells and
9,410.0 um² of memories).

The height now holds two 42 um memories above each other. Every halo stays inside the
core, so the south row stands at y = 3.120 um (the core edge, the 2 um halo, rounded up
to the 48 nm grid of the M4 tracks) and the north row at y = 71.808 um, its top 2.022 um
under the core's top edge. Between the rows 26.688 um of height remain for logic and
wires. Coordinates in this section are those of the die.

Zones
~~~~~

We keep the data flow of the strip. The contexts stand in one row along the south edge,
the tags on the north edge at the east end over the header registers, and the control
store and the pool on the north edge at the west, over the sequencer and the
out-of-order engine. The slot file, the ALU with its operand select and the result
assembly take the large zone above the contexts. Put in the band between two rows of
contexts, the slot file would have filled it to over 90% (finding D1 of the design
review).

The floorplan stage writes the zones into ``zones.txt`` from the placed memories and
their halos, and the own check ``zone_density`` holds the first placement (stage
``3_2_global``) to them. It counts each cell at its centre, and the free area is the
row area outside memories, halos and blockages. The whole core is 35.6% full there
(5,221.3 of 14,654.8 um²).

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Zone
     - x, y (um)
     - Free (um²)
     - Cells (um²)
     - Utilization
   * - ``entry``
     - 1.080 to 15.254, full height
     - 1,619.1
     - 229.5
     - 14.2%
   * - ``contexts``
     - 15.254 to 181.070, 1.080 to 47.120
     - 726.0
     - 255.5
     - 35.2%
   * - ``control``
     - 15.254 to 44.730, 47.120 to 115.830
     - 750.7
     - 270.0
     - 36.0%
   * - ``slot_file``
     - 44.730 to 137.618, 47.120 to 115.830, and 137.618 to 181.070, 47.120 to 69.808
     - 7,343.6
     - 3,295.9
     - 44.9%
   * - ``tags``
     - 137.618 to 220.598, 69.808 to 115.830
     - 362.8
     - 104.9
     - 28.9%
   * - ``header``
     - 181.070 to 220.598, 1.080 to 69.808
     - 2,709.3
     - 954.8
     - 35.2%
   * - ``miss_install``
     - 220.598 to 230.580, full height
     - 1,143.3
     - 110.7
     - 9.7%

The slot file's zone holds 44.9%, against the 60% that the plan allows it, and the
check fails above that. A context pair's channel opens north into this zone, and the
context load from the context store's load register into the slot file keeps +616.6 ps
at SS (+580.2 ps in release 1.2).

Macro placement
~~~~~~~~~~~~~~~

The memories stand in facing pairs as in the strip (MY west, R0 east, 6.0 um between
the pin edges), each pair centred in a pitch of 41.5 um. The context pairs follow the
14 um entry zone along the south row (x = 16.146 to 180.070 um), and the tag pairs end
10 um short of the core's east edge on the north row (x = 138.618 to 219.598 um), over
context bank 3. The memory map (Placement on the 2:1 outline) gives every instance's
position. Every halo (1 um beside, 2 um above and below) lies inside the core, so the
control store's zone is 19 um wide, 14 to 33 um from the core's west edge (finding D2).

The control store (x = 16.254 um) is turned R0, with its pins west toward the ring node
in the entry zone, which loads it. In the strip it was MY with its pins east. Here the
sequencer lies under it, and its east edge faces the back of the pool 2.4 um away,
where no channel fits. The pool keeps the track rule of the strip (Macro placement
above). It starts at the control store's halo and moves east by whole sites until its
pins lie midway between two M5 tracks, at x = 35.370 um, with its top level with the
north row.

The gap between the backs of two pairs (about 2 um) gets a hard placement blockage. A
back gap must be under 4 um, or the control store pairs with the first tag macro 105 um
east and the blockage covers the whole result zone. The sliver of row 0.396 um wide
between the halos of the control store and the pool is dropped by the tap step, which
drops every row piece under 1 um, so no cell or endcap stands there.

Pins
~~~~

Every port is registered beside its pin, so a link's pins stand only on the free span
of its edge, away from any memory whose halo comes within 5 um of the edge (finding
D3). Each link keeps the bit order along its edge that the pins stage of 1.0 gave. The
pins stage reads only that order from 1.0's pins, and spreads the pins evenly over the
tracks of the span, at least two tracks apart. North and south pins are M5 shapes of 24
by 84 nm, east and west pins M4 shapes of 84 by 24 nm. The supply pins are the grid's
M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Ports
     - Pins
     - Span (um) and pitch
   * - north
     - ``res_*``, between the halos of the pool and the tags
     - 258
     - x 48.012 to 134.364, 7 M5 tracks
   * - south
     - ``hdr_*``, east of the contexts' halo, under the tags
     - 258
     - x 182.556 to 219.564, 3 M5 tracks
   * - east
     - ``miss_*``, ``inst_*``
     - 262
     - y 8.316 to 108.540, 8 M4 tracks
   * - west
     - ``clk`` and ``ring_clk`` at mid-height, then ``rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``ring_in_*`` and
       ``ring_out_*`` in 1.0's order, 74 below the clocks and 75 above
     - 151
     - y 58.332 and 58.524, then 3.420 to 55.980 and 60.540 to 113.820, 15 M4 tracks

The register behind each input and ahead of each output (through buffers, or else
behind one gate) is held to an inclusive region 8 um deep along the edge, one for each
run of 16 pins, and the scan swap keeps a flop's region. The ring's pins share the west
edge with the scan and reset pins and stand further apart, so its runs are of 8 pins.
The anchored core reset synchronizer is left out, and ``hdr_data[255:216]`` are unused
header bits without a register. The own check ``floorplan_port_distance`` measures each
port from the centre of its pin to the centre of its register (Manhattan) on the final
layout, limit 20 um. The table gives the release 2.1 record run's figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Link
     - Registers (regions)
     - Worst (um)
     - Worst without regions (um)
   * - header
     - 218 (14)
     - 10.7
     - 44.4
   * - result
     - 258 (17)
     - 12.4
     - 46.0
   * - miss/install
     - 262 (17)
     - 13.3
     - 90.9
   * - ring
     - 131 (17)
     - 14.5 (``ring_out_data[45]``)
     - 39.1

The scan ports are shown but not judged (up to 132.7 um), because the stitch picks each
chain's ends by location in its band and the sign-off times them in both modes.
``clk``, ``ring_clk``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` are left out, as clock
roots, a buffer tree to every scan flop and inputs to synchronizers that the timing plan
places.

Clock trunk
~~~~~~~~~~~

The clock script is the one that every level runs, and it computes the trunk from the
outline. A root buffer beside the ``clk`` pin at mid-height on the west edge drives the
trunk to a buffer at the core's centre in x (about 116.8 um), 2.5 um above the top of
the context row. On this outline the trunk runs east through the band between the macro
rows, and the centre buffer stands at the south edge of the slot file's zone. One tree
is built from there, the gated branches first, with the memory clock pins as leaves of
the register tree, all in LVT.

Skew within ``clk`` over every sink, memories included, is 51.5 ps at SS, 34.5 ps at TT
and 26.4 ps at FF (own check, limit 80 ps). At SS the earliest sink is the pool's
``wclk`` at 301.7 ps and the latest a slot's scratch register at 353.2 ps. The sign-off
gives a mean insertion delay at the registers of 349.5, 257.7 and 206.8 ps, 36.3 ps of
skew, 18.2 ps of skew at the port registers (limit 55.6 ps) and 29.6 ps of clock slew.

Supply grid
~~~~~~~~~~~

The grid is the strip's 4:1 grid (Power grid above), built by the same script over the
new outline, with the same layers, widths and pitches. The grid stage warns at five
places where no M5 to M6 via fits, four along the top edge at y = 115.07 um and one at
(34.22, 77.74), between the control store and the pool. On the workload at TT the
sign-off gives a static drop of 1.31% on VDD (9.14 mV) and 2.37% on VSS (16.6 mV),
both at the pool, against the specification's 3%. The memories count at the
specification's 3 and 4 mW, so both figures are estimates.

Budgets
~~~~~~~

The port budgets are absolute and the period is the strip's, so the table of port
budgets above holds as it is (445, 500 and 610 ps outside, 5 ns each way on the ring).

ECO 1 cuts the four core handshake outputs with the synchronized core reset. Its two
stages are anchored between the macro rows under the west end of the tags,
``u_rst_sync.stage1`` at (161.028, 58.050) and ``u_rst_sync.stage2`` at (162.378,
58.050), within about 120 um of the cut outputs on the south, north and east edges. The
raw ``rst_n`` crosses about 160 um from its pin on the west edge to the first stage,
inside its 1000 ps bound on asynchronous inputs. At SS in the sign-off the cut outputs
keep +223.2 ps (``hdr_ready``), +187.6 ps (``res_valid``), +185.6 ps (``miss_valid``)
and +185.9 ps (``inst_ready``), against +223.0, +134.4, +50.1 and +52.7 ps in 1.2.

The worst ``clk`` setup path at SS is the pool's read enable at +110.0 ps (+97.9 ps in
1.2). ``make 2to1-paths`` reports it with both one-cycle loops and the context load.
