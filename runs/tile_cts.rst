Tile clock tree
===============

The tree of ``core_clk`` is built from the clock pin on the east edge, at
the middle of the tile's height, to all 2,125 scan flops and through the 41
clock gates, which stay in the tree with ``scan_en`` as their test enable.
The kit's fanout limit of 8 binds the clock cells too, so the leaf clusters
hold 8 sinks at most. The tree builder would otherwise spend up to a tenth
of the period on skew for timing, so we bound all skew at 0.15 ns. The
engine balances its own tree against the tile's insertion delay, and a tree
of about 1 ns leaves it room under its own limit of 5.1 ns. The pin drives
a single root buffer, so the tree needs no distance set between its
buffers.

Timing is not repaired inside the tree step. The hook after it sets
``clock_tree_built``, reads the flow constraints again and repairs setup and
hold at the slow and the fast corner with a hold margin of 0.1 ns. Reading
the constraints again moves every port delay from the ideal edge to the
mean clock arrival at the registers, as sign-off times it.

::

  [INFO CTS-0010]  Clock net "core_clk" has 2125 sinks.
  [INFO CTS-0018]     Created 413 clock buffers.
  [INFO CTS-0016]     Fanout distribution for the current clock = 2:2, 3:25, 4:23, 5:17, 6:27, 7:37, 8:181..
  [INFO CTS-0017]     Max level of the clock tree: 6.
  [INFO RSZ-0046] Found 216 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 216 hold buffers.

On placement estimates the tree reaches the registers between 1.074 and
1.145 ns, with 71 ps of skew and at most 103 ps of slew at a register pin.
The clock gates sit at the root side of their branches, about 0.84 ns ahead
of the last register, so their enables are timed against an early clock.
The gating checks cover that (worst gating slack after repair 0.375 ns, at
``u_beta_gate``).

Results
-------

Worst slack in ns, functional mode. The placed and the tree columns are on
placement estimates, the routed one on the flow's extracted parasitics.

=======================  ====================  ==================  ===========
figure                   placed, ideal clock   tree and repair     routed
=======================  ====================  ==================  ===========
setup, slow corner       +0.559                +0.349              +0.424
hold, slow corner        +0.265                +0.316              +0.303
hold, fast corner        +0.077                +0.101              +0.096
cell area                293,508 um2 (69%)     301,639 um2 (71%)   306,352 um2
=======================  ====================  ==================  ===========

Clock arrival at the register pins of the routed tile, with the 5% early
and late derates of the constraints:

==========  ====================  ============
corner      latency (ns)          skew (ns)
==========  ====================  ============
slow        0.916 to 1.132        0.215
fast        0.395 to 0.483        0.088
==========  ====================  ============

The tile's Liberty views give the engine a clock tree path of 0.92 to
1.41 ns at the slow corner (max, from the sharpest to the slowest edge at
the pin), 0.59 to 0.95 ns at the typical and 0.40 to 0.66 ns at the fast
corner. Sign-off, on its own extraction, gives a mean arrival at the
registers of 1.074 ns at the slow corner, 0.676 ns at the typical and
0.446 ns at the fast one, with 0.100 ns of skew and a clock slew of 64 ps.

The tree's own skew of 71 ps is well inside the bound. The derated figure
is mostly the derates' 10% spread over a 1 ns tree, which the engine's flat
figure also counts.
