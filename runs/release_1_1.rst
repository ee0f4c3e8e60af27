Release 1.1 run
===============

Release 1.1 was signed off by ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone with an empty build folder and an empty HOME, as release 1.0
was (``release_1_0.rst``). The target builds both levels from RTL to GDS,
runs the sign-off command whole with the release bars at both levels, then
the project's own checks and the hand-off views with their checks.

R4
--

R4 ran at commit 0006135, which records the sign-off figures of run H11
(``engine_bank_search.rst``), and took 44 minutes (the tile's flow at 8
threads, the engine's flow and both sign-offs at 4). Every step passed::

  ok      tile-final (38 s)
  ok      tile-views (2 s)
  ok      engine-final (351 s)
  ok      signoff-tile (409 s)
  ok      signoff-engine (940 s)
  ok      tile-scan-sim (1 s)
  ok      tile-scan-sim-bad (0 s)
  ok      engine-scan-sim (2 s)
  ok      engine-scan-sim-bad (3 s)
  ok      engine-eqcheck (4 s)
  ok      engine-eqcheck-bad (11 s)
  ok      mutant-proof (578 s)
  ok      fourstate (2 s)
  ok      flat-timing (19 s)
  ok      flat-timing-bad (7 s)
  ok      clock-insertion (7 s)
  ok      clock-insertion-bad (3 s)
  ok      tile-check-floorplan (2 s)
  ok      handoff (250 s)
  signoff: 19 passed, 0 failed

The verdicts of the sign-off command, with the release bars::

  signoff run signoff/tile.toml -j 4 --release
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/engine.toml -j 4 --out build/signoff/engine --release
  PASS  slack        45 of 45 items passed, 257 s
  PASS  drc          3 of 3 items passed, 723 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 936 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

The record checks compared the rebuilt figures with ``runs/signoff.csv``
(the engine's written by the whole sign-off run of H11, the tile's unchanged
since T04) and passed at both levels. The rebuilt engine DEF has the same
hash as the layout of run H11 (sha256 ``2209ae20bee1``), and the tile's that
of T04 (``5334ba2b1d1c``), so every figure of H11, T04 and F06 stands for
the release. The own checks repeated them::

  FLAT func slow_1p08V_125C setup 0.352 ns (total 0.000) hold 0.110 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.175 ns (total 0.000) hold 0.057 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.604 to 2.266 ns, late 2.379 ns, skew 0.662 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.667 to 1.064 ns, late 1.118 ns, skew 0.397 ns
  VIEWS func slow: setup 1.1038 ns, hold 0.1095 ns, 466 port slacks within 1 ps
  VIEWS func fast: setup 3.1298 ns, hold 0.0571 ns, 466 port slacks within 1 ps
  NETLIST PASS: every placed cell with a signal pin is in the netlist, master by master
  LEF PASS: outline, pins, supplies on TopMetal1, blockages, TopMetal2 free
  TOP PASS: every pin found, every port with its arcs and within its budget at the slow corner
  TOP PASS: every pin found, every port with its arcs and within its budget at the fast corner
  MODEL PASS slow
  MODEL PASS fast

CI on commit 0006135 (``bash .ci/run`` in a fresh clone, empty HOME) passed
8 of 8 steps in 8 minutes. The whole sign-off of H11 in the working
folder, without the release bars, ran the kit's extra DRC rules and passed
them.

R3
--

R3 ran at commit c07e786, an earlier state of release 1.1 that left 313
bank inputs with two or three hold cells, and took 40 minutes (the tile's flow at 8
threads, the engine's flow and both sign-offs at 4). Every step passed::

  ok      tile-final (38 s)
  ok      tile-views (3 s)
  ok      engine-final (276 s)
  ok      signoff-tile (390 s)
  ok      signoff-engine (847 s)
  ok      tile-scan-sim (1 s)
  ok      tile-scan-sim-bad (0 s)
  ok      engine-scan-sim (3 s)
  ok      engine-scan-sim-bad (3 s)
  ok      engine-eqcheck (5 s)
  ok      engine-eqcheck-bad (18 s)
  ok      mutant-proof (544 s)
  ok      fourstate (2 s)
  ok      flat-timing (21 s)
  ok      flat-timing-bad (6 s)
  ok      clock-insertion (7 s)
  ok      clock-insertion-bad (4 s)
  ok      tile-check-floorplan (2 s)
  ok      handoff (252 s)
  signoff: 19 passed, 0 failed

The verdicts of the sign-off command, with the release bars::

  signoff run signoff/tile.toml -j 4 --release
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/engine.toml -j 4 --out build/signoff/engine --release
  PASS  slack        45 of 45 items passed, 267 s
  PASS  drc          3 of 3 items passed, 732 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 843 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

The record checks compared the rebuilt figures with ``runs/signoff.csv``
(the engine's written by the sign-off run of H7, the tile's unchanged since
T04) and passed at both levels. The rebuilt engine DEF has the same hash as
the layout of run H7 (sha256 ``f15ec6f7cd92``), and the tile's that of T04
(``5334ba2b1d1c``), so every figure of H7, T04 and F05 stands for the
release. The own checks repeated them::

  FLAT func slow_1p08V_125C setup 0.352 ns (total 0.000) hold 0.106 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.009 ns (total 0.000) hold 0.052 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.650 to 2.259 ns, late 2.372 ns, skew 0.609 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.704 to 1.046 ns, late 1.099 ns, skew 0.342 ns
  VIEWS func slow: setup 0.7613 ns, hold 0.1054 ns, 466 port slacks within 1 ps
  VIEWS func fast: setup 2.9725 ns, hold 0.0520 ns, 466 port slacks within 1 ps
  NETLIST PASS: every placed cell with a signal pin is in the netlist, master by master
  LEF PASS: outline, pins, supplies on TopMetal1, blockages, TopMetal2 free
  TOP PASS: every pin found, every port with its arcs and within its budget at the slow corner
  TOP PASS: every pin found, every port with its arcs and within its budget at the fast corner
  MODEL PASS slow
  MODEL PASS fast

CI on commit 8214e94 (``bash .ci/run`` in a fresh clone, empty HOME) passed
8 of 8 steps in 8.5 minutes, ``bench-gate-bad`` among them.

Not checked by this run
-----------------------

- The release bars leave the kit's extra DRC rules out above 10,000 cells.
  The whole runs of T04, H7 and H11 without the release bars ran them and
  passed.
- The engine's global-route overflow of ``signoff/pending`` is a project
  item, which the command does not judge.
- Metal density and a flat DRC and LVS of the merged GDS were not run.
