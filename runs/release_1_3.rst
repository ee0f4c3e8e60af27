Release 1.3 run
===============

R7
--

R7 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
e00728d with no HOME. It did not pass: 23 steps passed and 5 failed.

- signoff-tile: SIGNOFF FAIL, failed lvs (the workspace run SP10's tile
  sign-off of the same T05 tile passed 28 checks).
- signoff-engine: SIGNOFF FAIL, failed lvs and levels (levels follows the
  tile's failed report).
- engine-eco-reject: ``reject_fanout.eco`` was accepted, because in the
  rebuilt engine net18432 has fewer than 8 loads; the case names a net of
  the workspace's layout.
- handoff and interface-lef: not reached, since they need a signed-off run.

The tile's LVS ended as an error, not a mismatch: the extractor (magic) exited with signal 11 (``build/signoff/tile/lvs/extract.log`` of the clone). It was not run again.
CI passed 9 of 9 steps in a fresh clone of e00728d. Release 1.3 is not
signed off.
