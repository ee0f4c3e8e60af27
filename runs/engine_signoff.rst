Engine sign-off
===============

The routed engine of run C5 was signed off whole with ``signoff run
signoff/engine.toml -j 4 --record``, on the final DEF, the merged GDS and
the synthesized netlist of ``build/engine``, with the tile's views from
``build/tile/views``. The run took 29 minutes and passed every check::

  PASS  electrical   19 of 19 items passed, 201 s
  PASS  slack        45 of 45 items passed, 204 s
  PASS  rtl          7 of 7 items passed, 396 s
          note: not a full proof: 16 of 19159 compare points rest on 20000 random cycles (u_exchange.decide_product_q[0], ...)
  PASS  lvs          11 of 11 items passed, 509 s
  PASS  ir           2 of 2 items passed, 922 s
  PASS  gatesim      24 of 24 items passed, 1420 s
  PASS  drc          3 of 3 items passed, 1556 s
  PASS  mutants      2 of 2 items passed, 1718 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check wrote the engine's figures to ``runs/signoff.csv``. The
die-area goal of the frozen outline (at most 6,201,200 um2) passed with
6,201,100 um2. Runs R1 and R2 repeated the whole run from a clean checkout
with the release bars (``release_1_0.rst``).

Figures
-------

=====================================  ==================  ==================
figure                                 E04                 C5
=====================================  ==================  ==================
setup slack, functional, slow          +0.472 ns           +1.097 ns
hold slack, functional, fast           +0.047 ns           +0.076 ns
setup slack, shift, slow               +4.581 ns           +6.443 ns
hold slack, shift, fast                +0.047 ns           +0.076 ns
clock latency, core_clk, slow          2.306 ns            2.200 ns
clock skew (engine registers)          0.159 ns            0.269 ns
clock slew at typical                  58 ps               55 ps
port skew                              0.062 ns            0.133 ns
power at the workload                  121.4 mW            121.1 mW
of which tiles and banks               91.0 mW             91.0 mW
static drop, worst rail                1.30 mV (0.11%)     1.17 mV (0.10%)
router markers                         0                   0
wire length                            3.958 m             3.860 m
vias                                   248,542             254,085
utilisation                            63.0%               63.2%
synthesized cells                      17,283              17,283
cells at both levels                   80,943              80,943
mutants, all and control               27 of 30, 19 of 20  29 of 30, 19 of 20
=====================================  ==================  ==================

The drop is judged at the workload's power at the typical corner, with the
supply fed over the 128 VDD and 111 VSS pin shapes on TopMetal1, against the
engine's 2.0% share of the budget. The engine's own tree is bounded at
0.3 ns of skew, and its skew rose with the tile pin buffers and the repair
on global routes. The run of E04 below is kept for its history.

First whole run of E04
----------------------

The first whole run, on the layout with a 0.6 ns repair margin, failed seven
checks. Four were settings of the sign-off configuration, fixed in
``signoff/engine.toml`` and passed with ``--only`` on that same layout before
the second run:

- ``structure``: ``apb_paddr[0]`` and ``apb_paddr[1]`` are read by nothing,
  because the APB address is a byte address whose two low bits are ignored.
  They are listed under ``[[allow]]``.
- ``crossings``: ``core_rst_n`` reaches each tile's ``core_rst_n`` pin,
  which is no flip-flop. Each tile releases the reset through its own
  synchronizer, which the tile's run checks, so the tile pins have an entry
  of their own.
- ``equiv`` and ``rtl``: the tiles' ``scan_in`` pins, tied low in the RTL,
  now carry the chains. The ``[[inserted]]`` entry holds them at 0 for the
  comparison, as it holds ``scan_en``.

The other three were the layout and the tile::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
  fail mce_tile: build/signoff/tile/report.json says FAIL
  error run: runs/signoff.csv has no row for engine: run once with --record, and commit it

Repair had rebuilt the logic behind ``s_axis_tvalid`` and left the port
without its buffer, so every port now keeps its buffer, and the margins
changed as ``engine_route.rst`` tells. The tile's own run passed on the same
GDS and RTL before the second run, and the second run recorded the engine's
figures.

=====================================  ===================  ===================
check                                  first run            second run
=====================================  ===================  ===================
structure, crossings, equiv, rtl       failed (settings)    passed
electrical                             s_axis_tvalid        passed
levels                                 tile run failed      passed
record                                 no row               written
setup slack, slow                      +0.120 ns            +0.472 ns
hold slack, fast                       +0.058 ns            +0.047 ns
verdict                                FAIL                 PASS
=====================================  ===================  ===================

Not checked
-----------

- DRC does not check density, and the tile and the banks are black boxes to
  both decks (the tile passed its own run).
- Sixteen multiplier registers of the exchange unit rest on random runs in
  ``rtl``, not on a proof. The equivalence tool proves them
  (``make engine-eqcheck``, ``doc/verification.rst``).
- Sign-off times the tiles by their Liberty views. Flat timing on
  sign-off's own extraction is in ``flat_timing.rst`` (run F03).
- The global route before detailed routing kept 169 tracks on 163 edges
  over the reduced capacity (``engine_correlation.rst``), which sign-off
  does not judge.
