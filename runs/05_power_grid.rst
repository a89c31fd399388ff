Power grid: drop analysis and obstructed stacks
===============================================

Stages ``2_3_pdn`` and ``6_final``.

The flow's drop analysis needs a resistance on M8 and M9, which the platform leaves at
zero. ``finish.tcl`` sets them to the extraction rules' 8.4e-3 and 8.9e-3 before the
analysis::

    VDD  Worstcase IR drop: 7.88e-03 V   Percentage drop : 1.25 %
    VSS  Worstcase IR drop: 9.24e-03 V   Percentage drop : 1.47 %

The grid generator reports 98 M6 to M9 stacks as obstructed (116 at the four-slot
outline). Each lies where an M8 strap runs over an M6 strap of its own net, so the M8
to M9 via takes the stack's place. A connection from M6 to M8 was tried. It drew one
via array as long as the core, a bar on M7 across the strip, and the reports stayed,
so it was taken out. Those M6 straps reach the mesh through M5, and the drop above is
with the stacks missing.

Not checked here: the flow's analysis uses the slow corner at 0.63 V and Liberty's own
memory power, not the 3 mW and 4 mW of the specification. Sign-off's ``ir`` check does
use them (see the first sign-off record).
