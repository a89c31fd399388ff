Worst-path report against sign-off's timing
===========================================

``make paths`` times the final layout with sign-off's extracted parasitics and gives the
worst path of every group for the run records. On the closure layout it read +92.1 ps
on the worst ``clk`` path at SS, where sign-off read +97.6 ps
(``15_closure_signoff.rst``). We rebuilt that layout with ``make gds THREADS=4`` on
commit ``9a9d029``, ran sign-off's slack group alone on it (``signoff run ... --only
slack --out build/signoff_full``, 5.0 minutes) and then ``make paths``. Sign-off gave
the release run's figures::

    PASS  slack        36 of 36 items passed, 297 s
    figures: period_ns=1.111 setup_slack_ns=0.097557 hold_slack_ns=0.007251

Cause
-----

Both timers report the same path, from ``u_ooo_engine.n_start[6]`` to the read enable
of the interval pool. The clock arrives at the launch and capture pins within 0.1 ps
in both, the clock reconvergence pessimism removed is 33.2 and 33.1 ps, and the
constraints as each timer holds them carry the same uncertainty, derates and
propagated clocks. The data path takes 5.4 ps longer in ``make paths``, and 4.6 ps of
that is one cell::

    make paths     1    0.7   19.9   50.5  618.8 v u_ooo_engine._3907_/Y (OA331x1_ASAP7_75t_L)
    sign-off       1 0.6752 0.0190 0.0459 0.6142 v u_ooo_engine._3907_/Y (OA331x1_ASAP7_75t_L)

Inputs ``A1`` and ``B1`` of that OA331 are both on net ``u_ooo_engine._0839_``. The
layout tool times the inputs of a gate that share one net as switching together. It
adds 4.4 ps to the arc from ``A1`` (4.6 ps with the 5% derate) and 0.8 ps to its
output slew, and the cells after it take the other 0.8 ps, mostly through that slower
edge. The table value of the arc is 43.55 ps in both. OpenROAD, which sign-off runs,
times each input alone, and ``make paths`` ran in the layout tool.

We changed one thing at a time in a copy of the script's session and timed the same
endpoint at SS, and at FF the worst ``clk`` setup path, which is a port path
(``inst_data[99]`` into its input register):

=============================================================  =========  ==========
Probe, one change to the session of ``make paths``             SS, ps     FF, ps
=============================================================  =========  ==========
none (layout tool, SPEF read after the SDC)                    +92.15     +307.07
Liberty files in sign-off's order, read before the design      +92.15     not run
analysis type set to on-chip variation                         +92.15     not run
the kit's wire RC set as well                                  +92.15     not run
SPEF read before the SDC                                       +92.15     +314.17
inputs on one net timed one by one                             +97.50     +307.07
OpenROAD on the database that sign-off read                    +97.56     +307.16
OpenROAD, SPEF read before the SDC                             +97.56     +315.24
sign-off                                                       +97.56     +315.24
=============================================================  =========  ==========

The closure record's agreement at FF held for hold only. Setup at FF read 8.1 ps less
than sign-off for a second reason. The port budgets take as their reference the
register nearest the mean clock arrival, measured when the SDC is read, and
``report_paths.tcl`` read the SPEF after the SDC. The choice then rested on unextracted
wires and fell on ``u_ctx_store.writeback_data_q[101]``, which the clock reaches
8.2 ps later than sign-off's reference register
``u_slot_file.g_slot[4].g_word[6].scratch_reg[5]``. This moved every port path, but no
path between registers. In the layout tool the
budgets still take a third register, 1.1 ps off, so both changes are needed.

Fix
---

``make paths`` now runs ``report_paths.tcl`` in OpenROAD on the final DEF, because
OpenROAD can't read the layout tool's database, and the script reads the SPEF before
the SDC (commit ``e7d1d71``). It takes 7.7 minutes for the five sessions instead of
18 s. Every group's worst slack now equals sign-off's within the reports' 0.1 ps:

=================================  ============  ===========  ===========
Mode, corner, check, group         Before, ps    After, ps    Sign-off
=================================  ============  ===========  ===========
func SS setup ``clk``              +92.1         +97.6        +97.6
func SS setup ``ring_clk``         +4,735.6      +4,735.4     +4,735.4
func SS hold ``ring_clk``          +39.3         +38.1        +38.1
func TT setup ``clk``              +250.5 (a)    +251.1       +251.1
func TT hold ``ring_clk``          +20.8         +19.8        +19.8
func FF setup ``clk``              +307.1        +315.2       +315.2
func FF setup ``ring_clk``         +4,856.7      +4,857.2     +4,857.2
func FF hold ``clk``               +7.2          +7.3         +7.3
func FF hold ``ring_clk``          +8.9          +8.1         +8.1
shift SS setup ``clk``             +5,512.3      +5,504.9     +5,504.9
shift SS setup ``ring_clk``        +5,852.1      +5,844.3     +5,844.3
shift SS hold ``ring_clk``         +30.1         +28.8        +28.8
shift FF setup ``clk``             +6,182.3      +6,190.5     +6,190.5
shift FF setup ``ring_clk``        +6,337.4      +6,345.8     +6,345.8
shift FF hold ``ring_clk``         +8.8          +7.9         +7.9
tag compare at SS / FF             +177.5 /      +192.9 /     +192.9 /
                                   +505.5        +512.3       +512.3 (b)
ALU bypass loop at SS / FF         +148.6 /      +154.1 /     none (c)
                                   +619.5        +624.4
=================================  ============  ===========  ===========

(a) ``miss_valid`` to its port; after the fix the worst path is ``inst_data[99]``, as in
sign-off. (b) sign-off's slack at ``u_conn_table.s3_hit``, whose worst path starts at
the tag macro's ``rd_out[5]`` as the report's does. (c) the worst path into
``u_pcore.bypass_value[17]`` starts at ``u_pcore.operand_b[9]`` (+120.4 ps at SS), so
sign-off's reports hold no figure of the loop alone.

The other groups (path delay and ``clk`` hold in every run, ``ring_clk`` setup at TT)
were within 0.2 ps before and equal after. The one-cycle figures in
``15_closure_signoff.rst`` and ``16_release_1_0.rst`` came from the layout tool, and
sign-off's timer reads both loops 5 to 15 ps better.

Not checked
-----------

The hold paths were not probed one change at a time; they agree after the fix. We did
not measure how much the layout tool's own repairs spent on paths through gates with
joined inputs, which sign-off does not charge.
