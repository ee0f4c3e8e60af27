Engine routing and GDS
======================

Signals are routed on Metal2 to Metal5, with Metal1 for pin access, and
TopMetal1 carries only the supply straps, which are the engine's supply
pins. Before global routing every tile input and every gate that a tile
drives gets an ``sg13g2_antennanp`` diode (1,174), because the tile's
abstract states only the antenna areas at its edge. The global router then
repairs design rules, setup and hold on its routes, and the flow repairs
the antennas that remain before and after detailed routing. The rows get
plain fill cells after routing, no decap cells. The final GDS merges the
kit's cells, the bank GDS and the tile GDS from ``build/tile/views``.

Margins against sign-off
------------------------

Three routed trials each passed the flow's own timing and failed one
sign-off check on a handful of pins.

- With a setup margin of 0.1 ns for the repair on the global routes,
  sign-off read one path 0.42 ns short, from a bank's read data register in
  the east column to ``u_tile0/rd0_data[20]``. The flow's extraction gave
  it +0.24 ns. A spine mux drives the pin buffer of tile0 across the west
  bank column there, 390 fF of wire with a 1.9 ns edge, well inside the
  library's limit. A 0.8 ns slew limit on the global routes and a strong
  buffer on each of the 331 runs to tile inputs were both tried, and each
  put 550 to 640 tracks of overflow into the spine or the tile channels.
- With 0.6 ns the slack passed (+0.120 ns), but the first whole sign-off
  run found ``s_axis_tvalid`` meeting logic with no buffer, since repair
  had rebuilt the logic behind it. Every port now keeps its buffer, a
  setting of the tool layer (``tools/engine_floorplan.tcl``).
- With the port buffers kept, one of them drove 301.1 fF at sign-off's
  slow corner against a limit of 300 fF. Sign-off extracts that corner with
  12% more capacitance than the flow, so design repair now keeps every
  driver 15% under its limit (``CAP_MARGIN``), and the setup margin went to
  0.8 ns, since the runs to the tiles read up to 0.67 ns slower at
  sign-off.

Global routing
--------------

The first route after the clock tree leaves 179 tracks over the reduced
capacity, 165 of them in the middle of the spine. The repair on the routes
then adds 1,094 buffers and 360 hold buffers, and the incremental routes
end at 155 tracks on 154 edges::

  [INFO GRT-0096] Final congestion report:
  Total          3010937        572616           19.02%             0 /  2 / 179
  [INFO RSZ-0040] Inserted 1094 buffers.
  [INFO RSZ-0032] Inserted 360 hold buffers.
  [INFO ANT-0002] Found 0 net violations.

Of these, 109 lie in the spine, 40 in the tile channels and 6 at the banks'
edges, each edge one track over the capacity that the router keeps back for
detailed routing and none over the real capacity.

Detailed routing
----------------

The detailed router reaches zero markers in its tenth pass, and antenna
repair after it finds nothing more::

  [INFO DRT-0199]   Number of violations = 2650.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 3957883 um.
  Total number of vias = 248542.
  [INFO GRT-0012] Found 0 antenna violations.

Results
-------

=====================================  ===========  ===========  ===========
figure                                 margin 0.1   margin 0.6   final
=====================================  ===========  ===========  ===========
setup margin on the global routes      0.1 ns       0.6 ns       0.8 ns
capacitance margin                     none         none         15%
overflow after the route's repairs     11           82           155
router markers                         0            0            0
flow setup slack, slow                 +0.244 ns    +0.777 ns    +1.068 ns
flow hold slack                        +0.048 ns    +0.007 ns    +0.063 ns
sign-off setup slack, slow             -0.420 ns    +0.120 ns    +0.472 ns
sign-off hold slack                    +0.038 ns    +0.058 ns    +0.047 ns
sign-off electrical                    passed       port buffer  passed
cells, fill included                   179,702      178,996      179,985
=====================================  ===========  ===========  ===========

The flow's final report finds no slew, capacitance or fanout violation.
Its own static drop at the slow corner and its default activity (160 mW)
reads 22.4 mV on VDD and 23.5 mV on VSS. Sign-off judges the drop at the
workload's power with the supply fed at the TopMetal1 pins
(``engine_signoff.rst``).

The whole flow, from synthesis to GDS, takes under two minutes on 4
threads. ``make -f tools/engine.mk engine-final`` builds it.

Open
----

- The route before detailed routing is not free of overflow: 155 edges are
  one track over the reduced capacity, most of them in the middle of the
  spine. The margins that sign-off needs cost about 150 of them.
- The runs from the spine to the tile inputs keep edges near 2 ns. They
  meet timing with the margin, but a wider spine or strong drivers on the
  read network would make them far less sensitive to extraction.
