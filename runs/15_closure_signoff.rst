Closure sign-off: the updated limits, the mix run and the M8 grid
=================================================================

The limits changed at RTL freeze. The cell ceiling is now 54,000 against the corrected
plan, the die area of 27,216 um2 is a goal, the throughput goal takes the worst
``cycles_per_segment`` of every run, and a new goal holds dependent ALU microwords to
one a cycle.

Before
------

A whole ``make signoff`` with eight threads, in the project's own checkout with an
empty build folder, on commit ``b7572e3`` (the limits copied, nothing else changed),
took 41.8 minutes and failed on one check::

    ERROR goals        3 of 4 items passed
            error bench_max_dependent_alu_cycles: this run measured no figure
            bench_max_dependent_alu_cycles
    SIGNOFF FAIL lovell_toe (not signed off): 28 passed; failed: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every other check and every own check passed, with the figures of
``13_signoff_pass.rst``. The throughput goal read -32 cycles, from the in-order
``workload`` run alone.

Changes
-------

* The bench gained the ``mix`` run, a sustained mix of hits on the costliest classes,
  and the ``microcode`` run now times the same traffic under two programs that differ
  by a chain of 24 dependent ALU words (the verification document).
* The M8 straps became a grid of their own that takes in the stacks under them
  (``14_power_grid_m8.rst``).
* No RTL, microprogram, constraint or floorplan changed.

After
-----

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit
``f767f31`` beside the project, with an empty build folder, took 30.6 minutes::

    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    OWN reset_xprop 0 0 PASS
    OWN scan_shift 0 0 PASS
    OWN clock_skew 57.5 80.0 PASS
    OWN slvt_share 0.0 32.0 PASS
    OWN utilization 53.00 52.0-54.0 PASS
    OWN withdrawn 0 0 PASS
    OWN floorplan_aspect 3.99 3.92-4.08 PASS

The record was not compared because this run wrote ``runs/signoff.csv``. The goals
read::

    PASS  throughput_excess_cycles            -21.12 (at most 0)
    PASS  bench_max_header_to_context_cycles  6 (at most 6)
    PASS  bench_max_dependent_alu_cycles      1 (at most 1)
    PASS  die_area_um2                        27216 (at most 27217)

==================================  ===================  ===================
Figure                              ``b7572e3``          ``f767f31``
==================================  ===================  ===================
failed checks                       1 (goals)            0
cycles a segment, workload / mix    16 / none            16 / 26.88
dependent ALU cycles                none                 1.00
setup slack func SS / TT / FF       +89.3 / +272.9 /     +97.6 / +251.1 /
                                    +326.8 ps            +315.2 ps
hold slack SS / TT / FF             +9.5 / +7.4 / +4.4   +16.6 / +10.9 / +7.3
setup slack shift SS                +680.4 ps            +658.3 ps
clock skew, sign-off / own          45.9 / 48.6 ps       54.1 / 57.5 ps
port skew                           24.2 ps              30.8 ps
IR drop VDD / VSS                   1.46 / 2.42%         1.18 / 2.03%
cell area                           6,130 um2            6,069 um2
wire length                         434,517 um           435,767 um
power (memories an estimate)        85.85 mW             85.86 mW
mutants, all / control              96.7 / 95.0%         100 / 95.0%
coverage, lines / branches          100 / 99.8%          100 / 99.8%
==================================  ===================  ===================

The grid change moved placement from the timing step on, which explains the changes
in slack and skew. The own skew check, with the memory clock pins, rose by 8.9 ps and
stays 22.5 ps inside the specification's 80.

Worst paths of the final layout
-------------------------------

``make paths`` reads the final database with sign-off's extracted parasitics, one
corner a session, and reports the worst path of every path group. Its slack at SS is
5.5 ps below sign-off's on the worst ``clk`` path (92.1 against 97.6 ps) and equal at FF
within 0.1 ps. The difference was not traced.

===================  =========  ======================================================  ========
Mode, corner, check  Group      Path                                                    Slack ps
===================  =========  ======================================================  ========
func SS setup        clk        ``u_ooo_engine.n_start[6]`` to the pool's read enable   +92.1
func SS setup        ring_clk   ``ring_out_data[22]`` register to its port              +4,735.6
func SS setup        max delay  ring snapshot to ``ring_out_data[0]`` (1 ns bound)      +658.1
shift SS setup       clk        ``scan_en`` to the ingress clock gate                   +5,512.3
shift SS setup       ring_clk   ``scan_en`` to ``u_ring_node.command_high[13]``         +5,852.1
func FF hold         clk        ``u_result_out.out_data[57]`` to a slot scratch         +7.2
                                register's scan input
func FF hold         ring_clk   ``ring_in_data[39]`` to its input register              +8.9
shift FF hold        ring_clk   ``scan_en`` to ``u_ring_node.in_data[39]``              +8.8
===================  =========  ======================================================  ========

The worst hold path at FF is a scan hop in the slot file's chain: ``QN`` of the result
register straight into ``SI`` of the next flop in the chain, with no cell between.
Nothing but the flop's own 34.5 ps clock-to-output holds it against a capture clock
that arrives 30 ps later than the launch clock at that corner. The worst ring input
is held by its port buffer (``HB2xp67``, 25.7 ps).

The two paths that the specification fixes to one cycle, at SS::

    tag read, 96-bit compare, hit-way select (u_conn_table.u_tag_w1_lo to s3_hit)
       400.1  clock at the macro
       239.8  macro clock-to-output (rd_out[5])
       597.9  compare of both ways, parity and hit select, 10 cells
        25.0  setup of s3_hit
       slack +177.5 ps

    ALU bypass loop (u_pcore.bypass_value[3] to bypass_value[17])
       399.4  clock at the register
        70.2  clock-to-output
       181.1  bypass mux and operand select (INV, AO32, INV, AO32)
       503.6  32-bit add, through the carry chain of full adders
       119.4  result select into the register (AO32, XNOR2, AO21)
        25.0  setup
       slack +148.6 ps

At FF the same paths have +505.5 and +619.5 ps. The bench measures the loop at the
ports too: 1.00 cycles per dependent microword.

Not checked
-----------

The sign-off's DRC deck ran on 60 of the die's 297 windows, drawn by its seed. The
memories' timing, power and drop rest on their typical-only views and the
specification's power estimates, so those figures are estimates.
