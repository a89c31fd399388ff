First synthesis and placement
=============================

The first full RTL (all nine units, all 14 memories, four slots) was synthesized at
the slow corner and taken through the scan stitch and timing-driven placement.

Cells by unit
-------------

============  ======  =========  ======
Unit          Cells   Registers  Plan
============  ======  =========  ======
slot_file      7,867      3,133  20,000
ooo_engine     3,101        555   3,000
miss_link      2,674      1,070   3,000
pcore          2,433        262   9,000
ring_node      2,393        789   2,000
ctx_store      1,619        531   5,000
conn_table     1,475        327   4,000
result_out     1,093        520   2,000
hdr_ingress      711        235   3,000
top               31          6
total         23,397      7,428  51,000
============  ======  =========  ======

The block came out at less than half the planned size. Nothing was added to reach the
estimate. NUM_SLOTS is the sizing parameter, so it was raised to 6, the value whose
count is nearest 50,000. At six slots the slot file has 10,384 cells and the block
25,969 (13,696 um2 with the memories).

Outline
-------

The height is set by the two rows of upright memories (two 42 um macros with their
halos and the wiring gap, 88 um). At 53% starting utilization the core is then
297.7 by 88.0 um at six slots (283.4 at four), an aspect of 3.38 and not the 4:1 of
the floorplan plan. A 4:1 strip of 352 by 88 um would start at 42.7%. We kept the
utilization target, because the outline is fixed from it at RTL freeze, and list the
aspect as open.

Timing
------

An early RTL placed at -152.9 ps from one path, a 37-gate chain in the pool's
free-map search in ``ooo_engine``. The lowest free entry is now found in two registered
steps, over groups of eight and then within the group, and frees and allocations
reach the map a cycle after the decision. The placed design then met timing at SS
with OCV and uncertainty.

============================  =========  ==========
Placed, SS                    4 slots    6 slots
============================  =========  ==========
worst setup slack (ps)            +58.3      +73.7
TNS (ps)                              0          0
design area (um2)                         14,997
============================  =========  ==========

Checks seen failing on bad inputs
---------------------------------

Each of the flow's own gates was run once on a deliberately broken input (the
withdrawn master's name is written ``<withdrawn>`` here):

* kit, layout on a netlist naming the withdrawn shape:
  ``[ERROR ORD-2013] instance u_conn_table.u_tag_w0_lo.u_macro LEF master <withdrawn> not found.``
* kit, synthesis: ``there is no module, interface, program or primitive '<withdrawn>'``
* ``check_withdrawn``: ``withdrawn.v:14917 names <withdrawn>`` and ``withdrawn.gds:1 names <withdrawn>``
* CI layout gate: ``ci-place: a constraint of func matches nothing`` (a misspelt port),
  ``check: FAIL res_data[0] is unconstrained in func``,
  ``check: FAIL u_conn_table.u_tag_w1_lo.u_macro has orientation R90``,
  ``check: FAIL u_conn_table.hit$_SDFF_PP0_/VDD is not on VDD``
* ``check_floorplan`` on an edited DEF: ``FAIL u_conn_table.u_tag_w1_hi.u_macro stands
  R270``, ``FAIL 5 facing pairs (6 wanted)``, ``FAIL res_valid on the west edge (north
  wanted)``, and ``starting utilization 37.3%`` on a throwaway netlist.
