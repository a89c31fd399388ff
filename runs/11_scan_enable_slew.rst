Scan-enable slew after the list engine change
=============================================

After the install discard and the list tail went into the RTL (commit ``cc53dcb``),
``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``14f98d6``
with eight threads. Synthesis gave 26,580 cells (26,376 before), and the floorplan,
frozen at 5,513 sites by 326 rows, started at 53.27%. Every check passed except one::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 133 pins over; worst hold7629/Y 0.49 ns (at most 0.32),
        u_hdr_ingress.header_q[77]$_DFF_P_/SE 0.3346 ns (at most 0.32)
    SIGNOFF FAIL lovell_toe (not signed off): 26 passed; failed: electrical

The flow's own final report showed the same hold buffer and no others. Two causes
were found in the database. ``hold7629`` is an HB1 cell that the hold repair on global
routes put on a context-store net, far from its two loads, and no electrical repair
came after that repair. The other 132 pins are scan-enable pins. The clock tree
stage locks the scan_en tree so that timing repair in func, where scan_en is a
constant, cannot strip it, but the walker that finds the tree knew only buffers.
Placement's electrical repair had built the tree of inverter pairs, so the log read
``scan_en tree of 0 buffers kept`` and the tree went unlocked and unrepaired after
placement, while global routes made its wires longer.

The walker now follows inverters too (447 cells found at the clock tree stage), the
tree is unlocked for one electrical repair on global routes and locked again, and a
last ``repair_design`` follows the hold repair there (commit ``e6ce973``). The
change was rerun from the clock tree stage and then from the floorplan in a second
clone, and sign-off's timing groups were run on it.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
slew items (sign-off)            11 of 13        13 of 13
setup slack, flow final report   +82.1 ps        +57.1 ps
hold slack, flow final report    +7.0 ps         +7.0 ps
slack items (sign-off)           36 of 36        36 of 36
routing DRC                      0               0
===============================  ==============  ==============

Setup slack fell because timing repair may no longer take the tree's cells for its
own use. The other figures of the whole run: clock skew 45.2 ps with the memory
pins (own check), IR drop 2.21%, power 85.7 mW, coverage 99.8% of lines and 99.6%
of branches, mutants 93.3% of all and 90.0% of control mutants (both above the
limits, but below the previous 96.7% and 100%, which the bench then worked on). The
outline's aspect stayed at 3.38:1 against 4:1 and open.
