The 2:1 derivative: first implementation
========================================

The derivative is release 1.2's function laid out anew on a 2:1 core of the same area,
229.500 by 114.750 um (``doc/plan.rst``, The 2:1 derivative). It is implemented from
synthesis in ``build/2to1`` with its own floorplan and pins scripts and the shared
stages after them. Every run below was made in the project's own build folder on
``db77fd8`` to ``a49a14b``, eight threads a layout stage.

Synthesis and floorplan
-----------------------

Synthesis of ECO 1's copy of the sources at 1.111 ns gave 26,493 cells, 9,102 of them
registers, the same count as ECO 1's own synthesis of that RTL. On the fixed outline
they fill 53.04% of the core (4,557.7 um² of cells and 9,410.0 um² of macros over
26,335.1 um²).

The first placement stopped in its legality check::

    [WARNING DPL-0004] Placed in rows check failed (897).
    [WARNING DPL-9532] 897 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_254_2_Right_684.

The floorplan blocks the back gap between two facing pairs, and its rule took any R0
macro followed by an MY one in the same row as a back gap. In the north row that paired
the control store with the west macro of the first tag pair, 105 um further east, and
the blockage covered the whole result zone. A back gap is now a gap under 4 um. The next
run stopped the same way with 280 endcaps under the blockage that we had put over the
0.396 um sliver between the control store and the pool, where the rows got endcaps
of their own. That blockage is gone, and the tap step now drops row pieces under 1 um,
so no cell stands in the sliver. The first placement then met every path at SS with
ideal clocks, worst +70.3 ps inside ``u_ooo_engine`` (``n_end[14]`` to ``h_len[17]``).

The clock tree and global route of that placement gave no overflow, setup +48.0 ps and
hold +7.7 ps in the flow's own timing.

Port registers beside their pins
--------------------------------

The plan registers every port beside its pin (design review D3). On the first placement
the floorplan check measured, from each pin to its nearest register:

=============  =====  ==========  ===============  ===============
Link           Ports  Worst (um)  Worst, regions   Mean, regions
=============  =====  ==========  ===============  ===============
header         218    44.4        10.0             7.2
results        258    46.0        12.9             8.8
miss/install   262    90.9        13.0             9.1
ring           130    39.1        18.8             9.8
=============  =====  ==========  ===============  ===============

The placer sets a port register by all its nets, and the pin's single net loses to the
logic behind it. The first fix held each link's registers to one region along its whole
edge. It changed nothing, because the scan swap replaces every flop by a new instance,
which left its region, and along a whole edge the registers could still slide far from
their own pins. The pins stage now holds the registers behind each run of 16 pins to an
inclusive region 8 um deep along that run, and the scan swap keeps a flop's region. The
last two columns are the final layout's. The placed design met every path with
+80.3 ps, still inside ``u_ooo_engine``.

The released levels do not use regions, so the swap's new line is inert there: after
it, 1.0's final DEF and ECO 1's and ECO 2's final DEF and GDS rebuilt in this build with
release 1.3's checksums (``sha256sum -c signoff/release_1_3.sha256``).

Route and sign-off
------------------

The route ended with no router violation. The whole sign-off run of the level
(``signoff run signoff/lovell_toe_2to1.toml``, 18.4 minutes) passed every check but
``record``, which has no row for a new level until a run writes it::

    PASS  slack        36 of 36 items passed, 282 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  clocks       16 of 16 items passed, 1096 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lovell_toe_2to1 (not signed off): 28 passed; failed: record; ...

The own checks passed on the final layout with that run's parasitics: skew within clk
51.5, 34.5 and 26.4 ps at SS, TT and FF, SLVT 0.0%, starting utilization 53.04%, the
slot file's zone at 44.9% of its 60%, every halo inside the core, no pin on a macro's
span, link ports within 18.8 um of their registers, and 24 of 24 gate-level starts on
both netlists.

====================================  ===============  ===============
Figure (sign-off)                     Release 1.2      2:1 derivative
====================================  ===============  ===============
setup at SS (ps)                      +50.1            +110.0
hold at FF (ps)                       +7.3             +8.0
ECO 1's ``miss_valid`` at SS (ps)     +50.1            +185.6
wire length (um)                      436,144          406,306
IR drop VDD / VSS                     1.18% / 2.03%    1.31% / 2.37%
power at TT (mW)                      85.86            85.85
====================================  ===============  ===============

The 1.2 column is release 1.2's record (``runs/signoff.csv`` and the release notes). The
full comparison, with both levels from one run, is in the release record.

Not run or left open
--------------------

The scan ports are not held to their registers. The stitch takes each chain's ends
from its band of flops, and the ports stand 4 to 123 um from them (mean 70.4 um). The
floorplan check shows them and leaves them out of its figure.
