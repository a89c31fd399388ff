Shift mode: scan_en against the crossing bound
==============================================

Stage ``6_final``, sign-off run limited to slack, electrical and clocks::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        33 of 36 items passed
      fail setup/shift/SS: -3.2866 ns (at least 0), scan_en to u_miss_link.miss_data[7]$_DFF_P_/SE; 9126 of 28255 endpoints miss
    PASS  clocks       16 of 16 items passed

The shift constraints give ``scan_en`` an input delay of 3 ns against ``clk`` and
another against ``ring_clk``. The ``ring_clk`` copy reaching ``clk`` registers (and
the reverse) fell under the 1 ns bound between the clocks, which no input arriving
3 ns into the period can meet. Each register is already timed against its own
clock's copy, so the two cross-domain copies got a false path through ``scan_en``,
with its reason written above it. The layout did not change.

=============================  ==========  ==========
Shift setup, SS                Before      After
=============================  ==========  ==========
worst path through scan_en     -3,287 ps   +5,776 ps
=============================  ==========  ==========

Functional mode was clean in the same run: setup +52.9 ps at SS, hold +11.7, +6.8 and
+5.4 ps at SS, TT and FF, clock skew 36.2 ps, port skew 18.7 ps, clock slew 28.7 ps.
