Release 1.2 run
===============

Release 1.2 was signed off by ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone with an empty build folder and an empty HOME, as releases 1.0
and 1.1 were. The target builds both levels from RTL to GDS, runs the
sign-off command whole with the release bars at both levels, then the
project's own checks, the spare cells' figures and the hand-off views with
their checks.

R5
--

R5 ran at commit 2892739, whose ``runs/signoff.csv`` held the figures of
the tile's run T05 and of the engine's SP3, whose layout SP8 keeps up to
the route step. It took 43 minutes, alongside the workspace's sign-off of
SP8, and every step passed::

  ok      tile-final (50 s)
  ok      tile-views (3 s)
  ok      engine-final (451 s)
  ok      signoff-tile (459 s)
  ok      signoff-engine (881 s)
  ok      tile-scan-sim (0 s)
  ok      tile-scan-sim-bad (1 s)
  ok      engine-scan-sim (2 s)
  ok      engine-scan-sim-bad (2 s)
  ok      engine-eqcheck (4 s)
  ok      engine-eqcheck-bad (13 s)
  ok      mutant-proof (474 s)
  ok      fourstate (1 s)
  ok      flat-timing (16 s)
  ok      flat-timing-bad (5 s)
  ok      clock-insertion (5 s)
  ok      clock-insertion-bad (2 s)
  ok      tile-check-floorplan (2 s)
  ok      tile-spares (2 s)
  ok      tile-spares-bad (0 s)
  ok      engine-spares (4 s)
  ok      handoff (202 s)
  signoff: 22 passed, 0 failed

The verdicts of the sign-off command, with the release bars::

  signoff run signoff/tile.toml -j 4 --release
  PASS  slack        39 of 39 items passed, 200 s
  PASS  drc          3 of 3 items passed, 242 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/engine.toml -j 4 --out build/signoff/engine --release
  PASS  slack        45 of 45 items passed, 511 s
  PASS  drc          3 of 3 items passed, 696 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 877 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

The rebuilt DEFs have the same hashes as the workspace's layouts of SP8
(engine, sha256 ``589b858ce230``) and T05 (tile, ``6f44ec43e768``), so the
figures of SP8, T05 and F08 stand for the release. The workspace's whole
sign-off of SP8 (SIGNOFF PASS, 30 checks, without the release bars, so with
the kit's extra DRC rules) then recorded its figures, which differ from
SP3's only in cell area (536,077 against 536,072 um2). The own checks::

  FLAT func slow_1p08V_125C setup 0.645 ns (total 0.000) hold 0.036 ns (total 0.000)
  FLAT func fast_1p32V_m40C setup 3.092 ns (total 0.000) hold 0.057 ns (total 0.000)
  FLAT clock slow_1p08V_125C: core_clk 12879 sinks, insertion 1.556 to 2.244 ns, late 2.356 ns, skew 0.688 ns
  FLAT clock fast_1p32V_m40C: core_clk 12879 sinks, insertion 0.657 to 1.017 ns, late 1.068 ns, skew 0.360 ns
  mutant e9: equivalent (Time =     9.45 sec)
  mutant bank_early: different (Time =     1.81 sec)
  spare cells: 372 in 17 full and 42 small clusters, 4451 um2, 2.30% of 16200 logic cells
  spare cells: 442 in 22 full and 50 small clusters, 5318 um2, 2.72% of 16258 logic cells
  VIEWS func slow: setup 1.1268 ns, hold 0.0359 ns, 466 port slacks within 1 ps
  NETLIST PASS: every placed cell with a signal pin is in the netlist, master by master
  LEF PASS: outline, pins, supplies on TopMetal1, blockages, TopMetal2 free

The bench's test code is release 1.1's: ``git diff 0006135 -- tb/mce_tb.sv``
is empty, and ``tb/`` gains ``tb/cells/sg13g2_tiehi.v``,
``tb/cells/sg13g2_tielo.v`` and their lines in ``tb/files.f``.

What was not run
----------------

The trial ECO (EC1) and the interface check (I1) stand outside ``make
signoff`` and were run in the workspace (``engine_eco.rst``). An earlier
start of R5 at commit 690e75d, on SP7, was stopped after the engine's flow,
once the workspace found SP7's flat skew over the limit.

CI on commit 266e59a (``bash .ci/run`` in a fresh clone, empty HOME) passed
8 of 8 steps in 474 s.
