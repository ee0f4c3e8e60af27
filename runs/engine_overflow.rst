Engine global route: overflow beside the tiles
==============================================

The placed engine routed globally with a total overflow of 452 tracks, all
on the vertical layers and none in the pair channels or the spine. Every
overflowing edge (390 in all, none over its real capacity) lay in the tile
channels (x 481 to 531 um and 2306 to 2356 um) at two heights, 650 to
850 um and 1300 to 1450 um::

  Metal2          522373         82484           15.79%             0 /  3 / 253
  Metal4          737255        126524           17.16%             0 /  2 / 199
  comment: capacity:17 usage:22 congestion:5
  bbox = (511.2000, 734.4000) - (518.4000, 741.6000) on Layer -

Cause
-----

The nets in those gcells were nets into and out of the tiles, and almost
every one ran through a buffer that timing-driven placement had inserted
and kept (3,398 such buffers in the engine). The placer cannot put a cell
over a bank, so a buffer between a spine driver and a tile pin landed at
the nearest free rows, the tile channel, at the height of its driver. For
example, the mux of ``u_tile0/rd0_data[23]`` stood in the spine at
(1361, 703) um, its buffer at (517, 714) um and the pin at y = 1864 um. The
net crossed the bank column at 703 um and then climbed 1150 um inside the
40 um channel. About 150 such buffers stood in each channel at the height
of the spine's read network (600 to 800 um) and of the host's
configuration registers (1400 to 1600 um), which is where the channel
overflowed.

The other suspects did not hold up. Without the pin diodes the overflow
was 459 tracks, so the diodes are not the cause. Horizontal overflow was
zero, so the bank straps on Metal5 (24 of 326 tracks over a bank) leave
the crossings enough room. The tile's pins sit on Metal3 along the whole
edge at a 2.52 um pitch, and each route only has to arrive at its pin's
height to need no vertical run in the channel.

Fix
---

Each net to a tile should cross the bank column at the height of its pin
and do its vertical travel in the spine, which has 1460 tracks across. Three
changes bring this about:

- ``tile_nets_hold.tcl`` marks the nets at the tile pins untouchable during
  timing-driven global placement, so the placer adds no buffers to them.
  ``place_hooks.tcl`` releases them after placement.
- ``tile_cells.tcl`` runs after placement repair and again after the
  repair that follows the clock tree. It moves the buffer that drives a tile
  input alone, and the buffer that a tile output drives alone, beside the
  pin at the pin's height.
- ``macros.tcl`` blocks placement in the tile channels, but for a 12 um
  strip beside the tile's 5 um gap, which holds the pin diodes and the pin
  buffers. The channels stay 40 um wide.

Trials were judged on the global route of the placed engine, with the pin
diodes, on the same netlist.

======================================  ==========  ================
trial                                   overflow    routed slack
======================================  ==========  ================
as placed                               452         +0.250 ns
no pin diodes                           459         +0.166 ns
no timing-driven placement              6           -4.245 ns
channel blocked, 10 um strip            532         +0.509 ns
and tile nets held in placement         200         -0.048 ns
and 4 um strip                          160         +0.059 ns
and pin buffers at the pins, 12 um      7           -0.008 ns
======================================  ==========  ================

Timing-driven placement stays, since without it the exchange unit and the
host missed by 3 ns. With the channels blocked alone the buffers moved to
the open rows of the host strip and of the strip between tile1 and tile2,
and the overflow moved with them.

Result in the flow
------------------

The full flow adds scan, the clock tree and its repairs, and drops the pair
channel regions after global placement, so the figures move. The global
route of the placed engine (``make engine-grt``) leaves 181 tracks, 161 of
them in the spine, most near y = 1200 um, and 3 in a tile channel::

  Total          2893213        531343           18.37%             0 /  4 / 181

The flow's global route after the clock tree starts at 179 tracks, 165 of
them in the spine. The repair on the routes, with the setup and capacitance
margins that sign-off needs (``engine_route.rst``), ends at 155 tracks: 109
in the spine, 40 in the tile channels and 6 at the banks' edges, each one
track over the reduced capacity and none over the real one. With smaller
margins the same flow ended at 11 and 82 tracks but missed sign-off.

=====================================  ====================  ====================
figure                                 before                after
=====================================  ====================  ====================
overflow, placed engine                452 (tile channels)   181 (161 in spine)
overflow in the tile channels, placed  452                   3
overflow, flow route after repairs     not run               155
busiest spine cut                      54%                   64%
busiest pair channel end               39%                   41%
=====================================  ====================  ====================

Open
----

The spine now carries the vertical runs and is at 56 to 64% of its tracks
across its middle, with most of the overflow where the read network's muxes
sit. The last edges over the reduced capacity were left to the detailed
router, which ended with no markers. A spine 50 um wider, or moving part of
the read network into the bands, would give room for a route with no
overflow at all.

Release 1.3
-----------

Release 1.2's route step ended 259 tracks over the global router's reduced
capacity on 226 gcell edges, 160 at its first global route, and no record
said where. We split both congestion reports by region with
``make engine-overflow`` (``scripts/overflow_split.py``), on release 1.2's
database and on every run below. A marker is one gcell and direction with
its layers summed, so there are fewer markers than edges; the tracks match
the router's totals.

===================  =============  =============  ===================================
region               release 1.2,   release 1.2,   cause (end of the step)
                     first          end
===================  =============  =============  ===================================
spine, north inner   45             81             north rows read south, north
                                                   tiles' port words climbing back,
                                                   exchange logic
tile channel west    92             138            ``cfg_data`` and tile command
                                                   words to tile0 and tile3, repair
                                                   buffer strings, beta words
tile channel east    20             33             the same words to tile1 and tile2
other                3              7              spine south, one bank edge
total                160            259
===================  =============  =============  ===================================

The busiest spine cut was at y = 1238 um: 1,120 wires on about 1,105
tracks after the reduction (101%), 405 of them read data, 295 exchange
logic and 159 write data. The middle cut carried 393 read nets, close to
the 384 bits that the read select lets cross.

Run B1, revision 1 rolled into the RTL and nothing else changed, placed
the same logic differently and ended at 747 and 571 tracks: 411 and 157
first in the west and east channels, 148 in the spine's north inner band.
Nearly all the engine's logic stands in the spine in both releases (8,653
of 10,406 synthesized gates in B1); the bands and the host strip hold
little beyond the APB slave.

Causes and changes
~~~~~~~~~~~~~~~~~~

- Tile channels. A word sent to several tiles gets one buffer a tile beside
  that tile's pins. Tile0 and tile3 share the west channel, so the net
  between their buffers ran its whole length (``cfg_data`` 32 nets, the
  tile command words 8). The per-tile buffers of such words now stand at
  the spine's edge at their pins' height, and the wire to the pins runs
  across the bank column on Metal5. The clock's buffers stay beside the
  pins, since the tree takes their place. Run OV1 on B1's netlist: the
  channels fell from 411 and 157 tracks to 0 and 0, and stayed at 0 or 2
  in every later run.
- Read network. For each port the two tiles of a half read one row of each
  half, so each half now sends across only the row that the other half's
  tiles need (``doc/spec.rst``, Read select): 192 bits in place of 384.
  Run B2: 207 read nets across the middle cut against 378 in B1. The
  spine still overflowed (323 first, 684 at the end), in a band at y =
  1150 to 1250 um.
- Write registers. The band held the network's write registers of all
  four high indices, with their words to the banks of both halves (274
  mentions in the markers of the band in run B3a). The registers of the
  north indices are now held above the spine's middle and those of the
  south ones below it during global placement (``regions.tcl``). Run W1:
  4 tracks first, 15 at the end; the busiest cut fell to 88%.

Changes that were tried and dropped, each judged at global route:

=======  =============================================  ==============  =========
run      change                                         first / end     verdict
=======  =============================================  ==============  =========
OV2      exchange unit's registers held in the bands    5,498 / -       dropped
B3a      the whole design routed again at the step's    353 / 805       dropped
         end, in place of the incremental routes
B3b      host registers held in the host strip          1,029 / 889     dropped
O4       read selects held by half in the spine         1,721 / -       dropped
=======  =============================================  ==============  =========

With the exchange unit in the bands, its two halves and the network met
only through the spine, and the spine's middle overflowed by thousands of
tracks; timing repair also rebuilt 1,019 cones. A whole global route of
B2's finished database outside the flow gave 160 tracks, but inside the
step, after the antenna repair, it gave 805, more than the incremental
routes left.

Result
~~~~~~

Release 1.3's layout (run W3: W2's placement and clock tree of
``engine_skew.rst``, with the ports' own buffers kept in the route step)
ends the route step's first global route at 7 tracks on 7 edges and the
step at 9 on 8, none over the real capacity; detailed routing ends with no
marker. W2 had ended at 8 and 14.

=====================================  ==============  ==============
figure                                 release 1.2     release 1.3
=====================================  ==============  ==============
overflow, first global route           160 on 143      7 on 7
overflow, end of the route step        259 on 226      9 on 8
of which in the tile channels (end)    171             4
busiest spine cut                      y 1238, 101%    y 1166, 88.3%
middle cut                             81.0%           61.2%
read nets across the middle            393             206
=====================================  ==============  ==============

Open
~~~~

The last 9 tracks lie at the bottom of the north rows' column selects
(y = 1123 to 1159 um, 5) and beside tile0's pins in the west channel at
y = 1231 um (4). The row stays in
``signoff/pending`` with these figures; holding the read selects by half
(O4) made it far worse, and no further change was tried.
