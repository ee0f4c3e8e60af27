Tile grid on Metal5 alone
=========================

Release 1.3's tile (T05) joined its horizontal Metal5 straps with ten upright
Metal4 straps, 1.0 um wide, five of each net 90 um apart. The rails reached
the Metal5 straps only through those Metal4 straps: 1,225 stacks of two cuts
from Metal1 to Metal4 and 1,225 Via4 arrays of four cuts. Run T06 draws the
grid on the Metal1 rails and Metal5 alone (``doc/floorplan.rst``, Tile grid),
with single-cut stacks from every rail to its strap every 20 um (5,635
stacks) and a Metal5 spine for each net. The synthesized netlist is T05's.

Prediction
----------

Written before T06 was run.

- Metal4 gains the ten straps' columns. With their spacing each strap took
  about three of the 964 Metal4 tracks, so about 3% of Metal4 is freed.
- Metal2 to Metal4 each gain 5,635 small via pads on the rails, against
  1,225 on Metal2 and Metal3 before. They sit on the row boundaries, where the
  cells' pins rarely are, and release 1.0's first trial routed clean with the
  same stacks.
- Global routing stays without overflow and detailed routing ends with no
  marker. Global placement reads the router's congestion, so the placement
  moves a little. Wire length stays within 1% of T05's 744,333 um, and the
  Metal4 share of it (31.6%) rises by at most two points.
- Timing follows the placement's noise: setup at the slow corner within
  0.1 ns of T05's +0.560 ns, and hold at the fast corner positive with the
  flow's 0.1 ns margin (T05 +0.088 ns).
- Power, placed cells and cell area within 1% of T05's 20.0 mW, 20,101 cells
  and 310,555 um2.
- Static drop of the tile alone falls from 2.11 mV (0.176%) to about 1.0 to
  1.2 mV, because each rail now meets its net every 20 um through 80 ohm
  where it met it every 90 um through 35 ohm.
- The DEF's hash changes (T05 ``6f44ec43e768``).

Engine grid on the new abstract
-------------------------------

Before the tile's final run, the engine's floorplan and grid steps ran on
T06's abstract in a build of their own (``make engine-floorplan
ENGINE_BUILD=build/engine_grid_trial``). ``scripts/tile_topvia_count.tcl``
counted the TopVia1 cuts that land on each tile's supply pins in that grid
and in release 1.3's (W3), and ``scripts/grid_trial_def.tcl`` wrote the grid
with the banks and tiles alone, which KLayout merged with their GDS. The
kit's DRC deck then ran its Metal1 to TopMetal1 and via tables on it
(``run_drc.py --table metal1 --table metaln --table via1 --table vian
--table topvia1 --table topmetal1 --no_density``, 83 s): no violation.

=====  ======  ====  ====================  ====================
tile   orient  net   release 1.3 (W3)      T06
=====  ======  ====  ====================  ====================
0, 3   R0      VDD   732 vias, 1,464 cuts  854 vias, 1,708 cuts
0, 3   R0      VSS   738 vias, 1,476 cuts  738 vias, 1,476 cuts
1, 2   MY      VDD   854 vias, 1,708 cuts  854 vias, 1,708 cuts
1, 2   MY      VSS   738 vias, 1,476 cuts  738 vias, 1,476 cuts
=====  ======  ====  ====================  ====================

Each TopMetal1 strap now lands on every strap of its net with one via of two
cuts: 7 VDD straps on 122 VDD straps and 6 VSS straps on 123 VSS straps.
In tiles 0 and 3 the east VDD strap had no via in release 1.3, because the
tile's straps ended under it at the core edge and left 0.94 um of overlap,
too little for a TopVia1 with its enclosure; the VDD straps now run on
under it to their spine, so it gains 122 vias. Nothing lands on a spine.

T06
---

T06 laid the tile out on the new grid from T05's synthesized netlist (equal
by content). Its floorplan check passed on the placed and the final DEF
with each supply in one piece on Metal5 (123 shapes of VDD, 124 of VSS).
The whole tile sign-off passed every check but the record, which holds
setup to T05's:

::

  FAIL  record       17 of 18 items passed
          fail setup_slack_ns: 0.3663, recorded as 0.56015 (within 0.15)

===================  ============  ============
figure (sign-off)    T05           T06
===================  ============  ============
setup, func slow     +0.560 ns     +0.366 ns
hold, func fast      +0.088 ns     +0.091 ns
power                20.00 mW      20.37 mW
clock power          3.02 mW       3.42 mW
clock latency, slow  1.034 ns      1.145 ns
placed cells         20,101        20,007
cell area            310,555 um2   311,268 um2
wire length          744,333 um    743,894 um
Metal4 wire length   235,070 um    238,095 um
static drop          2.11 mV       0.97 mV
DEF sha256           6f44ec43e768  fb210b45c517
===================  ============  ============

Against the prediction, wire length, cells, area, hold and the drop came
out as expected: the drop is 0.081% with each rail tied every 20 um, and
Metal4 carries 3,000 um more signal wire (32.0% of it) in the columns the
straps left. Setup and power did not.

- Global placement read a slightly different congestion map without the
  Metal4 straps and ended 250 um longer in wire (598,225 against 597,974
  um). On that placement the tree builder kept to buffers alone (CTS-0934),
  where T05's tree mixed buffers and inverters. Its registers lie 0.11 ns
  later, and its clock power is 0.40 mW higher, which is the whole rise in
  power (+1.8%).
- The worst path runs from ``g_lane[3].u_lane.state_q[5]`` to
  ``propose_coupling_q[33]``. The repair after the tree drives the decoded
  select ``_01888_`` through a chain of five ``rebuffer`` buffers (1.22 ns)
  where T05 had four (1.06 ns); the same path read +0.703 ns in T05 and
  +0.449 ns in T06 by the flow's timer. The repair stops at zero slack, so
  nothing kept it above the 0.5 ns target.

T07 names the inverters to the tree builder again, as T05's tree had them,
and sets the repair's setup margin to 0.6 ns, which covers the 0.03 ns by
which the flow's estimate read above sign-off on T06.

T07
---

T07 is T06's placement with the tree builder given both families and the
repair's margin at 0.6 ns. The tree came out 6 to 9 levels deep with 439
cells, latency 1.061 to 1.133 ns by the builder's report (T05 1.051 to
1.120, T06 1.130 to 1.215). Sign-off passed all 29 checks, the record
against T05 included, and passed again in the record run SP11:

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

===================  ============  ============  ============
figure (sign-off)    T05           T06           T07
===================  ============  ============  ============
setup, func slow     +0.560 ns     +0.366 ns     +0.637 ns
setup, shift slow    +0.972 ns     +0.673 ns     +1.332 ns
hold, func fast      +0.088 ns     +0.091 ns     +0.071 ns
hold, func slow      +0.293 ns     +0.266 ns     +0.246 ns
power                20.00 mW      20.37 mW      19.78 mW
clock power          3.02 mW       3.42 mW       2.80 mW
clock latency, slow  1.034 ns      1.145 ns      1.068 ns
placed cells         20,101        20,007        20,288
cell area            310,555 um2   311,268 um2   310,907 um2
wire length          744,333 um    743,894 um    741,386 um
Metal4 wire length   235,070 um    238,095 um    235,699 um
static drop          2.11 mV       0.97 mV       0.94 mV
                     (0.176%)      (0.081%)      (0.078%)
DEF sha256           6f44ec43e768  fb210b45c517  149775157a8c
===================  ============  ============  ============

Against T05, setup is 0.077 ns better and hold at the fast corner 0.017 ns
lower, both on the right side of their targets. Placed cells (+0.9%) and
cell area (+0.1%) stay within 1%. Power is 1.1% lower, past the 1% band on
the low side, because the clock tree draws 0.22 mW less than T05's. The
drop is 0.94 mV, within the 1.0 to 1.2 mV predicted, and Metal4 carries
31.8% of the signal wire against 31.6%. The tile's abstract keeps T05's
outline, signal pins, pin order and blockages (``make tile-abstract``);
its supplies are new (VDD 123 shapes on Metal5 from 4.32 to 469.98 um, VSS
124 from 2.88 to 468.54 um), and the antenna figures of 288 of its 293
signal pins changed with the new wiring.
