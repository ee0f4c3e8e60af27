Release 1.2.1 run
=================

Release 1.2.1 was signed off by ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone with an empty build folder and no HOME, as releases 1.0 to 1.2
were. The target now rebuilds release 1.2's tile and engine from RTL to
GDS, applies revision 1's ECO to the engine, runs the sign-off command with
the release bars on the tile, the base engine and the ECO's engine, then
the project's own checks on both engines, the ECO's bad inputs and the
hand-off views of revision 1.

R6
--

R6 started at commit 7e11351. Before its ECO sign-off step the clone was
brought to 53535cc, which adds the ECO configuration's row to
``runs/signoff.csv`` (recorded by the workspace's whole run of EC2 with the
tile signed off) and two documents; no build input differs between the two
commits. It took 77 minutes, and every step passed::

  ok      tile-final (42 s)
  ok      tile-views (3 s)
  ok      engine-final (357 s)
  ok      signoff-tile (419 s)
  ok      signoff-engine (1017 s)
  ok      tile-scan-sim (1 s)
  ok      tile-scan-sim-bad (1 s)
  ok      engine-scan-sim (2 s)
  ok      engine-scan-sim-bad (2 s)
  ok      engine-eqcheck (3 s)
  ok      engine-eqcheck-bad (14 s)
  ok      mutant-proof (599 s)
  ok      fourstate (1 s)
  ok      flat-timing (17 s)
  ok      flat-timing-bad (6 s)
  ok      clock-insertion (6 s)
  ok      clock-insertion-bad (4 s)
  ok      tile-check-floorplan (1 s)
  ok      tile-spares (3 s)
  ok      tile-spares-bad (1 s)
  ok      engine-spares (5 s)
  ok      engine-eco (42 s)
  ok      engine-eco-netlist (3 s)
  ok      eco-design (1 s)
  ok      signoff-engine-eco (1014 s)
  ok      engine-eco-bad (66 s)
  ok      engine-eco-reject (41 s)
  ok      engine-eco-branch-bad (7 s)
  ok      eco-bench-bad (630 s)
  ok      eco-scan-chains (2 s)
  ok      eco-scan-sim (2 s)
  ok      eco-scan-sim-bad (2 s)
  ok      eco-eqcheck (4 s)
  ok      eco-fourstate (3 s)
  ok      eco-spares (2 s)
  ok      eco-flat-timing (27 s)
  ok      eco-clock-insertion (8 s)
  ok      eco-paths (15 s)
  ok      handoff (260 s)
  ok      eco-lef (1 s)
  signoff: 40 passed, 0 failed

The verdicts of the sign-off command, with the release bars::

  signoff run signoff/tile.toml -j 4 --release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/engine.toml -j 4 --out build/signoff/engine --release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

  signoff run signoff/engine_eco.toml -j 4 --out build/signoff/engine_eco --release
  PASS  frozen       15 of 15 items passed, 304 s
  PASS  drc          3 of 3 items passed, 850 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS engine-eco: 32 passed; not applicable: rebuilt, faults

The kit's extra DRC rules, which the release bars leave out, passed in the
workspace's whole run of EC2.

Hashes
------

==================  ================  ============================================
DEF                 sha256            equal to
==================  ================  ============================================
tile                ``6f44ec43e768``  T05 and R5
engine, base        ``589b858ce230``  SP8 and R5
engine, revision 1  ``b28f166fbea6``  EC2 in the workspace
==================  ================  ============================================

So the release's figures are those of T05, SP8, EC2, F08 and F09. The DEF
that the flow's final report writes may begin with a comment line naming
the router's version: the workspace's engine, rebuilt once from its
floorplan, carried one (sha256 ``621d6f6ee5f5``) and equals SP8's
without it. The ECO's final DEF begins with such a line, and the splice
leaves comment lines out of its comparison.

Own checks
----------

::

  SCAN chain 2: 1607 flops, the output follows the input after as many cycles
  SCAN PASS 9 chains
  SCAN chain 2: the output follows the input after 1607 cycles, length 1606
  the scan shift failed on release 1.2's chain lengths as expected
  Verdict: EQUIVALENT (exit 0)
  compare points: 6286 of 6286 compared
  four-state reset_min: BENCH PASS
  four-state core_reset: BENCH PASS
  four-state workload: BENCH PASS
  frozen failed on spare_f00_a22oi_1 as expected (cells_moved 1)
  the splice refused a branch without its wiring: ECO ERROR: branch net net15401 was not routed
  FLAT clock slow_1p08V_125C: core_clk 12880 sinks, insertion 1.556 to 2.244 ns, late 2.356 ns, skew 0.688 ns
  FLAT clock slow_1p08V_125C: stream registers 200, insertion 2.055 to 2.179 ns, skew 0.124 ns
  NETLIST PASS: every placed cell with a signal pin is in the netlist, master by master
  LEF PASS: outline, pins, supplies on TopMetal1, blockages, TopMetal2 free
  TOP PASS: every pin found, every port with its arcs and within its budget at the slow corner
  TOP PASS: every pin found, every port with its arcs and within its budget at the fast corner
  MODEL PASS slow
  MODEL PASS fast
  revision 1's LEF equals release 1.2's

``eco-bench-bad`` ran the patched bench on the released RTL (12 of 12 runs
failed) and on the 13 RTL cases (each failed 1 to 12 runs). The 16 reject
cases were each refused for their own reason.

``make eco-clock-sinks``, run in the same clone after the target, compared
every sink's insertion between the base engine and revision 1: the four
other sinks of the RUN_DONE register's leaf arrive 13.3 to 13.4 ps later at
the slow corner and 5.4 to 5.5 ps at the fast one, four sinks of the
neighbouring leaf ``clknet_leaf_98_core_clk`` 1.8 to 1.9 ps, seven of
leaves 108 and 68 up to 1.2 ps, and every other sink less than 1 ps.

CI on the commit after R6's code (d2bced3) passed in a fresh clone::

  ok      eco-bench (49 s)
  ci: 9 passed, 0 failed

Not run
-------

The kit's extra DRC rules under the release bars (run in EC2), the stricter
antenna deck, the density check, and a flat DRC and LVS of the merged GDS.
