Lovell-TOE release 1.0
======================

Release 1.0 is the first hand-off of ``lovell_toe`` to chip integration, at commit
``6d5c8ec`` (tag ``v1.0``). The block is signed off at the specification's targets:
``make signoff`` in a fresh clone of that commit printed SIGNOFF PASS with the lock and
the record compared, every one of the project's own checks passed, and
``make handoff`` and ``make handoff-check`` built and read back every view
(``runs/16_release_1_0.rst``). The release adds documents, run records and the target
that draws the layout picture to ``f767f31``, whose closure run gave the same figures
(``runs/15_closure_signoff.rst``).

Contents
--------

The repository holds the RTL and its testbench, the reference model and the two
protocol models, the constraints for functional and shift mode, the layout flow from
synthesis to GDS, the sign-off configuration, and the documents. Nothing built is
committed. ``make handoff`` writes the following views into ``build/handoff/`` from
the database and parasitics that the sign-off judged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``lovell_toe.odb``, ``lovell_toe.def``
     - the routed and filled database, and its DEF
   * - ``lovell_toe.gds``
     - the layout with the standard cells merged; the memories stay empty cells
   * - ``lovell_toe.lef``
     - the abstract, with M1 to M8 obstructed and M9 left to the supply pins
   * - ``lovell_toe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of functional mode, one session a corner
   * - ``lovell_toe.v``
     - the final netlist, without fill and tap cells
   * - ``lovell_toe.spef``
     - the sign-off's extracted parasitics at SS
   * - ``lovell_toe_func.sdc``, ``lovell_toe_shift.sdc``
     - the constraints of both modes, written against the final netlist
   * - ``manifest.txt``
     - the commit and the sign-off verdict they were built from, and each view's SHA-256

The integration notes give the pins, clocks, resets, port budgets, scan chains, supply
pins, timing exceptions and the constraints that a parent must add to the timing
views. The memory map gives every logical array by macro instance and bit slice.

Figures
-------

The README's table gives every target beside its figure. The main ones are setup
slack +97.6 ps at SS, hold slack +7.3 ps at FF, skew within ``clk`` 57.5 ps with the
memory clock pins, IR drop 1.18% on VDD and 2.03% on VSS, 26.88 cycles a segment on
the costliest sustained mix and 16 on in-order traffic, six cycles from header to
context, one cycle per dependent ALU microword, and 26,580 cells.

Open
----

``signoff/pending`` is empty. The following stand open all the same.

* Estimates. The memory views are typical only, and the memory power is the
  specification's estimate (3 mW per single-port macro and 4 mW for the pool at full
  activity). The memories' paths get twice the cells' derate, and their power is 81.2
  of the 85.9 mW. Timing, power and drop that touch them are estimates.
* Mutant 90 survives: a stuck pool check of a store ahead of the held interval. It
  changes only the held length in the engine's own register, which the engine loads
  again from the slot before any read, so no port shows it. The sign-off's proof of
  it did not finish. Control mutants are at 95% against a bar of 70%.
* The bench reads four points of the specification in one way (listed in the
  verification document). One of them, the value of a read of another view of a
  context word within two words of its write, is what kills the clock-gate mutant.
* An RST close can take more than 48 cycles on its own, up to about 250, while the
  walker finishes an earlier list. The sustained rate stays at or under 40 cycles a
  segment on any mix (``doc/plan.rst``), and no per-segment bound is specified.
* The per-class cycle counts of the plan were taken by a probe that is not kept in the
  repository, and the absorb-with-FIN classes were derived only. The ``mix`` run
  measures the costliest classes at the ports.
* The timing views agree with the block's port timing within 0.7 ps only with three
  parent constraints: a 5% derate on the views' cells, the bound on the two reset
  pins, and ``scan_en`` held at 0. Shift mode has no timing view, and the comparison
  was made at SS only.

Not checked
-----------

* Antenna rules. The ASAP7 technology LEF has none, so neither the sign-off nor the
  flow checks antennas, and nothing stands in for them.
* DRC over the whole die. The sign-off's deck checks 60 of the die's 297 windows in a
  run, and three draws passed, so at most 180 windows were checked. The power grid
  alone was checked by the deck over the whole die on its bare layers
  (``runs/14_power_grid_m8.rst``).
* LVS of devices. The kit has no LVS deck for ASAP7, so the sign-off traced the GDS's
  metal and vias to the cells' pins without extracting devices, and the memories are
  black boxes with their LEF pins.
* The bench at three slots. The ``order`` run's own stimulus check fails at
  ``NUM_SLOTS`` 3, so the lowest slot count that the specification allows was not run.
  The block is built with six.
* The flow's worst-path report (``make paths``) reads 5.5 ps less setup slack at SS
  than the sign-off on the same layout. The difference was not traced.
