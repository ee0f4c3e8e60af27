SP1 to SP4: spare cells and the revision field
==============================================

Release 1.2 adds spare cell clusters to both levels and a revision field to
ID, driven by tie cells in pairs (``doc/floorplan.rst``, Spare cells and
Revision cells). The tile took its spares in one run (372 cells, setup
+0.560 ns and hold +0.088 ns at sign-off). The engine took four, from the
same RTL and tile views.

=====  ==========================================  ========  =======  =======  ======  ==============
run    change                                      spares    setup    hold     placed  overflow,
                                                   (share)   (ns)     (ns)     cells   first / end
=====  ==========================================  ========  =======  =======  ======  ==============
H11    release 1.1                                 none      +1.104   +0.057   31,049  44 / 95
SP1    spares within 300 and 150 um, revision      522       -2.94    -        31,129  -
       cells                                       (3.21%)   (flow)
SP2    bank feeds of the leaf's polarity only,     442       +1.127   +0.036   31,275  160 / 259
       full clusters within 350 um                 (2.72%)
SP3    SP2 with the spares' tie nets renamed       442       +1.127   +0.036   31,275  160 / 259
SP4    SP3 without spares, to the global route     none      +0.642   +0.150   31,538  108 / 261
       step (control)                                        (flow)   (flow)   (grt)
SP6    SP3 with the revision pairs fixed side by   442       slew     -        31,545  157 / 222
       side after detailed placement               (2.72%)   1.521
SP7    SP6 with the route step's closure on the    442       +1.095   +0.053   31,545  157 / 222
       routed wires; flat skew 0.707 ns            (2.72%)
SP8    SP3 with one closure after routing: the     442       +1.127   +0.036   31,275  160 / 259
       revision pairs, then slew (release 1.2)     (2.72%)
=====  ==========================================  ========  =======  =======  ======  ==============

Setup and hold are sign-off's slack check unless marked as the flow's.
Overflow is in tracks over the global router's reduced capacity: the first
global route of the route step and its end (GRT-9010); every edge kept free
tracks of the real capacity. SP1's share is over 3% of the 16,258 logic
cells; the engine's logic cells at 3% are 487.

Before building further, ``signoff run --early`` ran on the first placed
layouts with spares (the tile's ``3_place.def`` and SP2's
``3_3_place_gp.def``) and passed its constraint checks at both levels
(lock, constrained, exceptions, sdc); the spare flops' tied clock pins
raised nothing there. CI runs both on every landing.

SP1: a bank fed from the other polarity
---------------------------------------

The flow's final setup was -2.94 ns, on bank 10's read::

  Startpoint: g_bank[10].u_bank.u_sram (rising edge-triggered flip-flop clocked by core_clk')
    3.76    3.76   clock core_clk' (rise edge)
    ...     4.38 ^ clkbuf_bank_tap_g_bank_10_u_bank_u_sram/A (sg13g2_buf_2)
                                 -2.94   slack (VIOLATED)

The tree builder makes its upper levels of inverters. The bank clock step
climbs from a bank's leaf to its ancestors until both corners have hold
room, and for banks 10 and 11 it climbed to ``clknet_4_2__f_core_clk``,
five inverters from the port. Timed against the other edge, the banks
showed 2.4 ns of room at the slow corner, so the climb stopped there::

  bank_clock: g_bank\[10\].u_bank.u_sram from clknet_4_2__f_core_clk  slow clock 2.467 need -2.436

Release 1.1's tree happened to offer the climb nets of the right polarity
only. The step now counts the inverters between each candidate net and the
port, tries only nets of the leaf's polarity in the climb and in the
search, and fails if a feed ends on the other one. In SP2 all 16 banks
take feeds of the leaf's polarity, with a need of 0.35 to 0.52 ns at the
slow corner and 0.16 to 0.21 ns at the fast one.

The full clusters within 300 um took 3.21% of the logic cells, above the
3% allowed. The greedy choice of sites needs 26 to 30 full clusters at
300 um and 21 to 24 at 350 um, for the same 47 to 50 small ones, so SP2
sets the full reach to 350 um.

SP2 and SP3: the power check's netlist reader
---------------------------------------------

SP2's partial sign-off failed in its power check::

  ERROR power  ... final.v:115782: ERROR: Cannot add cell `\spare_f00_tiehi0' because
  a signal with the same name was already created

Each spare tie cell had a net of its own name. SP3 names the nets after
their value (``spare_f00_high0``, ``spare_f00_low1``); the layout and its
figures are otherwise those of SP2. SP3 was signed off whole.

SP4: what the spares cost in congestion
---------------------------------------

The overflow rose from 95 tracks at the end of release 1.1's route step to
259. SP4 is SP3 with the spare stage left out, built from the same netlist
and tile views: it ends the route step at 261 tracks, against SP3's 259,
and its first global route at 108 against 160. The spares therefore move
the congestion within what any change of placement moves it (108 to 160 at
the first route, 261 to 259 at the end). The rise from release 1.1 comes
with the netlist and the tile's views, which both changed (the revision's
read logic and cells, the tile's spares), and which start global placement
from another point. Detailed routing ended with no marker in SP3.

Cost
----

========================  ==========  ==========  ======================
figure                    tile        engine      source
========================  ==========  ==========  ======================
spare cells               372         442         ``make tile-spares``,
                                                  ``make engine-spares``
clusters (full + small)   17 + 42     22 + 50
share of logic cells      2.30%       2.72%
cell area                 4,451 um2   5,318 um2
leakage, typical          52 nW       62 nW       the typical Liberty
reach, full, routed       166 um      350 um      max; 99%: 136, 303 um
reach, any, routed        86 um       185 um      max; 99%: 74, 139 um
========================  ==========  ==========  ======================

The spares' inputs are tied, so they draw leakage alone at the workload.
Nine engine cells lie more than 155 um from a cluster once placed, the
farthest an inverter at 185 um (SP3 and SP8). Against release 1.1, the tile's cell area
rose by 3,542 um2 and the engine's by 2,867 um2 (SP3), less than the
spares' own area, since the repairs placed differently.

SP5: a lower bank floor
-----------------------

SP3's flat core_clk skew on sign-off's extraction is 0.688 ns at the slow
corner (``make clock-insertion``, run F07), 12 ps inside the 0.7 ns that the
host interface balances to: the banks come first (bank 4 at 1.556 ns) and
the exchange unit's registers last (2.244 ns). The bank clock step keeps
every bank within 0.64 ns of the registers' latest arrival by its own
estimate. SP5 lowered that bound to 0.60 ns from SP3's placed database. The
tree came out otherwise, and the flow's own flat measure (``make
engine-flat-clock``, on the flow's extraction) gave 0.701 ns against SP3's
0.650 ns, with the setup and hold of the route step at +1.169 and +0.055 ns
(flow). The bound does not set the routed skew closely enough to buy
margin this way, so SP3 stays.

SP6 and SP7: revision pairs side by side, and the slew of one long net
----------------------------------------------------------------------

On SP3 the trial ECO (``engine_eco.rst``) could not route bit 0 on Metal1
and Metal2: legalization had set the unused tie cell a row below the used
one, and bit 3's Metal2 wire ran between them, so the router left a short
after 40 rounds::

  violation type: Short
    srcs: net:_06140_ net:_06228_
    bbox = (1332.8600, 1650.0800) - (1333.0600, 1650.2800) on Layer Metal2

SP6 fixes each pair side by side in the used cell's row after detailed
placement (``flow/engine/revision_place.tcl``); the trial then routes on
Metal1, Via1 and Metal2. The layout moved with it, and sign-off's
electrical check failed on one net by 21 ps::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst hold19270/A 1.521 ns (at most 1.5),
    load_slew10690/X 1.514 ns (at most 1.5)

A ``buf_1`` that the repair placed at x = 488 um drives a hold cell at x =
1,477 um. On global routes it met the repair's target, the limit less
SLEW_MARGIN (1.125 ns); routed, the flow's own extraction reads 1.354 ns,
and sign-off's 1.12 times that. SP7 adds a closure to the route step
(``flow/engine/route_closure.tcl``): the flow extracts the routed wires and
makes each buffer or inverter that drives a pin above 1.125 ns one size
larger where it stands, legalizes, and routes only the nets of the cells
that changed::

  [INFO FLW-0982] net7656 reaches 1.328 ns: input7656 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0982] net7688 reaches 1.126 ns: input7688 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0982] net7689 reaches 1.147 ns: input7689 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0982] net10681 reaches 1.354 ns: load_slew10690 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0983] 4 drivers made larger, 7 cells changed, 8 nets routed again

The detailed router ended with no marker, and SP7 passed sign-off whole
(30 checks; setup +1.095 ns, hold +0.053 ns, 118.16 mW). Its flat clock
check failed, though::

  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.921 to 2.627 ns, late 2.759 ns, skew 0.707 ns
  FLAT FAIL: core_clk at the slow_1p08V_125C corner, skew 0.707 ns over 0.700 ns

Fixing the pairs before the tree had moved the whole tree: every sink came
0.3 to 0.4 ns later than in SP3 and the engine's own registers spread over
0.262 ns (0.204 in SP3), with bank 15's write registers last.

SP8: the pairs after routing
----------------------------

SP8 builds SP3's layout again and does both changes after detailed
routing, in one closure of the route step (``flow/engine/route_closure.tcl``):
it sets each pair side by side, makes the slow drivers larger, legalizes
the cells around them and routes only the nets of the cells that changed.
The clock tree stays as SP3 built it::

  [WARNING FLW-0981] _04026_ reaches 1.162 ns, but its driver _16895_ (sg13g2_nand2_2) has no larger size
  [WARNING FLW-0981] _04075_ reaches 1.138 ns, but its driver _16944_ (sg13g2_nand2_2) has no larger size
  [INFO FLW-0982] net7644 reaches 1.179 ns: input7644 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0982] net7676 reaches 1.175 ns: input7676 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0982] net7686 reaches 1.147 ns: input7686 sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0964] 4 revision tie cell pairs fixed side by side
  [INFO FLW-0983] 3 drivers made larger, 10 cells changed, 19 nets routed again

Two NAND2 drivers stay above the target with no larger size; they read
1.16 and 1.14 ns on the flow's extraction, under the limit of 1.5 ns by
more than sign-off's ratio of 1.12. The detailed router ended with no
marker. The pairs stand side by side in their used cells' rows, but bit 0's
load lies on the far side of its used cell, where bit 3's Metal2 wire
passes, so the trial ECO's new wire steps over it on Metal3
(``engine_eco.rst``).

SP8 is release 1.2's engine.

Still open
----------

- The flat core_clk skew is 0.688 ns of 0.7 ns at the slow corner, 12 ps
  left (38 ps in release 1.1).

- The sign-off hold of the engine fell from +0.057 to +0.036 ns (bank 12's
  write address at the slow corner; +0.057 ns at the fast one), in a
  placement that the new netlist changed.
- The end-of-step overflow of 259 tracks stays in ``signoff/pending``.
