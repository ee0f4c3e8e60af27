Engine floorplan
================

The engine is a rectangle of 2838.24 x 2184.84 um (1.3:1). The sixteen site
banks form a block of two columns in its middle, with the spine between the
columns. The four tiles sit in the corners with their ports facing the bank
block, and the host strip on the west edge between tile0 and tile3 takes the
streams and the core clock. The bands above and below the bank block hold the
APB slave, the exchange unit, the run control and the stream logic.

The floorplan scripts in ``flow/engine/`` find the banks and tiles by their
masters and derive every size below from the two LEF outlines, so a new tile
outline moves the die with it. ``plan.tcl`` holds the rules, and each step of
the flow sources it.

Banks
-----

The bank macro (``RM_IHPSG13_2P_256x32_c2_bm_bist``) is 702.83 x 136.97 um.
Its LEF puts all signal pins on Metal2 along one long edge, which is the
bottom edge at orientation R0, and its supply pins upright on Metal4 across
the height. The plan's orientations therefore hold as written: in a pair the
upper bank is R0 with its pins down, and the lower bank is MX with its pins
up, so the two pin edges face each other across the pair channel.

- Banks 0 to 7 form the west column and 8 to 15 the east one, counted in
  pairs from the north, even banks upper.
- The pair channel between the pin edges is 100 um and holds the pair's bank
  channel registers (read address and enable, read data, write data, mask and
  address) with their hold buffers. It keeps a 2 um gap to each pin edge.
- The bank's outer long edge keeps a 10 um halo free of cells, so the pairs
  of a column stand 20 um apart. Its short sides, which carry no pins, keep
  4 um, and the width that this saves goes to the spine.
- The read data register takes ``A_DOUT`` with nothing but wire in front of
  it, and the macro's clock-to-output leaves about 0.5 ns of slack at the slow
  corner, so the register must stay in its pair channel.

Derivation
~~~~~~~~~~

The tile's own views give an outline of 471.07 x 934.14 um. The die follows
from the contents and is then grown on its short side to 1.3:1. Extra width
goes to the spine and extra height to the host strip and the bands. Core
edges snap to the site (0.48 um) and row (3.78 um) grid, 10.08 um and
11.34 um inside the die.

=====================  ===============================================  ==========
size                   derivation                                       um
=====================  ===============================================  ==========
column width           702.83 + 2 x 4                                   710.83
pair height            2 x 136.97 + 100                                 373.94
column height          4 x 373.94 + 3 x 20                              1555.76
bank block width       2 x 710.83 + 374                                 1795.66
core width             2 x 471.07 + 2 x 40 + 1795.66, snapped to sites  2818.08
core height needed     the larger of 2 x 934.14 + 150 and 1555.76 + 2   2055.76
                       x 250
die, contents          2818.08 + 2 x 10.08 by 2055.76 + 2 x 11.34       2838.24 x 2078.44
die at 1.3:1           height 2838.24 / 1.3, snapped to rows            2838.24 x 2184.84
host strip             2162.16 - 2 x 934.14                             293.88
bands                  (2162.16 - 1555.76) / 2, snapped to rows         300.22, 306.18
spine                  2818.08 - 2 x 471.07 - 2 x 40 - 2 x 710.83       374.28
=====================  ===============================================  ==========

The spine was 350 um with 10 um halos on every side of a bank until run C4
(``runs/engine_correlation.rst``), which moved 24 um from the short sides of
the banks into the spine. The die did not change.

With the planned tile of 500 x 1025 um the same rules give 2895.84 x
2230.20 um, which is the plan's figure of about 2890 x 2220 um.

Spine and channels
------------------

All vertical routing of the network runs in the spine and in the 40 um
channels beside the tiles, because the banks block Metal1 to Metal4 and
TopMetal1 carries only the supply. Over the banks the network runs
horizontally on Metal5, and in the pair channels on Metal3 and Metal5.

We sized the spine and the pair channels from the global route of the placed
engine. The figures count the nets that cross a cut line against the tracks of
the layers in the cut's direction: at the spine end of each pair channel
(Metal3 and Metal5, 238 tracks each in 100 um) and across the spine at seven
heights (Metal2 and Metal4, 730 tracks each in 350 um). The router keeps 30% of
Metal2 and Metal3 and 15% of Metal4 and Metal5 back for detailed routing, so a
cut is full at about 77% of its tracks.

====================  =========  =========  ==========  ==========
figure                base       spine 300  channel 80  no regions
====================  =========  =========  ==========  ==========
spine width (um)      350        300        350         350
pair channel (um)     100        100        80          100
die (um)              2838 x     2787 x     2838 x      2838 x
                      2185       2147       2185        2185
busiest channel end   39%        41%        45%         61%
channel overflow      0          0          0           1 gcell
busiest spine cut     54%        61%        55%         54%
spine overflow        0          1 gcell    2 gcells    5 gcells
total overflow        452        1194       889         555
routed slack (ns)     +0.250     -0.235     +0.236      +0.525
====================  =========  =========  ==========  ==========

Slack is the worst setup slack at the slow corner on global-route wires with
an ideal clock. The base floorplan routes every pair channel and the spine
without overflow,
with the busiest channel end at half of what the router can use. A 300 um
spine overflows three times as much in all and misses timing on the longer
wires around it. An 80 um channel still routes, but it would save no area,
because the die's height follows its width at 1.3:1 and the bands absorb the
difference. We keep 100 um, since the pair channels have yet to take the hold
buffers of the banks' inputs (see the clocking section), and 350 um for the
spine.

Without placement regions the global placer, which counts wire length as if
the banks could be crossed vertically, left some bank registers in another
pair's channel or beside a tile. Their wires then climbed the tile channels,
and the busiest channel end reached 61%. Each pair's registers are therefore
held in their own channel by a placement region (``regions.tcl``). The same
region for the read selects in the spine made the placer spread them over its
whole height, which cost about 7 ns of slack on the routed estimate, so the
spine has none. The regions serve global placement only and are dropped
after it: the legalizer keeps every cell outside a group out of a region, so
the channels' own clock and hold buffers would otherwise land beyond the
banks.

The table above rests on the tile's abstract and on global routes before
the clock tree. With the tile's own views the 452 tracks of overflow all lay
in the tile channels, where buffers that placement had put at the height of
their spine drivers made each net to a tile climb the channel to its pin.
The nets into and out of the tiles now get their buffers beside the pins
(see the tiles section), so they cross the bank columns at their pins'
height and climb in the spine instead. The placed engine then routes with
181 tracks of overflow, 161 of them in the middle of the spine and 3 in the
tile channels. The busiest spine cut is at 64% and the busiest channel end
at 41%.

The signed-off engine (run C5, ``runs/engine_correlation.rst``) ends its
global route, after every repair, with 169 tracks over the router's reduced
capacity: 71 in the spine, 92 in the tile channels and 6 at bank edges. The
busiest spine cut carries 1,049 wires across 1,560 tracks (67%), and no pair
channel end overflows (at most 41%). Detailed routing ends with no marker.
The overflow stands open in ``signoff/pending``.

Since run H11 the global route step first takes out the repair buffers of
the engine's own nets and ports, which earlier stages placed for their own
estimates, and its repair puts back what the routes need; buffers on nets
to or from the tiles and banks stay (``repair_refresh.tcl``,
``runs/engine_bank_search.rst``). Its first global route ends 44 tracks
over the reduced capacity, and its last reroute after the repairs 95
tracks on 87 edges (69 on 62 in run H7), with free tracks on every edge.

.. image:: pictures/engine_congestion.png
   :width: 600

The map shows the global route of C5 after its repairs. Red marks gcells at
or near the router's reduced capacity, and white ones over it.

Release 1.3 took the overflow apart by region (``make engine-overflow``,
``runs/engine_overflow.rst``). Three changes remove nearly all of it: words
sent to several tiles get their per-tile buffers at the spine's edge (see
the tiles section), the read select sends only 192 bits across the spine's
middle (``doc/spec.rst``, Read select), and the network's write registers
are held by half during global placement (see the host strip and bands
section). The route step's first global route then ends 8 tracks over the
reduced capacity and its last reroute 14 (run W2), the busiest spine cut is
at 88.5% and the middle cut at 60.8%.

``make engine-grt`` writes the figures to ``route_figures.tsv`` and the
congestion map to ``pictures/congestion.png`` in the build folder. The map
shows for each gcell the busiest layer's share of its tracks, and the
overflow counts are the router's own.

Tiles
-----

=======  ===========  ===========  ==========================
tile     corner       orientation  port edge
=======  ===========  ===========  ==========================
tile0    north-west   R0           east, towards the columns
tile1    north-east   MY           west, towards the columns
tile2    south-east   MY           west, towards the columns
tile3    south-west   R0           east, towards the columns
=======  ===========  ===========  ==========================

Each tile sits in its corner of the core, with a 40 um plain channel to the
bank block and a 5 um gap free of cells around it. Only a 12 um strip of
the channel beside the gap takes cells: the pin diodes and the buffers at
the tile pins. The rest of the channel is blocked for placement and left to
wires.

A net at a tile pin is buffered beside the pin at the pin's height, never
part-way along its run. Timing-driven global placement leaves these nets
alone (``tile_nets_hold.tcl``), and after placement repair and again after
the repair that follows the clock tree ``tile_cells.tcl`` moves the buffer
that drives a tile input alone, or that a tile output drives alone, next
to its pin. A buffer left at its driver's height anchored the net's
vertical run in the tile channel. A word that goes to several tiles gets one
buffer for each tile, which stands at the spine's edge on that tile's side
at the height of its pins, so that the run to the pins crosses the bank
column and nothing climbs the channel. Beside the pins, the buffers of
tile0 and tile3 shared the west channel and the net between them ran its
length (``cfg_data`` and the tile command words). The clock's buffers stay
beside the pins, since the tree replaces them. The router judges the wires
that cross a tile's edge only by the antenna areas of the tile's abstract,
which leave out the wire inside the tile. Before global routing an
``sg13g2_antennanp`` diode is therefore put beside every tile input and beside
every gate that a tile drives (1160 diodes), then legalised.

Host strip and bands
--------------------

The host strip is the 293.88 um between tile0 and tile3 on the west edge. It
holds the stream ports, ``core_clk`` and ``core_rst_n``. The bands above and
below the bank block are about 300 um tall. Global placement puts the APB
slave, the exchange unit and the run control in the north band and in the
spine by their connections. Two kinds of register have a placement region
during global placement: each pair's bank registers in its pair channel,
and the network's write registers of each high index on their banks' side
of the spine's middle, 100 to 500 um above it for the north indices and
below it for the south ones (``regions.tcl``). The exchange unit held in
the bands, or the host registers in the host strip, overflowed the spine
far more (``runs/engine_overflow.rst``).

Pins
----

==========  ==========================================  ===========  =======
side        ports                                       layers       pitch
==========  ==========================================  ===========  =======
west        m_axis_*, core_clk, core_rst_n, s_axis_*    Metal3, 5    2.1 um
            (137 pins over the host strip)
north       apb_clk, apb_rst_n, apb_p* (83 pins over    Metal4, 2    2.4 um
            the spine)
south       scan_en, test_mode, scan_in, scan_out (20   Metal4, 2    4.8 um
            pins over the spine)
==========  ==========================================  ===========  =======

Pins alternate between the two layers of their side, and buses run from the
highest bit.

Routing layers
--------------

=========  ===========  ====================================================
layer      direction    use
=========  ===========  ====================================================
Metal1     horizontal   cell pins and rails
Metal2     vertical     signals in the cell areas
Metal3     horizontal   signals, pair channels, west pins
Metal4     vertical     signals beside the banks, north and south pins
Metal5     horizontal   signals over the banks and in the channels, bank
                        supply straps
TopMetal1  vertical     supply straps, which are the engine's supply pins
TopMetal2  horizontal   the chip's
=========  ===========  ====================================================

Clocking
--------

``core_clk`` enters at the middle of the host strip. Its sinks are 4,347
top registers, 124 clock gates with their own registers behind them, the 32
clock pins of the banks (``A_CLK`` and ``B_CLK``) and the clock pins of the
four tiles, behind each of which the tile has its own tree. One tree serves
them all, with leaf clusters of 8 sinks at most (IHP's fanout limit), skew
bounded at 0.08 ns and at most 0.18 ns of slew at a register pin. At a bound
of 0.15 ns the tree builder held the whole bound back for routing and left
198 ps in its own tree; at 0.08 ns it leaves 83 ps (``runs/engine_skew.rst``).

- Each tile's clock pin is reached earlier than the top's registers by the
  tile's own insertion, which its timing view gives, so that the tiles'
  registers and the top's stand within the skew target. Placement's tile
  pin buffer on the clock is taken out once the tree is built
  (``tile_clock.tcl``), since it left the tiles' registers 0.1 ns after the
  engine's.
- A bank asks about 1.0 ns of hold on its data and mask inputs at the slow
  corner and 0.37 ns at the fast one. Each bank is therefore clocked ahead
  of the write and address registers that drive it (``bank_clock.tcl``).
  Its clock pins leave their leaf for a buffer of their own beside them,
  which a tap buffer drives from a tree net up the leaf's ancestors or
  within 1.2 mm. The net is the latest that lets one delay cell hold every
  input of the bank at both corners: among the nets within reach, those
  whose arrival is nearest the advance that the bank lacks are tried
  first. No bank is clocked earlier than 0.55 ns before the registers'
  latest arrival at the tree step; a net that takes a bank earlier gets
  buffers chained beside the bank. Routed, a bank fed from a net that the
  search chose came up to 0.13 ns further ahead of the registers than the
  tree step's estimate (bank 14 in run X4), so the floor keeps that and
  0.02 ns more inside the 0.7 ns bound on the skew over all sinks.
- The remaining need of each bank input is met by one delay cell
  (``sg13g2_dlygate4sd1_1`` to ``sd3_1``), the smallest that covers it at
  both corners with the class margin of each (``bank_hold.tcl``, see Margins). The
  largest gives 0.57 ns slow and 0.24 ns fast at a bank pin. A cell that
  the tree step's repair leaves short is made one size larger before the
  global route step's hold repair (``bank_cells_up``); an input that one
  cell still leaves short would get a second from hold repair, and none
  does in run H11.
- The read path into the tiles starts at the banks' clock, so it gains the
  advance.
- Insertion delay is at most 5.1 ns and skew at most 0.7 ns, both measured
  flat across tiles, banks and top registers.

Measured flat on sign-off's extraction of the routed levels, with the
constraints' derates (run F06, ``make clock-insertion``):

======  ==============  ========  ===============  ===============
corner  insertion late  skew      banks            registers
======  ==============  ========  ===============  ===============
slow    2.379 ns        0.662 ns  1.604-1.803 ns   1.985-2.266 ns
fast    1.118 ns        0.397 ns  0.667-0.789 ns   0.824-1.064 ns
======  ==============  ========  ===============  ===============

Insertion here is the mean of the early and late arrival at each sink. The
bank read registers sit behind a clock gate of their own since run H6,
which made the tree about 0.2 ns longer. Since run H11, 1,271 of the
1,344 driven bank inputs carry one delay cell and 73 none; none carries
two (``runs/engine_bank_search.rst``). The earliest bank now comes within 0.04 ns
of the floor at the tree step, and the skew over all sinks is 0.662 ns of the 0.7 ns
allowed.

Release 1.3 (run F10 on W3, ``runs/engine_skew.rst``) measures 0.653 ns at the
slow corner and 0.349 ns at the fast one, with banks at 1.737 to 1.951 ns
and registers at 2.136 to 2.390 ns (slow). Each bank leads its own earliest
channel register by 0.34 to 0.49 ns, which one delay cell a pin allows,
so the skew follows that lead and the spread of the channel registers
between banks.

``apb_clk`` enters on the north edge and clocks only the APB slave in the
north band, so its tree stays local. In shift mode both clocks run at 25 MHz.

Margins
-------

The flow times its wires with layer values fitted to the sign-off
extraction and with sign-off's factors of 1.12 and 0.88 on the capacitance
of the slow and fast corners (``flow/engine/rc.tcl``). Each margin then
covers what remains between the estimate on global routes, where the flow
repairs, and sign-off's extraction of the routed layout. The residuals are
those of run C4 (``runs/engine_correlation.rst``).

=====================  =============================================  ========
setting                derivation                                     value
=====================  =============================================  ========
max transition         a fifth of the core_clk period, 7.518 / 5      1.5 ns
SLEW_MARGIN            sign-off reads long nets' edges up to 1.305    25%
                       times the estimate (95th percentile), and
                       1 - 1 / 1.305 = 23%
CAP_MARGIN             the same ratio, since the edge follows the     25%
                       load
SETUP_SLACK_MARGIN     the estimate reads at most 0.332 ns more       0.35 ns
                       slack than sign-off on the worst 50 endpoints
                       of any group
HOLD_SLACK_MARGIN      0.083 ns of estimate over sign-off on the      0.15 ns
                       worst 50 hold endpoints, plus 0.05 ns kept at
                       sign-off for flat timing, rounded up
bank hold margins      the tree step's estimate reads at most 0.061   0.10 ns
                       ns more slack than sign-off on the bank        fast,
                       inputs at the fast corner and 0.137 ns at the  0.15 ns
                       slow one, with one delay cell a pin (run H7;   slow
                       0.038 and 0.120 ns in H9); the settings
                       ENGINE_BANK_HOLD_MARGIN_FAST and _SLOW
=====================  =============================================  ========

Note that the estimate errs on the pessimistic side on average (-0.34 ns on
the paths into the tiles), so the repair often spends more than the margin.
The residuals rest on the weakly coupled majority of nets. A net whose
detailed route changes layer far more often than its global route (177
vias on one 3.9 mm net in run C2) can still fall outside them, which the
transition limit and the margin on it catch.

Scan
----

Every flop of the engine is a scan flop with ``scan_en`` as its enable, and
``scan_en`` reaches all of them, the clock gates and the tiles through a
buffer tree with a fanout of 8 at most. Nine chains are stitched by place
after global placement:

=======  ========  =========================================  ============
chain    clock     path                                       length
=======  ========  =========================================  ============
0 to 7   core_clk  ``scan_in[k]``, two chains of tile k/2,    1603 to 1605
                   the engine's flops of one eighth of the
                   die, ``scan_out[k]``
8        apb_clk   the APB slave's flops                      84
=======  ========  =========================================  ============

Chains 2k and 2k+1 pass tile k's chains 0 and 1 and chains 2 and 3. The core
flops are cut into eighths by their angle about the die centre, starting
from the west, so each pair of chains stays in its tile's quarter. No chain
crosses a clock domain, and a synchronizer's first stage is always followed
by its second stage.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. A stage after global
placement (``flow/common/spares.tcl``, set for each level in its placement
hook) puts them where the level's logic lies, in clusters of two tiers.
Full clusters hold the kinds that an ECO needs most rarely, small clusters
the simple gates, and a full cluster also serves as a small one. Each next
site is the logic cell that brings the most cells still out of reach
within the tier's reach, so the clusters follow the logic and none stands
in an empty corner. The mix follows each level's synthesized cells:

=======  ==================================================================
cluster  cells
=======  ==================================================================
full     ``sdfrbpq_1``, ``slgcp_1``, ``a22oi_1``, ``o21ai_1``, ``xnor2_1``,
         ``nand2_2``, ``nor2_2``, ``antennanp`` and tie cells; the tile adds
         ``xor2_1``
small    ``nand2_1``, ``nor2_1``, ``inv_1`` or ``inv_2`` in turn, and a tie
         cell
=======  ==================================================================

Every register of both levels is a scan flop with reset, and every gated
clock comes from the same clock gate. AOI22 and OAI21 are the complex gates
that synthesis uses most (4,490 and 783 in the engine, 3,417 and 997 in the
tile), XNOR2 the most used XOR-type gate, and NAND2, NOR2 and the inverter
the simple gates; the tile's arithmetic also uses XOR2 widely (688).
Neither level uses a MUX2 beyond the two in its reset synchronizers, so
none is spared. The diode lets an ECO route that breaks the antenna rule be
mended without removing fill. Every input is tied: the flops' resets high,
their clock, data, scan and enable pins low, the clock gate's inputs low, so
that the tree builder never sees a spare and the skew is untouched. A tie
cell serves at most eight pins, the library's fanout limit. Gates and ties
are dont_touch. The flops and clock gate are not, because a dont_touch flop
stops the tree builder; nothing in the flow removes an unused flop, and
``scripts/spare_figures.py`` checks each cluster whole in the final DEF. The
stage and floorplan checks exempt the ``spare_`` prefix from the unclocked
register and chain checks and print how many cells they exempted.

=========  ============  ============
level      full reach    small reach
=========  ============  ============
tile       150 um        75 um
engine     350 um        150 um
=========  ============  ============

In the engine, full clusters within 300 um took 3.2% of the logic cells,
above the 3% that the spares may take, so they stand within 350 um. The
small clusters keep the engine's spine, pair channels, stream and APB logic
and the tile strips within 150 um. Legalization and repair move cells after
the stage, so the routed reach is a little longer. The clusters, cells,
share and routed reach of the layouts handed over are in
:doc:`integration` (Spare cells and metal-only ECOs).

Revision cells
--------------

ID bits 15:12 (:doc:`interface`) come from ``mce_revision``: each bit's net
is driven by an ``sg13g2_tielo`` and an ``sg13g2_tiehi`` stands beside it,
unconnected, so a change of Metal1, Via1 and Metal2 alone can move the net
to the other cell. Synthesis keeps both (they are instantiated with
``keep``) and sees their outputs as cell pins, not constants, so the ID read
keeps its gates. Before the floorplan's tie repair, which would give the
load a new tie cell and remove the unused one,
``flow/engine/revision_keep.tcl`` marks the eight cells and their nets
dont_touch. Global placement puts the used cell by its load. Once the
layout is routed, the route step's closure (``flow/engine/route_closure.tcl``)
sets the unused cell against it in the same row, on the side away from the
load, fixes both, legalizes the cells around them and routes their nets
again, so that a metal change reaches the load with a few microns of
Metal2 while the clock tree stays as built. The same closure makes each
buffer or inverter one size larger whose pin reads above the repair's
slew target (the limit less SLEW_MARGIN) on the flow's extraction of the
routed wires.

Power grid
----------

The engine's supply pins are its TopMetal1 straps, which the chip feeds from
TopMetal2. The grid has three parts:

- TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, VDD and VSS 37.8 um
  apart, over the whole die, tiles and banks included.
- Metal1 rails on every row, joined to TopMetal1 by stacked vias where they
  cross. Metal2 to Metal5 stay free between the straps.
- A macro grid on each bank: one Metal5 strap, 3 um wide, for each supply pin,
  laid across the height that all shapes of that pin share. That puts VDD!
  23.5 um from the pin edge, VSS! at 68.5 um and VDDARRAY! at 95.2 um, mirrored
  with the bank. Each strap crosses the pin's upright Metal4 shapes, and
  TopMetal1 crosses the straps. VDD! and VDDARRAY! both join VDD.
- On each tile, TopMetal1 crosses the tile's own Metal5 straps, which are its
  supply pins.

The three straps over a bank take about 24 of its 326 Metal5 tracks, which
leaves Metal5 to the network. They carry little current: a bank draws about
2 mA in the workload and at most 6.6 mA with a read and a write in every cycle
(26 pJ a read and 33 pJ a write at 133 MHz), fed from nine TopMetal1 crossings,
so the drop across a strap and its vias stays under 2 mV. The cells' current
flows through the stacked vias and along the Metal1 rails, at most 37.8 um
from a strap.

On the routed engine at the workload's power (121.4 mW, of which 82.0 mW are
the tiles' own and 9.1 mW the banks'), sign-off reads a worst static drop of
1.30 mV (0.11% of 1.2 V) with the supply fed at the TopMetal1 pins. The
flow's own solver, at its default activity (160 mW) and at 1.08 V, reads
22.4 mV on VDD and 23.5 mV on VSS. Sign-off's figure is the one judged, and
the TopMetal1 pitch stays at 75.6 um.

Tile grid
~~~~~~~~~

Inside the tile, Metal1 rails carry the cells and a Metal5 strap 1.2 um wide
lies over every rail, 245 straps in all (VSS on the 123 rails from 7.56 um up
in steps of 7.56 um, VDD on the 122 between them). Each rail meets its strap
in single-cut stacks every 20 um, which leave Metal2 to Metal4 free between
them. Both layers run horizontally, so the straps of one net are joined by an
upright Metal5 spine, and the two nets' spines stand at opposite ends of the
tile. Each net is then one comb on Metal5, and the two combs interleave. The
tile has no supply wire on Metal2 to Metal4. Every Metal5 supply shape is a
pin, and the engine's TopMetal1 straps land on each strap they cross.

The spines and the strap ends are placed against the engine's TopMetal1
straps, which are 2.2 um wide with one every 37.8 um (VDD and VSS in turn,
each at a pitch of 75.6 um), centred 13.6 um from the engine's core. Tiles 0
and 3 stand at the core's west edge (R0), tiles 1 and 2 at its east edge
mirrored (MY), so the straps fall at different places over the tile's ends.
In the tile's own coordinates (core 4.32 to 467.04 um, die 471.07 um wide):

==========  ========================  ========================
tile end    R0 (tiles 0, 3)           MY (tiles 1, 2)
==========  ========================  ========================
west        VDD at 12.50 to 14.70 um  VDD at 6.18 to 8.38 um
east        VDD at 466.10 to 468.30   VDD at 459.78 to 461.98
==========  ========================  ========================

Both orientations leave the die margins west of 6.18 um and east of 468.30
um clear of TopMetal1, so the spines and every strap end lie there:

=========================  ==================  =================================
shape                      x in the tile (um)  from
=========================  ==================  =================================
VSS spine                  2.88 to 4.08        0.24 um short of the VDD straps
VDD strap                  4.32 to 469.98      core edge to the VDD spine
VSS strap                  2.88 to 468.54      ends 0.24 um east of TopMetal1
VDD spine                  468.78 to 469.98    0.24 um past the VSS strap ends
=========================  ==================  =================================

- VSS takes the west spine because its straps are the outer rows (7.56 and
  929.88 um), so its spine spans the whole grid (6.96 to 930.48 um) and every
  VDD strap end faces it. The VDD spine runs from 10.74 to 926.70 um at the
  east end, the pin edge.
- The gap between a strap end and the other net's spine is 0.24 um, rule
  Mn.e of the kit (Metal5 wider than 0.39 um with a parallel run above
  1.0 um; the strap end gives a run of 1.2 um). The technology LEF's
  spacing table gives the same 0.24 um.
- The spines are 1.2 um wide, as the straps. No via lands on them: no rail
  runs under the die margin, since the rows end at the core, and no
  TopMetal1 strap lies above them in either orientation. They also stay
  under the 1.4 um from which the kit asks for two cuts in a via to Metal5
  (MINIMUMCUT 2 WIDTH 1.4 on Metal5, for Via4 from below as for TopVia1 from
  above). Every Via4 of the tile is a single cut on a 1.2 um strap.
- In tiles 0 and 3 the east TopMetal1 strap now crosses the whole width of
  each VDD strap, which runs on to its spine, where release 1.3's straps
  ended under it at the core edge and left 0.94 um, too little for a
  TopVia1 (0.42 um with 0.42 um of TopMetal1 enclosure on each side).
- The spines take no signal track, because the tile routes its signals on
  Metal2 to Metal4 and Metal5 holds only the grid. They and the drawn-out
  strap ends add about 3,100 um2 of Metal5 in the margins to the straps'
  136,000 um2, which takes Metal5 from 30.9% to 31.6% of the die.
- The spines carry almost no current. Every strap is a pin and is fed in
  its own right (by each TopMetal1 strap of its net in the engine, and by
  sign-off at every pin for the tile alone), so a spine joins the straps
  for the grid check and carries only the difference between neighbours.

We predict the tile's static drop alone from the rail stacks. Each rail
meets its own net's grid every 20 um through four single cuts (80 ohm),
where release 1.3 joined it only at its net's Metal4 straps, every 90 um,
through stacks of two and four cuts (35 ohm). That doubles the conductance
from each rail to the pins, so the worst drop should fall from release
1.3's 2.11 mV (0.176%) to about 1.0 to 1.2 mV (0.09%), against the tile's
1.0% share below. ``runs/tile_grid.rst`` gives the figure measured.

The specification allows 3% of static drop per rail in all. We split it
between the levels, since a tile's drop adds to the engine's at the tile's
pins:

=======  ==========  =========================================
level    limit       fed from
=======  ==========  =========================================
tile     1.0%        its Metal5 pins
engine   2.0%        its TopMetal1 pins
total    3.0%
=======  ==========  =========================================
