S01: make signoff from a clean checkout
=======================================

We ran ``make signoff`` in a fresh clone of commit 985cdd7, with an
empty build folder and an empty HOME. It rebuilt the tile and the engine
from RTL to GDS, ran the sign-off command whole at both levels and then the
project's own checks. Every step passed::

  ok      tile-final (39 s)
  ok      engine-final (87 s)
  ok      signoff-tile (501 s)
  ok      signoff-engine (1539 s)
  ok      tile-scan-sim (1 s)
  ok      tile-scan-sim-bad (1 s)
  ok      engine-scan-sim (2 s)
  ok      engine-scan-sim-bad (2 s)
  ok      fourstate (1 s)
  ok      flat-timing (28 s)
  ok      clock-insertion (17 s)
  ok      clock-insertion-bad (15 s)
  ok      tile-check-floorplan (1 s)
  ok      handoff (34 s)
  signoff: 15 passed, 0 failed

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

The record checks of both runs compared the rebuilt figures with
``runs/signoff.csv`` and passed, so the layouts rebuild to within 2% of
the committed figures. The open project item of ``signoff/pending``, the
engine's global-route overflow, is not judged by the command and stays
open. The whole run took about 45 minutes with four threads.
