First whole sign-off run
========================

The final database of the first full layout (six slots, routed and filled, GDS merged
with the memories as black boxes) was copied aside and judged by a whole sign-off run
in both modes at SS, TT and FF. The run took 31 minutes::

    SIGNOFF FAIL lovell_toe (not signed off): 23 passed; failed: coverage, structure,
    drc, sdc, constrained, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, clocks, electrical rules, routing, LVS, grid, IR drop, power, equivalence,
the RTL comparison, crossings, gate simulation, the bench and the mutants all passed.

=====================  ============  ==================================================
Check                  Figure        Cause and next step
=====================  ============  ==================================================
coverage               89.2% of      Branches of the microword decode that the shipped
                       branches      microprogram never uses. A control-store test run
                                     is being added to the bench.
structure              40 inputs     ``hdr_data[255:216]`` is unread by design (the
                                     specification marks it ignored). Listed under
                                     ``[[allow]]`` with that reason.
drc                    80 markers    ``M7.W.2`` (horizontal M7 wider than 640 nm) at
                                     the grid's M6 to M9 stacks. Needs narrower M7
                                     landing shapes in the grid.
sdc                    16 ports      ``scan_in`` and ``scan_out`` carry delays in func
                                     mode that no limit entry named. Entries added,
                                     with 30% of each chain's clock.
constrained            8,840 paths   Shift mode: ``scan_en`` paths between the two
                                     clock domains had a false path, which removes the
                                     crossing bound. The shift constraints need another
                                     treatment of ``scan_en`` across the domains.
record                 none          ``runs/signoff.csv`` is written by a run with
                                     ``--record`` once the layout settles.
=====================  ============  ==================================================

Main figures (all from this run):

=================================  ==============
Figure                             Value
=================================  ==============
setup slack, func SS / TT / FF     +52.9 / +237.9 / +299.7 ps
hold slack, SS / TT / FF           +11.7 / +6.8 / +5.4 ps
setup slack, shift SS              +611.8 ps
clock skew within clk              36.2 ps
port skew                          18.7 ps
clock slew (TT)                    28.7 ps
IR drop                            1.89% (13.2 mV)
power (workload, TT)               85.6 mW, 81.2 of it the memories' estimate
cells (synthesis)                  25,955
core                               297.7 x 88.02 um, 26,204 um2
die                                299.9 x 90.18 um, 27,042 um2
router violations                  0
DRC markers judged                 80 (30,476 more in rules that stock blocks break)
coverage, lines / branches         95.2% / 89.2%
mutants, all / control             86.7% / 95.0%
throughput                         16 cycles a segment (limit 48)
header to context                  6 cycles (limit 6)
=================================  ==============

The figures that touch the memories rest on their typical-only views and the
specification's power estimates, so they are estimates too.
