Release 1.0: sign-off and hand-off from a clean checkout
========================================================

The release commit is ``6d5c8ec``. It adds documents, run records and the picture
target to ``f767f31``, whose whole sign-off is in ``15_closure_signoff.rst``.

Sign-off
--------

``make signoff THREADS=8`` in a fresh clone of ``6d5c8ec`` beside the project, with an
empty build folder and without ``--record``, so that the lock and the record were both
judged. It took 41.7 minutes, with the CI run of the same commit beside it::

    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    OWN reset_xprop 0 0 PASS
    OWN scan_shift 0 0 PASS
    OWN clock_skew 57.5 80.0 PASS
    OWN slvt_share 0.0 32.0 PASS
    OWN utilization 53.00 52.0-54.0 PASS
    OWN withdrawn 0 0 PASS
    OWN floorplan_aspect 3.99 3.92-4.08 PASS

The other own checks (floorplan macros, keep-outs, pins, layers and chains) passed as
well. Every figure of the run equals that of ``f767f31``::

    setup_slack_ns=0.097557 hold_slack_ns=0.007251 power_mw=85.856 cell_area_um2=6069
    wire_length_um=4.3577e+05 throughput_excess_cycles=-21.12 synth_cells=26580
    die_area_um2=27216 exceptions=13 excepted_endpoints=9668

Hand-off
--------

``make handoff THREADS=4`` took 33 s and wrote the views of the release notes.
Their manifest names the commit with no local change and the verdict above. Every
view but the SPEF has the same SHA-256 as the views built on ``f767f31``. The SPEF
differs in bytes and was not compared further.

``make handoff-check THREADS=4`` took 6.2 minutes::

    handoff_check: 21 passed, 0 failed

``make paths`` gave the same paths and slacks as on ``f767f31``: the tag compare at
+177.5 ps and the ALU bypass loop at +148.6 ps at SS.

DRC windows
-----------

The sign-off's deck checks 60 of the die's 297 windows in a run. On the layout of
``f767f31``, which the release rebuilt to the same database, two more draws
(``signoff run ... --only drc --seed 2`` and ``--seed 3``) passed too::

    PASS  drc   3 of 3 items passed
            note: 29952 markers lie in 13 rules that stock blocks break too
    PASS  drc   3 of 3 items passed
            note: 29806 markers lie in 12 rules that stock blocks break too

The draws may overlap, so at most 180 of the 297 windows were checked. The rest were
not.

CI
--

``bash .ci/run`` in another fresh clone of ``6d5c8ec``, with an empty environment
apart from ``PATH``, a new ``HOME`` and ``CI=true``, passed in 18.0 minutes::

    ci: 5 passed, 0 failed
