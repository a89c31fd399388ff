Release 1.2: three levels signed off from a clean checkout
==========================================================

Release 1.2 is release 1.1 with ECO 2 (``20_eco2_layout.rst``). ``make signoff`` now
rebuilds the 1.0 database, makes ECO 1 on it and ECO 2 on that, and runs the sign-off
and the own checks on the three levels, 1.0 first.

Record run
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``2b95020`` beside
the project, with an empty build folder. It took 110.6 minutes and wrote the figures
of the three levels into ``runs/signoff.csv``, which ``76def73`` committed. With
``--record`` the ``record`` check has nothing to judge. The summary::

    LEVEL lovell_toe
    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    OWN clock_skew 57.5 80.0 PASS
    ...
    OWN ndr_spacing 0 0 PASS
    LEVEL lovell_toe_eco1
    SIGNOFF PASS lovell_toe_eco1: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    ...
    OWN index_bounds 0 0 PASS
    OWN erratum_on_1_0 2 2 PASS
    LEVEL lovell_toe_eco2
    SIGNOFF PASS lovell_toe_eco2: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    ...
    OWN index_bounds 0 0 PASS
    OWN ndr_spacing 0 0 PASS
    OWN ndr_spacing_on_1_1 1 1 PASS

Every other own check passed on every level (reset_xprop 0, scan_shift 0, clock_skew
57.5, slvt_share 0.0, utilization 53.00, withdrawn 0, and the seven floorplan checks).
The 1.0 and 1.1 levels' figures equal those of release 1.1. ECO 2's goals::

    cells_added pass 0 (at most 0)
    cells_removed pass 0 (at most 0)
    cells_resized pass 0 (at most 0)
    cells_moved pass 0 (at most 0)
    nets_rerouted pass 1 (at most 1)

Its ``frozen`` check passed 18 of 18 items, and its figures in the record are those of
1.1 but for the power (85.8564 against 85.8563 mW) and the bench's wall time.

The stage that writes the places on 1.1 printed the check's failure there, as it must::

    ndr_spacing: place clknet_1_0_0_ring_clk M3 beside u_ring_node._0836_: gap 18 nm
    against 36 nm, 2 shape pairs, ...
    OWN ndr_spacing 1 0 FAIL

Confirming run
--------------

ECO 2's stage was then made to put the block's routing layer range back after its
route (``32fe5e6``, ``20_eco2_layout.rst``), which changes the 1.2 database's range and
neither its DEF nor its GDS. ``make signoff THREADS=8`` in a fresh clone of ``32fe5e6``,
which holds the record, beside the project and without ``--record``, so that the lock
and the record were judged on all three levels. A first start on ``76def73`` was stopped
in its first level when the range was found. The run took 75.5 minutes, and the clone
had no local change after it::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lovell_toe_eco1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lovell_toe_eco2: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

All 45 own-check lines of the three levels passed with the figures of the record run:
``ndr_spacing`` 0 on 1.0 and 1.2, ``ndr_spacing_on_1_1`` 1, ``erratum_on_1_0`` 2 of 2,
``index_bounds`` 0 on both ECO levels, and the clock skew of every level 57.5, 43.5 and
37.4 ps at SS, TT and FF, each corner from its own SPEF. The ECO 2 final DEF and GDS
have the same checksums as in the record run, and the database gives M2 to M7 as the
block's routing layers. Setup, hold and the goals equal the record run's; the power of
1.2 is 85.8564 mW.

Hand-off
--------

In the confirming run's clone, ``make handoff THREADS=8`` wrote the views of the three
levels in 1.5 minutes, and ``make handoff-check THREADS=8`` read them back in 16.7
minutes::

    handoff_check: 21 passed, 0 failed        (1.0, build/handoff)
    handoff_check: 21 passed, 0 failed        (1.1, build/handoff_eco1)
    handoff_check: 21 passed, 0 failed        (1.2, build/handoff_eco2)
    handoff-check: the ECO 2 LEF abstract is the same as 1.1's

The manifests give commit ``32fe5e6`` with no local change. In the SS view of 1.2 every
port group agreed with the ECO 2 level's own timing within 0.7 ps. Against 1.1 only the
ring groups moved: the ring outputs allow 9,701.9 ps of external delay at SS
(``ring_out_valid``; 1.1: 9,707.5) and the ring inputs 9,804.5 ps (1.1: 9,804.9). The
LEF comparison was then made a target of its own, ``handoff-lef`` (``dd41ecc``), which
``handoff-check`` runs: on these views it passes, and on a copy of the 1.2 LEF with
``hdr_valid`` dropped (``tests/cases/handoff_check_lef_pin_dropped.sed``) it fails::

    handoff-lef: the ECO 2 LEF abstract differs from 1.1's, which a metal-only ECO must keep

A rehearsal of the hand-off in the record run's clone (``2b95020``) had given the same
read-back results.

CI
--

``env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run`` in a fresh clone of
``52a9547``, whose built inputs are those of ``32fe5e6``, passed in 8.0 minutes::

    ci: 8 passed, 0 failed

It now compares ECO 2's lock as well, and runs the clock-spacing check on
``tests/cases/ndr_spacing_near.def``, where it finds its one place and fails as it
must. An earlier run on ``41e25f6``, beside the record run, had passed in 14.1 minutes.
ECO 2's lock joins CI, which stays well under 20 minutes.

The release commit is ``209c6d5``, which adds the documents of this release to
``dd41ecc`` and changes nothing that is built from ``32fe5e6``. CI on it, in a fresh
clone with an empty environment, passed in 9.7 minutes::

    ci: 8 passed, 0 failed
