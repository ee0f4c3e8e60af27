Flat timing and hand-off views
==============================

The engine is timed flat with its four tiles. One session links the engine's
final netlist with the tile's final netlist as the module ``mce_tile``, reads
the engine's SPEF at the top and the tile's SPEF under each tile instance
(``read_spef -path u_tileK``), then the engine's constraints of one mode with
propagated clocks and the 5% derates that they set. Only one corner's
Liberty is loaded in a session. The targets are in ``tools/handoff.mk``:

- ``flat-timing`` times both modes at both corners, then the bank-to-tile
  and tile-to-bank paths at the slow corner with their routed wire
  (``build/flat/handoff_paths.rpt``).
- ``clock-insertion`` measures ``core_clk`` from its port to every engine
  register, tile register and bank clock pin at both corners.
- ``handoff`` writes the views into ``build/handoff``
  (``doc/integration.rst``).

Signed-off databases
--------------------

We ran the three targets again on the databases that passed sign-off at
both levels (engine ``6_final.v`` ``233700894fe9``, tile results of 23:59). These are
the hand-off figures.

=================================  ==============  ==============
figure                             slow            fast
=================================  ==============  ==============
setup slack, functional            +0.283 ns       +3.085 ns
hold slack, functional             +0.160 ns       +0.046 ns
core_clk insertion, late, max      2.411 ns        see report
core_clk skew, all 12,863 sinks    0.345 ns        see report
=================================  ==============  ==============

=======  ============  ==========  ===========  ======================
tile     direction     setup (ns)  wire (um)    worst path
=======  ============  ==========  ===========  ======================
u_tile0  bank to tile  +0.815      3,257        bank 15 to in_rd1
u_tile0  tile to bank  +1.079      2,662        out_wr_slot to u_net
u_tile1  bank to tile  +0.937      4,241        bank 1 to in_rd0
u_tile1  tile to bank  +1.283      2,780        out_wr_slot to u_net
u_tile2  bank to tile  +0.573      2,804        bank 0 to in_rd2
u_tile2  tile to bank  +1.584      2,603        out_wr_slot to u_net
u_tile3  bank to tile  +0.743      2,887        bank 9 to in_rd1
u_tile3  tile to bank  +1.184      2,585        out_wr_slot to u_net
=======  ============  ==========  ===========  ======================

Wire is the routed length of the worst path's nets, engine and tile
together. The insertion and skew targets are 5.1 ns and 0.7 ns.

The figures of the earlier copy below are kept for the record.

Earlier copy
------------

Every target first copies the results of both levels into
``build/flat/inputs`` and stops if a flow rewrote them during the copy. That
check fired once in this session, while the engine flow was running again,
and the hand-off stopped with ``a flow rewrote its results while they were
copied``. The figures below come from one copy: the tile's results of 23:59
and the engine's final report of 00:15 (``6_final.v`` ``ec30fc52c1a4``,
``6_final.spef`` ``41fb8ec0dd05``, GDS ``936dbca0a51e``). The engine flow was
still being rerun after that, so later runs will give other figures. Each
session took 3 to 7 s, and the four targets together took 56 s.

Parasitics
----------

The kit's extraction rules are nominal, and sign-off times the slow corner
with 1.12 times their capacitance and the fast corner with 0.88 times. We
scale both levels' SPEF the same way (``scripts/handoff_spef.py``), so the
flat figures are taken as sign-off takes them. On the same databases:

==========================  ==================  ===================
figure (ns)                 nominal SPEF        corner capacitance
==========================  ==================  ===================
setup, functional, slow     +0.415              +0.202
hold, functional, slow      +0.107              +0.114
setup, functional, fast     +3.114              +3.178
hold, functional, fast      +0.050              +0.039
mean insertion, slow        2.095               2.191
mean insertion, fast        0.933               0.891
==========================  ==================  ===================

Routed engine
-------------

Every loaded net was annotated. 528 drivers have no parasitics because
nothing loads them: the 512 unused ``B_DOUT`` pins of the banks and 16 tie
cells in the engine (``u_tile0_3531`` to ``u_tile3_3546``) whose nets have no
load left. The tile's SPEF names 9 antenna diodes that the tile's netlist
does not contain, so their pin capacitance is missing from these figures.

=======  ======  ============  ===========
mode     corner  setup (ns)    hold (ns)
=======  ======  ============  ===========
func     slow    +0.202        +0.114
func     fast    +3.178        +0.039
shift    slow    +6.368        +0.114
shift    fast    +7.056        +0.039
=======  ======  ============  ===========

All four passed, with no negative total. The worst setup path is a bank
read into ``u_tile0`` (below). ``check_setup`` reports two ports without an
input delay (``apb_rst_n``, ``core_rst_n``, which carry only the bounded
reset paths) and three unconstrained endpoints (``apb_paddr[0]``,
``apb_paddr[1]`` and the first stage of ``u_apb.u_core_reset_sync``). These
belong to the engine's constraints and were left as they are.

Bank and tile paths
-------------------

Worst setup path of each tile and direction at the slow corner, functional
mode, with the worst hold slack of the same group. Bank-to-tile paths start
at ``rd_data_q`` of any bank and end at ``in_rd*_q`` of the tile.
Tile-to-bank paths start at ``out_wr_*_q`` and end at ``u_net.wr_*_q`` or
a bank's ``write_*_q``. The wire is the routed length of every net on the
path, branches included, summed from the engine's and the tile's DEF.

=======  =============  =========  ========  ===========  =========  ======
tile     direction      setup ns   hold ns   engine um    tile um    nets
=======  =============  =========  ========  ===========  =========  ======
u_tile0  bank to tile   +0.202     +2.452    3841.9       49.3       10
u_tile0  tile to bank   +1.370     +1.387    2142.2       486.8      14
u_tile1  bank to tile   +0.426     +2.423    4099.1       37.3       11
u_tile1  tile to bank   +1.865     +1.395    2119.9       505.9      15
u_tile2  bank to tile   +1.343     +2.044    3343.0       59.6       11
u_tile2  tile to bank   +2.179     +1.222    2028.0       486.8      12
u_tile3  bank to tile   +1.107     +1.984    2967.9       49.3       9
u_tile3  tile to bank   +2.110     +1.258    2067.4       486.8      13
=======  =============  =========  ========  ===========  =========  ======

::

  u_tile0  bank_to_tile  0.202  2.452  3841.9  49.3  3891.2  10
    g_bank[9].u_bank.rd_data_q[22]$_DFF_P_/Q -> u_tile0/in_rd1_data_q[22]$_DFF_P_/D

The worst path of the engine is a read from bank 9 in the east column into
the north-west tile, which crosses the spine and the west column. The tile
side of the tile-to-bank paths is the net of ``out_wr_slot_q`` to its output
buffer. The lengths read from the DEF agree with the database's own wire
lengths to within 1.3 um a net on the nets of the first two paths.

Clock insertion
---------------

=======  =====  =========  =========  =========  ==========  =========
corner   sinks  max (ns)   min (ns)   mean (ns)  late (ns)   skew (ns)
=======  =====  =========  =========  =========  ==========  =========
slow     12863  2.354      2.001      2.191      2.471       0.353
fast     12863  0.954      0.789      0.891      1.001       0.165
=======  =====  =========  =========  =========  ==========  =========

The sinks are 4,331 engine registers, 2,125 registers in each tile and the
32 clock pins of the banks. A sink's insertion is the mean of its early and
late arrival, and the late column is the largest arrival with the late
derate, which is held to 5.1 ns. The skew is the spread of the means, held
to 0.7 ns. Both corners pass. The banks' clock pins are the earliest sinks
(2.001 ns at the slow corner), and the latest are write registers in the
pair channel of bank 0 (2.354 ns). The figures include the driver that the
constraints put on the ``core_clk`` port.

Placed engine
-------------

The same scripts also run on the engine's placed database
(``FLAT_ENGINE_STEP=3_place``, here the one of 00:15), with the netlist
exported from it and no engine SPEF. They print that the engine's wires are unannotated (24,665
loaded drivers without parasitics) and that it has no clock tree, and they
mark the result as an estimate instead of judging it. Setup was -7.568 ns
(functional, slow) and hold -13.591 ns, because ``core_clk`` reached the
registers through one unbuffered net. The clock check on that database
failed both targets (12.158 ns, skew 3.992 ns), which is expected without
a tree. The hand-off refuses any step but the final one.

Checks seen to fail
-------------------

- ``make -f tools/handoff.mk clock-insertion CLOCK_MAX_SKEW=0.1`` failed at
  both corners (``FLAT FAIL: core_clk at the slow corner, skew 0.353 ns over
  0.100 ns``), with exit status 2 from make.
- ``clock-insertion-bad`` sets an insertion target of 0.1 ns and must see
  the check fail: ``insertion 2.471 ns over 0.100 ns``.
- ``flat-timing-bad`` removes the first 2,000 nets from the engine's slow
  SPEF and claims a routed run. The script stopped with ``1712 loaded nets
  are unannotated in a run that is taken as routed``.
- ``scripts/handoff_gds.py`` failed on a copy of the engine's GDS whose
  ``mce_tile`` cell had been emptied with KLayout (``GDS FAULT: mce_tile has
  no shapes``).
- With ``HANDOFF_ENGINE_RESULTS`` pointing at an empty folder, the targets
  stop at once and name the four missing files. The script alone stops with
  ``FLAT ERROR: missing ... (FLAT_TILE_SPEF)``.

Hand-off
--------

``make handoff`` wrote the GDS (4 tiles and 16 banks placed, each with its
own layout), the LEF (2838.24 x 2184.84 um, supplies on TopMetal1), the
netlist, the slow and fast SPEF of both levels, the slow and fast Liberty
models and the clock report. The slow model gives a clock to
``m_axis_tvalid`` of 3.40 to 5.33 ns over its table, and the fast one 1.30 ns
and up. Writing the models warns that exceptions with ``-through`` or
``-to`` are left out, so they can be tighter than the flat timing.

Not checked: DRC and LVS of the handed-off GDS, a read of the views by a chip
top, the models' arcs against the flat timing, and a typical corner. The
antenna diodes missing from the tile's netlist would also be missing in an
LVS against ``mce_engine.v``.
