Shift mode: scan_en between the two clocks
==========================================

Constraints only, judged on the final layout (sign-off groups sdc, constrained,
exceptions, slack and crossings).

The false paths of run 04 took scan_en's cross-domain copies out of timing, and with
them the bound between the clocks::

    crossings/shift: clk to ring_clk: no bound on the paths to
    u_ring_node.command_address[0]$_DFF_P_/SE ... and 285 more; ring_clk to clk: no bound
    on the paths to u_conn_table.inject_pending$_SDFF_PP0_/SE ... and 8837 more

Sign-off compares the paths between each pair of clocks before and after the
exceptions, and fails on any that a false path removes. Every lost path started at
scan_en. The 108 paths that start at a register and cross the domains (33 from clk, 75
from ring_clk) all end on D pins and were bounded.

We weighed three treatments of scan_en:

* One reference clock only. The registers of the other domain then meet scan_en under
  the 1 ns bound, which a 3 ns input delay misses by about 2 ns.
* A virtual tester clock as the reference. The port budgets count from the mean arrival
  at a real clock's registers, which a virtual clock does not have.
* Both clocks timed together, with no bound between them. The scan_en copies then pass
  by about 5.6 ns, but the functional crossings lose their 1 ns bound in shift, and the
  command bundle from ring_clk into ``u_ring_node.taken_*`` misses hold against the clk
  tree by up to 131 ps at SS. Those D pins are ignored while scan_en is high.

The kept form times the two clocks together in shift, since the tester drives both pins
from one timing set, and starts the 1 ns bound at the registers
(``-from [all_registers -clock clk]``). The 108 register crossings keep their functional
bound, and scan_en's copies are ordinary paths of the 10 ns period. Hold stays cut
between the clocks, with its reason, and scan_en's hold is checked at every register
against that register's own clock.

Sign-off on the final layout::

    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    constrained  crossings/shift: every path between clocks is timed or bounded
    PASS  slack        36 of 36 items passed
    PASS  crossings    8 of 8 items passed

=================================  ===============  ===============
Figure                             Before           After
=================================  ===============  ===============
paths between clocks unbounded     9,126            0
exceptions                         15               13
excepted endpoints                 27,818           9,567
worst shift setup, SS              +611.8 ps        +616.6 ps
worst scan_en setup, shift SS      +5,776 ps        +5,587 ps
worst shift hold (FF)              +5.4 ps          +2.9 ps
=================================  ===============  ===============

The worst shift setup is a register crossing under the 1 ns bound. The scan_en figures
are the layout tool's on the same database. The worst hold in both modes is now
``scan_in[5]`` into the first flop of chain 5, a port path that the shift constraints
do not change.

The first layout judged with these constraints showed one shift hold miss
(``scan_en`` to ``u_ring_node.in_data[34]$_DFF_P_/SE``, -16.5 ps at SS, -13.2 ps at FF).
That flop hangs on the scan_en port net beside the pin, and the flow had never repaired
scan_en's hold. Run 09 adds that repair, and the final layout has no miss.

The same run failed ``constrained`` on the open-items row for this check alone, which
had nothing under it any more and has been removed.

Open: the tester program must drive clk and ring_clk from one timing set during shift,
which the integration notes should state.
