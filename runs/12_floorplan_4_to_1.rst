Floorplan at 4:1
================

The first outline kept two upright macro rows stacked in the core's height (88.0 um)
and so came out at 3.38:1 with the netlist at half its planned size. At 53% the core
of the 26,594-cell netlist is 26,336 um², which at 4:1 is 81.1 um high, lower than two
42 um macros. No two macros may therefore share an x range. The eight context macros
now stand along the south edge, where their channels open north onto the slot file,
and the four tag macros along the north edge east of them, where their channels open
south onto the header registers and the hash. The control store is on the north edge
by the sequencer, the pool on the south edge by the out-of-order engine. The core is
6,001 sites by 301 rows, 324.054 by 81.270 um (3.99:1, 53.00%).

Twelve runs were made in a build folder of their own, each judged at global route
and each change taken from the congestion report, the worst paths or the picture.

====  ============  ================  ==========  ===========================================
Run   Stage         Setup / hold ps   Overflow    Change after it
====  ============  ================  ==========  ===========================================
1     global route  +61.0 / +9.4      1 to 12     placement density 0.6 to 0.55
2     global route  +61.1 / +7.8      3 to 6      routability-driven placement
3     global route  +65.8 / +8.4      1 to 3      8 um between the backs of the last context
                                                  pair and the first tag pair
4     global route  +52.9 / +8.3      2 to 4      placer spreads cells under routes above 90%
5     global route  +28.4 / +9.9      1 to 1      clock centre buffer out of a context channel
6     global route  +93.1 / +9.6      0 to 4      density 0.50 tried
7     global route  +36.1 / +8.7      6 to 5      back to 0.55; M4 reserve 0.2 to 0.1
8     global route  +95.0 / +9.5      0 to 2      gated clock trees without double spacing
9     final         +111.5 / +8.2     0           314 router markers on M4 at the pool pins
10    final         failed            n/a         an M4 obstruction there shorted; reverted
11    global route  +59.7 / +7.2      0 to 2      pool moved 0.32 um east, off an M5 track
12    final         +79.3 / +3.8      0           kept
====  ============  ================  ==========  ===========================================

Overflow is given for the first global route and after the repairs on it. The
remaining overflow of the early runs sat in the slot file's band above the contexts,
whose horizontal tracks carry the slot fields to the ALU at the band's west end, and
at the corner where the two macro rows meet. Two further placements with other seeds
(3 and 7) had no overflow either.

Run 12 in the flow's final report: setup +79.3 ps at SS, hold +9.4 ps at SS and +3.8
ps at FF, skew within ``clk`` 48.2 ps with the memory pins (own script, extracted),
IR drop 1.42% on VDD and 1.86% on VSS, no router or finish-check markers, and every
own floorplan check passing, the aspect included. The sign-off command was not run on
this folder. The whole sign-off of the committed floorplan is the next record. Timing
that touches the memories rests on their typical-only views.
