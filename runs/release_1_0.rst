Release 1.0 runs
================

Release 1.0 was signed off by ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone with an empty build folder and an empty HOME. The target builds
both levels from RTL to GDS, runs the sign-off command whole with the
release bars at both levels, then the project's own checks and the hand-off
views with their checks.

R1
--

R1 ran at commit 6373fb4 and took 40 minutes on 4 threads. Both levels
passed with the release bars, and every own check passed but the hand-off::

  ok      signoff-tile (472 s)
  ok      signoff-engine (1016 s)
  ...
  ok      tile-check-floorplan (2 s)
  FAILED  handoff (1 s), last lines of build/ci/handoff.log:
  signoff: 18 passed, 1 failed

  VIEWS FAIL: build/tile/results/ihp-sg13g2/mce_tile/base/6_final.def is not the
  build/tile/results/ihp-sg13g2/mce_tile/base/6_final.def that the tile sign-off read

The tile's final report leaves its DEF and netlist older than its
database, so make's export rule wrote both again from the database for the
first target that asked for the tile netlist after sign-off
(``tile-scan-sim``). The layout was the
same, but the file was not the one that sign-off had read, and the hand-off
refused it. ``tile-final`` now makes the DEF and netlist itself
(``tools/tile.mk``, commit 39af6ab), so that they are settled before
sign-off reads them.

R2
--

R2 ran at commit 39af6ab and took 47 minutes on 4 threads. Every step
passed::

  ok      tile-final (49 s)
  ok      tile-views (3 s)
  ok      engine-final (126 s)
  ok      signoff-tile (518 s)
  ok      signoff-engine (1119 s)
  ok      tile-scan-sim (1 s)
  ok      tile-scan-sim-bad (1 s)
  ok      engine-scan-sim (2 s)
  ok      engine-scan-sim-bad (3 s)
  ok      engine-eqcheck (4 s)
  ok      engine-eqcheck-bad (17 s)
  ok      mutant-proof (668 s)
  ok      fourstate (2 s)
  ok      flat-timing (27 s)
  ok      flat-timing-bad (8 s)
  ok      clock-insertion (9 s)
  ok      clock-insertion-bad (4 s)
  ok      tile-check-floorplan (2 s)
  ok      handoff (264 s)
  signoff: 19 passed, 0 failed

The verdicts of the sign-off command, with the release bars::

  signoff run signoff/tile.toml -j 4 --release
  PASS  drc          3 of 3 items passed, 355 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/engine.toml -j 4 --out build/signoff/engine --release
  PASS  slack        45 of 45 items passed, 663 s
  PASS  drc          3 of 3 items passed, 856 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

The record checks compared the rebuilt figures with ``runs/signoff.csv``
and passed at both levels. The rebuilt engine DEF has the same hash as the
layout of run C5 (``003730d97381``), and the tile's that of T04
(``5334ba2b1d1c``), so every figure of C5, T04 and F03 stands for the
release. The own checks repeated them::

  FLAT func slow_1p08V_125C setup 0.352 ns (total 0.000) hold 0.317 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.094 ns (total 0.000) hold 0.075 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12863 sinks, insertion 1.893 to 2.333 ns, late 2.450 ns, skew 0.440 ns
  VIEWS func slow: setup 1.0966 ns, hold 0.3170 ns, 466 port slacks within 1 ps
  VIEWS func fast: setup 3.1033 ns, hold 0.0756 ns, 466 port slacks within 1 ps
  NETLIST PASS: every placed cell with a signal pin is in the netlist, master by master
  LEF PASS: outline, pins, supplies on TopMetal1, blockages, TopMetal2 free
  TOP PASS: every pin found, every port with its arcs and within its budget at the slow corner
  TOP PASS: every pin found, every port with its arcs and within its budget at the fast corner
  MODEL PASS slow
  MODEL PASS fast

Not checked by these runs
-------------------------

- The release bars leave the kit's extra DRC rules out above 10,000 cells.
  The whole runs of T04 and C5 without the release bars ran them and
  passed.
- The engine's global-route overflow of ``signoff/pending`` is a project
  item, which the command does not judge.
- Metal density and a flat DRC and LVS of the merged GDS were not run.

