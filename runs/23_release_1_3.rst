Release 1.3: four levels from a clean checkout
==============================================

``make signoff`` now rebuilds the 1.0 database, makes ECO 1 and ECO 2 on it, builds
the 1 GHz grade from synthesis (``22_grade_1ghz.rst``), and runs the sign-off and the
own checks on the four levels, 1.0 first.

Record run
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``5aa91a6``
beside the project, with an empty build folder. It took 127.0 minutes (all four
levels built in under ten of them) and wrote the figures of the four levels into
``runs/signoff.csv``, which ``dca3945`` committed. With ``--record`` the ``record``
check has nothing to judge. The summary::

    LEVEL lovell_toe
    SIGNOFF PASS lovell_toe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    LEVEL lovell_toe_eco1
    SIGNOFF PASS lovell_toe_eco1: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    LEVEL lovell_toe_eco2
    SIGNOFF PASS lovell_toe_eco2: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    LEVEL lovell_toe_1ghz
    SIGNOFF OPEN lovell_toe_1ghz (not signed off): 27 passed; open: gatesim; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
    ...
    OWN clock_skew 38.1 80.0 PASS
    OWN slvt_share 2.1 32.0 PASS
    OWN utilization 53.13 52.0-54.0 PASS
    OWN index_bounds 0 0 PASS
    OWN ndr_spacing 0 0 PASS
    OWN rebuilt_1_2 6 6 PASS

All 61 own-check lines of the four levels passed. The 900 MHz levels' figures equal
those of release 1.2, and their final DEF and GDS have 1.2's checksums:

==================================  ============================================
File                                SHA-256 (first 16), in 1.2 and in this run
==================================  ============================================
``build/flow/6_final.def``          ``7dac6cc25c872193``
``build/flow/6_final.gds``          ``602a6be13fb147dd``
``build/eco1/flow/6_final.def``     ``d1370c06617a55b7``
``build/eco1/flow/6_final.gds``     ``9122a1cdc7ebe5af``
``build/eco2/flow/6_final.def``     ``d9c10cc014900559``
``build/eco2/flow/6_final.gds``     ``61375567d902a364``
==================================  ============================================

The grade's final DEF and GDS equal those of the second route in the project's own
build (``5e183eb7...`` and ``704a8ffe...``), so the grade rebuilds exactly too. Its
``gatesim`` check passed the final netlist's twelve runs from all four starts, and
failed the synthesized netlist's twelve from the first random start at 1.5 ns, as in
``22_grade_1ghz.rst``; the row in ``signoff/pending`` makes that item open.

The grade at 1.0 ns
-------------------

=====================================  ========================================
Figure                                 1 GHz grade, record run
=====================================  ========================================
setup SS / TT / FF                     +49.9 / +158.7 / +214.1 ps
hold SS / TT / FF                      +16.1 / +10.7 / +4.9 ps
shift setup SS, hold FF                +645.4 ps, +4.9 ps
worst ``ring_clk`` path at SS          +4,727.1 ps (``ring_out_valid``)
skew within clk, port skew             36.6 ps, 19.6 ps
own skew SS / TT / FF                  38.1 / 28.0 / 25.3 ps
mean clk arrival at SS                 359.7 ps (1.2: 374.2 ps)
SLVT share                             2.1% (737 of 34,955 standard cells)
IR drop VDD / VSS                      1.32% / 2.26%
power at TT (memories)                 95.3 mW (90.1 mW)
cells from synthesis, wire length      26,879, 420,884 um
=====================================  ========================================

The worst paths at the final layout with the run's parasitics (``make grade-paths``):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Path
     - Slack
     - From, to
   * - worst clk setup at SS
     - +49.9 ps
     - ``inst_data[127]`` to ``u_miss_link.inst_data_q[127]``, through the port's delay cell and a hold cell
   * - worst clk hold at FF
     - +4.9 ps
     - ``u_result_out.queue_data[115]`` to ``u_slot_file.g_slot[5].g_word[2].scratch_reg[8]`` (scan input)
   * - tag compare (one-cycle loop)
     - +118.1 ps
     - ``u_conn_table.u_tag_w1_lo.u_macro`` to ``u_conn_table.s3_hit``
   * - ALU bypass loop (one-cycle loop)
     - +172.8 ps
     - ``u_pcore.bypass_value[9]`` to ``u_pcore.bypass_value[27]``
   * - worst path into ``u_pcore.bypass_value``
     - +102.8 ps
     - ``u_pcore.execute_bypass_b`` to ``u_pcore.bypass_value[27]``
   * - pool's read enable
     - +80.7 ps
     - ``u_ooo_engine.n_start[5]`` to ``u_ooo_engine.u_pool.u_macro/ren_in``

The cut outputs, each from ``u_rst_sync.stage2``, from the sign-off's own timing at
SS: ``miss_valid`` +101.9 ps, ``inst_ready`` +115.2 ps, ``res_valid`` +150.4 ps and
``hdr_ready`` +186.3 ps. At the first placement they read +107.0, +105.5, +100.8 and
+160.7 ps.

Confirming run
--------------

``make signoff THREADS=8`` in a fresh clone of ``dca3945``, which holds the record,
beside the project and without ``--record``, so that the lock and the record were
judged on all four levels. It took 129.4 minutes, partly beside the hand-off read-back
and CI, and the clone had no local change after it::

    SIGNOFF PASS lovell_toe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS lovell_toe_eco1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS lovell_toe_eco2: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF OPEN lovell_toe_1ghz (not signed off): 28 passed; open: gatesim; not
    applicable: frozen, antenna, rebuilt, levels, faults

All 61 own-check lines passed with the record run's figures, ``rebuilt_1_2`` 6 of 6
among them, and every level's final DEF and GDS have the record run's checksums.

Hand-off
--------

``make handoff THREADS=4`` in the record clone wrote the views of the four levels in
2.8 minutes, the grade's into ``build/handoff_1ghz``. ``make handoff-check THREADS=4``
then read them back in 31.6 minutes::

    handoff_check: 21 passed, 0 failed        (1.0, 1.1, 1.2 and 1 GHz, each)
    handoff-lef: the ECO 2 LEF abstract is the same as 1.1's
    lef_abstract: macro lovell_toe SIZE 326.214 BY 83.43, 931 pins and 959 pin shapes compared, all alike
    OWN lef_abstract 0 0 PASS

The grade's SS Liberty view agreed with the grade's own port timing within 1.0 ps in
every port group (the largest, +1.0 ps, on the hold side of the miss/install inputs).
The manifests give the commit "with local changes", because the record run had
written ``runs/signoff.csv`` in the clone.
