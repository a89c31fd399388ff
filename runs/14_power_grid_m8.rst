Power grid: M8 straps joined to M6
==================================

Stages ``2_3_pdn`` to ``6_final``.

The grid generator drops a via stack wherever a shape lies on one of the layers it
passes through, whatever that shape's net. With the M8 straps in the core grid, each
M8 strap lay centred over an M6 strap of its own net, so it stood in the way of the M6
to M9 stacks at all 15 of that strap's M9 crossings. On the 4:1 outline that cost 90
stacks (98 on the first outline), all listed in the failed-via report::

    violation type: Obstructed - core - M6 -> M9
        srcs: net:VDD
        bbox = (16.0800, 15.4360) - (17.6800, 15.7240) on Layer -

The six M6 straps under M8 (y = 2.08, 15.58, 29.08, 42.58, 56.08 and 69.58 um) had no
stack at all. They took their current sideways through the M5 straps from the M6 straps
5.4 um away, and the M8 straps joined nothing but M9. A connection from M6 straight to
M8 does not help, because both layers run in x and the generator draws one via along
the whole overlap, a bar of M7 across the strip (``05_power_grid.rst``).

The M8 straps are now a grid of their own, defined after the core grid. The generator
builds the grids in that order, so the core grid draws its stacks at all 225
crossings of each net before any M8 shape exists, and the M8 straps are then laid over
them. Each M8 strap is still centred on an M6 strap of its own net (the 27 um pitch is
five M6 pitches and VDD lies 13.5 um from VSS), so at each M9 crossing the stack's M8
landing lies inside the strap, and the strap reaches the M6 strap below it through the
stack's V7, M7 landing and V6. The stacks themselves are as before, two columns of
wide cuts and a 0.628 um landing on M7, and M7 carries no strap. The other net's stacks
stay 1.76 um from the strap's edge.

The M8 to M9 vias of the new grid now lie over the stacks' V8 cuts. At the default cut
pitch of 0.114 um their columns came 1 nm off the stacks' columns (0.171 against 0.170
um from the centre), the cuts merged, and the deck found 720 markers of V8.W.1 (exact
cut width) on the bare grid. With the stacks' column pitch of 0.34 um the array has
five columns, at 0, 0.34 and 0.68 um each side of the M9 strap's centre, and the
stacks' cuts sit halfway between them, 0.13 um clear. Each crossing then has 70 cuts
of its own and the stack's 4, where it had 196.

We judged the variants on the pins database of the current flow, first by the
failed-via report and then by the deck's rules from M5 to V9 on the bare grid of the
whole die:

==========================================  ===============  ========================
M8 straps                                   Failed vias      Deck, bare grid
==========================================  ===============  ========================
before, in the core grid                    90 obstructed    8 (b)
own grid, no connection (a)                 n/a              n/a
own grid, M8 to M9 at 0.114 um              0                728, 720 of them V8.W.1
own grid, M8 to M9 at 0.34 um (kept)        0                8 (b)
==========================================  ===============  ========================

(a) The generator stopped, finding the new grid without shapes or vias.

(b) V5.M6.AUX.2 and V7.M8.AUX.2, inside the definitions of the V5 and V7 vias. Sign-off
counts both among the rules that stock blocks break too.

The kept variant was then built through the flow and checked by sign-off (grid, ir,
drc, routing and power) in ``build/signoff_grid``, against the same checks on the
layout before the change in ``build/signoff_grid_before``::

    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 30048 markers lie in 13 rules that stock blocks break too, and are not judged
    drop/VDD 1.1831 % (at most 3), 8.28 mV at u_ooo_engine.u_pool.u_macro (38.254, 18.048)
    drop/VSS 2.033 % (at most 3), 14.2 mV at u_ooo_engine.u_pool.u_macro (38.254, 17.664)

==========================================  ===================  ===================
Figure                                      Before               After
==========================================  ===================  ===================
obstructed stacks (failed-via report)       90                   0 (no report)
M6 to M9 stacks, each net                   180 of 225           225 of 225
M8 straps joined to M6                      0 of 6               6 of 6
IR drop VDD, sign-off                       1.46% (10.2 mV)      1.18% (8.28 mV)
IR drop VSS, sign-off                       2.42% (17.0 mV)      2.03% (14.2 mV)
worst cell pin, VDD / VSS, sign-off         9.1 / 11.9 mV        5.6 / 7.5 mV
IR drop VDD / VSS, flow at SS (c)           1.42 / 1.86%         1.17 / 1.56%
global route overflow (d)                   0                    0
M7 global-route capacity (tracks)           567,345              565,805
setup / hold at global route                +65.0 / +7.2 ps      +70.6 / +9.8 ps
setup / hold, final (flow)                  +79.3 / +3.8 ps      +83.8 / +6.5 ps
setup SS / hold FF, sign-off (e)            +89.3 / +4.4 ps      +97.6 / +7.3 ps
clock skew / port skew, sign-off (e)        45.9 / 24.2 ps       54.1 / 30.8 ps
router markers, detailed route              0                    0
router violations, sign-off                 0                    0
DRC violations, sign-off                    0                    0
markers in stock rules, sign-off            30,902               30,048
signal wire length                          434,517 um           435,767 um
power, sign-off                             85.85 mW             85.86 mW
==========================================  ===================  ===================

(c) The flow's own analysis at 0.63 V with Liberty's memory power, now also written to
``6_ir_VDD.rpt`` and ``6_ir_VSS.rpt``. The redirection there had never written them.

(d) Of the first global route, which the flow stops on. It cleared its overflow in 5
extra iterations before and in 7 after, with the 90 new M7 landings.

(e) Functional mode, extracted. Before is a whole sign-off run of the unchanged layout,
which gave the same drop figures. After is ``make signoff-timing`` (slack, electrical,
clocks) in ``build/signoff_timing``.

The flow's setup and hold are the worst at SS and over SS and FF, from the stage
reports. WNS and TNS were 0 in both. The placement was the same up to global placement
and differed from the timing repair on, so the timing figures also carry that
difference.

The worst cell pins were on the stack-less straps before (VSS at (43.6, 2.2) on the
strap at 2.08 um, VDD at (122.7, 42.9) by the strap at 42.58 um). They lost 37% of
their drop. Both rails now peak at the pool macro, whose supply pin reads 14.2 mV on
VSS where no cell pin reads more than 7.5 mV, so the rest of the drop lies in the
memory grid and the macro's own pins, which this change leaves as they were.

In sign-off's solution the M8 straps carried no current before (about 1 pA). They now
carry up to 1.2 mA a segment, but only inside the M9 crossings, from the M8 to M9 vias
into the stacks' V7, because sign-off feeds each rail over the whole length of its M9
pin straps. Their part in spreading current between M9 straps fed from bumps was not
measured.

Not checked: the sign-off deck ran on 60 of the die's 297 windows, and only the bare-grid
check covered the grid layers on the whole die. The M7 landings are 0.628 um wide, which
the deck allows (640 nm) and the router's check passes, though the technology LEF's
width table for M7 ends at 0.544 um, as it did before. LVS, the project's own checks
(the skew within ``clk`` with the memory pins among them) and the rest of sign-off were
not run on the new layout.
