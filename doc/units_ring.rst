Ring node
=========

The ring node (``u_ring_node``) is the slice's end of the configuration ring. It owns
the ring-side registers of the interface specification, passes every beat on to the
next slice, and hands the three register writes that act on the core side (CTRL,
CS_DATA_HI and SNAPSHOT) across to the ``clk`` domain. On the ``clk`` side it also keeps
the six event counters and the snapshot bank that the counter registers read.

Ring stage
----------

A beat is taken into pin registers on the first ``ring_clk`` edge, worked on during the
following cycle, and sent on from the output flops at the second edge. The pin
registers have no reset, so that nothing sits between a pin and its flop. A flag that
follows the synchronized ring reset by one cycle marks which taken beats count.

Only a READ or WRITE with ``hop`` 0 touches the registers. It leaves as READ_DONE or
WRITE_DONE with ``hop`` 0, its status, and on a read the register value. Any other
READ or WRITE leaves with ``hop`` one lower, and done beats leave unchanged. For
example, a WRITE to CS_ADDR with ``hop`` 3 leaves two cycles later as the same WRITE
with ``hop`` 2, and CS_ADDR does not change. When no beat is valid, ``ring_out_data``
is zero.

Commands and the crossing
-------------------------

A command crosses with a four-phase request and acknowledge, each through a
``sync_2ff`` on the receiving clock. The steps are as follows.

#. A command write finds the crossing idle (``request`` low and the synchronized
   ``acknowledge`` low). The ring side loads the command bundle (kind, CS_ADDR, the
   write data and CS_DATA_LO) and raises ``request``. CS_DATA_HI and CS_ADDR are
   updated at the same edge.
#. The ``clk`` side sees the synchronized request and copies the bundle into its own
   registers through the clock gate ``u_capture_gate``. In the next cycle it carries the
   command out and raises ``acknowledge``.
#. The ring side sees ``acknowledge`` and drops ``request``. A SNAPSHOT sets STATUS[2]
   here.
#. The ``clk`` side sees the request low and drops ``acknowledge``. Once the ring side
   sees that, the crossing is idle.

A command write that finds the crossing busy, or the ``clk`` side in reset, is answered
with BUSY, sets STATUS[1] and changes nothing. The ring side learns of the ``clk`` reset
from ``core_in_reset``, a ``clk`` flop that follows the inverted ``reset_n``, through
a third ``sync_2ff`` (``u_core_reset_sync``) on ``ring_clk``. Its output reads as
STATUS[3]. Without it, a CTRL write during an ``rst_n`` would be answered OK and
carried out only after the reset, and the host could not tell a write that took effect
from one that waited. A host that sends command writes back to back, one per
``ring_clk`` cycle, sees BUSY on most of them and sends each refused word again. In simulation, with ``clk`` at 900 MHz, STATUS[0] reads 1 for the six
beats after a command write, so a new command can be sent on the seventh beat. Loading
the control store therefore takes seven beats a word at best, or about 18 us for 256
words.

Carrying a command out takes one ``clk`` cycle, and every result comes from a flop.
CTRL sets ``core_enable`` to bit 0 and, if bit 1 is set, gives a one-cycle
``parity_inject`` pulse. CS_DATA_HI gives a one-cycle ``cstore_write`` with
``cstore_address`` and ``cstore_data``, which hold until the next command. SNAPSHOT
loads the bank through the clock gate ``u_bank_gate`` with the six counters,
``pool_free`` and ``time_now`` of that cycle.

The ring side reads the bank only while STATUS[2] is set, which happens after the
acknowledge, and the ``clk`` side writes the bank only before it. While STATUS[2] is
clear, which is after a ring reset and from a SNAPSHOT write until it completes, the
counter registers read 0.

Resets
------

Each reset enters through its own ``sync_2ff`` at the top and takes effect two or three
cycles after its pin falls. A beat taken in those cycles is still answered.
``ring_rst_n`` also passes a third ``sync_2ff`` on ``clk`` (``u_ring_run_sync``), and
the ``clk`` side takes no new request while that one is low.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Reset
     - Ring side
     - ``clk`` side
     - Command in flight
   * - ``rst_n``
     - keeps running and answering, and refuses commands while STATUS[3] is set
     - clears ``core_enable``, the counters and the handshake. The bank keeps the last
       snapshot.
     - taken again after the reset, since ``request`` is still high (only a command
       issued before STATUS[3] rose)
   * - ``ring_rst_n``
     - clears the ring stage, the registers and ``request``, but not the bundle
     - keeps running and counting
     - carried out once if the ``clk`` side had seen the request, otherwise not at all

We never leave a command half done because the ``clk`` side works only from its own
copy and carries the command out in a single cycle. The copy is taken from a bundle that
cannot change while a request may still be seen, since the ring side loads a new bundle
only after the handshake has come back to idle. A reset of one side alone can drop the
request or the acknowledge, but it never touches the bundle. After a ring reset, for
instance, an acknowledge that was already on its way is simply waited out before the
next command is issued.

A command that is taken again after an ``rst_n`` may be carried out twice if the first
acknowledge was lost in the reset. Both runs write the same values, so the only visible
trace is a second ``cstore_write`` of the same word, or a second parity inject that
arms the table again.

At power-up the bundle and ``request`` hold noise until the ring reset has acted, and
``rst_n`` may end first. The ``u_ring_run_sync`` gate keeps the ``clk`` side from
taking such a request. Both resets must therefore be asserted at power-up, each for at
least four cycles of its own clock, but in either order.

Crossing list
-------------

These are the structures that the crossing check should find in the netlist, with
instance names below ``u_ring_node`` unless they start at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Source
     - Scheme
     - Destination and qualifier
   * - ``request``
     - synchronizer
     - ``u_request_sync.stage1`` on ``clk``
   * - ``acknowledge``
     - synchronizer
     - ``u_acknowledge_sync.stage1`` on ``ring_clk``
   * - ``command_kind``, ``command_address``, ``command_high``, ``command_low``
     - qualified
     - ``taken_*`` on ``clk``, clocked through ``u_capture_gate``, whose enable follows
       ``u_request_sync``
   * - ``snapshot_counts``, ``snapshot_pool_free``, ``snapshot_time``
     - qualified
     - ``ring_out_data[31:0]`` on ``ring_clk``, through the read select that
       ``snapshot_ready`` gates, which follows ``u_acknowledge_sync``
   * - ``rst_n`` pin
     - reset
     - ``u_rst_sync.stage1``
   * - ``ring_rst_n`` pin
     - reset
     - ``u_ring_rst_sync.stage1`` and ``u_ring_run_sync.stage1``

In shift mode ``scan_en`` holds ``u_capture_gate`` open, so the bundle crossing needs an
entry of its own there.
