Lovell-TOE memory map
=====================

The block holds 14 SRAM macros of two masters from the kit's memory set. Thirteen are
``fakeram_256x64`` (single port, 256 words of 64 bits) and one is
``fakeregfile_128x64`` (one read and one write port, 128 words of 64 bits). The tag and
context arrays were laid out for the withdrawn 256-by-128 shape, so each 128-bit tag way
is now a pair of 64-bit macros and each 256-bit context way four of them, all read in
the same cycle.

Every macro sits inside a wrapper, and the macro itself is always the wrapper's
``u_macro``. The paths below start at the top module ``lovell_toe``, and the netlist
and the layout keep them in the macro's instance name.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Instance
     - Array
     - Array bits in the macro
     - Address
   * - ``u_conn_table/u_tag_w0_lo/u_macro``
     - tag way 0
     - [63:0]
     - set
   * - ``u_conn_table/u_tag_w0_hi/u_macro``
     - tag way 0
     - [127:64]
     - set
   * - ``u_conn_table/u_tag_w1_lo/u_macro``
     - tag way 1
     - [63:0]
     - set
   * - ``u_conn_table/u_tag_w1_hi/u_macro``
     - tag way 1
     - [127:64]
     - set
   * - ``u_ctx_store/u_ctx_w0_b0/u_macro``
     - context way 0
     - [63:0]
     - set
   * - ``u_ctx_store/u_ctx_w0_b1/u_macro``
     - context way 0
     - [127:64]
     - set
   * - ``u_ctx_store/u_ctx_w0_b2/u_macro``
     - context way 0
     - [191:128]
     - set
   * - ``u_ctx_store/u_ctx_w0_b3/u_macro``
     - context way 0
     - [255:192]
     - set
   * - ``u_ctx_store/u_ctx_w1_b0/u_macro`` to ``u_ctx_w1_b3``
     - context way 1
     - as way 0
     - set
   * - ``u_pcore/u_cstore/u_macro``
     - control store
     - microword [63:0]
     - microword address
   * - ``u_ooo_engine/u_pool/u_macro``
     - interval pool (``fakeregfile_128x64``)
     - entry [63:0]
     - pool index

Bit *i* of a macro word always holds bit *i* of its slice, so macro bit 0 of
``u_ctx_w1_b2`` is context bit 128 of way 1. The plan gives the place and orientation
of each macro.

Connection table
----------------

The set of a connection is the XOR of the twelve bytes of its ID, as the interface
specification defines it, and its index is ``{way, set}``. A lookup drives the set onto
the address of all four tag macros in cycle 1 and compares both ways in cycle 2. The
connection with index ``{1, 0x5A}``, for example, has its tag at address 0x5A of
``u_tag_w1_lo`` and ``u_tag_w1_hi`` and its context at address 0x5A of
``u_ctx_w1_b0`` to ``u_ctx_w1_b3``.

A tag word is 128 bits, with the fields in ``lovell_pkg``.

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
macro. A way whose word fails any of the 13 parity checks is treated as empty. A parity
inject from the ring inverts tag bit 97 in the next tag write.

After ``rst_n`` the table sweeps all 256 sets and writes the all-zero word into both
ways. An install writes the new ID with valid set and its parity, over the victim's word
if there is one. A remove writes the all-zero word.

Contexts
--------

A context is eight 32-bit words, and bank *k* of a way holds words 2k and 2k+1, which
are context bits [64k+63:64k]. A context load enables the four macros of the hit way at
the set in cycle 3 and registers their words in cycle 4. The fields are those of the
interface specification.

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
and the pool with its start, length and link in the same bits. The context macros keep
their contents through both resets, and a context is only read after an install has
written it.

Control store
-------------

The control store holds 256 microwords of 64 bits at the microword address. The ring
writes a word as {``CS_DATA_HI``, ``CS_DATA_LO``} at ``CS_ADDR``, so ``CS_DATA_LO``
lands in macro bits [31:0] and ``CS_DATA_HI`` in bits [63:32]. The core fetches one
word per cycle. A ring write takes the macro for one cycle, and the fetch waits that
cycle. The control store keeps its contents through both resets.

Interval pool
-------------

The pool holds 128 entries at the pool index 0 to 127, the same index that
``hold_link`` and an entry's link carry.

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
     - set in every entry written

Both ports of ``u_pool`` run on ``clk``, and the write mask is tied to all ones. A
read returns its word in the cycle after the read enable, and a read and a write of one
index in the same cycle return the old word. The free list is kept in flops in
``ooo_engine``, not in the macro. ``rst_n`` marks all 128 entries free and leaves the
macro's contents as they were, which is safe because an entry is read only through a
link that was written after the reset. A spare is never read, and is written only when
an append turns it into the tail.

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

A single-port read returns its word in the cycle after ``chip_enable``. The output is
undefined after a cycle without ``chip_enable``, so the units register the word they
need.
