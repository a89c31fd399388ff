ECO 2 on the routed 1.1 database
================================

The clock tree's trunk nets carry the non-default rule ``CTS_NDR_0``, which asks every
other wire to keep twice the layer's spacing from them. ECO 1's route warned once that
the rule was not kept beside a held wire, and no sign-off check judges the rule. ECO 2
finds every such place with an own check and mends it with metal alone on the routed
1.1 database. Every run below started from the 1.0 and 1.1 databases that ``make``
rebuilt unchanged at ``2b95020`` and later.

Places found
------------

``scripts/ndr_spacing`` reads the technology LEF and a final DEF and lists each pair of
nets on one layer where another net's metal, supply nets included, is nearer to a rule
net's non-tapered metal than the rule's spacing (``signoff/own_checks.rst``).

==============================  ======  ==================================================
Final DEF                       Places  Where
==============================  ======  ==================================================
1.0 (``build/flow``)            0       65 rule nets judged
1.1 (``build/eco1/flow``)       1       ``clknet_1_0_0_ring_clk`` M3 beside
                                        ``u_ring_node._0836_``, gap 18 nm against 36 nm
1.2 (``build/eco2/flow``)       0       65 rule nets judged
==============================  ======  ==================================================

The place in 1.1::

    ndr_spacing: place clknet_1_0_0_ring_clk M3 beside u_ring_node._0836_: gap 18 nm
    against 36 nm, 2 shape pairs, (10.746 40.459) (10.764 40.493), rule shapes
    (10.764 40.459) (10.782 40.493)
    ndr_spacing: 1 places
    OWN ndr_spacing 1 0 FAIL

The clock's shapes there are the M3 metal of its ``VIA34`` at (10.773, 40.476) and a
2 nm piece of M3 under it, both outside the tapered wire that reaches the buffer's
pin. The other net is the ring reset net that ECO 1 routed again to reach the ring
output's gate: its M3 trunk at x = 10.737 um runs from 39.537 to 41.121 um past the
via, 18 nm from it. This is the one place that the router's warning counted in ECO 1,
and there is no other. As a probe of the check, the same run with the limit at twice
the rule's spacing listed 1,225 neighbours on 1.0 at the tracks' own distances (54 nm
on M2 and M3, 72 nm on M4 and M5, 96 nm on M6), so the check sees every neighbour.

The ECO
-------

``flow/eco2.tcl`` reads the places from the check's output on 1.1 and, at each, takes
up the wire of the net beside the clock (never a supply net or another rule net) and
routes it again, with every other net's wires held (wire type ``FIXED``). The router
keeps a rule's spacing only to wires that it may move, so the stage puts a keep-out
ring round the clock's shapes on the place's layer while it routes
(``doc/plan.rst``, ECO routes). The tries, each on the 1.1 database:

=====================================  =========================================================
Try                                    Result
=====================================  =========================================================
net routed again, a keep-out over the  The keep-out overlaps the held clock wire: one short on
clock's shapes grown by the rule's     M3 that no round could remove, "this layout does not
spacing less the layer's               close". The new wire kept the rule (0 places).
net routed again, the 65 clock trunks  No violation, but the router wrote 116 places of the
free to move, no keep-out              clock trunks as tapered wire: clock wires would change.
only the M3 piece moved sideways by    Six candidates within four tracks to either side
whole tracks (``make eco2-moves``),    (+1 and +2 stand too near the clock). Each is a short or
M2, V2 and M3 would change             a spacing fault with another net on the new track, as
                                       the router's rule check reports (below).
net routed again, keep-out ring one    0 violations, 0 places, 1 net routed again. Kept.
unit wide at the layer's spacing,
cut where the clock's own wire
crosses it
=====================================  =========================================================

The rule check of the piece moves (``build/eco2/moves/summary.txt``); the unedited 1.1
DEF gives 0 violations under the same check::

    eco2_check: candidate_1.def 1 violations   (-1 track)  Short with u_ring_node._0355_ on M3
    eco2_check: candidate_2.def 1 violations   (-2)        Short with net1292 on M3
    eco2_check: candidate_3.def 1 violations   (-3)        Short with u_ring_node._0813_ on M3
    eco2_check: candidate_4.def 1 violations   (+3)        Short with u_ring_node._0816_ on M3
    eco2_check: candidate_5.def 3 violations   (-4)        Corner Spacing and end-of-line
                                                           spacing with u_ring_node._0347_ on M2
    eco2_check: candidate_6.def 1 violations   (+4)        Short with u_ring_node._0946_ on M3

The piece is 1.6 um long, and along it every track near the clock's via is taken by
another net. A shorter detour around the via would need M2 bridges, which cross the
clock's own M2 at its pin on the right and meet the same taken tracks on the left, so
it was not drawn.

From the kept route's log (``build/eco2/flow/logs/5_2_route.odb.log``)::

    eco2: clknet_1_0_0_ring_clk on M3 beside u_ring_node._0836_: keep-out ring of
          5 pieces round 10745 40440 10801 40512, u_ring_node._0836_ routed again
    eco2: u_ring_node._0836_ uses M2 M3 M4 M5
    eco2: routing 1 nets on M2 to M5
    [INFO DRT-0199]   Number of violations = 0.
    [WARNING DRT-9933] The spacing of a non-default rule is not kept at 5 places
              beside fixed wires, which stay as they are.
    [INFO DRT-9922] 16 um of the wire of nets with a non-default rule are written as TAPER.
    [INFO DRT-0198] Complete detail routing.
    [INFO LPN-0001] detailed_route: wall 3.74 s, cpu 12.77 s, peak 962 MB
    eco2: 1 nets routed again: u_ring_node._0836_

The five places of the warning are the ring's five pieces, which stand at the layer's
spacing from the clock and are taken away after the route; the check finds no place
in the result. The 16 um of tapered rule wire is the same as in 1.1. The net keeps its
length, 45.774 um, now 5.274 um on M2, 16.896 on M3, 9.828 on M4 and 13.776 on M5
(1.1: 6.750, 20.208, 8.352, 10.464), with 70 vias for 67. The finish stage then found
no free site to fill, since no cell changed, and its final DEF equals the routed one.

The route is given the net's own layer range, M2 to M5. The router keeps the range that
it is given as the block's, so the first 1.2 database (``2b95020``, the record run) said
M2 to M5 where 1.1 says M2 to M7; a later stage or ECO on it would have routed on
fewer layers. DEF and GDS hold no such range, so no check saw it. From ``32fe5e6`` the
stage puts the block's range back after the route (``eco2: the block's routing layers
stay 2 to 7``), and its DEF is byte for byte the same as before.

Masks
-----

``make eco2-masks`` (``scripts/gds_layers.py``) compares the 1.1 and 1.2 GDS layer by
layer: the shapes drawn in the top cell as merged regions, and the placed instances
(vias and cells) by name and placement::

    gds_layers: M1 19/0 differs: 1 instances of VIA_VIA12 only in a; 1 instances of VIA_VIA12 only in b
    gds_layers: M2 20/0 differs: top-cell shapes: 0.461376 um2 only in a, 0.036288 um2 only in b; ...
    gds_layers: V1 21/0 differs: 1 instances of VIA_VIA12 only in a; 1 instances of VIA_VIA12 only in b
    gds_layers: V2 25/0 differs: 3 instances of VIA_VIA23 only in a; 3 instances of VIA_VIA23 only in b
    gds_layers: M3 30/0 differs: top-cell shapes: 1.847232 um2 only in a, 0.898560 um2 only in b; ...
    gds_layers: V3 35/0 differs: 2 instances of VIA_VIA34 only in a; 3 instances of VIA_VIA34 only in b
    gds_layers: M4 40/0 differs: top-cell shapes: 0.594432 um2 only in a, 1.170432 um2 only in b; ...
    gds_layers: V4 45/0 differs: 2 instances of VIA_VIA45 only in a; 4 instances of VIA_VIA45 only in b
    gds_layers: M5 50/0 differs: top-cell shapes: 4.027392 um2 only in a, 5.308416 um2 only in b; ...
    gds_layers: 9 layers differ: M1 M2 M3 M4 M5 V1 V2 V3 V4

Every other layer is the same: the cell layers, M6 to M9, V0 and V5 to V8, the pin and
label layers, the boundary and the die area. M1 changes only by the metal of one
``VIA12`` that the rerouted net lands on a pin by another way. Nine masks change: every
layer that the net has wire or vias on. Moving only the piece (M2, V2 and M3) found no
free track, as above.

The ECO level's ``[frozen]`` table (``signoff/lovell_toe_eco2.toml``) keeps ports, pins,
pin order, outline, netlist, placement, base layers and clock tree, and lists the ten
unchanged routing and via layers (M6 to M9, Pad, V5 to V9). Its run on the ECO
database, ``signoff run signoff/lovell_toe_eco2.toml --only frozen,lock``::

    PASS  frozen       18 of 18 items passed, 176 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1

To see that the list names exactly the masks that change, the same check ran once with
all nineteen routing and via layers listed (a configuration in ``build/`` only). It
failed on the nine layers of the GDS comparison and on no other, each with the one
rerouted net::

    fail layer/M1: 1 changes: u_ring_node._0836_ (VIA12 new at 11.097 39.609)
    fail layer/M3: 1 changes: u_ring_node._0836_ (VIA23 new at 9.405 47.475)
    fail layer/V4: 1 changes: u_ring_node._0836_ (VIA45 new at 2.94 53.868)
    ... M2, M4, M5, V1, V2, V3 alike; M6 to M9, Pad, V5 to V9 passed

Timing, before and after
------------------------

From the whole sign-off runs of the three levels in the record run on ``2b95020``
(``runs/21_release_1_2.rst``), ``func`` mode, with the sign-off's own parasitics:

=============================  ============================  ============================
Figure                         1.1 (``lovell_toe_eco1``)     1.2 (``lovell_toe_eco2``)
=============================  ============================  ============================
setup slack SS / TT / FF       +50.1 / +149.8 / +212.8 ps    +50.1 / +149.8 / +212.8 ps
hold slack SS / TT / FF        +16.6 / +10.9 / +7.3 ps       +16.6 / +10.9 / +7.3 ps
shift mode setup at SS         +658.338 ps                   +658.334 ps
worst ``ring_clk`` path, SS    +4,707.6 ps                   +4,702.1 ps
skew within ``clk``, port skew 54.1 ps, 30.8 ps              54.1 ps, 30.8 ps
IR drop VDD / VSS, power       1.18% / 2.03%, 85.86 mW       1.18% / 2.03%, 85.86 mW
wire length, vias              436,144 um, 445,658           436,144 um, 445,661
=============================  ============================  ============================

The rerouted net is the ring reset's inverted net, which the ring output's gate of
ECO 1 takes, so the worst ``ring_clk`` path is the one that it is on. Its load grew from
15.5 to 16.7 fF at the inverter ``u_ring_node._2438_`` (fanout 20), whose delay rose from
68.1 to 71.9 ps at SS, and the path lost 5.5 ps of its 4.7 ns (``scripts/report_paths.tcl``
at SS on each level's final DEF and SS parasitics). Of the other figures, each the
worst of its group, only the shift mode's setup moved, by 0.004 ps; other paths were
not compared one by one.

The ECO level's goals, with the frozen figures: cells added 0, removed 0, resized 0,
moved 0 (each at most 0), nets rerouted 1 (at most 1).

Clock skew by corner
--------------------

The own clock-skew check (``own-clock-skew``) now gives each corner its own
parasitics. Up to 1.1 it read the slow corner's SPEF at all three corners. The figures
of each level, before (the check of ``a0f05ec`` with ``SS.spef``) and after (the check
of this release with ``SS.spef``, ``TT.spef`` and ``FF.spef``), every ``clk`` sink and the
memories' clock pins included:

=========  ==========================  ==========================
Level      Before: SS / TT / FF, ps    After: SS / TT / FF, ps
=========  ==========================  ==========================
1.0        57.5 / 43.5 / 37.4          57.5 / 43.5 / 37.4
1.1        57.5 / 43.5 / 37.4          57.5 / 43.5 / 37.4
1.2        57.5 / 43.5 / 37.4          57.5 / 43.5 / 37.4
=========  ==========================  ==========================

ASAP7 has one set of extraction rules, and the sign-off run writes the same file three
times (the three SPEF files of a level have one checksum), so nothing moved. The
check's log now names the file that each corner read, and a folder that lacks one of
the three files fails it.
