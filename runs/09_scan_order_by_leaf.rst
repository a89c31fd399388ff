Scan chains regrouped by clock leaf
===================================

Stage ``4_1_cts`` and the stages after it.

The chains are stitched by location after the first global placement, before the tree
exists, so most scan inputs take their data from a flop on another leaf. Hold repair
then buffered each of those inputs for the skew between the two leaves. With that
order the final database held 7,010 hold cells, 5,761 of them in front of a scan input.

The clock tree stage now walks each chain from its ``scan_in`` port and regroups it by
the leaf net on the flops' clock pins, leaves in the order that the chain first reaches
them. A chain keeps its flops and so its domain, and its first and last flop stay in
place, so the port connections do not change. A synchronizer's first stage travels with
its second stage, so no chain ends on a first stage. Buffers that only fed the old scan
connections are removed. Hold repair runs after the regrouping::

    cts: scan chains cross leaves 1203 times, 6744 before regrouping
    [INFO RSZ-0032] Inserted 1418 hold buffers.        (5186 before)

The same stage now repairs hold a second time under the shift constraints. Functional
mode holds scan_en at 0, so its hold had never been repaired, and run 08 found
``u_ring_node.in_data[34]$_DFF_P_/SE`` 16.5 ps short beside the pin. That pass added
301 cells, mostly to input ports within the 5 ps margin at FF. The scan_en tree is kept
from functional repair as before, now with what the shift pass added to it.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
leaf changes along the chains          6,744         1,203
hold cells, clock tree stage           5,234         1,742
hold cells, final database             7,010         3,049
  in front of scan inputs              5,761         1,176
  in front of D pins                     771         1,353
  in front of memory pins                258           329
design area (layout tool)              15,692 um2    15,444 um2
worst hold, flow's report              +5.6 ps       +9.4 ps
=====================================  ============  ============

Sign-off on the final layout, against the first whole run (run 06, whose netlist was
older by one RTL change):

=====================================  ============  ============
Figure                                 Run 06        Final
=====================================  ============  ============
setup, func SS                         +52.9 ps      +67.1 ps
hold, worst of both modes (FF)         +5.4 ps       +2.9 ps
clock skew within clk                  36.2 ps       47.1 ps
port skew                              18.7 ps       31.9 ps
clock slew (TT)                        28.7 ps       30.1 ps
=====================================  ============  ============

The chain rules were checked on the final database. ``check_floorplan`` finds 8 chains
of 1245, 1245, 1245, 1245, 1246, 1247, 1246 and 286 flops holding all 9,005 scan flops,
with chain 7 on ring_clk and no chain ending on a first stage. The scan shift simulation
passes 256 bits through every chain with no mismatch. Sign-off's crossings, equivalence
(scan_en held at 0), slack (36 of 36 items, both modes, three corners) and electrical
checks pass.

The worst hold is ``scan_in[5]`` into the first flop of chain 5, whose place in the
chain did not change. Skew rose by 11 ps and stays within the 80 ps target, and the
clocks check passes. We did not separate how much of the rise comes from the regrouping
and how much from the newer netlist.

Not checked: whether the leaf order could be improved further, for example by ordering
the leaves along the strip. About 1,200 scan inputs still take data across a leaf
boundary, one for each change of leaf.
