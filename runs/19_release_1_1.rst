Release 1.1: both levels signed off from a clean checkout
=========================================================

Release 1.1 is release 1.0 with ECO 1 (``18_eco1_layout.rst``). ``make signoff`` now
rebuilds the 1.0 database, makes the ECO on it, and runs the sign-off and the own checks
on both levels, 1.0 first.

Record run
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``a09a7b9`` beside
the project, with an empty build folder. It took 55.1 minutes and wrote the figures of
both levels into ``runs/signoff.csv``, which ``2211564`` committed. With ``--record`` the
``record`` check has nothing to judge. The summary::

    LEVEL lovell_toe
    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    OWN reset_xprop 0 0 PASS
    OWN scan_shift 0 0 PASS
    OWN clock_skew 57.5 80.0 PASS
    ...
    LEVEL lovell_toe_eco1
    SIGNOFF PASS lovell_toe_eco1: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    OWN clock_skew 57.5 80.0 PASS
    ...
    OWN index_bounds 0 0 PASS
    OWN erratum_on_1_0 2 2 PASS

Every other own check passed on both levels (slvt_share 0.0, utilization 53.00,
withdrawn 0, and the seven floorplan checks). The 1.0 level's figures equal those of
release 1.0. The ECO level's::

    setup_slack_ns=0.050102 hold_slack_ns=0.007251 cells_added=7 cells_removed=0
    cells_resized=0 cells_moved=0 nets_rerouted=15 synth_cells=26493
    power_mw=85.856 die_area_um2=27216 exceptions=13 excepted_endpoints=9668

They equal those of the ECO's first whole sign-off in the working build, but for the
simulation time. The erratum check ran the ECO's bench on the 1.0 RTL, where
``reset_core`` and ``reset_ring`` failed and the other ten runs passed::

    ERROR: rst_n case 0: hdr: header 1 (conn b28cc030f3da96b61709cf02 seq 09d342d5)
           transferred at E, where rst_n is in effect (28799897)
    ERROR: ring_rst_n case 0: ring_out: beat 400004005e000001, taken at R-2 and cut,
           left at R, where ring_rst_n is in effect (28845370)

Hand-off
--------

In the same clone, ``make handoff THREADS=4`` wrote the views of both levels in 1.1
minutes, and ``make handoff-check THREADS=4`` read them back in 13.4 minutes::

    handoff_check: 21 passed, 0 failed        (1.0, build/handoff)
    handoff_check: 21 passed, 0 failed        (1.1, build/handoff_eco1)

The manifests give the commit "with local changes", because the record run had
rewritten ``runs/signoff.csv`` in the clone. In the SS view of 1.1 every port group
agreed with the ECO's own timing within 0.7 ps, as in 1.0. The worst port of the
header, result, miss/install and ring output groups is now the handshake output
(``doc/integration.rst``).

Confirming run
--------------

``make signoff THREADS=8`` in a fresh clone of ``2211564``, which holds the record, beside
the project and without ``--record``, so that the lock and the record were judged on
both levels. It took 57.0 minutes, and the clone had no local change after it::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lovell_toe_eco1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

All 28 own-check lines of the two levels passed, with the same figures as the record
run, the erratum's 2 of 2 runs included.

CI
--

``env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run`` in a fresh clone of
``e68ac9d``, whose build inputs are those of ``2211564``, beside the confirming run.
It passed in 8.8 minutes with the ECO's lock, design and bench groups added::

    ci: 6 passed, 0 failed

The same command on the release commit ``a0f05ec`` passed in 9.4 minutes with the same
line.

Not checked
-----------

The DRC deck drew 60 of the 297 windows in each level's run. No antenna rule and no
device-level LVS exist for the kit. The clock wire that one new wire passes at the
technology's spacing was not judged against its double-spacing rule by any check.
