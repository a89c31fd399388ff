Lovell-TOE memory map
=====================

The block holds 14 SRAM macros of two masters from the kit's memory set. Thirteen are
``fakeram_256x64`` (single port, 256 words of 64 bits) and one is
``fakeregfile_128x64`` (one read and one write port, 128 words of 64 bits). The tag and
context arrays were laid out for the withdrawn 256-by-128 shape, so each 128-bit tag way
is now a pair of 64-bit macros and each 256-bit context way four of them, all enabled
in the same cycle.

Every macro sits inside a wrapper (``sram_sp_256x64`` or ``sram_1r1w_128x64``), and
the macro itself is always the wrapper's ``u_macro``. Synthesis flattens the design and
keeps the hierarchy in the instance name, joined by dots, so the final netlist and the
final DEF name each macro as in the table below. In the Verilog netlist the name is an
escaped identifier (``\u_conn_table.u_tag_w0_lo.u_macro``).

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 38 18 16 14 14

   * - Instance
     - Array
     - Array bits
     - Address
     - Master
   * - ``u_conn_table.u_tag_w0_lo.u_macro``
     - tag way 0
     - [63:0]
     - set
     - 256x64
   * - ``u_conn_table.u_tag_w0_hi.u_macro``
     - tag way 0
     - [127:64]
     - set
     - 256x64
   * - ``u_conn_table.u_tag_w1_lo.u_macro``
     - tag way 1
     - [63:0]
     - set
     - 256x64
   * - ``u_conn_table.u_tag_w1_hi.u_macro``
     - tag way 1
     - [127:64]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w0_b0.u_macro``
     - context way 0
     - [63:0]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w0_b1.u_macro``
     - context way 0
     - [127:64]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w0_b2.u_macro``
     - context way 0
     - [191:128]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w0_b3.u_macro``
     - context way 0
     - [255:192]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w1_b0.u_macro``
     - context way 1
     - [63:0]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w1_b1.u_macro``
     - context way 1
     - [127:64]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w1_b2.u_macro``
     - context way 1
     - [191:128]
     - set
     - 256x64
   * - ``u_ctx_store.u_ctx_w1_b3.u_macro``
     - context way 1
     - [255:192]
     - set
     - 256x64
   * - ``u_pcore.u_cstore.u_macro``
     - control store
     - microword [63:0]
     - microword address
     - 256x64
   * - ``u_ooo_engine.u_pool.u_macro``
     - interval pool
     - entry [63:0]
     - pool index
     - 128x64 1R1W

Macro bit *i* always holds bit *i* of its slice, and word *n* of a macro holds the
array word at address *n*. Macro bit 0 of ``u_ctx_w1_b2`` is therefore context bit 128
of way 1, and word 0x5A of that macro holds context bits [191:128] of the connection
with index ``{1, 0x5A}``. Every macro is written and read as a whole word. No wrapper
uses a bit mask, and the pool's mask is tied to all ones. The plan gives the place and
orientation of each macro.

Connection table
----------------

The set of a connection is the XOR of the twelve bytes of its ID, as the interface
specification defines it, and its index is ``{way, set}``. The set is the address of
all four tag macros, and the way selects a pair. A lookup enables all four macros at
the set in cycle 1 and compares both ways in cycle 2. A tag write enables only the pair
of its way, and both macros of the pair take the write in the same cycle. The
connection with index ``{1, 0x5A}``, for example, has its tag at address 0x5A of
``u_tag_w1_lo`` and ``u_tag_w1_hi``.

A tag word is 128 bits, with the field positions in ``lovell_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - Tag bits
     - Macro
     - Macro bits
     - Field
   * - [63:0]
     - ``_lo``
     - [63:0]
     - ID [63:0]
   * - [95:64]
     - ``_hi``
     - [31:0]
     - ID [95:64]
   * - [96]
     - ``_hi``
     - [32]
     - valid
   * - [108:97]
     - ``_hi``
     - [44:33]
     - byte parity, bit 97+k over ID byte k (ID [8k+7:8k])
   * - [109]
     - ``_hi``
     - [45]
     - valid parity
   * - [127:110]
     - ``_hi``
     - [63:46]
     - unused, written as zero

Each parity bit is the XOR of the bits it covers, so the valid parity always equals the
valid bit in a good word, and an all-zero word is a good, invalid entry. The parity of
ID byte 9 (ID [79:72]), for example, is tag bit 106, which is bit 42 of the ``_hi``
macro. A way whose word fails any of the 13 parity checks is treated as empty. Bits
[63:46] of the ``_hi`` macros are never read.

After ``rst_n`` the table sweeps all 256 sets, with both pairs enabled, and writes the
all-zero word into both ways. An install writes the new ID with valid set and its
parity, over the victim's word if there is one. A remove of a connection that is in
the table writes the all-zero word. A parity inject from the ring inverts tag bit 97 in
the next tag write after the sweep, which is that of an install or of such a remove.

Contexts
--------

A context is eight 32-bit words, and bank *k* of a way holds words 2k and 2k+1, which
are context bits [64k+63:64k]. The index is ``{way, set}`` as for the tags: bit 8
selects the way's four macros and bits [7:0] are their address. A context load
enables the four macros of the hit way at the set in cycle 3 and registers their words
in cycle 4. Write-backs and install writes enable the four macros of their way and
write all 256 bits in one cycle. The fields are those of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Bank
     - Words
     - Context bits
     - Macro bits and fields
   * - 0
     - 0, 1
     - [63:0]
     - [31:0] ``rcv_nxt``, [63:32] ``snd_una``
   * - 1
     - 2, 3
     - [127:64]
     - [15:0] ``snd_wnd``, [31:16] ``drop_count``, [55:32] ``rcv_wnd``, [59:56]
       ``state``, [60] ``hold_valid``, [63:61] kept as written
   * - 2
     - 4, 5
     - [191:128]
     - [31:0] ``hold_start``, [55:32] ``hold_len``, [62:56] ``hold_link``, [63]
       ``hold_link_valid``
   * - 3
     - 6, 7
     - [255:192]
     - [23:0] ``seg_count``, [30:24] ``pool_tail``, [31] kept as written, [63:32]
       ``last_time``

Bank 2 has the layout of a pool entry, so the held interval moves between the context
and the pool with its start, length and link in the same bits. An install writes bits
[63:56] of bank 2 and [30:24] of bank 3 as zero whatever the host sends, and only the
core's list updates write them otherwise. The context macros keep their contents
through both resets, and a context is only read after an install has written it.

Control store
-------------

The control store holds 256 microwords of 64 bits at the microword address, in the
layout of the section on the microword in the microcode document. The ring writes a
word as {``CS_DATA_HI``, ``CS_DATA_LO``} at ``CS_ADDR``, so ``CS_DATA_LO`` lands in
macro bits [31:0] and ``CS_DATA_HI`` in bits [63:32], and ``CS_ADDR`` then rises by
one, so a program loads in address order with one ``CS_ADDR`` write. Macro bits
[19:16], which the microword leaves zero, are never read. The macro's chip enable is
tied high and the core fetches one word per cycle. A ring write takes the
macro for one cycle, and the fetch waits that cycle. The control store keeps its
contents through both resets.

Interval pool
-------------

The pool holds 128 entries at the pool index 0 to 127, the same index that
``hold_link`` and an entry's link carry. Both ports take the pool index as their
address.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - start
     - first sequence number of the interval
   * - [55:32]
     - length
     - length in bytes
   * - [62:56]
     - link
     - pool index of the next entry, or of the spare in the tail
   * - [63]
     -
     - set in every entry written, and never read

Both ports of ``u_pool`` run on ``clk``. A read returns its word in the cycle after the
read enable, and a read and a write of one index in the same cycle return the old word.
The free list is kept in flops in ``ooo_engine``, not in the macro. ``rst_n`` marks all
128 entries free and leaves the macro's contents as they were, which is safe because
an entry is read only through a link that was written after the reset. A spare is never
read, and is written only when an append turns it into the tail.

Macro pins
----------

The wrappers connect their ports to the macro pins as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Wrapper port
     - Macro pin
   * - ``sram_sp_256x64``: ``clk``, ``chip_enable``, ``write_enable``
     - ``clk``, ``ce_in``, ``we_in``
   * - ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``
     - ``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``
   * - ``sram_1r1w_128x64``: ``clk``
     - ``rclk`` and ``wclk``
   * - ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``
     - ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``
   * - ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``
     - ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``, with ``wmask_in`` all ones

A single-port read returns its word in the cycle after ``chip_enable``, and a write
cycle returns the old word. The output is undefined after a cycle without
``chip_enable``, so the units register the word they need. These are the behaviours of
the macro models in ``sim/``, which the bench and the sign-off's simulations use. A test
of the real macros follows the memory release's own models where they differ.

Reaching the arrays from the ports
----------------------------------

The block has no memory test logic of its own, and the macros are on no scan chain. A
memory test runs through the functional ports, using the messages and registers of
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Array
     - Written by
     - Read back by
   * - tags
     - an INSTALL into an empty or named victim way, at the set of its ID's hash (the
       ID bits are free, valid and parity follow from them), or a REMOVE (all zero).
       CTRL[1] sets a bad byte-0 parity on the next such write.
     - a header lookup (hit, the index ``{way, set}`` and PARITY in the descriptor)
       and the EVICT of a REMOVE or of an install over a valid victim, whose first
       beat carries the stored ID
   * - contexts
     - the second and third beats of an INSTALL (bits [255:0], except the zeroed link
       and tail bits), and the core's write-back after every segment
     - the EVICT that a REMOVE sends, whose second and third beats carry the stored
       context with the link and tail bits as zero
   * - control store
     - ``CS_ADDR``, ``CS_DATA_LO`` and ``CS_DATA_HI`` over the ring, with the core
       disabled
     - nothing directly. A microprogram's effect on the descriptors shows its words.
   * - interval pool
     - the out-of-order engine, as out-of-order segments are stored
     - the engine's absorbs, seen in ``rcv_nxt`` of later descriptors and in the
       evicted context

An INSTALL that names a way holding the same ID is discarded, so a test of one way
removes or evicts the connection in it first. Context bits [191:184] and [222:216] (the
link, its valid bit and the tail) can only be set by the core's list updates, so a
test that uses only installs and removes sees them as zero.

Placement on the 2:1 outline
----------------------------

The 2:1 derivative (release 1.4) holds the same 14 instances, with the logical arrays
and bit slices of release 1.2 in the Macros table above. Only their places differ. The
table gives each macro's lower-left corner in die coordinates, its orientation and the
edge that its signal pins face. A ``fakeram_256x64`` is 16.72 by 42.0 um and the pool
8.36 by 33.6 um. In each pair the MY macro faces its pins east and the R0 macro west,
into one channel of 6.0 um.

.. list-table::
   :header-rows: 1
   :widths: 42 24 14 20

   * - Instance
     - Lower left (um)
     - Orientation
     - Pin edge
   * - ``u_ctx_store.u_ctx_w0_b0.u_macro``
     - 16.146, 3.120
     - MY
     - east
   * - ``u_ctx_store.u_ctx_w1_b0.u_macro``
     - 38.880, 3.120
     - R0
     - west
   * - ``u_ctx_store.u_ctx_w0_b1.u_macro``
     - 57.618, 3.120
     - MY
     - east
   * - ``u_ctx_store.u_ctx_w1_b1.u_macro``
     - 80.352, 3.120
     - R0
     - west
   * - ``u_ctx_store.u_ctx_w0_b2.u_macro``
     - 99.144, 3.120
     - MY
     - east
   * - ``u_ctx_store.u_ctx_w1_b2.u_macro``
     - 121.878, 3.120
     - R0
     - west
   * - ``u_ctx_store.u_ctx_w0_b3.u_macro``
     - 140.616, 3.120
     - MY
     - east
   * - ``u_ctx_store.u_ctx_w1_b3.u_macro``
     - 163.350, 3.120
     - R0
     - west
   * - ``u_conn_table.u_tag_w0_lo.u_macro``
     - 138.618, 71.808
     - MY
     - east
   * - ``u_conn_table.u_tag_w0_hi.u_macro``
     - 161.352, 71.808
     - R0
     - west
   * - ``u_conn_table.u_tag_w1_lo.u_macro``
     - 180.144, 71.808
     - MY
     - east
   * - ``u_conn_table.u_tag_w1_hi.u_macro``
     - 202.878, 71.808
     - R0
     - west
   * - ``u_pcore.u_cstore.u_macro``
     - 16.254, 71.808
     - R0
     - west
   * - ``u_ooo_engine.u_pool.u_macro``
     - 35.370, 80.208
     - MY
     - east

The contexts stand in one row along the south edge, bank *k* of both ways in pair *k*,
and the tags in one row along the north edge at the east end, one way to a pair. The
control store is R0 on this outline, with its pins west toward the ring node that
loads it, where the 4:1 block has it MY with its pins east. The plan (The 2:1
derivative) gives the reasons for each place.
