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
