EC1 and I1: a metal-only trial, and the interface against release 1.1
=====================================================================

EC1 sets ID's revision field to 1 on release 1.2's routed engine (run SP8)
with the metal-only ECO stage, and judges it with the sign-off command's
own ECO configuration (``signoff/engine_eco.toml``). It is a trial and is
not released: ``make eco-trial`` runs it outside ``make signoff``, in
``build/engine_eco`` and ``build/signoff/engine_eco``. Revision 1 (EC2)
replaced the trial, its target and its two files, which stay in commit
2892739.

The change
----------

``tests/cases/eco/revision_1.patch`` sets ``REVISION`` to 1 in a copy of the
RTL, which the ECO's configuration names as its design, and synthesis of
that copy gives its netlist. ``tests/cases/eco/revision_1.eco`` makes the
same change in the layout::

  break u_host.u_revision.g_bit\[0\].u_low L_LO
  break u_host.u_revision.g_bit\[0\].u_high L_HI
  make u_host.u_revision.g_bit\[0\].u_high L_HI _06140_

The stage applies the edits to SP8's final DEF, holds every other net as
special wiring in a scratch session, routes only the touched net on Metal1
to Metal3, and splices its wiring into the base DEF; the flow's final
report and GDS merge then run on the result (``make engine-eco``, about
40 s).

============================  ============================================
figure (``eco_figures.tsv``)  value
============================  ============================================
nets touched                  2 (``_06140_``, and ``_14342_``, the unused
                              tie cell's stub, left without wire)
nets rerouted                 1
wire added                    Metal2 0.93 um, Metal3 2.88 um
wire removed                  Metal2 2.00 um
vias added, removed           Via1 2 and Via2 2, Via1 2
layers changed                Metal1 (via enclosures), Via1, Metal2,
                              Via2, Metal3
antenna, router violations    0, 0
GDS vias against the DEF      0 faults
============================  ============================================

On SP3, and again on SP8, the route on Metal1 and Metal2 alone left a
short with bit 3's net after 40 rounds::

  violation type: Short
    srcs: net:_06140_ net:_06228_
    bbox = (1332.8600, 1650.0800) - (1333.0600, 1650.2800) on Layer Metal2

Bit 0's load (``_19008_``) abuts its used tie cell on the far side from the
unused one, and bit 3's Metal2 wire passes below them, so the new wire
steps over it on Metal3. On SP6, whose pairs lay the other way round, the
same ECO routed on Metal1, Via1 and Metal2 (14 um of Metal2); that layout
was not released (``engine_spares.rst``). The ECO's configuration therefore
holds every layer from Via3 up.

Sign-off
--------

``signoff run signoff/engine_eco.toml --only
lock,logic,timing,decks,placement,macros,grid,routing,antenna,levels``::

  signoff 1.6d: engine-eco (block, ihp-sg13g2)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  frozen       13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF PARTIAL engine-eco (not signed off): 23 passed; not run: design, bench, coverage,
    mutants, gatesim, power, ir, rebuilt, goals, faults, record

Every check that ran passed (lock, size, equivalence, rtl, structure,
crossings, frozen, placement, macros, grid, routing, antenna, DRC, LVS,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels). Setup is +1.127 ns and hold +0.036 ns, as on SP8.

The function group (design, bench, coverage, mutants, gate simulation) was
left out, because the bench reads ID after each reset and expects revision
0, and power and drop with it, since their workload is that bench. The
frozen check's start is SP8's final DEF; it holds cells, fill, pins, pin
order, outline, ports and every layer from Via3 up. Its figures::

  cells_added=0 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1

The removed cell is bit 0's ``u_low``, which the ECO leaves with no
connection, so it drops out of the netlist while it stays in the layout,
as ``base_layers`` shows. A first run with the goal of no removed cell
failed that goal, and the goals check also failed on the engine's locked
goal on the sweep's cycles, a figure of the bench, which this run leaves
out; the goal on removed cells was set to one with that reason, and the
goals check is left out of the trial. The ECO's own goals (none added,
resized or moved, at most one removed, at most four nets rerouted) hold on
the figures above.

Bad input
---------

``make engine-eco-bad`` moves the first spare cell of the ECO's final DEF by
one placement site and runs the frozen check on it, which must fail on that
cell and nothing else::

  FAIL  frozen       12 of 13 items passed, 58 s
          fail base_layers: 2 changes: spare_f00_a22oi_1 (sg13g2_a22oi_1 gone from 1473.12 910.98 R0),
            spare_f00_a22oi_1 (sg13g2_a22oi_1 new at 1473.6 910.98 R0)
  frozen failed on spare_f00_a22oi_1 as expected (cells_moved 1)

``make engine-eco-reject`` feeds ten ECO files that the stage must refuse
(an unknown keyword, instance, pin or net, a break of an open pin, a make
onto a connected pin, a second driver, a net left without a driver, a
missing field, an empty file), each for its own reason.

I1: the interface of release 1.2 against release 1.1
----------------------------------------------------

``make engine-interface`` rebuilds release 1.1 from commit 0006135 in
``build/release_1_1`` (its engine DEF has the sha256 2209ae20bee1 of runs H11
and R4) and runs the frozen check of ``signoff/engine_interface.toml``, which
holds ports, pin shapes, pin order and outline, on SP8::

  PASS  frozen       4 of 4 items passed, 39 s
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes

The chip top's floorplan of release 1.1 therefore serves release 1.2.

Not run
-------

The function group (the bench and gate simulation of the ECO's netlist),
power and drop, the goals check, and the stricter antenna deck of the
closing notes.

EC2: revision 1, STATUS.RUN_DONE as a metal-only ECO
====================================================

Revision 1 adds STATUS bit 6, RUN_DONE, and sets ID's revision field to 1 on
release 1.2's routed engine (SP8), with spare cells, the revision pair and
metal alone. ``eco/run_done`` holds the RTL patch, the bench patch and the
ECO file; ``signoff/engine_eco.toml`` judges the result.

Logic
-----

The patched RTL sets RUN_DONE on ``run_end`` and clears it on a write of 1
to STATUS bit 6, with the run end taking priority. In the routed netlist
``run_end`` is no single net: the a21oi in front of ``running_q`` ANDs
``record_done`` (``_13990_``) with the run's last-sweep-or-stop term
(``_14264_``). The STATUS decode exists in both polarities (``_05697_``
and ``_02463_``), the write strobe only inverted (``net15401``, NAND of
``access_valid_q`` and ``access_write_q``), and write data bit 6 on five
buffered nets. Nets were matched to these functions by simulating every
net of the netlist on random register states biased towards the STATUS
address. Read data bit 6 is the complement of an and3 (``_18856_``), whose
input C is the complement of the RUN_SWEEPS and SWEEP_COUNT terms, so the
new term masks that input and the read data net itself, which runs on
Metal4, stays as it is.

========================  =========================  ==================================================
spare                     function                   inputs
========================  =========================  ==================================================
``spare_f01_o21ai_1``     status write               A1 ``net15401``, A2 ``_02463_``, B1 left tied high
                                                     (a NOR of the two)
``spare_f01_nand2_2``     clear, active low          status write, write data bit 6 (``net18434``)
``spare_f01_a22oi_1``     next state, inverted       ``_13990_`` and ``_14264_``; RUN_DONE and clear
``spare_f01_nor2_2``      inverter                   next state inverted, B left tied low
``spare_f01_sdfrbpq_1``   RUN_DONE register          D next state, CLK ``clknet_leaf_101_core_clk``,
                                                     RESET_B ``net19301``, SCE ``net16043``,
                                                     SCD ``u_exchange.perm_q[2][3]``
``spare_s04_nand2_1``     STATUS and RUN_DONE,       ``_05697_``, RUN_DONE
                          inverted
``spare_s22_inv_1``       inverter                   the NAND's output
``spare_s04_inv_1``       inverter                   ``_05986_`` (and3 input C as released)
``spare_s04_nor2_1``      new and3 input C           both inverters' outputs
========================  =========================  ==================================================

Full cluster f01 (1,479 um, 1,701 um) is the nearest full cluster to the run
control logic (about 190 um), and holds one of each gate the next-state
logic needs once the OAI21 serves as a NOR. Small cluster s04 lies 4 um from
``record_done``'s driver and 45 um from the and3's C input, and s22, 65 um
west of it, gives the second inverter of the read path. Nine spare cells
are used: one scan flop, one AOI22, one OAI21, two NAND2, two NOR2 and two
inverters; 433 of the engine's 442 spares remain, the tie cells included.

Nets that gain a pin
--------------------

Each net was chosen with at most 7 loads before the new pin:

=============================  ==============================  ======  =====
net                            carries                         before  after
=============================  ==============================  ======  =====
``net15401``                   write strobe, inverted          1       2
``_02463_``                    STATUS decode, inverted         3       4
``net18434``                   write data bit 6                5       6
``_13990_``                    ``record_done``                 4       5
``_14264_``                    last sweep or stop              2       3
``clknet_leaf_101_core_clk``   core_clk leaf                   4       5
``net19301``                   synchronized core reset         6       7
``net16043``                   ``scan_en`` tree                5       6
``_05697_``                    STATUS decode                   6       7
=============================  ==============================  ======  =====

The other buffered nets of write data bit 6 either drive 8 loads
(``net18432``) or lie farther away. ``net19301`` comes from the same
reset synchronizer's test-mode bypass as LOAD_ERROR's reset
(``u_core_reset_sync.u_bypass``), and the clock leaf is one of the
ungated ``core_clk`` tree's, of the rising polarity, 11 um from the
register. On the flow's extraction its sinks arrive at 1.959 ns, inside
the stream group's range of 1.929 to 2.049 ns on the same extraction.

Scan: chain 2 runs from ``u_exchange.perm_q[2][3]`` to
``u_exchange.perm_q[3][3]`` 11 um from the register; RUN_DONE goes between
them, and chain 2 grows from 1,606 to 1,607 flops.

Route
-----

The stage now keeps the wiring of a net that only gains pins. In the
scratch session such a net's wire becomes special shapes of the same net,
every pin that the wire already reaches leaves the net, and a block pin on
the upper metal of the base via at the tap (the net's pin nearest the new
one) stands in for the net. The router then routes the new pin to that
block pin, and the splice adds the new paths and pins to the base
statement, which keeps every base path. Two earlier forms failed in the
scratch session:

- with the base pins left on the net, the router routed the whole net
  again next to the kept shapes and ended with 29 markers (shorts and
  spacing against other nets);
- with the tap pin itself as the second pin, the router put its access via
  5 nm beside the base via on six of the nine taps::

    violation type: Cut Short
      srcs: net:_14264_
      bbox = (1287.2700, 1660.1650) - (1287.4550, 1660.3550) on Layer Via1

The router also reports what the base shapes do against the pins that left
the net, since it checks them as the net's own: 93 such markers lie on the
nine nets' base wiring and touch none of the new shapes, and the stage
counts them apart. Every other marker fails the stage; there were none.
The first sign-off of the result found the nine new pins undriven, because
the splice had kept the base statement's pin list; it now takes the routed
pin list and checks every spliced net's pins.

``make engine-eco`` on SP8 (figures in
``build/engine_eco/reports/ihp-sg13g2/engine/base/eco_figures.tsv``):

=========================  ============================================
figure                     value
=========================  ============================================
nets touched               27: 9 declared, 9 branches, 9 routed whole
nets rerouted              26 (the unused tie cell's stub has no wire)
wire added                 Metal1 1.72 um, Metal2 517.47 um,
                           Metal3 1,434.85 um
wire removed               Metal2 84.50 um, Metal3 161.64 um
vias added, removed        Via1 53 and Via2 87, Via1 46 and Via2 20
layers changed             Metal1, Via1, Metal2, Via2, Metal3
antenna, router markers    0, 0 (93 on base wiring, counted apart)
GDS vias against the DEF   0 faults
=========================  ============================================

Wire added per net (um):

==============================  ========  ==================================
net                             kind      added
==============================  ========  ==================================
``eco_run_done``                declared  Metal1 0.34, Metal2 84.22,
                                          Metal3 191.10
``eco_read_mask``               declared  Metal2 46.08, Metal3 102.06
``eco_read_hit_n``              declared  Metal2 30.30, Metal3 66.24
``eco_read_hit``                declared  Metal2 29.88, Metal3 65.22
``eco_run_done_d``              declared  Metal2 7.62, Metal3 22.98
``eco_status_write``            declared  Metal2 6.78, Metal3 3.36
``eco_clear_n``                 declared  Metal2 6.72, Metal3 1.44
``eco_read_n``                  declared  Metal3 4.75
``eco_run_done_n``              declared  Metal2 3.13, Metal3 4.32
``_14264_``                     branch    Metal2 44.70, Metal3 198.19
``_13990_``                     branch    Metal1 0.48, Metal2 7.56,
                                          Metal3 192.78
``net18434``                    branch    Metal2 23.58, Metal3 162.90
``net15401``                    branch    Metal1 0.48, Metal2 39.30,
                                          Metal3 148.62
``_02463_``                     branch    Metal2 34.14, Metal3 125.04
``_05697_``                     branch    Metal2 26.04, Metal3 23.04
``net16043``                    branch    Metal2 4.20, Metal3 20.16
``net19301``                    branch    Metal2 7.20, Metal3 20.10
``clknet_leaf_101_core_clk``    branch    Metal2 12.84, Metal3 2.40
``_05986_``                     whole     Metal2 41.89, Metal3 22.56
                                          (removed 2.23 and 72.42)
``u_exchange.perm_q[2][3]``     whole     Metal2 33.38, Metal3 29.28
                                          (removed 35.04 and 27.84)
``_06140_`` (ID bit 12)         whole     Metal2 0.93, Metal3 2.88
                                          (removed Metal2 2.00)
tie nets of f01, s04, s22       whole     Metal1 0.42, Metal2 26.98,
                                          Metal3 25.44 (removed 45.23
                                          and 61.38)
==============================  ========  ==================================

Every new net runs on Metal2 and Metal3; no wire needed Metal4.

Revision pair: ``u_high`` of bit 0 drives ID bit 12's net ``_06140_``, and
``u_low`` takes ``u_high``'s former stub ``_14342_``, so both tie cells
keep a net and stay in the netlist. The tie cell of s04 keeps its net with
no load, and every other tie net of the used clusters keeps a load.

Sign-off
--------

The first whole run of ``signoff/engine_eco.toml`` failed the structure
check on the nine new pins of the branch nets, which the splice had left
out of the nets' pin lists::

  FAIL  structure    6 of 7 items passed, 14 s
          fail undriven: 9 undriven nets and pins not listed under [[allow]] what = "undriven":
            spare_f01_a22oi_1.A1, spare_f01_a22oi_1.A2, spare_f01_nand2_2.B, spare_f01_o21ai_1.A1, ...

After the fix a second run passed every check but LVS and levels, which
found no signed-off run of the tile in the workspace, and record, which
had no row yet. With the tile signed off, the third run (``--record``)
gave::

  PASS  equiv        6 of 6 items passed, 254 s
  PASS  frozen       15 of 15 items passed, 271 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  slack        45 of 45 items passed, 288 s
  PASS  lvs          11 of 11 items passed, 882 s
  PASS  rtl          7 of 7 items passed, 1581 s
  PASS  gatesim      24 of 24 items passed, 1649 s
  PASS  drc          3 of 3 items passed, 1762 s
  PASS  mutants      2 of 2 items passed, 1949 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS engine-eco: 31 passed; not applicable: rebuilt, faults, record

The frozen figures are cells added 0, removed 0, resized 0, moved 0 and 26
nets rerouted, against the goals of 0 and at most 27. The equivalence and
RTL checks prove the ECO's netlist against the patched RTL, so RUN_DONE and
revision 1 are in the layout. The patched bench passes on the RTL and on
both netlists (gate simulation, 24 items), coverage holds, and the mutant
draw catches 28 of 30 and 19 of 20, with release 1.2's three known
survivors (``doc/verification.rst``). Power at the workload is 117.55 mW
(release 1.2: 117.54 mW).

=============================  ===============  ===============
engine, sign-off               release 1.2      revision 1
=============================  ===============  ===============
setup, func, slow / fast       +1.127 / +3.055  +1.127 / +3.055
hold, func, slow / fast        +0.036 / +0.057  +0.036 / +0.057
setup, shift, slow / fast      +6.165 / +7.040  +6.159 / +7.038
hold, shift, slow / fast       +0.036 / +0.057  +0.036 / +0.057
=============================  ===============  ===============

New paths
---------

``make eco-paths`` times the worst path through each declared net with
both netlists flat, in both modes at both corners (ns)::

  net                mode   slow setup  slow hold  fast setup  fast hold
  eco_status_write   func     4.629       1.606      6.273       0.596
  eco_clear_n        func     4.629       1.606      6.273       0.596
  eco_run_done_n     func     2.042       1.038      3.393       0.364
  eco_run_done_d     func     2.042       1.038      3.393       0.364
  eco_run_done       func     4.645       0.793      6.369       0.261
  eco_read_n         func     3.076       1.587      5.741       0.548
  eco_read_hit_n     func     3.604       1.915      5.942       0.635
  eco_read_hit       func     3.604       1.915      5.942       0.635
  eco_read_mask      func     3.076       1.587      5.741       0.548
  eco_run_done       shift   37.127       0.793     38.851       0.261

The run end to the register is the path through ``eco_run_done_d``
(+2.042 ns), the register to the read data the one through
``eco_read_mask`` (+3.076 ns); the scan link from RUN_DONE to
``perm_q[3][3]`` keeps +0.261 ns of hold at the fast corner in shift mode.
No hold miss needed a spare.

Clock
-----

The RUN_DONE register is a stream port register: it captures
``m_axis_tready`` through ``record_done``. Flat clock insertion on the
sign-off parasitics (``make clock-insertion`` on release 1.2 in run R6,
``make eco-clock-insertion`` on revision 1), in ns:

=========================  ============================  ============================
row                        release 1.2                   revision 1
=========================  ============================  ============================
stream, slow               199, 2.055 to 2.179, 0.125    200, 2.055 to 2.179, 0.124
stream, fast               199, 0.895 to 0.980, 0.086    200, 0.895 to 0.980, 0.085
all core_clk sinks, slow   12,879, 1.556 to 2.244,       12,880, 1.556 to 2.244,
                           skew 0.688, late 2.356        skew 0.688, late 2.356
all core_clk sinks, fast   0.657 to 1.017, skew 0.360    0.657 to 1.017, skew 0.360
=========================  ============================  ============================

The new register arrives at 2.096 ns (slow) and 0.916 ns (fast), inside
the stream group. ``make eco-clock-sinks`` compares every sink's insertion
between the two runs (R6): the four other sinks of
``clknet_leaf_101_core_clk`` arrive 13.3 to 13.4 ps later at the slow
corner and 5.4 to 5.5 ps at the fast one, the sinks of the neighbouring
leaf ``clknet_leaf_98_core_clk`` up to 1.9 ps and 0.7 ps later, seven sinks
of leaves 108 and 68 up to 1.2 ps at the slow corner, and every other sink
less than 1 ps. The skew keeps its 12 ps margin.

Bad inputs
----------

- ``make engine-eco-reject``: 16 ECO files, six of them new (an undeclared
  net, a declared net without a driver, one without a load, a name in use,
  a make past the fanout limit, a tie cell left without a connection), each
  refused for its own reason.
- ``make engine-eco-branch-bad``: the first branch net's new wiring taken
  out of the routed DEF; the splice refuses it (``branch net net15401 was
  not routed``).
- ``make engine-eco-bad``: a spare moved by one site fails the frozen check
  on that cell alone.
- ``make eco-bench-bad``: the patched bench fails on the released RTL and on
  each of the 13 RTL cases (``doc/verification.rst``).
- ``make eco-scan-sim-bad``: the shift with release 1.2's chain lengths
  fails on chain 2 alone (``the output follows the input after 1607
  cycles, length 1606``).

Not run
-------

The stricter antenna deck of the closing notes, and the kit's density
check. The router's 93 markers on the branch nets' base wiring are counted
apart and not examined one by one; the sign-off command's DRC and LVS of
the result pass.

Cases chosen from the base
--------------------------

A new layout repairs and buffers afresh, so nets are renamed and their
loads move. In R7 ``reject_fanout.eco`` was accepted because its net,
net18432, had 8 loads in an older layout and 3 in W3
(``runs/release_1_3.rst``). The reject cases in ``tests/cases/eco`` are
therefore templates, and ``scripts/eco_reject_cases.py`` fills the names
in braces from the base DEF into ``build/engine_eco/cases``, where
``make engine-eco-reject`` runs them. Each name is the first object by
sorted name that has the property its case needs. Loads and drivers are
counted by the stage's own reading of the DEF and LEFs, so the fanout net
has exactly ``ECO_MAX_FANOUT`` loads as the stage counts them and its
expected message is filled from the same limit. A property that finds no
object fails the target, and the script prints what it chose for each
case. The empty file and the unknown instance name no layout object and
are copied unchanged.

On W3's base (sha256 ``64ae0689de1d``) the script picks:

=========================  =============================================  ==============================
property                   cases                                          W3
=========================  =============================================  ==============================
a cell input on a net      connected, fields, keyword, net, pin, twice    ``ANTENNA_1`` A
a driver with loads        driver, undriven                               ``_14169_`` Y on ``_01490_``
a net besides the pin's    connected, keyword                             ``_00001_``
a driven net, not its own  driver                                         ``_00001_``
a spare with a tied input  declared_driver, declared_loads, fanout,       ``spare_f00_a22oi_1`` A1 and Y
and an open output         name_in_use, undeclared
a net with 8 loads         fanout                                         ``_01927_``
a net name in use          name_in_use                                    ``_00001_``
a tie cell alone on a net  tie_dropped                                    ``u_low`` of revision bit 0
=========================  =============================================  ==============================

All 16 cases are refused for their own reasons. A scratch copy of the
script that picks a net with 7 loads gave ``_03295_``, the fanout case was
accepted and the target failed (``reject_fanout.eco: accepted``). With
``ECO_MAX_FANOUT=1000`` the script stops with ``no net in the base has
exactly 1000 loads and one driver``, and with ``ECO_SPARE_PREFIX=nospare_``
it stops on the first spare case. The cases have been run on W3's base
alone, not yet on a new layout.
