ECO 1 on the routed 1.0 database
================================

ECO 1 cuts the five handshake outputs (``hdr_ready``, ``inst_ready``, ``res_valid``,
``miss_valid``, ``ring_out_valid``) with the synchronized reset of their clock, so that
no beat crosses a port at an edge at which its reset is in effect. The RTL change is
``eco/rtl.patch``: five AND gates at the top level, between each unit's register and
its port. ``flow/eco.tcl`` makes the same change on the 1.0 final database
(``build/flow/6_final.odb``), and the 1.0 finish stage then fills, extracts and writes
the ECO's final database. Every run below started from the 1.0 database of ``9a9d029``,
which ``make`` rebuilt unchanged.

The script finds each port's output buffer, checks that the register behind it is
the expected one, and puts an ``AND2x2`` into the run of filler sites nearest the
buffer. The gate goes between the register's net and the buffer's input, so the
register's other loads keep the ungated value, as in the patched RTL.

First try: the reset's own tree
-------------------------------

The first build took each gate's reset from the nearest net of the synchronizer's
tree that carries it at its own polarity. The result and ring outputs met easily,
but the east ports did not::

    Startpoint: u_rst_sync.stage2$_DFF_P_
    Endpoint: miss_valid (output port clocked by clk)
        386.1  clock network delay (propagated)
        480.9 v u_rst_sync.stage2$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        ... six inverters and buffers of the reset tree ...
        998.8 ^ rebuffer4163/Y (BUFx2_ASAP7_75t_R)
       1078.7 ^ eco1_miss_valid_cut/Y (AND2x2_ASAP7_75t_R)
       1148.6 ^ miss_valid (out)
        834.7   data required time
       -313.9   slack (VIOLATED)

The core reset's tree is built for the 9,000 registers with a synchronous reset, which
have the whole period. From the synchronizer at the west end it reaches the east edge
about 600 ps after the clock, and the miss/install budget of 610 ps leaves the path
only about 350 ps from the synchronizer's output.

The port reset branch
---------------------

The four core gates now take the reset from a branch of their own: an inverter on the
synchronizer's QN and buffers at equal steps toward the farthest gate. The slack of
``miss_valid`` in the flow's final report at SS:

=========================================  ==========
Branch                                     Slack ps
=========================================  ==========
tree nets (first try)                      -313.9
INVx4, BUFx4f every 100 um (3 buffers)     -57.2
INVx4, BUFx12f every 100 um (3 buffers)    -8.4
INVx4, BUFx12f every 150 um (2 buffers)    -4.9
INVx4, one BUFx12f halfway                 +28.9
INVx8, one BUFx16f halfway                 +48.6
INVx11, one BUFx16f halfway                +53.1
INVx8, one BUFx16f at 65%                  +11.3
INVx11, one BUFx24 halfway                 +23.8
=========================================  ==========

A buffer's own delay (40 to 60 ps at SS) outweighs the wire it saves here, so one
buffer is best. Moving it east of halfway lengthens the inverter's net more than it
shortens the buffer's.

The router moved eight untouched nets
-------------------------------------

With ``INVx11`` and ``BUFx16f`` the sign-off's ``frozen`` check passed, but counted 23
nets rerouted where the ECO had touched 15. A comparison of the two DEFs, net by net,
showed eight untouched nets along the branch between x = 162 and 261 um, one of them a
leaf net of a slot-file clock gate. Each had a via or a jog moved by one track (36 nm
in one case) to make way for the branch's wires. Holding them with ``dont_touch``
changed nothing. With the wire type of every untouched net set to ``FIXED`` while the
router runs, and given back after, only the 15 touched nets differ from 1.0, and the
router ends with no violation. It warns that at one place a new wire keeps only the
technology's spacing to a clock wire that has the double-spacing rule. With the other
wires held, the branch takes longer routes, and ``miss_valid`` reads +27.9 ps in the
flow (+53.1 ps in the free route). Four other sizes and positions of the branch
gave between +12.9 and +28.2 ps with the wires held.

Sign-off of the ECO
-------------------

The whole sign-off of the ECO level then ran on this layout, with the 1.0 bench since
the ECO bench was still being written (``signoff run signoff/lovell_toe_eco1.toml``
in the working build, 27 minutes)::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    FAIL  record       (no figures of lovell_toe_eco1 in runs/signoff.csv yet)
    SIGNOFF FAIL lovell_toe_eco1 (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults
    figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0
    nets_rerouted=15

The record failed only because the file held no row of the new level, and the release
run wrote them (``19_release_1_1.rst``). The ECO's own equivalence check compared the
ECO netlist with a synthesis of the patched RTL, and the RTL check with the patched
RTL itself. Both passed, and the gate-level runs passed on both netlists.

Before and after, from the release run's two levels:

===============================  ==============  ==============
Figure                           1.0             ECO 1
===============================  ==============  ==============
setup slack SS / TT / FF, ps     +97.6 / +251.1  +50.1 / +149.8
                                 / +315.2        / +212.8
hold slack SS / TT / FF, ps      +16.6 / +10.9   +16.6 / +10.9
                                 / +7.3          / +7.3
shift setup SS, ps               +658.3          +658.3
worst ring_clk path SS, ps       +4,735.4        +4,707.6
cells in the layout              26,580          26,587
cells moved or removed           n/a             0
nets routed again                n/a             15
clock skew, port skew, ps        54.1, 30.8      54.1, 30.8
IR drop VDD / VSS                1.18% / 2.03%   1.18% / 2.03%
===============================  ==============  ==============

Not checked: the wires of the ECO against the clock tree's double-spacing rule beyond
the router's one warning, and the branch's timing at a corner the sign-off does not
run.
