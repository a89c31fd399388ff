Global route overflow over the west tag pair
============================================

Stage ``5_1_grt``.

With the stock adjustment of 0.25 on M2 to M7, the first global route overflowed,
all of it horizontal and all over the west tag memory (x 200 to 220 um, y 0 to 40 um)::

    [INFO GRT-9010] 989 gcell edges exceed the adjusted capacity by 991 tracks
    comment: capacity:25 usage:27 congestion:2   (typical edge)

The memories block M1 to M4, so only M6 carries horizontal wires across them, and the
tag compare, the install data and the east pair's address all cross the west pair.
The fix was judged at global route only.

======  =====  ======================  ============
M2-M7   M6     Edges over, first pass  After repair
======  =====  ======================  ============
0.25    0.25                      989           389
0.25    0.10                        2  not run
0.25    0.00                        0             1
0.20    0.00                        0             0
======  =====  ======================  ============

Kept: 0.2 on M2 to M7 and 0 on M6. The incremental route now opens before the
repairs, and its rerouting cleared the 21 edges that the repairs left. Setup at global
route was +29.0 ps at SS and hold +7.1 ps (worst of SS and FF). The detailed route
closed in 25 s on eight threads, from 1,491 violations after the first pass to 0, and
the router's check after fill found 0 again.
