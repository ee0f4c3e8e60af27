Releases
========

Release 1.5
-----------

Release 1.5 mends the APB slave's reset release and lays the engine out
again on it (X5). The tile is release 1.4's (T07). The engine's ports, pin
shapes, pin order, outline and LEF geometry are release 1.2's. X5 was
signed off in the workspace by run SP13 (``--record``) and from a clean
checkout by the release run R9 (``runs/release_1_5.rst``).

Changes
~~~~~~~

- APB slave (``rtl/mce_apb.sv``): the core reset flag's and the
  acknowledge's synchronizers are released by the synchronizer on
  ``apb_rst_n``, and the slave by a second synchronizer two edges later. An
  access in the first cycles after an APB reset alone is served normally
  in every order in which the first stages take the rise, two wait states
  later than in release 1.4 (:doc:`interface`, Resets). With ``test_mode``
  high nothing changes.
- Reset bench: each reset is released with one first stage an edge late,
  under APB accesses (APB reset) and under a load, run and dump compared
  with the run with none late (core reset) (:doc:`verification`).
- Bank clock floor: 0.55 ns before the registers' latest arrival at the
  tree step, from 0.64 ns (:doc:`floorplan`, Clocking).
- The read select equivalence takes the APB slave of ``rtl/`` into release
  1.2.1's RTL.
- Interface: clock rates, the first access and load beat after a reset by
  edge, the core-reset cases by edge, STATUS, CTRL and STOP details, and
  when a sweep ends (:doc:`interface`, :doc:`spec`).

Figures
~~~~~~~

=====================================  ========================  ========================
figure                                 release 1.4 (SP11)        release 1.5 (SP13)
=====================================  ========================  ========================
setup, slow: engine / flat             +1.114 / +0.698           +1.311 / +0.698
hold: engine / flat                    +0.070 / +0.070           +0.063 / +0.064
power, engine (workload)               117.30 mW                 117.07 mW
placed cells, engine                   31,576                    31,725
cell area, engine (um2)                542,714                   544,186
static drop, engine                    0.138%                    0.119%
overflow, first global route           16 tracks on 12 edges     2 tracks
overflow, end of the route step        15 on 10                  4
flat core_clk skew, slow / fast        0.649 / 0.367 ns          0.659 / 0.360 ns
flat late insertion, slow / fast       2.412 / 1.119 ns          2.655 / 1.231 ns
stream port registers, slow            2.118 to 2.277 ns         2.323 to 2.483 ns
stream port registers, fast            0.939 to 1.065 ns         1.025 to 1.148 ns
synthesized cells, engine              17,153                    17,266
spares, engine                         443                       468
scan chain 8 (apb_clk)                 84                        86
=====================================  ========================  ========================

The tile's figures are release 1.4's.

Release 1.4
-----------

Release 1.4 draws the tile's power grid on the Metal1 rails and Metal5
alone and lays out the tile and the engine again on it. The RTL is release
1.3's by the lock, and the engine's ports, pin shapes, pin order, outline
and LEF geometry are release 1.2's. The tile was laid out as T07 and the
engine as X2, signed off in the workspace by run SP11 (``--record``) and
from a clean checkout by the release run (``runs/release_1_4.rst``).

Changes
~~~~~~~

- Tile grid (``doc/floorplan.rst``, Tile grid): the Metal4 straps and
  their stacks are gone. Each rail meets its Metal5 strap in single-cut
  stacks every 20 um, the straps run out into the die margins, and a 1.2 um
  Metal5 spine joins each net's straps, VSS at the west end and VDD at the
  east end, both clear of the engine's TopMetal1 straps in either tile
  orientation. Every Metal5 supply shape is a pin.
- Floorplan check: the tile's grid layers are Metal1 and Metal5, the check
  reads routed wires and runs on the final DEF too, and it counts the
  pieces of each supply on Metal5. Its bad tile has a Metal4 supply strap
  and a Metal5 signal wire, and the placed tile with one strap cut from its
  spine must fail on that alone.
- Tile flow: the tree builder is given buffers and inverters, and the
  repair after the tree aims at 0.6 ns of setup slack (``runs/tile_grid.rst``).
- ``make tile-abstract`` compares the tile's abstract with T05's, rebuilt
  from release 1.3's commit.
- The ECO reject cases take their nets and cells from the base DEF.
- Verification: mutant 94 is proved up to the Booth digit registers, mutant
  1 is checked exhaustively on the RTL's own product and acceptance logic,
  and a directed bench checks a run end and a clearing write in the cycle
  of a core reset and STATUS bit 6 in revision 0 (:doc:`verification`).
- Hand-off: the model check's list of pessimistic arcs is empty.

Figures
~~~~~~~

=====================================  ========================  ========================
figure                                 release 1.3 (SP10, F10)   release 1.4 (SP11)
=====================================  ========================  ========================
setup, slow: tile / engine / flat      +0.560 / +1.075 / +0.645  +0.637 / +1.114 / +0.698
hold: tile / engine / flat             +0.088 / +0.069 / +0.069  +0.071 / +0.070 / +0.070
power, tile / engine (workload)        20.00 / 117.85 mW         19.78 / 117.30 mW
placed cells, tile / engine            20,101 / 31,348           20,288 / 31,576
cell area, tile / engine (um2)         310,555 / 539,390         310,907 / 542,714
static drop, tile / engine             0.176% / 0.101%           0.078% / 0.138%
overflow, first global route           7 tracks on 7 edges       16 on 12
overflow, end of the route step        9 on 8                    15 on 10
flat core_clk skew, slow / fast        0.653 / 0.349 ns          0.649 / 0.367 ns
flat late insertion, slow / fast       2.510 / 1.154 ns          2.412 / 1.119 ns
stream port registers, slow            2.277 to 2.361 ns         2.118 to 2.277 ns
stream port registers, fast            1.009 to 1.074 ns         0.939 to 1.065 ns
synthesized cells, engine              17,244                    17,153
spares, tile / engine                  372 / 435                 364 / 443
=====================================  ========================  ========================

Power, placed cells and cell area of each level stay within 1% of release
1.3's, except the tile's power, which is 1.1% lower because its clock tree
draws 0.22 mW less. The overflow and the fast skew are past release 1.3's
figures; their causes are in ``runs/release_1_4.rst``.

Release 1.3
-----------

Release 1.3 is revision 1's function laid out anew on every layer. The
RUN_DONE register and ID revision 1 of release 1.2.1 are in ``rtl/``, the
read network sends fewer bits across the spine, the floorplan's placement
holds some registers by half, and the engine's ports, pin shapes, pin
order and outline are release 1.2's. The tile's RTL is unchanged and it
rebuilds hash-equal to T05. Release 1.2.1 is commit 53535cc (run R6
started at 7e11351, which differs from 53535cc only in records and
documents; no build input differs). Release 1.3 is commit 15532c3. It was
signed off in the workspace by run SP10 (``--record``, both levels SIGNOFF
PASS), and run R7c built and signed it off from a clean checkout of that
commit with the release bars, SIGNOFF PASS at the tile (29 checks) and the
engine (31), and passed every project check after them, 28 steps of 28
(``runs/release_1_3.rst``).

Changes
~~~~~~~

- Roll-in: ``eco/run_done/rtl.patch`` and ``tb.patch`` are applied to
  ``rtl/`` and ``tb/``; CI runs the bench on ``rtl/``. ``eco/run_done``
  stays as the record of release 1.2.1 and make no longer applies it. The
  revision pair's scripts take the cell of each pair that drives the bit's
  load (bit 0 is driven by its high cell in revision 1), and keep a spare
  tie cell off another pair's cells.
- Read network (``doc/spec.rst``, Read select): each half selects, for
  each port, the row that the other half's tiles need, and sends only that
  across the spine's middle, 192 bits in place of 384. ``make
  net-eqcheck`` proves the RTL equal to release 1.2.1's (320f350) at every
  output and register: 6,295 points, registers matched by name and the
  split select registers related by hints. Its bad input fails.
- Floorplan (``doc/floorplan.rst``): the per-tile buffers of words sent to
  several tiles stand at the spine's edge; the network's write registers
  are held by half during global placement; the clock tree is built with a
  0.08 ns bound. Repair keeps the ports' own buffers.
- The ECO stage's 16 reject cases run on release 1.3's routed engine in
  ``make signoff``; its branch and frozen cases need a real ECO's routed
  database and were not run in 1.3.
- Interface: ``make engine-interface`` rebuilds release 1.2 (2892739) and
  compares its final DEF with sign-off's frozen check; ``make
  interface-lef`` compares the LEF written from it with the hand-off LEF,
  equal but for the pins' antenna figures.
- Hand-off: the model check lists the hold arc of ``s_axis_tvalid`` as
  pessimistic up to 55 ps (slow) and 25 ps (fast) (:doc:`integration`,
  Timing models).

Figures
~~~~~~~

=====================================  ========================  ========================
figure                                 release 1.2.1 (R6)        release 1.3 (SP10, F10)
=====================================  ========================  ========================
overflow, first global route           160 tracks on 143 edges   7 on 7
overflow, end of the route step        259 on 226                9 on 8
busiest spine cut                      101%, y 1238 um           88.3%, y 1166 um
flat core_clk skew, slow / fast        0.688 / 0.360 ns          0.653 / 0.349 ns
flat late insertion, slow / fast       2.356 / 1.068 ns          2.510 / 1.154 ns
stream port registers, slow            2.055 to 2.179 ns         2.277 to 2.361 ns
stream port registers, fast            0.895 to 0.980 ns         1.009 to 1.074 ns
setup, slow: tile / engine / flat      +0.560 / +1.127 / +0.645  +0.560 / +1.075 / +0.645
hold: tile / engine / flat             +0.088 / +0.036 / +0.036  +0.088 / +0.069 / +0.069
power, engine (workload)               117.55 mW                 117.85 mW (+0.3%)
placed cells, engine                   31,275                    31,348 (+0.2%)
cell area, engine                      536,077 um2               539,390 um2 (+0.6%)
hold cells, engine                     501, 1,270 bank delay     507, 1,256 bank delay
synthesized cells, engine              17,433                    17,244
spares, engine                         442 (9 used)              435 (none used)
scan chains 0 to 7                     1,605 to 1,607            1,607 and 1,605
=====================================  ========================  ========================

Power, placed cells and cell area stay within 2% of revision 1's. The
skew work kept only the tree bound of 0.08 ns, which placed 782 fewer cells
than the same layout without it (W1) and brought the fast skew under
release 1.2's; the bank floor that moved the slow skew cost 787 placed
cells, past the 2% budget, and was not kept (``runs/engine_skew.rst``).

For the chip top
~~~~~~~~~~~~~~~~

Release 1.3 replaces the engine's GDS, netlist, Liberty at both corners,
SPEF, SDC and clock insertion report. It keeps the floorplan and the LEF's
geometry; the LEF's antenna figures are new. The stream port registers'
insertion is 0.196 ns later at the slow corner and 0.117 ns at the fast one
(mean), so the host interface block is balanced again to the new report.
ID reads revision 1 as in release 1.2.1 (:doc:`integration`, Release 1.3).

Open
~~~~

- Flat slow skew 0.653 ns, against 0.600 ns aimed at (``runs/engine_skew.rst``).
- The route step ends 9 tracks over the router's reduced capacity (7 at
  its first global route), none over the real capacity; the row stays in
  ``signoff/pending`` (``runs/engine_overflow.rst``).
- The ECO stage's branch and frozen cases were not run.
- The bench does not check STATUS bit 6 in revision 0, nor a run end or a
  clearing write in the cycle of a core reset.
- Release 1.2.1's other open items stay.

Release 1.2.1
-------------

Release 1.2.1 is revision 1 of the engine, made as a metal-only ECO on
release 1.2's routed engine. STATUS bit 6, RUN_DONE, is set when a run
ends and held until the host writes 1 to it, so that a host polling STATUS
tells a finished run from one not yet started; ID's revision field reads 1
(:doc:`interface`). Ports, other registers, streams, results and the
sweep's cycles are those of release 1.2. Run R6 (``runs/release_1_2_1.rst``)
built and signed it off from a clean checkout with the release bars. It
rebuilt release 1.2's tile and engine with their DEF hashes, applied the
ECO, and signed off the tile, the base engine and the ECO's engine, each
with SIGNOFF PASS, before the project's checks on both engines and the
hand-off views of revision 1.

Changes
~~~~~~~

- ``rtl/`` and ``tb/`` are locked as released in 1.2. The RTL and bench
  changes are ``eco/run_done/rtl.patch`` and ``eco/run_done/tb.patch``,
  which make applies to copies in ``build/engine_eco/src``; the bench
  patch's checks join the existing twelve runs.
- ``eco/run_done/run_done.eco`` builds RUN_DONE from one full spare cluster
  (f01: the scan flop, AOI22, OAI21, NAND2, NOR2) and two small ones (s04,
  s22: NAND2, NOR2, two inverters), and moves ID bit 12 to the high tie
  cell of its pair, whose low cell takes the stub net. No cell is added,
  removed, moved or resized; 26 nets are rerouted on Metal1 to Metal3 with
  Via1 and Via2, and every layer above is unchanged.
- The ECO stage declares new nets, keeps the wiring of nets that only gain
  pins and routes a branch to them from a via of that wiring, refuses a
  make past the fanout limit of 8, and refuses a cell left without a
  connection (run EC2, ``runs/engine_eco.rst``). Six reject cases and a
  branch case are added.
- ``signoff/engine_eco.toml`` runs every group on revision 1: the patched
  bench on RTL and netlists, coverage, mutants, power and drop on its
  workload, the locked goals, and a ``[frozen]`` table on release 1.2's
  final DEF that keeps base layers, pins, pin order, outline, ports and
  the clock tree, but for the RUN_DONE register as a new sink.
- ``make signoff`` applies the ECO and runs the project's checks on it:
  scan chains traced in its netlist and shifted, equivalence against the
  patched RTL, four-state runs, spare figures, flat timing, clock insertion,
  the new paths, and the hand-off views of revision 1. CI runs the patched
  bench.
- The trial of release 1.2 (``make eco-trial``, run EC1) is replaced by this
  ECO.

Figures
~~~~~~~

=================================  =====================  =====================
figure                             release 1.2            revision 1
=================================  =====================  =====================
setup, slow / fast (engine)        +1.127 / +3.055 ns     +1.127 / +3.055 ns
hold, slow / fast (engine)         +0.036 / +0.057 ns     +0.036 / +0.057 ns
flat setup / hold                  +0.645 / +0.036 ns     +0.645 / +0.036 ns
flat core_clk skew, late           0.688 ns, 2.356 ns     0.688 ns, 2.356 ns
stream port registers, slow        199, 2.055-2.179 ns    200, 2.055-2.179 ns
power, engine                      117.54 mW              117.55 mW
synthesized cells, engine          17,433                 17,419
placed cells, engine               31,275                 31,275
scan chain 2                       1,606                  1,607
spares used                        0 of 442               9 of 442
=================================  =====================  =====================

The new paths keep at least +2.042 ns of setup at the slow corner and
+0.261 ns of hold at the fast one (``make eco-paths``). The synthesized
netlist of the patched RTL is the reference of the sign-off command's
equivalence check only; the layout is release 1.2's with the ECO.

For the chip top
~~~~~~~~~~~~~~~~

Revision 1 replaces the engine's GDS, netlist, Liberty at both corners,
SPEF, SDC and clock insertion report; LEF and floorplan stay
(:doc:`integration`, Revision 1). Firmware tells revision 1 by ID bits
15:12.

Open
~~~~

- The flat core_clk skew keeps 12 ps to its limit.
- Release 1.2's global-route overflow stays listed in ``signoff/pending``.
- The bench does not check STATUS bit 6 in revision 0, nor a run end or a
  clearing write in the cycle of a core reset.
- Release 1.2's other open items stay.

Release 1.2
-----------

Release 1.2 makes the engine ready for fixes with metal masks alone. Both
levels carry spare cells, ID holds a revision field that a metal change
sets, and a scripted ECO stage on a release's routed engine is judged by
the sign-off command's frozen check. The function, every target and both
passes are kept. Release 1.2 is commit 2892739, which run R5
(``runs/release_1_2.rst``) built and signed off from a clean checkout with
the release bars at both levels; the engine is run SP8
(``runs/engine_spares.rst``) and the tile run T05. The bench's test code is
that of release 1.1: ``git diff 0006135 -- tb/mce_tb.sv`` is empty, and
``tb/`` gains only the models of the two tie cells. Releases 1.0 and 1.1
stay buildable from their commits (``make engine-interface`` rebuilds 1.1).

Changes
~~~~~~~

- Spare cells in both levels, created after global placement where each
  level's logic lies, in full and small clusters (:doc:`floorplan`, Spare
  cells): 372 in the tile (2.30% of its logic cells), 442 in the engine
  (2.72%).
- ID bits 15:12 are a revision field, 0 as drawn, each bit driven by a tie
  cell with one of the other value fixed beside it (:doc:`interface`,
  :doc:`floorplan`, Revision cells).
- The route step of the engine ends with a closure on the routed wires,
  which fixes the revision pairs and makes drivers above the repair's slew
  target one size larger, routing only the nets of the cells that changed.
- The bank clock feed tries only tree nets of the leaf's polarity (run SP1,
  which fed two banks half a period off).
- ``make engine-eco`` applies an ECO file of connections to a release's
  routed engine, routes only the touched nets with every other wire held,
  and splices them into the base; ``signoff/engine_eco.toml`` judges it.
  The trial that sets the revision to 1 (``make eco-trial``, run EC1) is not
  released.
- The engine's sign-off configuration is split into a common include and a
  file per build; ``signoff/engine_interface.toml`` holds the engine's ports,
  pins, pin order and outline to release 1.1's (run I1).
- Engine mutant 9 is proved unobservable (:doc:`verification`), and the
  remap cells are traced to the repairs' rebuild pass
  (``runs/engine_remap.rst``).

Figures
~~~~~~~

=============================  ===================================
figure                         value
=============================  ===================================
setup, slow corner             tile +0.560 ns, engine +1.127 ns,
                               flat +0.645 ns
hold, every corner             tile +0.088 ns, engine +0.036 ns,
                               flat +0.036 ns
core_clk insertion, skew       2.356 ns late, 0.688 ns (slow);
                               1.068 ns late, 0.360 ns (fast)
static IR drop                 tile 0.18%, engine 0.12%
power at the workload          117.54 mW, was 119.65 mW
engine's own cells             28.46 mW, was 28.63 mW
placed cells                   engine 31,275 (442 spares), tile
                               20,101 (372 spares)
cell area                      engine 536,077 um2, tile 310,555
                               um2
global-route overflow          259 tracks on 226 edges at the end
                               of the route step (95 in 1.1)
die                            2838.24 x 2184.84 um, as 1.1
sweep                          4,146 cycles
=============================  ===================================

Open items
~~~~~~~~~~

- The flat core_clk skew is 0.688 ns of 0.7 ns at the slow corner
  (0.662 in release 1.1). A lower bank floor in the tree step (SP5) did not
  narrow it.
- The overflow at the end of the engine's route step rose from 95 to 259
  tracks with the new netlist and tile views, which start placement
  elsewhere; the spares move it within what any change of placement does
  (SP4). It stays in ``signoff/pending``.
- The trial ECO of the revision needs Metal3 and Via2 besides Metal1, Via1
  and Metal2: bit 0's load lies beyond its used tie cell, where bit 3's
  Metal2 wire passes.
- The ECO's sign-off leaves out the function group, power and drop (the
  bench expects revision 0) and the goals check (the engine's locked goal on
  the sweep is a bench figure); the ECO's own goals are read from its frozen
  figures.
- Two NAND2 drivers read 1.16 and 1.14 ns on the flow's extraction, above
  the repair's slew target, with no larger size; sign-off passes them.
- The open items of releases 1.1 and 1.0 below that are not closed here
  stay open.

Release 1.1
-----------

Release 1.1 recovers power and cells from release 1.0 and keeps every
target and both passes. It is commit 0006135, which records run H11's
sign-off figures in ``runs/signoff.csv``, and run R4
(``runs/release_1_1.rst``) built and signed it off from a clean checkout
with the release bars at both levels; the commits after it change records,
documents and the tools notes only. An earlier state of 1.1, commit c07e786, was signed off the same way
in run R3 but left 313 bank inputs with two or three hold cells. The bench
and the tile are those of release 1.0. The views are the same files as in
release 1.0, written by ``make handoff`` from the sign-off run.

Changes
~~~~~~~

- Each bank's read register sits behind a clock gate that opens at the
  edge after each read; the macro holds its output between reads, so the
  register holds the same values, and ``mce_bank`` asserts so
  (``runs/engine_power.rst``, H6). The bank read path is unchanged: nothing
  stands in front of the register's data pin.
- Each bank is clocked ahead of the registers that drive it, through a
  buffer of its own fed from the tree net nearest the advance that the bank
  lacks, within the flat skew bound; one delay cell sized to each bank input
  holds what remains, at a class margin of 0.15 ns at the slow corner and
  0.10 ns at the fast one, measured against sign-off, and a cell that the
  tree step's repair leaves short is made larger in place. No bank input
  carries a second hold cell (``runs/engine_bank_clock.rst``,
  ``runs/engine_bank_search.rst``, H11).
- The repair buffers of the engine's own nets and ports are taken out at
  the start of the route step, whose repair puts back what the routes need;
  ``make engine-repair-audit`` measures, kind by kind, which repair and tile
  pin buffers still serve (H11).
- The engine's tree is bounded at 0.15 ns of skew (was 0.3 ns), and the tile
  pin buffer that placement had put on each tile's clock is taken out.
- ``make split`` splits power, placed cells and bank input hold by kind from
  sign-off's outputs (``runs/p0_measure.rst``); ``make bench-gate-bad``
  shows the read register's assertion failing on a gate opened one edge
  early.

Figures
~~~~~~~

=============================  ===================================
figure                         value
=============================  ===================================
clock                          core_clk 133 MHz (7.518 ns), apb_clk
                               50 MHz
setup, slow corner             tile +0.353 ns, engine +1.104 ns,
                               flat +0.352 ns
hold, fast corner              tile +0.086 ns, engine +0.057 ns,
                               flat +0.057 ns
core_clk insertion, skew       2.379 ns late, 0.662 ns (slow);
                               1.118 ns late, 0.397 ns (fast)
static IR drop                 tile 0.33%, engine 0.12%
power at the workload          119.7 mW (about 100 mA a rail), was
                               121.1 mW
engine's own cells             28.63 mW, was 30.13 mW
placed cells                   engine 31,049 (was 32,028), tile
                               19,703
hold cells, engine             2,087 (was 3,047), 1,271 on bank
                               inputs (was 2,726), none with two
die                            2838.24 x 2184.84 um
sweep                          4,146 cycles
=============================  ===================================

Open items
~~~~~~~~~~

- The engine's own power fell by 1.50 mW. The prediction through H7 was 1.9
  to 2.1 mW, of which 1.32 mW came: the banks' clock branches draw 0.38 mW
  and the tree behind the new gates grew. H8 to H11 met their own
  predictions.
- The flat core_clk skew is 0.662 ns of the 0.7 ns allowed.
- Mutant 9 of the engine's draw survives, argued unobservable, not proved.
- Global route of the engine: 95 tracks on 87 gcell edges over the
  router's reduced capacity at the end of the route step, none over the
  real capacity, with a clean detailed route (``signoff/pending``).
- The repairs' remap cells rose from 211 (H7) to 966 (H11), a cause not
  traced.
- The open items of release 1.0 below that are not listed here stay open.

Release 1.0
-----------

Release 1.0 hands the engine to the chip top as a hard macro. It is commit
5eacb17, and run R2 (``runs/release_1_0.rst``) built and signed it off from
a clean checkout of commit 39af6ab with the release bars at both levels. The
commits between the two change records, documents and pictures only.

Views
~~~~~

``make handoff`` writes them into ``build/handoff`` from the sign-off
command's outputs of run R2:

========================================  =============================================
file                                      content
========================================  =============================================
``mce_engine.gds``                        layout, tiles and banks merged
``mce_engine.lef``                        outline, pins, blockages, supply pins on
                                          TopMetal1, TopMetal2 free
``mce_engine.v``                          netlist of the engine and the tile module,
                                          every device of the layout but fill
``mce_engine_slow.lib``,                  timing models, one corner a session
``mce_engine_fast.lib``
``mce_engine_slow.spef``,                 sign-off extraction of both levels at the slow
``mce_engine_fast.spef``,                 (maximum RC) and fast (minimum RC) corners
``mce_tile_slow.spef``,
``mce_tile_fast.spef``
``engine_func_slow.sdc``, ``..._fast``,   stand-alone constraints of each mode and
``engine_shift_slow.sdc``, ``..._fast``   corner, with reasons
``clock_insertion.rpt``                   core_clk and apb_clk insertion and skew by
                                          group at both corners
``sources.sha256``                        hashes of every input
========================================  =============================================

Figures
~~~~~~~

=============================  ===================================
figure                         value
=============================  ===================================
clock                          core_clk 133 MHz (7.518 ns), apb_clk
                               50 MHz
setup, slow corner             tile +0.353 ns, engine +1.097 ns,
                               flat +0.352 ns
hold, fast corner              tile +0.086 ns, engine +0.076 ns,
                               flat +0.075 ns
core_clk insertion, skew       2.450 ns late, 0.440 ns (slow);
                               1.145 ns late, 0.270 ns (fast)
static IR drop                 tile 0.33%, engine 0.10% per rail
power at the workload          121.1 mW (about 101 mA a rail)
die                            2838.24 x 2184.84 um
sweep                          4,146 cycles
=============================  ===================================

Open items
~~~~~~~~~~

- Global route of the engine: 169 tracks on 163 gcell edges over the
  router's reduced capacity, none over the real capacity, with a clean
  detailed route. The spine and the tile channels share the die's only
  vertical routing, and the frozen outline leaves no room to widen them
  (``signoff/pending``).
- Two of the tile's surviving mutants rest on reasoning (94) or on a check
  of a transcription (1) rather than on a proof of the RTL.
- The tile's grid joins its Metal5 straps with Metal4 straps.
- Not run: metal density, a flat DRC and LVS of the merged GDS, a typical
  corner model.
