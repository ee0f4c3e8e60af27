Release 1.3 run
===============

Each run is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of one
commit with an empty build folder. The layout is that of the workspace
sign-off SP10 (``--record``, whose figures are in ``runs/signoff.csv``);
every run rebuilt the tile and the engine from the commit.

R7
--

R7 ran in a clean clone of commit e00728d with no HOME. It did not pass:
23 steps passed and 5 failed.

- signoff-tile: SIGNOFF FAIL, failed lvs (the workspace run SP10's tile
  sign-off of the same T05 tile passed 28 checks).
- signoff-engine: SIGNOFF FAIL, failed lvs and levels (levels follows the
  tile's failed report).
- engine-eco-reject: ``reject_fanout.eco`` was accepted: its net, net18432,
  had 8 loads in a workspace layout older than W3 and has 3 in W3, and the
  workspace had not run the cases again on W3.
- handoff and interface-lef: not reached, since they need a signed-off run.

Both LVS steps ended as an error, not a mismatch: the extractor (magic)
exited with signal 11 (``build/signoff/tile/lvs/extract.log`` of the
clone). Run again alone on R7's tile (``signoff run --only lvs``), it
passed with HOME set and stopped with signal 11 again with HOME unset.
R7 rebuilt the engine with the workspace's DEF (sha256 ``64ae0689de1d``)
and the tile with T05's (``6f44ec43e768``). CI passed 9 of 9 steps in a
fresh clone of e00728d.

Changes after R7
~~~~~~~~~~~~~~~~

- make gives an unset HOME the empty folder ``build/home`` (936270a).
- ``reject_fanout.eco`` names ``_01927_``, a synthesized net with 8 loads
  in W3 (936270a). All 16 reject cases were run again in the workspace.
- ``make handoff`` was run in the workspace on SP10's reports for the first
  time in this release. Its model check failed on one port check: the
  hold arc of ``s_axis_tvalid`` read 50.7 ps (slow) and 20.3 ps (fast) more
  pessimistic in the model than in flat timing. The layout tool's timer,
  which writes the models, times ``_22862_`` (sg13g2_a221oi_1, A1 rising to
  Y falling) at 0.138 ns on that port's shortest path; the sign-off timer
  and the flat timer give 0.188 ns, and all three give the same table
  values for that arc alone. The model check now lists that arc as
  allowed to be pessimistic up to 55 and 25 ps, fails on an entry that is
  not needed, and has a second bad input with the arc 10 ps past its limit
  (4b41367, 4a97338, ``doc/integration.rst``, Timing models).
- ``make interface-lef`` failed in the workspace: the LEF written from
  release 1.2's DEF differs from release 1.3's in the pins' antenna
  figures only (236 of 242 pins), which follow the new wiring. It now
  compares every other line and lists those pins; a LEF with one shape
  moved fails it (15532c3).

R7b, on 936270a, was stopped during its tile sign-off, whose LVS had
passed, once the two hand-off faults above were found.

R7c
---

R7c ran in a clean clone of commit 15532c3 with no HOME, from 15:24 to
16:33 UTC. It passed: 28 steps passed and 0 failed, and the clone's
working tree was clean at the end::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: 28 passed, 0 failed

===================================  ==============================================
step                                 result
===================================  ==============================================
tile, engine layouts                 DEF sha256 ``6f44ec43e768`` (T05) and
                                     ``64ae0689de1d`` (W3, SP10)
tile sign-off, release bars          setup +0.560 ns, hold +0.088 ns, 20.0 mW
engine sign-off, release bars        setup +1.075 ns, hold +0.069 ns, 117.85 mW,
                                     539,390 um2, 17,244 synthesized cells; record
                                     18 of 18 within 2% of SP10
flat timing                          func slow +0.645 / +0.110 ns, fast +3.044 /
                                     +0.069 ns
clock insertion                      skew 0.653 ns slow, 0.349 ns fast; late 2.510
                                     and 1.154 ns
scan shift, equivalence, mutants,    passed, each bad input failed as it should
four-state, floorplan, spares
network against release 1.2.1        EQUIVALENT (``make net-eqcheck``); bad input
                                     NOT-EQUIVALENT
ECO reject cases                     16 of 16 refused for their stated reason
interface against release 1.2        release 1.2 rebuilt (DEF ``589b858ce230``),
                                     frozen 4 of 4
hand-off views and checks            every check passed; the listed hold arc of
                                     ``s_axis_tvalid`` at -50.7 ps (slow) and
                                     -20.3 ps (fast)
LEF against release 1.2's            2,201 lines equal without antenna figures;
                                     antenna figures differ on 236 pins
===================================  ==============================================

The overflow row stays in ``signoff/pending`` (9 tracks over the reduced
capacity at the end of the route step), and the flat slow skew of 0.653 ns
misses the 0.600 ns aimed at; neither is a sign-off check. The ECO stage's
branch and frozen cases were not run. CI passed 9 of 9 steps in a fresh
clone of 37dff40, which adds only documents to 15532c3.
