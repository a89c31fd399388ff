Power grid: M7 landings of the M6 to M9 stacks
==============================================

Stages ``2_3_pdn`` to ``6_final``.

The first whole sign-off run found one rule beyond the stock blocks' in the deck::

    rule/M7.W.2: 80 of 'Max. horizontal width of M7 : 640nm' at (103.28, 37.18),
    (114.08, 39.88), (70.88, 18.28) and 77 more; stock blocks have none

Every marker was a 1.392 by 0.26 um rectangle on M7 where an M6 strap crosses an M9
strap. The stack from M6 to M9 took the wide-cut rule for 0.288 um M6 (cuts of 288 by
32 nm), four columns of them at a pitch of 0.34 um, and pdngen drew one M7 landing over
the whole array. M7 is a vertical layer and may be at most 0.64 um wide in x. The deck
checks a sample of 60 of the die's 300 windows, so the 80 markers were about a fifth of
the 364 that the same M5 to V9 rules find on the bare grid.

We judged each variant first on the bare grid (the deck's rules from M5 to V9 on the
whole die, in 25 s), then by the drop with sign-off's resistances on the routed database
with only the grid rebuilt, and last by a layout run to global route. The placement was
the same in every variant, so the differences in routing come from the grid alone.

======================================  ==========  ===============  ==========  ==============
Stack from M6 to M9                      M7 width    Cuts V6/V7/V8    Drop VSS    Global route
======================================  ==========  ===============  ==========  ==============
before, wide cuts, four columns          1.392 um    12 / 15 / 10     1.89%       clean
wide cuts, two columns (kept)            0.628 um     6 /  6 /  4     2.22%       clean
wide cuts, one column                    0.288 um     3 /  3 /  2     not run     not run (a)
32 nm cuts at 0.114 um, six columns      0.602 um    18 / 18 / 12     1.99%       1 edge over
single cuts on M7, ten columns           0.032 um    20 / 20 / 20     1.88%       2 edges over
single cuts on M7, twelve columns        0.032 um    24 / 24 / 24     1.84%       2 edges over
single cuts on M7, fourteen columns      0.032 um    28 / 28 / 28     1.81%       1 edge over
======================================  ==========  ===============  ==========  ==============

(a) 728 markers of M8.W.2 on the bare grid, a stock rule, and the fewest cuts.

The 32 nm cuts and the single cuts on M7 both lower the drop, but each left one or two
gcell edges a track over their capacity, and the route stops on any overflow. The
global route has no margin near the stacks between x 136 and 158 um, so we kept the variant
that routed clean: ``-max_columns 2`` on the stack, which keeps the wide cuts and draws
a 0.628 um landing. That width is no even multiple of the 32 nm minimum width, so M7.W.3
stays clean as well.

Sign-off on the final layout (drc, grid, routing, LVS, power, IR)::

    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    drc_violations 0, 30140 markers in 13 rules that stock blocks break too
    VDD  Percentage drop  : 1.66 %
    VSS  Percentage drop  : 2.22 %

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
M7.W.2 markers (sign-off)      80              0
M7.W.2 on the bare grid        364             0
markers in stock rules         30,476          30,140
IR drop, VDD / VSS             1.23 / 1.89%    1.66 / 2.22%
router violations              0               0
=============================  ==============  ==============

The drop is 0.33 points higher because each stack now has half the cuts or fewer. It
stays within the 3% limit. The 98 stacks that pdngen reports as obstructed are
unchanged. Not checked: a drop below 1.89% with a clean route. The split stacks would
need one or two more tracks of global-route capacity near the middle of the strip.
