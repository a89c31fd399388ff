Whole sign-off on the 4:1 floorplan
===================================

Two whole runs of ``make signoff`` were made, each in a fresh clone with an empty
build folder and eight threads.

The first, on commit ``1be71a1`` with ``SIGNOFF_FLAGS=--record``, rebuilt the kit,
synthesis, every layout stage and the GDS, ran the whole sign-off and wrote
``runs/signoff.csv``. It printed SIGNOFF PASS with 27 checks passed and the lock and
the record not applicable (the clone had no lock to compare, and the record was being
written). Every own check passed.

The second, on commit ``d719936`` in a clone beside the project, took about 34
minutes and judged the lock and the record as well::

    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    OWN reset_xprop 0 0 PASS
    OWN scan_shift 0 0 PASS
    OWN clock_skew 48.6 80.0 PASS
    OWN slvt_share 0.0 32.0 PASS
    OWN utilization 53.00 52.0-54.0 PASS
    OWN withdrawn 0 0 PASS
    OWN floorplan_aspect 3.99 3.92-4.08 PASS

Between the two, only the bench changed (commit ``49e4536``), so the layout figures
are the same, and the record matched. Against the last whole run on the first
outline (``11_scan_enable_slew.rst``):

=================================  ===================  ===================
Figure                             First outline (a)    4:1 outline
=================================  ===================  ===================
failed checks                      1 (electrical)       0
core                               297.7 x 88.0 um      324.1 x 81.3 um
setup slack, func SS / TT / FF     +96.1 / +262.6 /     +89.3 / +272.9 /
                                   +319.1 ps            +326.8 ps
hold slack, SS / TT / FF           +23.4 / +14.3 /      +9.5 / +7.4 /
                                   +4.8 ps              +4.4 ps
setup slack, shift SS              +692.6 ps            +680.4 ps
clock skew (sign-off)              45.4 ps              45.9 ps
clock skew with memory pins (own)  45.2 ps              48.6 ps
port skew                          29.6 ps              24.2 ps
IR drop                            2.21%                2.42%
wire length                        405,640 um           434,517 um
power                              85.7 mW              85.8 mW
mutants, all / control             93.3% / 90.0%        96.7% / 95.0%
coverage, lines / branches         99.8% / 99.6%        100% / 99.8%
=================================  ===================  ===================

(a) before the scan_en tree fix of ``11_scan_enable_slew.rst``.

The longer strip adds 7% of wire, and the drop rose with it, inside its limit. The
two surviving mutants are not visible at the ports (``doc/verification.rst``). The
memories' figures rest on their typical-only views and the specification's power
estimates, so they are estimates. No ECO was needed.
