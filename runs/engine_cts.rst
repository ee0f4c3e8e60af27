Engine scan and clock tree
==========================

Scan
----

Every flop of the engine becomes ``sg13g2_sdfrbpq_1`` after the floorplan
(4,415 flops), with its test enable on ``scan_en``. The clock gates keep
``scan_en`` as their test enable. After global placement the chains are
stitched by place (``scan_stitch.tcl``): each flop is traced through its
clock gates to its clock port, the core flops are sorted by their angle
about the die centre and cut into eight equal sectors, and each sector is
ordered from its tile's scan pins outwards. A synchronizer's first stage is
always followed by its own second stage, so no chain ends on one.

=====  ========  ======================  ============  =========
chain  clock     through                 engine flops  length
=====  ========  ======================  ============  =========
0      core_clk  u_tile0 chains 0 and 1  541           1604
1      core_clk  u_tile0 chains 2 and 3  542           1604
2      core_clk  u_tile1 chains 0 and 1  541           1604
3      core_clk  u_tile1 chains 2 and 3  542           1604
4      core_clk  u_tile2 chains 0 and 1  541           1604
5      core_clk  u_tile2 chains 2 and 3  541           1603
6      core_clk  u_tile3 chains 0 and 1  542           1605
7      core_clk  u_tile3 chains 2 and 3  541           1603
8      apb_clk   none                    84            84
=====  ========  ======================  ============  =========

The tile's chains hold 531, 532, 531 and 531 flops. ``scan_en`` reaches
4,531 pins through a buffer tree of 25 levels with a fanout of 8 at most.
A shift of a random pattern through the routed netlist, with each tile's
routed netlist in place (``make -f tools/engine.mk engine-scan-sim``),
found every chain at its length::

  SCAN chain 0: 1604 flops, the output follows the input after as many cycles
  SCAN chain 8: 84 flops, the output follows the input after as many cycles
  SCAN PASS 9 chains

The same run on a netlist with the first and last flops of chain 0 swapped
fails (``engine-scan-sim-bad``): ``SCAN FAIL 1 of 9 chains``.

Clock tree
----------

``core_clk`` enters at the middle of the west edge. The tree builder
balances the banks' ``A_CLK`` and ``B_CLK``, the engine's registers and
the clock gates against the tiles' clock pins, whose insertion it takes
from the tiles' views (``max_clock_tree_path`` of 0.92 to 1.41 ns at the
slow corner). Leaf clusters hold 8 sinks at most, all skew is bounded at
0.3 ns and the slew at register pins at 0.18 ns::

  [INFO CTS-0010]  Clock net "core_clk" has 4367 sinks.
  [INFO CTS-0018]     Created 1239 clock buffers.

The tree reaches its sinks between 1.04 and 2.28 ns, the tiles' clock pins
first, about a nanosecond early on purpose, with at most 84 ps of slew at a
register and 174 mm of wire. By the timer the registers lie 0.53 ns apart,
derates included. ``apb_clk`` has its own
tree of 18 buffers in the north band, with 12 ps of skew.

The first trees had leaf buffers of the pair channels in the bands above
and below the outer banks, because the pair channel regions keep out every
cell that is not in their group, the tree's cells and the hold buffers
included. The wire ran round a bank to its registers and the slew there
reached 0.44 to 0.6 ns. The regions now go once global placement has put
the registers into their channels. With that the tree's wire fell from
313 mm to 174 mm and the worst register slew from 440 ps to 84 ps.

Flat across the levels
~~~~~~~~~~~~~~~~~~~~~~

``make -f tools/engine.mk engine-flat-clock`` times the routed engine with
the tiles' routed netlists and parasitics in place and lists the arrival at
every register of ``core_clk``, the banks included, with the constraints'
5% derates.

======  ==============  ==================  ================  ==================
corner  insertion (ns)  engine (ns)         tiles (ns)        skew (ns)
======  ==============  ==================  ================  ==================
slow    2.314           1.773 to 2.314      1.913 to 2.295    0.354 (0.540)
fast    1.013           0.769 to 1.013      0.826 to 1.003    0.163 (0.244)
======  ==============  ==================  ================  ==================

Skew is the spread of late arrivals, and in brackets the latest late
arrival against the earliest early one. Both corners are within the 5.1 ns
and 0.7 ns targets. The banks' clock pins arrive between 1.96 and 2.00 ns
at the slow corner. At the worst bank ``A_CLK`` comes 0.03 ns after the
earliest of its read data registers (late against early), against the
floorplan's aim of no later, and the read path still meets setup.

Timing repair after the tree
----------------------------

The tree step does not repair. ``cts.tcl`` sets ``clock_tree_built``,
reads the flow's constraints again, so that port delays follow the mean
clock arrival, and repairs setup and hold at the slow and fast corners with
a hold margin of 0.1 ns. It then moves the buffers at the tile pins back
beside their pins (see ``engine_overflow.rst``) and legalizes::

  [INFO RSZ-0040] Inserted 1900 buffers.
  [INFO RSZ-0046] Found 1368 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2604 hold buffers.
  worst slack max 0.279
  worst slack min 0.100

Of the 2,964 hold buffers in the final layout, 2,844 stand in the pair
channels, mostly on the banks' write data, mask and address inputs, which
need about a nanosecond of hold at the slow corner.

=========================  ===================  ===================
figure                     first tree           final tree
=========================  ===================  ===================
pair channel regions       kept                 dropped after placement
clock buffers (core_clk)   1,848                1,239
tree wire                  313 mm               174 mm
worst register slew, slow  440 ps               84 ps
setup after repair         +0.31 ns             +0.28 ns
hold after repair          +0.10 ns             +0.10 ns
=========================  ===================  ===================

Not checked
-----------

The flat figures rest on the flow's own extraction of both levels, not on
sign-off's. Sign-off's own clock figures count only the engine's
registers.
