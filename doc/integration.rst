Integration notes
=================

The engine is handed to the chip top as a hard macro with its own power
grid. It sits east of the host interface block, which drives both streams,
``core_clk`` and ``core_rst_n`` from the west edge, and it takes the APB bus
on its north edge.

Views
-----

``make handoff`` writes the views of release 1.3 into ``build/handoff`` and
then runs their checks. It takes what the sign-off command wrote for each
level (``build/signoff/tile`` and ``build/signoff/engine``: the DEF and
netlist of the layout and the SPEF of each corner), the engine's GDS from
the layout flow and the flat clock report (``make clock-insertion``), and
builds nothing. A missing file stops it with the file's name.

The inputs must come from one run. The netlist and SPEF of a level must not
be older than its DEF, the GDS must not be older than the flow's database,
and the flow's DEFs, the tile's views and the mode constraints must have the
hashes that the sign-off reports list. The flow may stream its GDS again
from the same database, which gives it new dates, so a GDS whose hash
differs from the report is noted and not refused. While the constraints are
being changed ahead of a new sign-off, ``VIEWS_CONSTRAINTS`` can name a
folder with the signed copies.

===============  ====================================================  =====================================
view             file                                                  source
===============  ====================================================  =====================================
layout           ``mce_engine.gds``                                    flow GDS, tiles and banks merged
abstract         ``mce_engine.lef``                                    sign-off DEF of the engine
netlist          ``mce_engine.v``                                      sign-off netlists, tile module first
timing           ``mce_engine_slow.lib``, ``mce_engine_fast.lib``      flat model, one corner a session
parasitics       ``mce_engine_slow.spef``, ``mce_engine_fast.spef``,   sign-off extraction as it is
                 ``mce_tile_slow.spef``, ``mce_tile_fast.spef``
constraints      ``engine_func_slow.sdc``, ``engine_func_fast.sdc``,   mode constraints, resolved per corner
                 ``engine_shift_slow.sdc``, ``engine_shift_fast.sdc``
clock insertion  ``clock_insertion.rpt``                               flat clock check, both corners
sources          ``sources.sha256``                                    hashes of every input
===============  ====================================================  =====================================

The netlist holds every cell of the layout that has a signal pin, antenna
diodes included. Only fill (``sg13g2_fill_*``) is left out. No decap is
placed, and the kit's cells carry their own taps. A tile instance takes
``mce_tile_*.spef`` under its own path (``read_spef -path u_tile0``). The
slow SPEF is the maximum-RC extraction and the fast one the minimum-RC one,
as sign-off timed them.

The abstract has the outline of the die, the signal pins on Metal2 to Metal5
at the die edge, blockages over the whole die on Metal1 to TopMetal1 and the
TopMetal1 straps as the supply pins ``VDD`` and ``VSS``. It has nothing on
TopMetal2.

Constraints
~~~~~~~~~~~

The mode constraints count the port budgets from the mean ``core_clk`` and
``apb_clk`` arrival at the registers, through the sign-off procedures in
``/opt/signoff/sdc.tcl``. The hand-off constraints need neither those
procedures nor Tcl. A session with the routed engine at one corner reads the
mode's constraints, and the port delays are written as numbers: the budget
plus the arrival at the reference register, late for ``-max`` and early for
``-min``, as OpenSTA counts a reference pin. The arrival depends on the
corner, so each mode has a file for each corner. Exceptions and case
analysis name their objects in full and keep the heading and reason that
stand above them in the source.

========  ========  =====================  =====================
clock     register  slow, late / early     fast, late / early
========  ========  =====================  =====================
core_clk  (a)       2.448 / 2.215 ns       1.105 / 1.000 ns
apb_clk   (b)       0.583 / 0.527 ns       0.257 / 0.233 ns
========  ========  =====================  =====================

(a) The reference register that the mode constraints name:
``u_exchange.select_low_beta_q[9]`` at the slow corner and
``g_bank[11].u_bank.write_mask_q[24]`` at the fast one. (b)
``u_apb.prdata_q[7]`` at the slow corner and ``u_apb.request_address_q[4]``
at the fast one. Release 1.3's layout (run W3, signed off in SP10).

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner's libraries and
parasitics, because a session with several corners gives every view the
slow clock-to-output and hides hold at the chip top. The session links the
engine flat with its four tiles and reads the layout flow's constraints
(``engine_flow.sdc``, both modes in one) without their port drivers, since
``write_timing_model`` would count a driver into every arc. The setup and
hold arcs carry the constraints' derates. The clock-to-output arcs do not,
and take the chip's own derates. Exceptions with ``-through`` or ``-to`` do
not enter the model.

Checks
~~~~~~

Each check fails on a bad input, which its ``-bad`` target builds in
``build/h_views/bad`` (``make handoff-checks-bad`` runs them all).

=====================  ===========================================  ===============================
target                 holds                                        bad input
=====================  ===========================================  ===============================
handoff-check-netlist  instances of each master in the netlist      one antenna diode removed
                       against the DEF's components less fill, at
                       both levels
handoff-check-lef      a pin for every port on its side (streams    a pin removed, VDD on Metal5,
                       and ``core_clk`` west, APB north, scan and   an OBS on TopMetal2, a wrong
                       ``test_mode`` south), supplies on TopMetal1  size
                       only, OBS on Metal1 to TopMetal1, nothing
                       on TopMetal2, size of the die
handoff-check-sdc      each resolved file in a fresh session        the functional file of the
                       without the procedures: the same commands,   slow corner without the false
                       clocks and slack, and the worst slack at     path on the resets' hold
                       every port within 1 ps
handoff-check-top      a chip top on the LEF and Liberty alone      Liberty without the arcs of
                                                                    ``s_axis_tvalid``, LEF without
                                                                    ``m_axis_tuser``
handoff-check-models   the models' port arcs against flat timing    the slow setup arc of
                       of the same ports                            ``s_axis_tvalid`` 50 ps later;
                                                                    its slow hold arc 10 ps past
                                                                    the listed limit
handoff-check-gds      every tile and bank placed, with its shapes
=====================  ===========================================  ===============================

The chip top places the engine in a die with 300 um to its west and 200 um
above it, ties every engine pin to a top port and reads the clocks, port
delays, drivers, loads and derates of the functional constraints of its
corner. A pin that is missing from the LEF or the Liberty model fails it, as
does a pin without a timing arc and a port outside its budget. Three pins
have no arc: ``test_mode``, which is held still and false in the layout's
constraints, and ``apb_paddr[1:0]``, which are not read. The resets and
``scan_en`` have arcs but no budget in either mode.

The model check times each port from or to its own clock edge, once flat
(both netlists and the sign-off SPEF) and once through the model in a top
of its own, with the same clocks, loads and derates. The tolerance is
10 ps. The model takes the worst path of each arc and interpolates its
tables, whose load points lie at 4 and 23 fF around the 20 fF load, and
10 ps covers that with twice the largest error we saw. One check is
listed as allowed to be more pessimistic than that: the hold arc of
``s_axis_tvalid``, up to 55 ps at the slow corner and 25 ps at the fast one.
The router's timer, which writes the models, times one cell on that port's
shortest path (``_22862_``, ``sg13g2_a221oi_1``, A1 rising to Y falling) at
0.138 ns, where the sign-off timer and the flat timer give 0.188 ns from the
same arc, slew, load and parasitics. The model therefore asks the chip top
for 50.7 ps (slow) and 20.3 ps (fast) more hold margin at that port than the
engine needs; the chip top's hold at the streams stays positive with it
(below). A listed check fails if it is not needed, and the model check's bad
input also fails on that arc made 10 ps more pessimistic. The ports under
exceptions in the layout's constraints are left out: ``core_rst_n`` and
``apb_rst_n`` (bounded by ``set_max_delay``, hold false), ``scan_en``
(bounded, hold false) and ``test_mode`` (false).

Results
~~~~~~~

From ``make handoff`` on the signed-off layouts of both levels (tile T05,
engine W3, workspace sign-off SP10):

=================  ================================================
check              result
=================  ================================================
netlist, engine    31,368 of 180,353 components (148,985 fill), equal
netlist, tile      20,101 of 35,517 components (15,416 fill), equal
abstract           2838.24 x 2184.84 um, 240 signal pins for 240
                   ports, 239 supply shapes on TopMetal1
GDS                4 tiles and 16 banks placed, each with its shapes
=================  ================================================

Each constraint file came back with 2 clocks, 246 input delays, 222 output
delays, 3 ``set_max_delay``, 3 ``set_false_path``, 2 ``set_case_analysis``
and the 1.5 ns ``set_max_transition``, and every port slack within 1 ps:

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   slow    +1.075      +0.109
func   fast    +2.998      +0.069
shift  slow    +6.360      +0.109
shift  fast    +7.067      +0.069
=====  ======  ==========  =========

Worst slack at the chip top against the budgets, in ns:

=========  ==========  =========  ==========  =========
ports      slow setup  slow hold  fast setup  fast hold
=========  ==========  =========  ==========  =========
streams    +1.078      +0.573     +3.000      +0.149
APB        +7.268      +0.417     +9.238      +0.146
scan       +1.968      +0.772     +3.223      +0.245
=========  ==========  =========  ==========  =========

Apart from the listed hold arc of ``s_axis_tvalid`` (50.7 ps slow, 20.3 ps
fast, both pessimistic), the models differ from flat timing by at most
3.4 ps at the slow corner (``apb_penable`` hold) and 1.5 ps at the fast one
(``m_axis_tuser`` setup), over 464 port checks a corner.

``make handoff-picture`` draws the routed engine from the sign-off DEF into
``doc/pictures/engine_routed.png``.

Pins and keep-outs
------------------

The engine is 2838.24 x 2184.84 um. Every signal pin sits on the die edge:

=====  ======================================  =====  ===============  ==============================
side   ports                                   pins   layers           place and pitch
=====  ======================================  =====  ===============  ==============================
west   ``m_axis_*``, ``core_clk``,             137    Metal3, Metal5   y = 950.5 to 1234.4 um, about
       ``core_rst_n``, ``s_axis_*``                   alternating      2.1 um apart, between tile0
                                                                       and tile3
north  ``apb_*``                               83     Metal4, Metal2   x = 1319.5 to 1516.3 um,
                                                      alternating      2.4 um apart, over the spine
south  ``scan_en``, ``test_mode``,             20     Metal4, Metal2   x = 1371.4 to 1462.6 um,
       ``scan_in[8:0]``, ``scan_out[8:0]``            alternating      4.8 um apart
=====  ======================================  =====  ===============  ==============================

- The east edge has no pins.
- The LEF blocks Metal1 to TopMetal1 over the whole die. The chip may
  route over the engine on TopMetal2 only, and must keep its own cells
  outside the die.
- Inside the die the tiles keep a 5 um gap, the banks 10 um
  above and below and 4 um at their short sides. The chip sees none of it.

Clocks
------

``core_clk`` enters on the west edge and reaches every register of the
engine, the clock pins of the 16 banks and the tiles' own trees. The flat
clock report (``clock_insertion.rpt``) gives, for release 1.3 (run F10,
``runs/flat_timing.rst``), the insertion range and skew in ns:

=================================  ======================  ======================
sinks                              slow: insertion, skew   fast: insertion, skew
=================================  ======================  ======================
engine registers (4,348)           2.210 to 2.390, 0.181   0.987 to 1.099, 0.112
tile registers (4 x 2,125)         2.136 to 2.323, 0.187   0.942 to 1.048, 0.106
bank clock pins (32)               1.737 to 1.951, 0.214   0.751 to 0.855, 0.104
all sinks (12,880)                 1.737 to 2.390, 0.653   0.751 to 1.099, 0.349
stream port registers (200)        2.277 to 2.361, 0.084   1.009 to 1.074, 0.064
=================================  ======================  ======================

Insertion is the mean of a sink's early and late arrival. The largest late
arrival, with the constraints' derates, is 2.510 ns at the slow corner and
1.154 ns at the fast one. The stream port registers are the 200 that
capture an ``s_axis_*`` or ``m_axis_*`` input or drive such an output, with
a mean of 2.321 ns (slow) and 1.053 ns (fast). The banks are clocked ahead
of the registers that drive them on purpose (``doc/floorplan.rst``,
Clocking).

Insertion is at most 5.1 ns and skew at most 0.7 ns over all sinks at both
corners. The skew target of release 1.3, 0.600 ns at the slow corner, is
missed by 53 ps (``runs/engine_skew.rst``). The host interface block
balances its own stream registers to the stream registers' insertion in the
report, which it reads as the engine's clock latency at the stream ports.
That insertion is later than release 1.2.1's (2.055 to 2.179 ns slow, 0.895
to 0.980 ns fast, mean 2.125 and 0.936 ns), by 0.196 ns at the slow corner
and 0.117 ns at the fast one on the mean, so the host block must be
balanced again to this report. The port budgets below count from the same
arrival.

- ``apb_clk`` enters on the north edge and clocks only the APB slave and its
  synchronizers (84 registers, 0.552 to 0.577 ns at the slow corner, 0.225 to 0.248 ns at
  the fast one). It is asynchronous to ``core_clk``.
- In shift mode both clocks run at 25 MHz. Chains 0 to 7 shift on
  ``core_clk`` and chain 8 on ``apb_clk``.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers, one in each domain and one in each tile. Each must be held
low for at least 8 ``apb_clk`` cycles (160 ns), which also covers 8
``core_clk`` cycles, and the clocks must run during the reset.

- ``core_rst_n`` alone returns every core register to its reset value and
  abandons a run, load or dump. The banks are left undefined, so the host
  must load a whole lattice before the next START or DUMP
  (``STATUS.LATTICE_VALID`` shows it).
- ``apb_rst_n`` alone returns the APB slave to idle. The core keeps its
  state, and an access in flight either completes as issued or has no
  effect.
- Neither port accepts a transfer while the logic behind it is in reset.
  ``doc/interface.rst`` gives the outcome of an access that meets a reset.

Port budgets
------------

==================  ===========================  ==========================
ports               budget outside the engine    reference
==================  ===========================  ==========================
``s_axis_*``        3.0 ns in and out            mean core_clk arrival
``m_axis_*``        3.0 ns in and out            mean core_clk arrival
``apb_p*``          9.0 ns in and out            mean apb_clk arrival
``scan_in[7:0]``,   3.0 ns in and out            mean core_clk arrival
``scan_out[7:0]``
``scan_in[8]``,     3.0 ns in and out            mean apb_clk arrival
``scan_out[8]``
==================  ===========================  ==========================

Drivers are taken as ``sg13g2_buf_2`` and loads as 20 fF. In shift mode the
scan ports have 10 ns on either side of the 40 ns period.

Power
-----

The engine's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``, 2.2 um
wide every 75.6 um). TopMetal2 belongs to the chip, which must feed every
strap from above. The static drop of 3% per rail is shared out between the
levels: 1.0% inside each tile, measured from its Metal5 pins, and 2.0% in the
engine's grid, measured from the TopMetal1 pins. The chip's grid must deliver
the supply at those pins.

==================================  ==========  ==========
figure                              VDD         VSS
==================================  ==========  ==========
drop in the engine (limit 2.0%)     0.101%      0.097%
drop in the tile (limit 1.0%)       0.172%      0.176%
sum of the levels (limit 3.0%)      0.273%      0.273%
supply current at the workload      98 mA       98 mA
==================================  ==========  ==========

The workload draws 117.9 mW, of which the four tiles and sixteen banks take
89.1 mW, so each rail carries about 98 mA at 1.2 V.

Power is that of the workload run at 133 MHz at the typical corner, from the
sign-off command's power check of both levels (tile T05 and engine W3, run
SP10).

Test
----

Every flop is a scan flop. ``scan_en`` selects the chain inputs and
``test_mode`` bypasses the reset synchronizers, so that the resets are
controlled from their pins. Both are plain inputs, held at 0 in function.

=======  ========  ============  ================  =================
chain    clock     length        input             output
=======  ========  ============  ================  =================
0        core_clk  1,607         ``scan_in[0]``    ``scan_out[0]``
1        core_clk  1,605         ``scan_in[1]``    ``scan_out[1]``
2        core_clk  1,607         ``scan_in[2]``    ``scan_out[2]``
3        core_clk  1,605         ``scan_in[3]``    ``scan_out[3]``
4        core_clk  1,607         ``scan_in[4]``    ``scan_out[4]``
5        core_clk  1,605         ``scan_in[5]``    ``scan_out[5]``
6        core_clk  1,607         ``scan_in[6]``    ``scan_out[6]``
7        core_clk  1,605         ``scan_in[7]``    ``scan_out[7]``
8        apb_clk   84            ``scan_in[8]``    ``scan_out[8]``
=======  ========  ============  ================  =================

The lengths are release 1.3's, from the chains stitched in its layout
(``build/engine/reports/.../scan_chains.rpt``). RUN_DONE is in the RTL, so
the chains were balanced again with it: each of chains 0 to 7 passes
through two of the four chains of one tile (531 and 532 flops, or 531 and
531) and 544 or 543 of the engine's own flops. In release 1.2.1 chain 2 had
1,607 flops and the others 1,605 to 1,607. The chains shift at 25 MHz,
with 10 ns for the tester on either side of each chain port. ``make
engine-scan-sim`` shifts a pattern through every chain of the final
netlist.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry spare cells for a fix with metal masks alone. They sit
in clusters where each level's logic lies (pictures in
``doc/pictures/engine_spares.png`` and ``tile_spares.png``), under names that
start with ``spare_`` and end with the cell kind:

======  ===============================================  ==========  =========
level   clusters                                         cells       reach
======  ===============================================  ==========  =========
tile    17 full, 42 small, spread over the whole tile    372         150 / 75
engine  21 full, 51 small: spine, pair channels, stream  435         350 / 150
        and APB logic by the west and north edges,
        exchange unit and scheduler
======  ===============================================  ==========  =========

A full cluster (``spare_fNN_``) holds a scan flop with reset, a clock gate,
AOI22, OAI21, XNOR2 (and XOR2 in the tile), NAND2 and NOR2 at drive 2, an
antenna diode and its tie cells; a small cluster (``spare_sNN_``) holds
NAND2, NOR2 and an inverter of drive 1 or 2 with one tie cell. Reach is the
distance in um within which every logic cell finds a full cluster and any
cluster. Every input is tied: the flops' resets high and their other pins
low, so that no spare is on the clock tree, and the outputs are open. Each
tie net (such as ``spare_f00_high0`` and ``spare_f00_low1``) serves at most
eight pins.
An ECO breaks a spare's inputs from its tie net and makes them onto the
nets it needs.

ID bits 15:12 are a revision field (:doc:`interface`). Each bit is a net
driven by ``u_host.u_revision.g_bit[k].u_low`` (``sg13g2_tielo``), with
``u_host.u_revision.g_bit[k].u_high`` (``sg13g2_tiehi``) fixed against it
in the same row and unconnected. A metal ECO that sets a bit breaks
``u_low``'s ``L_LO`` and ``u_high``'s own stub net, and makes ``u_high``'s
``L_HI`` onto the bit's net; the bits' nets lie on Metal1, Via1 and Metal2
within a few microns of the cells, and the four pairs stand together.

An ECO lives in a folder of ``eco/``: a file of ``net NAME``, ``break
INSTANCE PIN`` and ``make INSTANCE PIN NET`` lines against one release's
routed engine, and the RTL and bench changes as patches. ``make engine-eco
ECO_FILE=...`` applies the edits to the release's final DEF and routes only the nets they touch on the allowed
layers (``ECO_LAYERS``, Metal1 to Metal3 by default) while every other net is
held as it was. A net that keeps its pins and gains some keeps its wiring,
and only a branch from a via of that wiring to the new pins is routed. The
stage then splices the new wiring into the base DEF and runs the flow's
final report and GDS merge on the result. It refuses an undeclared net, a
declared net without a driver or a load, a name in use, a net driven past
the fanout limit of 8 and a cell left without a connection
(``make engine-eco-reject``, whose 16 cases run on release 1.3's routed
engine in ``make signoff``). The sign-off command judges the result with
``signoff/engine_eco.toml``, which has the engine's limits and a
``[frozen]`` table whose start is the release's final DEF: cells, fill,
pins, pin order, outline, ports and the clock tree unchanged, and every
layer from Via3 up unchanged, so that the masks of Metal1 to Metal3 and
Via1 and Via2 alone are new.

Release 1.3
~~~~~~~~~~~

Release 1.3 is revision 1's function, rolled into the RTL and laid out anew
on every layer (the read network and the floorplan's placement changed,
``doc/spec.rst`` and ``doc/floorplan.rst``). ID keeps revision 1 in bits
15:12, since the field gives the register map's revision and release 1.3
has revision 1's register map: firmware cannot tell release 1.3 from 1.2.1
by ID, and needs not, since they behave alike at every port. The two
releases differ only in timing, power and layout.

For release 1.3 the chip top replaces the engine's GDS, netlist, Liberty at
both corners, SPEF, SDC and clock insertion report, all from ``make
handoff``. Every mask changes. It keeps the LEF and the floorplan: ports,
pin shapes, pin order and outline equal release 1.2's, shown by the frozen
check against release 1.2's final engine DEF rebuilt from its commit (``make
engine-interface``), and the LEF written from that DEF equals release 1.3's
line for line but for the pins' antenna figures (``make interface-lef``).
Those figures follow the wiring inside the engine, which is new, and differ
on 236 of the 242 pins: the chip top's antenna check must read release
1.3's LEF, while its floorplan and pin placement stay. The chains are 1,607 and 1,605 flops long (Test,
above). The stream port registers' insertion is later than in 1.2.1
(Clocks, above), so the host interface block is balanced again to the new
clock report. The eco/run_done folder stays as the record of release 1.2.1
and is not applied.

Revision 1 (release 1.2.1) adds STATUS.RUN_DONE (:doc:`interface`) as a
metal-only ECO on release 1.2 (``eco/run_done``, run EC2 in
``runs/engine_eco.rst``). Firmware tells it by ID bits 15:12, which read 1;
release 1.2 reads 0 there and has no RUN_DONE. For revision 1 the chip top
replaces the engine's GDS, netlist, Liberty at both corners, SPEF, SDC and
clock insertion report, since the new register is a stream port register
of ``core_clk``. The LEF and the floorplan stay: ports, pin shapes, pin
order and outline equal release 1.2's (``make eco-lef`` and the frozen
check). Metal1 to Metal3, Via1 and Via2 are the masks that change. Chain 2
gains the RUN_DONE register and is one flop longer (Test, above).

Release 1.2 keeps release 1.1's ports, pin shapes, pin order and outline,
shown by the frozen check against release 1.1 rebuilt from its commit
(``make engine-interface``), so the chip top needs no new floorplan.

Not checked
-----------

- Metal density rules were not run. The kit's density check needs fill
  over the whole die, which the chip adds.
- No flat DRC or LVS of the merged GDS beyond the sign-off command's, which
  reads the engine with the tiles and banks as cells.
- No typical-corner timing model is handed over, and the flat timing and
  clock report cover the slow and fast corners only.
- The stricter antenna deck of the closing notes was not run on the merged
  GDS.
- The port budgets of the streams rest on the host interface block's own
  figures, which were not measured here.
