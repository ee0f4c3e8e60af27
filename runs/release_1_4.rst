Release 1.4 layouts
===================

Release 1.4 lays the tile out on its new grid (``runs/tile_grid.rst``) and
the engine again on the new tile's views. The engine's RTL, scripts and
floorplan are release 1.3's; only the tile's abstract, timing views and GDS
change under it.

Engine runs
-----------

Each run took the engine from synthesis to GDS in a build of its own (about
6 minutes at 4 threads) and was judged by the route step's global routes
(``make engine-overflow``) and the flow's final timing.

======  ===========  =================  ================  ===========================
run     tile views   overflow, first    flow's setup /    verdict
                     / end (tracks)     hold (ns)
======  ===========  =================  ================  ===========================
W3      T05          7 / 9              +1.154 / +0.069   release 1.3
X1      T06          7 / 10             -                 tile changed (T07)
X2      T07          16 / 15            +1.203 / +0.114   kept, signed off
X3      T07, beta    7,892 / 8,240      +0.410 / +0.060   dropped
        registers
        held in the
        spine
======  ===========  =================  ================  ===========================

X2 ends the route step's first global route at 16 tracks on 12 gcell edges
and the step at 15 tracks on 10, none over the real capacity, and detailed
routing ends with no marker. Both figures are past release 1.3's 7 and 9.
Of the 15 tracks at the end, 11 lie in one row of gcells at y = 1231 um,
across the whole west tile channel where it passes tile0's south-east
corner, all vertical (Metal2 and Metal4); 3 lie in the spine's north inner
band and 1 in its south inner band. In W3 that row held 4.

::

  region              first markers  first tracks  end markers  end tracks
  spine north inner   6              6             3            3
  spine south inner   0              0             1            1
  tile channel west   6              10            6            11
  total               12             16            10           15

The nets over that row show the cause. The exchange unit's beta registers
stand beside tile0 and tile3 in W3 and X2 alike, but in X2 the muxes in
front of them (``_21698_``, ``_22150_`` and their neighbours) stand beside
them too, at x = 480 to 545 um near y = 2000 um (tile0) and y = 1000 to
1040 um (tile3), where W3 had them in the spine. The selects that both
groups share (``net8240``, ``net8248``, ``net8313`` and others) then run the
west channel from one group to the other, about 1,000 um. Logic of the
host's read data (``u_host.out_data_q`` and the ``remap`` gates before it)
stands in tile0's pin strip at y = 1300 to 1470 um and crosses the same row
towards the host strip. Nothing in the engine's scripts changed between W3
and X2: the placement moved with the tile's new timing views, whose
output arcs are up to 0.21 ns later and whose ``beta_data`` hold
requirements up to 0.22 ns higher than T05's.

X3 held the 272 beta registers in the spine during global placement, so
that the muxes would stay with the selects and each word would cross the
bank column at its tile's height, the rule that cleared the tile channels
in release 1.3. It made the spine's south outer band and the tile channels
overflow by thousands of tracks and lost 0.8 ns of setup, as holding the
exchange unit's registers in the bands had (OV2), and was dropped. The
overflow figure stands with its cause in the README and in
``signoff/pending``.

X2's sign-off in the workspace (``signoff run signoff/engine.toml``, before
the record run) passed all 31 checks:

::

  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults

===============================  ================  ================
figure (sign-off)                W3 (release 1.3)  X2
===============================  ================  ================
setup, func slow                 +1.075 ns         +1.114 ns
hold, func fast                  +0.069 ns         +0.070 ns
power, workload                  117.85 mW         117.30 mW (-0.5%)
placed cells                     31,348            31,576 (+0.7%)
cell area                        539,392 um2       542,714 um2 (+0.6%)
synthesized cells                17,244            17,153
wire length                      4,400,286 um      4,451,109 um
static drop                      0.10%             0.14%
===============================  ================  ================

The engine was synthesized again on the new tile's views and gave 91 cells
fewer. The ECO stage's 16 reject cases, filled from X2's DEF, were all
refused for their own reasons (the fanout case now names ``_01485_``, a
net with 8 loads).

SP11, the record run
--------------------

SP11 ran ``make signoff SIGNOFF_ARGS=--record`` in the workspace at commit
1043bf1, from 18:55 to 20:17 UTC. The engine was laid out again in it,
because a scratch edit had touched one of its hooks, and came out
hash-equal to X2 (DEF sha256 ``86231ce5c82f``). Both levels passed sign-off
whole and wrote ``runs/signoff.csv``::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 33 passed, 1 failed

The failed step was ``make handoff``. Its model check listed the hold arc
of ``s_axis_tvalid`` as allowed to be pessimistic by 10 to 55 ps (slow) and
10 to 25 ps (fast), and on X2 the model and flat timing agree on that arc
to 0.3 ps and 0.0 ps, so the entry was no longer needed and failed, as it
was made to::

  MODEL FAIL slow: s_axis_tvalid hold: -0.3 ps, outside the listed -55 to -10 ps
  MODEL FAIL fast: s_axis_tvalid hold: -0.0 ps, outside the listed -25 to -10 ps

The list is now empty and the bad input that stood for the listed arc
became a hold arc 20 ps more pessimistic than flat timing. ``make handoff``
then passed on SP11's reports, and ``make handoff-checks-bad`` saw each of
its bad inputs fail; both now run in ``make signoff``.

Figures of SP11 and the flat runs on its extraction:

======================================  ===================  ===================
figure                                  release 1.3          release 1.4 (SP11)
======================================  ===================  ===================
setup, func slow: tile / engine / flat  +0.560 / +1.075 /    +0.637 / +1.114 /
                                        +0.645 ns            +0.698 ns
hold, func fast: tile / engine / flat   +0.088 / +0.069 /    +0.071 / +0.070 /
                                        +0.069 ns            +0.070 ns
flat, shift slow / fast setup           -                    +6.305 / +7.047 ns
flat core_clk skew, slow / fast         0.653 / 0.349 ns     0.649 / 0.367 ns
flat late insertion, slow / fast        2.510 / 1.154 ns     2.412 / 1.119 ns
stream port registers, slow             2.277 to 2.361 ns    2.118 to 2.277 ns
stream port registers, fast             1.009 to 1.074 ns    0.939 to 1.065 ns
bank to tile, worst setup (slow)        +1.403 ns            +1.326 ns (tile3)
tile to bank, worst setup (slow)        +1.263 ns            +1.471 ns (tile0)
bank to tile, worst hold (fast)         -                    +0.735 ns (tile3)
tile to bank, worst hold (fast)         -                    +0.485 ns (tile0)
scan chains                             1,607 and 1,605, 84  1,607 and 1,605, 84
spare cells, tile / engine              372 / 435            364 / 443
======================================  ===================  ===================

Hold is positive in both modes at both corners at each level and flat
(flat: +0.074 ns slow and +0.070 ns fast in both modes). The fast flat
skew is 7 ps past release 1.3's 0.360 ns. The earliest sinks are the bank
clock pins (bank 10 at 0.698 ns) and the latest the read registers of bank
13 (1.065 ns); the tiles' registers lie inside that range (0.918 to 1.012
ns), so the skew is the engine's own tree, built again on the new views,
and not the tile's. No change was tried on it in this release.

R8, the release run
-------------------

R8 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
143536d with HOME unset, from 20:41 to 21:56 UTC. It passed 35 steps of 35,
and the clone's working tree was clean at the end::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: 35 passed, 0 failed

- The tile rebuilt as T07 (DEF sha256 ``149775157a8c``) and the engine as
  X2 (``86231ce5c82f``); release 1.3's tile, rebuilt from 15532c3 for the
  abstract comparison, came out as T05 (``6f44ec43e768``).
- The record check passed 18 of 18 at each level against SP11.
- Flat timing, clock insertion, the hand-off and its bad inputs gave SP11's
  figures above. The hand-off LEF equals release 1.2's but for the pins'
  antenna figures, which differ on 237 of 242 pins.
- ``make engine-interface`` rebuilt release 1.2 from 2892739 and its frozen
  check passed.

CI (``bash .ci/run`` in a fresh clone of 143536d, HOME an empty folder)
passed 11 of 11 steps in 764 s.
