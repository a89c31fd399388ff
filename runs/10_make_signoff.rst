Whole sign-off from a clean checkout
====================================

``make signoff`` was run in a fresh clone of commit ``1c48960`` with an empty build
folder. It rebuilt the kit, synthesis, every layout stage, the GDS and the final
views, ran the whole sign-off and then the project's own checks, in 38 minutes on
four threads (eight for the detailed route)::

    SIGNOFF OPEN lovell_toe (not signed off): 28 passed; open: record; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passed except ``record``, which needs the first
``runs/signoff.csv``. The own checks all passed except the outline's aspect::

    OWN reset_xprop 0 0 PASS
    OWN scan_shift 0 0 PASS
    OWN clock_skew 53.0 80.0 PASS
    OWN slvt_share 0.0 32.0 PASS
    OWN utilization 53.07 52.0-54.0 PASS
    OWN withdrawn 0 0 PASS
    OWN floorplan_aspect 3.38 3.92-4.08 OPEN

Against the first whole run (``06_first_signoff.rst``), the grid width fix, the shift
crossing bound, the shift hold repair, the scan reorder and the overwrite fix in the
RTL came in between.

=================================  ===================  ===================
Figure                             First run            This run
=================================  ===================  ===================
failed checks                      6                    0 (record open)
setup slack, func SS / TT / FF     +52.9 / +237.9 /     +67.1 / +259.5 /
                                   +299.7 ps            +315.5 ps
hold slack, SS / TT / FF           +11.7 / +6.8 /       +19.6 / +9.7 /
                                   +5.4 ps              +2.9 ps
setup slack, shift SS              +611.8 ps            +616.6 ps
clock skew (sign-off)              36.2 ps              47.1 ps
clock skew with memory pins (own)  39.6 ps              53.0 ps
port skew                          18.7 ps              31.9 ps
IR drop                            1.89%                2.22%
DRC markers judged                 80                   0
exceptions                         15                   13
cells (synthesis)                  25,955               26,376
standard-cell area                 6,100 um2            5,897 um2
mutants, all / control             86.7% / 95.0%        96.7% / 100%
coverage, lines / branches         95.2% / 89.2%        99.9% / 99.6%
=================================  ===================  ===================

The skew rose with the scan reorder and the RTL fix together, so the share of each
is not known. IR drop rose because each M6 to M9 stack now has half the cuts. Both
stay inside their limits. Figures that touch the memories rest on their typical-only
views and the specification's power estimates, so they are estimates.

A second whole run on the same build with ``--record`` wrote ``runs/signoff.csv``. It
passed the same 28 checks, and its only failure was the stale pending row::

    fail pending/*: nothing fails under the pending row lovell_toe:record: remove the row
    SIGNOFF FAIL lovell_toe (not signed off): 28 passed; failed: record

The row was removed and the file committed. A run that prints SIGNOFF PASS with them
has not been made.
