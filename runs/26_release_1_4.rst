Release 1.4: five levels signed off
===================================

Release 1.4 adds the 2:1 derivative (``runs/25_derivative_2to1.rst``) to the four
levels of 1.3.1. Both runs below ran ``make -j3 signoff THREADS=8`` in a fresh clone
beside the project, with an empty build folder, so that 1.0, the grade and the
derivative were built side by side and the five sign-off runs then followed one after
the other.

Record run
----------

The run of ``5dd9da2`` with ``SIGNOFF_FLAGS=--record`` took 111.8 minutes (6,710 s),
of which the five layouts took about six. It gave::

    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lovell_toe_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` kept every row of the four released levels and gained the
derivative's 18, with the same figures as the level's first sign-off run. Every own
check of the four released levels passed (16, 18, 18 and 19 lines), ``rebuilt_1_3``
with 8 of 8 files, so the released layouts have release 1.3's checksums:

==========  ====================  ====================
Level       final DEF             final GDS
==========  ====================  ====================
1.0         ``7dac6cc2...``       ``602a6be1...``
ECO 1       ``d1370c06...``       ``9122a1cd...``
ECO 2       ``d9c10cc0...``       ``61375567...``
1 GHz       ``5e183eb7...``       ``704a8ffe...``
==========  ====================  ====================

The same sums held before the release in the project's build (``sha256sum -c
signoff/release_1_3.sha256`` after the scan swap's change, for 1.0's DEF and ECO 1's
and ECO 2's DEF and GDS) and in this run for all eight files.

``make signoff`` still ended with status 2, because one own check of the derivative
failed::

    sed: can't read build/handoff_2to1/lovell_toe.lef: No such file or directory
    OWN floorplan_cases_2to1 none 5 FAIL

Its fifth case, a LEF pin lifted off its edge, reads the hand-off LEF, which ``make
handoff`` writes only after the sign-off. The project's build had the LEF from an
earlier hand-off, so the case had passed there. ``d27c5f7`` moves the LEF case into
``handoff-2to1-lef``, which ``make handoff-check`` runs, and the own check now counts
the four floorplan and zone cases. The derivative's own checks, run again in the same
clone with the command that ``make signoff`` gives them, passed every line (22), with
``OWN floorplan_cases_2to1 4 4 PASS``.

Comparison with 1.2
-------------------

``make paths`` on ECO 2's layout and ``make 2to1-paths``, both with the record run's
parasitics, gave the worst paths that the release notes list (``doc/release_notes.rst``,
Release 1.4). The derivative is better than 1.2 in every path but the tag compare
(+153.6 ps against +192.8 ps), where timing repair left one gate level more, and its
static drop is higher at the pool (VSS 2.37% against 2.03%), where the control store
now stands beside it.

Confirming run
--------------

The run of ``d369214``, which holds the record and the fix of the case, took 115.1
minutes (6,904 s) and ended with status 0::

    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lovell_toe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lovell_toe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lovell_toe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lovell_toe_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record was judged on every level and passed. All 93 own-check lines passed (16,
18, 18, 19 and 22), ``rebuilt_1_3`` with 8 of 8 files and ``floorplan_cases_2to1`` with
4 of 4 cases, and the derivative's final DEF and GDS had the record run's checksums.
The clone had no local change after the run.

Hand-off
--------

``make handoff`` (4.1 minutes) and ``make handoff-check`` (29.0 minutes, beside the
confirming run) in the record run's clone built and read back the views of all five
levels, 21 of 21 steps on each. The grade's LEF abstract still equals 1.2's, ECO 2's
still equals 1.1's, and the derivative's passed its own check::

    lef_pins: macro lovell_toe SIZE 231.66 BY 116.91, 931 pins: 258 south, 258 north, 262 east, 151 west, 2 supply
    OWN lef_pins 0 0 PASS

On its case, ``hdr_valid`` lifted 1 um off the south edge, the check failed as it must
(``OWN lef_pins 1 0 FAIL``). The views of the four released levels were not compared
with release 1.3's, which this machine no longer holds.

The derivative's final DEF and GDS (``4de67e5d...`` and ``246279b6...``) were the same
in the record run as in the project's build, both made at eight threads.

CI
--

``.ci/run`` with an empty environment and home, in a fresh clone of the release commit
``7941a70``, alone on the machine: ``ci: 21 passed, 0 failed`` in 829 s (13.8 minutes).
On ``e925f03``, beside the derivative's first sign-off run, it had taken 1,036 s.
