Flat timing and hand-off paths
==============================

The engine is timed flat with its four tiles. A session links the engine's
netlist with the tile's netlist as the module ``mce_tile``, reads the
engine's SPEF at the top and the tile's SPEF under each tile instance
(``read_spef -path u_tileK``), then the constraints of one mode with
propagated clocks and the 5% derates that they set. Only one corner is
loaded in a session, Liberty included. The targets are in
``tools/handoff.mk``:

- ``flat-timing`` times both modes at both corners, then the bank-to-tile
  and tile-to-bank paths of each tile (setup at the slow corner, hold at the
  fast corner) with their routed wire (``build/flat/handoff_paths.rpt``).
- ``clock-insertion`` measures ``core_clk`` and ``apb_clk`` from their ports
  at both corners (``build/flat/clock_insertion.rpt``).
- ``flat-timing-bad`` and ``clock-insertion-bad`` must fail.

All figures below come from run F03, at commit 6373fb4, on the signed-off
databases of both levels (tile T04, engine C5). Run F02 timed the earlier
engine E04 in the same way.

Inputs
------

The sessions read what the sign-off command wrote for each level, so they
time exactly the netlist and parasitics that sign-off timed. Per level these
are ``layout/final.v`` and ``layout/final.def`` and one
``parasitics/CORNER.spef`` for each corner, under ``SIGNOFF_TILE`` and
``SIGNOFF_ENGINE`` (``build/signoff/tile`` and ``build/signoff/engine``
unless set). Sign-off writes each corner's capacitance into the SPEF's
``C_UNIT`` (1.12 pF at the slow corner, 0.88 pF at the fast one), so the
files are read as they are. The script that scaled the flow's nominal SPEF
is gone.

Every target first copies the inputs into ``build/flat/inputs`` with their
sha256 and stops when a file is missing, when a DEF or netlist is older
than its ``final.odb``, when a SPEF is older than its level's DEF or
netlist, or when a file changes during the copy.

======  ========================  ============  ============  ============
level   sign-off run              final.v       final.def     slow / fast SPEF
======  ========================  ============  ============  ============
tile    ``build/signoff/tile``    ff1d94bc19ae  5334ba2b1d1c  72df128f7e35 /
                                                              9b08f6fea2f0
engine  ``build/signoff/engine``  1d340b3c5fb3  003730d97381  255008604044 /
                                                              d35bc6db90e7
======  ========================  ============  ============  ============

Every loaded net is annotated. The 514 drivers without parasitics reach no
load: the 512 unused ``B_DOUT`` pins of the banks and ``apb_paddr[1:0]``.
The tile SPEF now matches the tile netlist, so the warnings about antenna
diodes missing from the netlist are gone. In each tile, ``scan_out[0]`` and
``scan_out[2]`` feed the tile's own ``scan_in[1]`` and ``scan_in[3]``
through the engine, so the reader sums the parasitics of both tile nets
on those two flat nets.

Constraints
-----------

We compared the constraints of each flat session (``write_sdc``, kept as
``build/flat/MODE_CORNER.sdc``) with ``timing/MODE/CORNER/effective.sdc`` of
the engine's sign-off run. Apart from the reference pins of the port delays
they agree line for line in both modes at both corners. Sign-off applies
nothing more from its port entries in this design, because the SDCs already
set every budget and driver that those entries give. Recovery, removal and
clock gating checks are switched on as in sign-off.

The port delays count from the register with the mean ``core_clk`` or
``apb_clk`` arrival (``at_mean_arrival`` of the sign-off SDC procedures).
Sign-off times the engine with the tile's Liberty model, so its mean covers
the engine's own registers. The flat mean also covers the 8,500 tile
registers and falls earlier, so the stream budgets start earlier in the
flat session. This moved the stream port slacks by 30 ps at most in F02,
whose reference pins the table gives. In F03 the functional setup at the
fast corner is a stream input path, and it is 9 ps below sign-off's.

========  ==========================================  ==============================================  =======
corner    flat reference and its mean arrival         sign-off reference and its flat arrival         offset
========  ==========================================  ==============================================  =======
slow      ``u_tile3/u_rows.g_slot[1].plane_q[11]``,   ``u_exchange.g_replica[5].energy_q[12]``,       -29 ps
          2.278 ns                                    2.307 ns
fast      ``g_bank[5].u_bank.write_mask_q[4]``,       ``u_exchange.g_beta_data[11].beta_data_q[3]``,  -10 ps
          0.986 ns                                    0.995 ns
========  ==========================================  ==============================================  =======

The ``apb_clk`` references differ by less than 1 ps.

``check_setup`` reports the same items in both modes at both corners.
Sign-off leaves each of them the same way, so ``flat_timing.tcl`` accepts
exactly these and fails on any other item:

===========================================  ======================  =====================================
item                                         report                  reason
===========================================  ======================  =====================================
``apb_rst_n``, ``core_rst_n``                no input delay          Sign-off sets none either. Their
                                                                     paths are bounded by ``set_max_delay``
                                                                     from the ports (7.5 ns functional,
                                                                     20 ns shift) and hold is not checked.
``u_apb.u_core_reset_sync.meta_q/D``         unconstrained endpoint  Its only fanin is ``core_rst_n``, so
                                                                     its one path is that bounded one,
                                                                     which ``check_setup`` does not count.
                                                                     It is timed through that bound.
``apb_paddr[1:0]``                           unconstrained endpoint  Byte address bits that the APB slave
                                                                     never reads. The sign-off
                                                                     configuration lists them as unread
                                                                     inputs.
===========================================  ======================  =====================================

Results
-------

=======  ======  ==========  =========  ====================================================
mode     corner  setup (ns)  hold (ns)  worst setup path, worst hold path
=======  ======  ==========  =========  ====================================================
func     slow    +0.352      +0.317     inside ``u_tile3`` (``state_q`` to
                                        ``propose_coupling_q[66]``), bank 5 write mask
func     fast    +3.094      +0.075     ``s_axis_tvalid`` to ``u_host.dump_issue_q[10]``,
                                        bank 12 read data into its write data scan input
shift    slow    +6.443      +0.317     ``u_apb.core_error_q`` to ``pslverr_q``, bank 5
                                        write mask
shift    fast    +7.077      +0.075     as at the slow corner, bank 12 scan input
=======  ======  ==========  =========  ====================================================

No total is negative, and all four sessions print ``FLAT PASS``. The worst
setup path lies inside a tile and is the tile's own worst path (its
sign-off gives +0.353 ns). The engine's own worst path at the slow corner,
a bank's read data into its channel register, has +1.097 ns in the engine's
sign-off, and the worst read into a tile has +1.137 ns flat. From the logs::

  FLAT func slow_1p08V_125C setup 0.352 ns (total 0.000) hold 0.317 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.094 ns (total 0.000) hold 0.075 ns (total 0.000)
  FLAT shift slow_1p08V_125C setup 6.443 ns (total 0.000) hold 0.317 ns (total 0.000)
  FLAT shift fast_1p32V_m40C setup 7.077 ns (total 0.000) hold 0.075 ns (total 0.000)

Before and after
~~~~~~~~~~~~~~~~

Run F01 read the layout flow's own netlists and SPEF, scaled by a script
for each corner. Its record mixed figures of two engine databases (the
engine flow was run again between two copies) and of two treatments of the
parasitics, so one slow-corner setup slack stood as +0.283, +0.202 and
+0.415 ns and the fast hold as +0.046 and +0.039 ns. F02 reads one copy of
the sign-off command's files, and every figure in this record comes from it.

=====================================  ===============  ========  ========  ================
figure                                 F01              F02       F03       engine sign-off,
                                                                            C5
=====================================  ===============  ========  ========  ================
setup, func, slow (ns)                 +0.283 (a)       +0.352    +0.352    +1.097 (b)
hold, func, slow (ns)                  +0.160           +0.152    +0.317    +0.317
setup, func, fast (ns)                 +3.085           +3.059    +3.094    +3.103
hold, func, fast (ns)                  +0.046 (a)       +0.048    +0.075    +0.076
setup, shift, slow (ns)                +6.368 (d)       +4.582    +6.443    +6.443
hold, shift, fast (ns)                 +0.039 (d)       +0.048    +0.075    +0.076
core_clk late insertion, slow (ns)     2.411            2.504     2.450     not measured
core_clk skew, all sinks, slow (ns)    0.345            0.351     0.440     0.269 (c)
=====================================  ===============  ========  ========  ================

(a) Also given as +0.202 and +0.415 ns, and +0.039 ns, in the F01 record.

(b) The engine alone, with the tiles as their Liberty models. The worst
flat path lies inside a tile.

(c) The engine's own registers only.

(d) From the earlier engine copy of F01.

Bank and tile paths
-------------------

Bank-to-tile paths start at ``rd_data_q`` of any bank and end at
``in_rd*_q`` of the tile. Tile-to-bank paths start at ``out_wr_*_q`` and end
at ``u_net.wr_*_q`` or a bank's ``write_*_q``. The wire is the routed length
of every net on the path, branches included, summed from the engine's and
the tile's ``final.def``. Functional mode.

=======  =============  ==========  =========  =======  ==========  =========  =======
tile     direction      setup slow  wire (um)  nets     hold fast   wire (um)  nets
=======  =============  ==========  =========  =======  ==========  =========  =======
u_tile0  bank to tile   +1.266      4,048      12       +0.823      2,796      11
u_tile0  tile to bank   +2.037      2,408      14       +0.415      1,596      6
u_tile1  bank to tile   +1.137      3,848      11       +0.862      3,134      10
u_tile1  tile to bank   +1.888      2,955      12       +0.491      1,624      6
u_tile2  bank to tile   +1.463      3,328      11       +0.684      2,137      8
u_tile2  tile to bank   +1.756      2,674      13       +0.419      1,665      6
u_tile3  bank to tile   +1.774      3,354      11       +0.727      2,300      9
u_tile3  tile to bank   +1.784      3,516      15       +0.414      1,556      6
=======  =============  ==========  =========  =======  ==========  =========  =======

::

  u_tile1  bank_to_tile  slow_1p08V_125C  setup  1.137  3619.3  228.5  3847.8  11
    g_bank[1].u_bank.rd_data_q[10]$_DFF_P_/Q -> u_tile1/in_rd2_data_q[10]$_DFF_P_/D
  u_tile3  tile_to_bank  fast_1p32V_m40C  hold   0.414  1513.9   42.4  1556.3   6
    u_tile3/out_wr_data_q[31]$_DFF_P_/Q -> u_net.wr_data_q[63]$_DFF_P_/D

Every read into a tile now keeps more than 1.1 ns at the slow corner,
against +0.503 ns in F02, because the runs from the spine are held to
1.5 ns edges and repaired against sign-off's extraction
(``engine_correlation.rst``).

The longest read path is bank 9 into ``u_tile0`` (4,048 um), which crosses
the spine. On the tile-to-bank paths about 490 um lie inside the tile, on
the net from ``out_wr_slot_q`` to its output buffer.

Clock insertion
---------------

Insertion is the mean of a sink's early and late arrival, and skew is the
spread of that mean within a group. The late column is the largest late
arrival, with derates. The targets (5.1 ns late insertion, 0.7 ns skew)
apply to all ``core_clk`` sinks and are met at both corners. The stream
port registers are the 199 ``core_clk`` registers that capture an
``s_axis_*`` or ``m_axis_*`` input or drive such an output (68 of them drive
one). They are also part of the engine's group. The figures include the
driver that the constraints put on each clock port.

==========  =========  ======  ===========================  ===========================
clock       group      sinks   slow: min, max, skew (ns)    fast: min, max, skew (ns)
==========  =========  ======  ===========================  ===========================
core_clk    engine     4,331   2.064, 2.333, 0.269          0.893, 1.090, 0.197
core_clk    u_tile0    2,125   2.199, 2.317, 0.118          0.976, 1.026, 0.049
core_clk    u_tile1    2,125   2.213, 2.330, 0.118          0.988, 1.037, 0.049
core_clk    u_tile2    2,125   2.179, 2.297, 0.118          0.980, 1.029, 0.049
core_clk    u_tile3    2,125   2.204, 2.322, 0.118          0.983, 1.032, 0.049
core_clk    banks      32      1.893, 2.070, 0.177          0.820, 0.984, 0.164
core_clk    all        12,863  1.893, 2.333, 0.440          0.820, 1.090, 0.270
core_clk    stream     199     2.161, 2.333, 0.172          0.946, 1.090, 0.144
apb_clk     registers  84      0.830, 0.849, 0.019          0.344, 0.358, 0.014
==========  =========  ======  ===========================  ===========================

The late insertion of all ``core_clk`` sinks is 2.450 ns at the slow corner
and 1.145 ns at the fast one. The banks' clock pins are the earliest sinks
(bank 4), and the host's load data registers the latest. The stream
registers' mean is 2.251 ns at the slow corner and 1.041 ns at the fast one.
Skew over all sinks rose from 0.351 ns in F02 to 0.440 ns, within the 0.7 ns
target. The engine's own tree is bounded at 0.3 ns and came out at 0.269 ns,
and its earliest sinks are now the banks.

Checks seen to fail
-------------------

- ``flat-timing-bad`` removes the first 2,000 nets from the engine's slow
  SPEF. The session stopped with ``FLAT ERROR: 1601 loaded nets are
  unannotated in a routed run``.
- ``flat-timing-bad`` also drops the stream input delays from a copy of the
  functional constraints. The session stopped with ``FLAT FAIL: check_setup
  reports 131 items that sign-off does not leave open``, naming
  ``m_axis_tready`` and the ``s_axis_*`` inputs.
- ``clock-insertion-bad`` sets an insertion target of 0.1 ns and failed
  with ``insertion 2.450 ns over 0.100 ns`` (2.504 ns in F02).
- ``make flat-inputs SIGNOFF_TILE=DIR``, with ``DIR`` a copy of the tile's
  sign-off files whose fast SPEF was given an earlier date (``touch -d``),
  stopped with ``.../fast_1p32V_m40C.spef is older than
  .../layout/final.def: they are not from the same sign-off run``. With
  ``SIGNOFF_ENGINE`` set to an empty folder it named the five missing files.

The four targets took 16, 5, 5 and 4 s, each session 2 to 5 s.

Not checked
-----------

- The typical corner, which sign-off times and these targets do not.
- The stream port budgets against the sign-off reference pins (offset
  above).
- The hand-off views, which are built by another make include.

Run F04 (release 1.1)
---------------------

F04 timed the signed-off engine of run H3 with the tile of T04 in the same
way, on the databases that the flow of commit 5ca2f2b built. Every mode and
corner passes:

======  ======  ==========  =========  ====================================================
mode    corner  setup (ns)  hold (ns)  worst hold path
======  ======  ==========  =========  ====================================================
func    slow    +0.352      +0.068     ``g_bank[3].u_bank.write_mask_q[12]`` to its bank
func    fast    +3.013      +0.053     ``g_bank[4].u_bank.write_mask_q[16]`` to its bank
shift   slow    +6.442      +0.068     the same as func
shift   fast    +7.077      +0.053     the same as func
======  ======  ==========  =========  ====================================================

The worst setup path is still inside a tile, the tile's own. The worst hold
paths are now bank mask inputs held by one delay cell at their class margin
(``runs/engine_bank_clock.rst``).

========  ===============================  ===============================
tile      bank to tile, setup slow (ns)    tile to bank, setup slow (ns)
========  ===============================  ===============================
u_tile0   +0.893 over 3,967 um             +1.807
u_tile1   +1.176 over 4,337 um             +1.446
u_tile2   +1.281 over 3,275 um             +1.794
u_tile3   +1.606 over 3,251 um             +2.171
========  ===============================  ===============================

The reads into the tiles keep less than in F03 (+1.137 ns at worst),
although the banks are reached earlier: the tiles are now reached 0.1 ns
earlier too, since the tile pin buffer left their clock, and the tiles'
registers capture earlier.

``make clock-insertion``::

  FLAT clock slow_1p08V_125C: core_clk 12863 sinks, insertion 1.445 to 2.067 ns, late 2.171 ns, skew 0.623 ns
  FLAT clock fast_1p32V_m40C: core_clk 12863 sinks, insertion 0.633 to 0.974 ns, late 1.023 ns, skew 0.341 ns
  FLAT PASS: core_clk at the slow_1p08V_125C corner
  FLAT PASS: core_clk at the fast_1p32V_m40C corner

Run F05 (release 1.1, final)
----------------------------

F05 timed the engine of run H7 (the bank read register behind its gate,
class margins for each corner), signed off in R3, with the tile of T04,
on sign-off's extraction (``make flat-timing clock-insertion``). Every
mode and corner passes:

======  ======  ==========  =========  ====================================================
mode    corner  setup (ns)  hold (ns)  worst hold path
======  ======  ==========  =========  ====================================================
func    slow    +0.352      +0.106     ``g_bank[6].u_bank.write_data_q[9]`` to its bank
func    fast    +3.009      +0.052     ``g_bank[10].u_bank.read_address_q[6]`` to its bank
shift   slow    +6.391      +0.106     the same as func
shift   fast    +7.060      +0.052     the same as func
======  ======  ==========  =========  ====================================================

The worst setup path is the tile's own (``u_tile0``, lane 1). The slow
corner's hold on the bank inputs rose from +0.068 to +0.106 ns with the
slow class margin.

========  ===============================  ===============================
tile      bank to tile, setup slow (ns)    tile to bank, setup slow (ns)
========  ===============================  ===============================
u_tile0   +0.887 over 3,879 um             +1.238
u_tile1   +0.844 over 3,944 um             +0.888
u_tile2   +1.274 over 3,404 um             +1.078
u_tile3   +0.948 over 3,376 um             +1.748
========  ===============================  ===============================

The reads into the tiles start at the read registers, which are now
reached through their gates, and keep +0.844 ns at worst (+0.893 in F04).
The writes from the tiles keep +0.888 ns (+1.446 in F04), the worst from
``u_tile1``'s slot bits into ``u_net.wr_data_q`` over 4,086 um; the cause of
that loss was not traced.

``make clock-insertion``::

  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.650 to 2.259 ns, late 2.372 ns, skew 0.609 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.704 to 1.046 ns, late 1.099 ns, skew 0.342 ns
  FLAT PASS: core_clk at the slow_1p08V_125C corner
  FLAT PASS: core_clk at the fast_1p32V_m40C corner

Banks are reached at 1.650 to 2.133 ns (slow) and the engine's and tiles'
registers at 2.002 to 2.259 ns; at the fast corner 0.704 to 0.987 and
0.827 to 1.046 ns.

Run F06 (release 1.1 with one delay cell a bank input)
------------------------------------------------------

F06 timed the engine of run H11 (``engine_bank_search.rst``) with the tile
of T04, on sign-off's extraction (``make flat-timing clock-insertion``).
Every mode and corner passes:

======  ======  ==========  =========  ====================================================
mode    corner  setup (ns)  hold (ns)  worst hold path (engine sign-off, H11)
======  ======  ==========  =========  ====================================================
func    slow    +0.352      +0.110     ``g_bank[6].u_bank.write_data_q[9]`` to its bank
func    fast    +3.175      +0.057     ``g_bank[2].u_bank.read_enable_q`` to its bank
shift   slow    +6.397      +0.110     the same as func
shift   fast    +7.062      +0.057     the same as func
======  ======  ==========  =========  ====================================================

The worst setup path is the tile's own, as before.

========  ===============================  ===============================
tile      bank to tile, setup slow (ns)    tile to bank, setup slow (ns)
========  ===============================  ===============================
u_tile0   +1.332 over 3,172 um             +1.259 over 4,059 um
u_tile1   +1.401 over 3,791 um             +1.498 over 3,719 um
u_tile2   +1.661 over 3,284 um             +1.774 over 3,679 um
u_tile3   +1.576 over 3,145 um             +2.066 over 2,941 um
========  ===============================  ===============================

The reads into the tiles keep +1.332 ns at worst (+0.844 in F05): they
start at the banks' clocks, which now come at 1.604 to 1.803 ns against
1.650 to 2.133 ns. The writes from the tiles keep +1.259 ns (+0.888 in
F05); that change was not traced path by path.

``make clock-insertion``::

  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.604 to 2.266 ns, late 2.379 ns, skew 0.662 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.667 to 1.064 ns, late 1.118 ns, skew 0.397 ns
  FLAT PASS: core_clk at the slow_1p08V_125C corner
  FLAT PASS: core_clk at the fast_1p32V_m40C corner

Banks are reached at 1.604 to 1.803 ns (slow) and the engine's and tiles'
registers at 1.985 to 2.266 ns; at the fast corner 0.667 to 0.789 and
0.824 to 1.064 ns. The skew over all sinks rose from 0.609 to 0.662 ns of
the 0.7 ns allowed: bank 0, the earliest sink, sits near the floor that
the tree step keeps 0.64 ns below the registers' latest arrival, and the
routed arrivals came out 0.05 ns wider than that estimate. 38 ps of the
bound are left.

F07: release 1.2, spare cells in both levels
--------------------------------------------

F07 timed the engine of run SP3 (``engine_spares.rst``) with the tile of
T05, both with spare cells, on sign-off's extraction (``make flat-timing
clock-insertion``). The 90 spare flops (22 in the engine, 17 in each tile)
have their clock pins tied low, so the flat check now leaves their clock
pins out by name and prints how many. Every mode and corner passes:

======  ======  ==========  =========  ====================================================
mode    corner  setup (ns)  hold (ns)  worst hold path
======  ======  ==========  =========  ====================================================
func    slow    +0.645      +0.036     ``g_bank[12].u_bank.write_address_q[6]`` to its bank
func    fast    +3.085      +0.057     the same
shift   slow    +6.165      +0.036     the same
shift   fast    +7.040      +0.057     the same
======  ======  ==========  =========  ====================================================

The worst setup path is the tile's own (``u_tile3``, +0.645 ns), the worst
hold path the engine's, as at its sign-off.

========  ===============================  ===============================
tile      bank to tile, setup slow (ns)    tile to bank, setup slow (ns)
========  ===============================  ===============================
u_tile0   +1.505 over 3,963 um             +1.550 over 3,475 um
u_tile1   +1.363 over 4,150 um             +1.595 over 3,585 um
u_tile2   +1.618 over 3,358 um             +1.835 over 4,022 um
u_tile3   +1.632 over 3,220 um             +1.746 over 3,383 um
========  ===============================  ===============================

``make clock-insertion``::

  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.556 to 2.244 ns, late 2.356 ns, skew 0.688 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.657 to 1.017 ns, late 1.068 ns, skew 0.360 ns
  FLAT PASS: core_clk at the slow_1p08V_125C corner
  FLAT PASS: core_clk at the fast_1p32V_m40C corner

Banks are reached at 1.556 to 1.720 ns (slow) and the engine's and tiles'
registers at 1.977 to 2.244 ns. The skew over all sinks is 0.688 ns of the
0.7 ns allowed, 12 ps left (38 ps in F06): the placement moved with the new
netlist, bank 4 came 48 ps earlier than F06's earliest bank and the
exchange unit's registers 22 ps earlier than F06's latest. The late
insertion is 2.356 ns of the 5.1 ns allowed. A lower bank floor in the tree
step (SP5) did not narrow the skew on the flow's own measure.

F08: release 1.2
----------------

F08 timed the engine of run SP8, release 1.2's, with the tile of T05. SP8
keeps SP3's clock tree and changes a few cells after routing, so the
figures are F07's but for the fast setup (+3.092 ns against +3.085) and one
read path (tile 2, +1.617 against +1.618 ns)::

  FLAT func slow_1p08V_125C setup 0.645 ns (total 0.000) hold 0.036 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.092 ns (total 0.000) hold 0.057 ns (total 0.000)
  FLAT shift slow_1p08V_125C setup 6.165 ns (total 0.000) hold 0.036 ns (total 0.000)
  FLAT shift fast_1p32V_m40C setup 7.040 ns (total 0.000) hold 0.057 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.556 to 2.244 ns, late 2.356 ns, skew 0.688 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.657 to 1.017 ns, late 1.068 ns, skew 0.360 ns

Reads into the tiles keep at least +1.363 ns (tile 1, over 4,150 um) and
writes from the tiles at least +1.550 ns (tile 0, over 3,475 um). The flat
core_clk skew is 0.688 ns of 0.7 ns, 12 ps left, and the late insertion
2.356 ns of 5.1 ns. SP7, whose pairs were fixed before the tree, had failed
this check at 0.707 ns (``engine_spares.rst``).

F09: revision 1
---------------

F09 timed the ECO's engine of run EC2, revision 1, with the tile of T05, on
the sign-off command's parasitics of both (``make eco-flat-timing``,
``make eco-clock-insertion``, ``make eco-paths``; run again in R6)::

  FLAT func slow_1p08V_125C setup 0.645 ns (total 0.000) hold 0.036 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.092 ns (total 0.000) hold 0.057 ns (total 0.000)
  FLAT shift slow_1p08V_125C setup 6.159 ns (total 0.000) hold 0.036 ns (total 0.000)
  FLAT shift fast_1p32V_m40C setup 7.038 ns (total 0.000) hold 0.057 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12880 sinks, insertion 1.556 to 2.244 ns, late 2.356 ns, skew 0.688 ns
  FLAT clock fast_1p32V_m40C: core_clk 12880 sinks, insertion 0.657 to 1.017 ns, late 1.068 ns, skew 0.360 ns

The figures are F08's but for the shift setup, which passes through the
longer chain 2 (+6.159 against +6.165 ns). The bank and tile paths are
unchanged (reads at least +1.363 ns, writes at least +1.550 ns), and the
RUN_DONE register adds one sink inside the stream group, so the skew stays
0.688 ns, 12 ps within its limit. The paths through the ECO's new nets are
in ``engine_eco.rst`` (EC2).

F10: release 1.3
----------------

F10 timed release 1.3's engine (layout W3, signed off in SP10) with the
tile of T05 on the sign-off command's parasitics of both (``make
flat-timing``, ``make clock-insertion``; the same figures came out of the
clean checkout of R7)::

  FLAT func slow_1p08V_125C setup 0.645 ns (total 0.000) hold 0.110 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.044 ns (total 0.000) hold 0.069 ns (total 0.000)
  FLAT shift slow_1p08V_125C setup 6.360 ns (total 0.000) hold 0.110 ns (total 0.000)
  FLAT shift fast_1p32V_m40C setup 7.067 ns (total 0.000) hold 0.069 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12880 sinks, insertion 1.737 to 2.390 ns, late 2.510 ns, skew 0.653 ns
  FLAT clock fast_1p32V_m40C: core_clk 12880 sinks, insertion 0.751 to 1.099 ns, late 1.154 ns, skew 0.349 ns

The hand-off path report (``build/flat/handoff_paths.rpt``), worst of each
tile and direction:

=======  ============  ===========  ===========  ==============  ============
tile     direction     slow setup   routed um    fast hold (ns)  routed um
=======  ============  ===========  ===========  ==============  ============
u_tile0  bank to tile  +1.403       3,229.5      +0.798          2,061.0
u_tile0  tile to bank  +1.263       3,584.1      +0.334          1,479.5
u_tile1  bank to tile  +1.519       4,479.7      +0.766          1,870.8
u_tile1  tile to bank  +1.455       3,411.2      +0.512          1,604.2
u_tile2  bank to tile  +1.618       3,130.1      +0.810          1,557.6
u_tile2  tile to bank  +1.628       3,438.4      +0.531          2,081.8
u_tile3  bank to tile  +1.480       3,132.8      +0.775          1,178.5
u_tile3  tile to bank  +1.830       2,793.9      +0.374          1,737.3
=======  ============  ===========  ===========  ==============  ============

Reads keep at least +1.403 ns and writes at least +1.263 ns at the slow
corner (F09: +1.363 and +1.550). The write paths from tile 0 lost 0.29 ns
because the network's write registers are now held by half, so tile 0's
slot word runs to a register beside the spine's middle (3,584 um). Flat
setup stays +0.645 ns, set inside the engine, and flat hold rises from
+0.036 to +0.069 ns. The skew and insertion are discussed in
``engine_skew.rst``.
