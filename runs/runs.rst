Runs
====

One row per run that decided something. Slack and hold are the worst at SS (hold:
worst of SS, TT and FF where the run had FF). Area is the standard-cell area reported
by the stage.

=====  ==========================  ================  =======  ======  ========  ========  =====  ==========  =====================================
Run    Stage reached               Netlist           WNS ps   TNS ps  Hold ps   Overflow  DRC    Area um2    Record
=====  ==========================  ================  =======  ======  ========  ========  =====  ==========  =====================================
1      placement (early RTL)       4 slots           -152.9   n/a     n/a       n/a       n/a    n/a         01_first_synthesis_and_placement
2      placement                   4 slots, 23,397   0 (+58)  0       n/a       n/a       n/a    3,812       01_first_synthesis_and_placement
3      placement                   6 slots, 25,969   0 (+74)  0       n/a       n/a       n/a    14,997 (a)  01_first_synthesis_and_placement
4      clock tree, 4 trials        6 slots           0 (+39)  0       +5.5      n/a       n/a    15,543 (a)  02_clock_tree
5      global route, 4 trials      6 slots           0 (+29)  0       +7.1      989 to 0  n/a    15,647 (a)  03_global_route
6      detailed route and fill     6 slots           0 (+37)  0       +4.0      0         0      15,647 (a)  03_global_route
7      sign-off timing (3 checks)  6 slots           shift    n/a     n/a       0         n/a    n/a         04_shift_mode_scan_enable
                                                     -3,287
8      whole sign-off              6 slots           0 (+53)  0       +5.4      0         80     6,100       06_first_signoff
9      grid stacks, 6 variants     6 slots, 26,390   0 (+56)  0       +5.6      0 to 2    0      15,692 (a)  07_grid_m7_width
10     sign-off timing (5 checks)  6 slots, 26,390   0 (+67)  0       -16.5     0         n/a    n/a         08_shift_scan_enable_bound
11     scan order by leaf and      6 slots, 26,390   0 (+67)  0       +2.9      0         0      5,897       09_scan_order_by_leaf
       sign-off (15 checks)
12     whole sign-off, clean       6 slots, 26,376   0 (+67)  0       +2.9      0         0      5,897       10_make_signoff
       checkout (make signoff)
13     whole sign-off, clean       6 slots, 26,580   0 (+96)  0       +4.8      0         0      5,968       11_scan_enable_slew
       checkout, list tail RTL
14     final, sign-off timing      6 slots, 26,580   0 (+57)  0       +7.0      0         0      15,515 (a)  11_scan_enable_slew
       (3 checks), tree locked
15     12 floorplan runs at 4:1    6 slots, 26,594   0 (+79)  0       +3.8      12 to 0   0      n/a         12_floorplan_4_to_1
16     whole sign-off, clean       6 slots, 26,580   0 (+89)  0       +4.4      0         0      6,130       13_signoff_pass
       checkout, 4:1 floorplan
17     whole sign-off, clean       6 slots, 26,580   0 (+89)  0       +4.4      0         0      6,130       13_signoff_pass
       checkout, record judged
18     whole sign-off, new limits  6 slots, 26,580   0 (+89)  0       +4.4      0         0      6,130       15_closure_signoff
       (goals failed)
19     grid rebuild, sign-off      6 slots, 26,580   0 (+98)  0       +7.3      0         0      15,615 (a)  14_power_grid_m8
       grid, ir, drc, timing
20     whole sign-off, clean       6 slots, 26,580   0 (+98)  0       +7.3      0         0      6,069       15_closure_signoff
       checkout, M8 grid, mix
21     whole sign-off, clean       6 slots, 26,580   0 (+98)  0       +7.3      0         0      6,069       16_release_1_0
       checkout, release 1.0
22     sign-off timing (slack),    6 slots, 26,580   0 (+98)  0       +7.3      n/a       0      n/a         17_paths_trace
       worst-path report traced
23     ECO stage and finish, 13    ECO 1, 26,587     0 (+28)  0       +6.5      0         0      n/a         18_eco1_layout
       trials (first -313.9)
24     whole ECO sign-off, 1.0     ECO 1, 26,587     0 (+50)  0       +7.3      0         0      6,070       18_eco1_layout
       bench (record failed)
25     whole sign-off, clean       1.0, 26,580 and   0 (+98,  0       +7.3      0         0      6,069,      19_release_1_1
       checkout, both levels,      ECO 1, 26,587     +50)                                        6,070
       record written
26     whole sign-off, clean       1.0, 26,580 and   0 (+98,  0       +7.3      0         0      6,069,      19_release_1_1
       checkout, both levels,      ECO 1, 26,587     +50)                                        6,070
       record judged
27     ECO 2 stage and finish, 4   ECO 2, 26,587     0 (+50)  0       +7.3      0         0      n/a         20_eco2_layout
       tries and 6 piece moves
28     whole sign-off, clean       1.0, ECO 1 and    0 (+98,  0       +7.3      0         0      6,069,      21_release_1_2
       checkout, three levels,     ECO 2             +50,                                        6,070,
       record written                                +50)                                        6,070
29     whole sign-off, clean       1.0, ECO 1 and    0 (+98,  0       +7.3      0         0      6,069,      21_release_1_2
       checkout, three levels,     ECO 2             +50,                                        6,070,
       record judged                                 +50)                                        6,070
30     1 GHz placement, reset      1 GHz, 26,893     0 (+57)  0       n/a       n/a       n/a    15,104 (a)  22_grade_1ghz
       synchronizer anchored
31     1 GHz route, sign-off       1 GHz             0 (+48)  0       +7.3      0         0      n/a         22_grade_1ghz
       timing (3 checks)
32     1 GHz whole sign-off of     1 GHz             0 (+48)  0       +7.3      0         0      6,063       22_grade_1ghz
       run 31 (gatesim fails)
33     whole sign-off, clean       1.0, ECO 1,       0 (+98,  0       +4.9      0         0      6,069,      23_release_1_3
       checkout, four levels,      ECO 2, 1 GHz      +50,                                        6,070,
       record written                                +50,                                        6,070,
                                                     +50)                                        6,039
34     whole sign-off, clean       1.0, ECO 1,       0 (+98,  0       +4.9      0         0      6,069,      23_release_1_3
       checkout, four levels,      ECO 2, 1 GHz      +50,                                        6,070,
       record judged                                 +50,                                        6,070,
                                                     +50)                                        6,039
35     whole sign-off, clean       1.0, ECO 1,       0 (+98,  0       +4.9      0         0      6,069,      24_release_1_3_1
       checkout, four levels,      ECO 2, 1 GHz      +50,                                        6,070,
       bench at power-up, record                     +50,                                        6,070,
       written (unchanged)                           +50)                                        6,039
36     whole sign-off, clean       1.0, ECO 1,       0 (+98,  0       +4.9      0         0      6,069,      24_release_1_3_1
       checkout, four levels,      ECO 2, 1 GHz      +50,                                        6,070,
       record judged                                 +50,                                        6,070,
                                                     +50)                                        6,039
37     2:1 placement, blockages    2:1, 26,493       0 (+70)  0       n/a       n/a       n/a    n/a         25_derivative_2to1
       fixed
38     2:1 global route            2:1               0 (+48)  0       +7.7      0         n/a    n/a         25_derivative_2to1
39     2:1 placement, port         2:1               0 (+80)  0       n/a       n/a       n/a    n/a         25_derivative_2to1
       register regions
40     2:1 whole sign-off          2:1               0        0       +8.0      0         0      6,043       25_derivative_2to1
       (record not yet written)                      (+110)
41     whole sign-off, clean       1.0, ECO 1,       0 (+98,  0       +4.9      0         0      6,069,      26_release_1_4
       checkout, five levels,      ECO 2, 1 GHz,     +50,                                        6,070,
       record written (2:1         2:1               +50,                                        6,070,
       rows added)                                   +50,                                        6,039,
                                                     +110)                                       6,043
42     whole sign-off, clean       1.0, ECO 1,       0 (+98,  0       +4.9      0         0      6,069,      26_release_1_4
       checkout, five levels,      ECO 2, 1 GHz,     +50,                                        6,070,
       record judged               2:1               +50,                                        6,070,
                                                     +50,                                        6,039,
                                                     +110)                                       6,043
43     whole sign-off, clean       2.0, 900 MHz      0 (+76)  0       +5.5      0         0      6,186       27_release_2_0
       checkout, stopped after
       the first level (record
       and a chain trace fail)
44     whole sign-off, clean       900 MHz, 1 GHz,   0 (+76,  0       +4.0      0         0      6,186,      27_release_2_0
       checkout, three levels,     2:1               +49,                                        6,204,
       record written (pins                          +76)                                        6,103
       then found moved)
45     whole sign-off, clean       900 MHz, 1 GHz,   0 (+66,  0       +3.5      0         0      6,167,      27_release_2_0
       checkout, released pins,    2:1               +29,                                        6,207,
       record written                                +91)                                        6,073
46     whole sign-off, clean       900 MHz, 1 GHz,   0 (+66,  0       +3.5      0         0      6,167,      27_release_2_0
       checkout, record judged     2:1               +29,                                        6,207,
                                                     +91)                                        6,073
47     whole sign-off, clean       900 MHz, 1 GHz,   0 (+80,  0       +7.8      0         0      6,117,      28_release_2_1
       checkout, held offers,      2:1               +39,                                        6,229,
       record written (a 2:1                         +105)                                       6,096
       port distance fails)
48     whole sign-off, clean       900 MHz, 1 GHz,   0 (+80,  0       +8.3      0         0      6,117,      28_release_2_1
       checkout, ring regions      2:1               +39,                                        6,229,
       of 8 pins, record written                     +79)                                        6,062
49     whole sign-off, clean       900 MHz, 1 GHz,   0 (+80,  0       +8.3      0         0      6,117,      28_release_2_1
       checkout, record judged     2:1               +39,                                        6,229,
                                                     +79)                                        6,062
=====  ==========================  ================  =======  ======  ========  ========  =====  ==========  =====================================

(a) the layout tool's design area, memories included.

``signoff.csv`` holds the main figures of the last whole run, written by the sign-off
command itself (``make signoff SIGNOFF_FLAGS=--record``). Its check ``record`` compares
every later whole run with it.
