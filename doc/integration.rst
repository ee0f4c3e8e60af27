Integration notes
=================

The engine is handed to the chip top as a hard macro with its own power
grid. It sits east of the host interface block, which drives both streams,
``core_clk`` and ``core_rst_n`` from the west edge, and it takes the APB bus
on its north edge.

Views
-----

``make handoff`` writes the views of release 1.5 into ``build/handoff`` and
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
core_clk  (a)       2.543 / 2.301 ns       1.163 / 1.052 ns
apb_clk   (b)       0.620 / 0.561 ns       0.256 / 0.232 ns
========  ========  =====================  =====================

(a) The reference register that the mode constraints name:
``u_sched.cmd_high_q[0]`` at the slow corner and
``u_host.dump_accept_q[8]`` at the fast one. (b)
``u_apb.request_address_q[1]`` at both corners. Release 1.5's layout (run
X5, signed off in SP13).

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
10 ps covers that with twice the largest error we saw. A check may be
listed as allowed to be more pessimistic than that, and a listed check
fails if it is not needed. Release 1.3 listed the hold arc of
``s_axis_tvalid``, where the router's timer, which writes the models, timed
one cell of that port's shortest path 50 ps short of the sign-off timer.
On release 1.4's layout that arc agrees with flat timing to 0.3 ps, the
listed entry failed as not needed, and the list is now empty. The model
check's bad inputs are one setup arc made 50 ps later and the hold arc of
``s_axis_tvalid`` made 20 ps more pessimistic. The ports under
exceptions in the layout's constraints are left out: ``core_rst_n`` and
``apb_rst_n`` (bounded by ``set_max_delay``, hold false), ``scan_en``
(bounded, hold false) and ``test_mode`` (false).

Results
~~~~~~~

From ``make handoff`` on the signed-off layouts of both levels (tile T07,
engine X5, workspace sign-off SP13):

=================  ================================================
check              result
=================  ================================================
netlist, engine    31,745 of 180,177 components (148,432 fill), equal
netlist, tile      20,288 of 35,607 components (15,319 fill), equal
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
func   slow    +1.311      +0.091
func   fast    +3.049      +0.063
shift  slow    +6.405      +0.091
shift  fast    +7.068      +0.063
=====  ======  ==========  =========

Worst slack at the chip top against the budgets, in ns:

=========  ==========  =========  ==========  =========
ports      slow setup  slow hold  fast setup  fast hold
=========  ==========  =========  ==========  =========
streams    +1.344      +0.435     +3.051      +0.131
APB        +7.974      +0.441     +9.534      +0.143
scan       +1.958      +0.702     +3.348      +0.248
=========  ==========  =========  ==========  =========

The models differ from flat timing by at most 6.0 ps at the slow corner
(``scan_out[3]`` setup) and 1.5 ps at the fast one (``s_axis_tready``
setup), over 464 port checks a corner.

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
clock report (``clock_insertion.rpt``) gives, for release 1.5 (run SP13,
``runs/release_1_5.rst``), the insertion range and skew in ns:

=================================  ======================  ======================
sinks                              slow: insertion, skew   fast: insertion, skew
=================================  ======================  ======================
engine registers (4,348)           2.290 to 2.529, 0.239   1.001 to 1.172, 0.172
tile registers (4 x 2,125)         2.241 to 2.433, 0.192   0.978 to 1.134, 0.156
bank clock pins (32)               1.870 to 2.100, 0.230   0.812 to 0.922, 0.110
all sinks (12,880)                 1.870 to 2.529, 0.659   0.812 to 1.172, 0.360
stream port registers (200)        2.323 to 2.483, 0.159   1.025 to 1.148, 0.124
=================================  ======================  ======================

Insertion is the mean of a sink's early and late arrival. The largest late
arrival, with the constraints' derates, is 2.655 ns at the slow corner and
1.231 ns at the fast one. The stream port registers are the 200 that
capture an ``s_axis_*`` or ``m_axis_*`` input or drive such an output, with
a mean of 2.367 ns (slow) and 1.062 ns (fast). The banks are clocked ahead
of the registers that drive them on purpose (``doc/floorplan.rst``,
Clocking).

Insertion is at most 5.1 ns and skew at most 0.7 ns over all sinks at both
corners. The slow skew is 0.659 ns and the fast skew 0.360 ns. The host
interface block balances its own stream registers to the stream registers'
insertion in the report, which it reads as the engine's clock latency at
the stream ports. That insertion is later than release 1.4's (2.118 to
2.277 ns slow, 0.939 to 1.065 ns fast, mean 2.227 and 1.013 ns), by 0.140
ns at the slow corner and 0.049 ns at the fast one on the mean, so the host
block must be balanced again to this report. The port budgets below count
from the same arrival.

- ``apb_clk`` enters on the north edge and clocks only the APB slave and its
  synchronizers (86 registers, 0.573 to 0.604 ns at the slow corner, 0.231
  to 0.253 ns at the fast one). It is asynchronous to ``core_clk``.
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
  effect. The slave leaves reset through a second synchronizer, so it
  takes its first access at the fifth ``apb_clk`` edge after the rise (the
  sixth if the first stage takes the rise one edge late), and an access
  that starts earlier waits.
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
drop in the engine (limit 2.0%)     0.102%      0.119%
drop in the tile (limit 1.0%)       0.076%      0.078%
sum of the levels (limit 3.0%)      0.178%      0.197%
supply current at the workload      98 mA       98 mA
==================================  ==========  ==========

The workload draws 117.1 mW, of which the four tiles and sixteen banks take
88.2 mW, so each rail carries about 98 mA at 1.2 V. Each tile rail meets
its Metal5 strap every 20 um (``doc/floorplan.rst``, Tile grid).

Power is that of the workload run at 133 MHz at the typical corner, from the
sign-off command's power check of both levels (tile T07 and engine X5, run
SP13).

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
8        apb_clk   86            ``scan_in[8]``    ``scan_out[8]``
=======  ========  ============  ================  =================

The lengths are release 1.5's, from the chains stitched in its layout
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

======  ==============================================  =====  =====  =========
level   clusters                                        cells  share  reach
======  ==============================================  =====  =====  =========
tile    19 full, 34 small, spread over the whole tile   364    2.25%  161 / 84
engine  24 full, 51 small: spine, pair channels,        468    2.91%  354 / 178
        stream and APB logic by the west and north
        edges, exchange unit and scheduler
======  ==============================================  =====  =====  =========

The figures are those of the layouts handed over (tile T07, engine X5),
from ``make tile-spares`` and ``make engine-spares``. The share counts the
synthesized logic cells, buffers, delay cells and ties aside. Reach is
the largest distance in um from a placed logic cell to a full cluster and
to any cluster.

A full cluster (``spare_fNN_``) holds a scan flop with reset, a clock gate,
AOI22, OAI21, XNOR2 (and XOR2 in the tile), NAND2 and NOR2 at drive 2, an
antenna diode and its tie cells; a small cluster (``spare_sNN_``) holds
NAND2, NOR2 and an inverter of drive 1 or 2 with one tie cell. Every
input is tied: the flops' resets high and their other pins low, so that no
spare is on the clock tree, and the outputs are open. Each tie net (such as
``spare_f00_high0`` and ``spare_f00_low1``) serves at most eight pins. An
ECO breaks a spare's inputs from its tie net and makes them onto the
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
(``make engine-eco-reject``, whose 16 cases take their nets and cells from
the routed engine's DEF by the property each needs, in ``make signoff``). The sign-off command judges the result with
``signoff/engine_eco.toml``, which has the engine's limits and a
``[frozen]`` table whose start is the release's final DEF: cells, fill,
pins, pin order, outline, ports and the clock tree unchanged, and every
layer from Via3 up unchanged, so that the masks of Metal1 to Metal3 and
Via1 and Via2 alone are new.

Release 1.5
~~~~~~~~~~~

Release 1.5 mends the APB slave's reset release: in release 1.4 the first
access after an APB reset could end with PSLVERR and not reach the core,
although the core was out of reset, when the rise of ``apb_rst_n`` met the
two synchronizers on different edges. The slave now leaves reset two
``apb_clk`` cycles after the synchronizers that it reads (Resets, above),
so that access takes two more wait states. With ``test_mode`` high nothing
changes. The register map and ID are unchanged (REVISION 1).

For release 1.5 the chip top replaces the engine's GDS, LEF, netlist,
Liberty at both corners, SPEF, SDC and clock insertion report, all from
``make handoff``. The tile is release 1.4's (T07) and keeps its masks; the
engine's are new. The LEF's geometry equals release 1.2's line for line
and only the pins' antenna figures change (``make interface-lef``). Ports,
pin shapes, pin order and outline equal release 1.2's (``make
engine-interface``). The stream port registers are clocked 0.140 ns later
at the slow corner on the mean (Clocks, above), so the host interface
block is balanced again to the new clock report. Chain 8 is 86 flops long,
two more than before, and chains 0 to 7 keep their lengths.

Release 1.4
~~~~~~~~~~~

Release 1.4 draws the tile's power grid on its Metal1 rails and Metal5
alone, with each supply one comb of straps and a spine (``doc/floorplan.rst``,
Tile grid), and lays out the tile and the engine again. The RTL is release
1.3's, and the function, the register map and ID are unchanged.

For release 1.4 the chip top replaces the engine's GDS, LEF, netlist,
Liberty at both corners, SPEF, SDC and clock insertion report, all from
``make handoff``. Every mask of the tile and the engine changes. The SDC's
port delays count from the new clock arrival (Constraints, above). The LEF
is replaced for its pins' antenna figures, which follow the new wiring:
its geometry equals release 1.2's line for line (``make interface-lef``),
so the chip top keeps its floorplan and pin placement and reads the new
LEF in its antenna check. Ports, pin shapes, pin order and outline equal
release 1.2's by the frozen check (``make engine-interface``). The
engine's TopMetal1 straps land on the tiles as before, and in tiles 0 and
3 the east strap now lands on the VDD straps too (122 more TopVia1 pairs a
tile, ``runs/tile_grid.rst``); nothing changes at the engine's own supply
pins. The stream port registers are clocked 0.094 ns earlier at the slow
corner on the mean (Clocks, above), so the host interface block is
balanced again to the new clock report. The scan chains keep their
lengths.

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
