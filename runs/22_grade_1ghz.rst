The 1 GHz speed grade: first implementation
===========================================

The grade is release 1.2's function with ``clk`` at 1.0 ns, implemented again from
synthesis in ``build/1ghz`` on 1.2's die, pins and macro placement (``doc/plan.rst``,
The 1 GHz speed grade). Every run below was made in the project's own build folder
on ``d322952`` or a later commit with the same stage scripts, eight threads a layout
stage.

Synthesis
---------

The copy of the sources is the 1.0 RTL with ECO 1's patches, and the grade has no
patch of its own. Synthesis at 1.0 ns gave 26,893 cells, 9,102 of them registers, in
13,800 um2 (LVT and RVT, as at 900 MHz). It estimated its worst path at 55 ps short,
from ``u_rst_sync.stage2`` to ``miss_valid``, which is the path that the plan moves
the synchronizer for. The netlist's utilization on the fixed outline is 53.13%.

First placement
---------------

The pins stage copied all 929 signal pins from 1.0's pins DEF (``pins: 929 signal pins
copied ... for 929 signal ports``), and the pins sections of the two DEFs differ only
in the status word (``FIXED`` against ``PLACED``). Global placement started with both
synchronizer stages anchored in the row at y = 45.900 um::

    place: u_rst_sync.stage1$_DFF_P_ anchored at (189.972, 45.900)
    place: u_rst_sync.stage2$_DFF_P_ anchored at (191.322, 45.900)

The placed stage (``3_4_placed``, SS, placement parasitics, ideal clocks) met every
path, with the worst ``clk`` path at +56.9 ps into ``u_conn_table.s2_id[62]``. The cut
outputs, each from ``u_rst_sync.stage2``:

==============  ==========  ============================
Output          Slack (ps)  Required (ps), from the budget
==============  ==========  ============================
``miss_valid``  +107.0      357.0
``inst_ready``  +105.5      357.0
``res_valid``   +100.8      467.0
``hdr_ready``   +160.7      522.0
==============  ==========  ============================

Synthesis had given the four cut gates an inverter of their own behind the
synchronizer, so the branch to the ports is short::

    u_rst_sync.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     70.6    70.6 v
    _2933_/Y (INVx5_ASAP7_75t_SL)                          36.9   107.5 ^
    _2940_/Y (AND2x2_ASAP7_75t_SL)                         68.7   176.2 ^
    output556/Y (BUFx2_ASAP7_75t_SL)                       72.9   249.1 ^
    miss_valid (out)                                               250.0 ^

``rst_n`` reaches the first stage with +652.7 ps of its 1,000 ps bound. The SLVT share
of the placed design was 2.9% (900 of 30,919 standard cells).

First route
-----------

The first run to GDS closed with no router violation and no global-route overflow. Its
sign-off timing (``signoff run --only slack,electrical,clocks``) passed:

==========================  =====================
Figure                      First route
==========================  =====================
setup SS / TT / FF          +48.5 / +153.7 / +210.1 ps
hold SS / TT / FF           +14.3 / +12.8 / +7.3 ps
skew within clk             34.8 ps
port skew                   18.0 ps
==========================  =====================

The clock tree was not what the plan asks for, though: 947 of its buffers were SLVT
(938 ``BUFx12f_ASAP7_75t_SL`` and nine ``BUFx16f_ASAP7_75t_SL``) beside 155 LVT. The
tree builder sizes among every loaded flavour beyond its buffer list, and in the 900
MHz levels only LVT and RVT are loaded. ``flow/cts.tcl`` now bars SLVT while the tree is
built and restores the dont-use list after it, which changes nothing where SLVT is not
loaded. The second route had an LVT tree (959 ``BUFx12f``, 35 ``BUFx16f``, two
``BUFx24``, 179 ``BUFx4`` and 28 ``BUFx8``), and the flow's final report read +50.1 ps of
setup and +4.0 ps of hold against the first route's +48.5 and +7.3; the sign-off's
figures of the second route are in ``23_release_1_3.rst``.

The router wrote four places of the clock trunks' rule as tapered wire in the first
route (``DRT-9920``, 20 um of tapered rule wire against 1.0's 16 um) and one in the
second (18 um). The own spacing check does not judge tapered wire, and the DEF does not
tell these from the tapers at pins, so that place stays open (``tools/README.rst``).

Whole sign-off of the first route
---------------------------------

A whole sign-off run of the first route (``signoff run signoff/lovell_toe_1ghz.toml``)
passed 27 checks. ``record`` had no row yet, and ``gatesim`` failed on the synthesized
netlist in all twelve runs, from the first random start::

    fail synth/test=latency: fails from seed1: BENCH FAIL, after: ERROR: descriptor
    with no header outstanding: 110a20cd...94be (TIME -1, 1500)

The failure is at 1.5 ns, the second ``clk`` edge of the run, with ``rst_n`` low from
time 0. The reset takes effect at the third edge (E), so at E-1 the registers still
hold the random start, and ``res_valid`` was high there. The bench treats a power-up
like a fall on a running block and takes the beat as a descriptor. The same bench run
by hand on the netlists' own builds:

==================================  ====================================
Netlist, ``latency`` run            Random starts that fail
==================================  ====================================
grade, synthesized                  1, 6, 8 of 1 to 8
grade, final (first route)          10, 12, 16 of 1 to 20
1.2, synthesized (ECO 1)            5, 8, 10, 11 of 1 to 12
==================================  ====================================

So 1.2 passed its gate-level runs on the three starts that the sign-off draws and not
on every start. The specification now says that the ports are undefined until E at
power-up (``doc/interface.rst``, Resets). The bench is locked while the grade is
closed, so the miss stands in ``signoff/pending`` for the grade's synthesized netlist,
with this reason. The second route's final netlist passed all twelve runs on every
start that the sign-off draws (``gatesim`` 12 of 24, open). No RTL was changed for it:
an output that is defined from power-up needs the raw ``rst_n`` pin in the output
logic, which would cut the ports before E and change ECO 1's behaviour.

The early worst paths of the first route (``make grade-paths``, func at SS, the first
route's own parasitics) gave the closure targets +50.5 ps at the pool's read enable
and +52.4 ps into ``u_pcore.bypass_value``, with the ALU bypass loop at +124.0 ps and
the tag compare at +182.5 ps. The figures of the released layout are in
``23_release_1_3.rst``.

Not checked
-----------

* The place that the router wrote as tapered wire is not located.
* The first route's figures are from its own build and were not repeated.
