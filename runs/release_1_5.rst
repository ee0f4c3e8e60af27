Release 1.5 layouts
===================

Release 1.5 mends the APB slave's reset release (``rtl/mce_apb.sv``) and
lays the engine out again on it. The tile's RTL and layout are release
1.4's: the tile rebuilt hash-equal to T07 (DEF sha256 ``149775157a8c``)
and its sign-off passed 29 checks.

APB slave
---------

In release 1.4 the core reset flag's synchronizer was cleared by the raw
``apb_rst_n``, in parallel with the slave's own reset synchronizer. Where
the rise fell inside one first stage's recovery window and not the
other's, the slave could leave reset one edge before the flag rose, and an
access in that cycle ended with PSLVERR and never reached the core. Zero
delay simulation releases both on one edge, so no bench had seen it. The
reset bench now holds a first stage at its old value for one edge in each
order (``doc/verification.rst``). On release 1.4's slave the core flag
case fails::

  CASE apb_reset_core_flag_late FAIL read of ID set up for E1 ended PSLVERR;
    write of RUN_SWEEPS set up for E1 ended PSLVERR, read back 00000103; ...

The mend releases the flag's and the acknowledge's synchronizers by the
synchronizer on ``apb_rst_n``, and the slave by a second synchronizer two
edges later. All three APB cases pass, and the first access after an APB
reset takes two more wait states:

===============  =======================  =======================
case             release 1.4              release 1.5
===============  =======================  =======================
same edge        6 / 5, taken at E3       8 / 7, taken at E5
core flag late   PSLVERR after 2 / 1      8 / 7, taken at E5
slave late       7 / 6, taken at E4       9 / 8, taken at E6
===============  =======================  =======================

Wait states for an access set up for the first / second ``apb_clk`` edge
after the rise. With ``test_mode`` high both synchronizers are bypassed and
the first access still ends at once with PSLVERR, as the locked bench
checks.

The same pattern was looked for wherever one port reset releases several
synchronizers. ``core_rst_n`` releases the engine's synchronizer and one in
each tile. Nothing passes between a tile and the engine in the first
cycles after the release: the tiles' command and configuration inputs come
from registers that the reset clears, and their outputs are zero in reset.
The core reset cases show it (a tile released one edge late, and the
engine released one edge late, give the same dump, records and registers
as neither). ``core_rst_n`` also reaches the APB side as data, through its
own synchronizer, and that crossing is unchanged.

The read select equivalence against release 1.2.1's RTL now takes the
APB slave of ``rtl/`` into that RTL, and still proves the rest equal
(6,295 compare points).

Engine runs
-----------

======  =================  =================  ==============  ==========================
run     bank clock floor   overflow, first    flat skew,      verdict
                           / end (tracks)     slow (ns)
======  =================  =================  ==============  ==========================
X2      0.64 ns            16 / 15            0.649           release 1.4
X4      0.64 ns            6 / 6              0.719           skew over the bar
X5      0.55 ns            2 / 4              0.659           kept, signed off
======  =================  =================  ==============  ==========================

A first build of X4 read the tile's placeholder views, since make had read
its makefiles before the tile's views existed. Its database was replaced
by the build on T07's views before any figure was taken from it, and the
run table does not count it.

X4 is the mended RTL on release 1.4's scripts. Synthesis gave 17,266
cells (X2: 17,153), and the placement moved with the new netlist. The
route step's global routes ended at 6 tracks first and 6 at the end,
within the bars of 7 and 9, so the overflow row left ``signoff/pending``.
X4 passed sign-off whole at the engine (31 checks, setup +1.251 ns, hold
+0.056 ns, 117.03 mW), and the record run SP12 then failed two of its 35
steps:

- ``net-eqcheck``: the APB slave differs from release 1.2.1's, as it
  should. The check now takes the new slave into the older RTL.
- ``clock-insertion``::

    FLAT clock slow_1p08V_125C: core_clk 12880 sinks, insertion 1.801 to 2.520 ns, late 2.646 ns, skew 0.719 ns
    FLAT FAIL: core_clk at the slow_1p08V_125C corner, skew 0.719 ns over 0.700 ns

The earliest sinks were bank 14's clock pins (1.801 ns) and the latest the
exchange unit's seed registers (2.520 ns). The tree step had put bank 14
at 2.068 ns against the registers' 2.658 ns (99th percentile), 0.590 ns
ahead and within the floor of 0.64 ns, but routed it came 0.129 ns further
ahead. Its feed is a net that the floor's search chose, with a long wire
to the bank, and the tree step's estimate of such a wire is slower than
the routed one. The registers' own estimate was within 0.03 ns of the
routed late arrival. The floor now keeps that error and 0.02 ns more
inside the bound: 0.70 - 0.13 - 0.02 = 0.55 ns.

X5 is X4 with the floor at 0.55 ns. The tree step chained 8 buffers
beside the banks (X4: 4), and the earliest bank stands at 2.090 ns there.
The flow's own flat clock figures, on the flow's extraction, fell from
0.665 to 0.608 ns (slow) and from 0.326 to 0.299 ns (fast).

X5 passed sign-off whole at the engine, and the flat clock check passed::

  FLAT clock slow_1p08V_125C: core_clk 12880 sinks, insertion 1.870 to 2.529 ns, late 2.655 ns, skew 0.659 ns
  FLAT clock fast_1p32V_m40C: core_clk 12880 sinks, insertion 0.812 to 1.172 ns, late 1.231 ns, skew 0.360 ns

The earliest sink is now bank 11 (1.870 ns slow) and the latest is still
the exchange unit's seed registers (2.529 ns). The route step's global
routes end at 2 tracks first and 4 at the end, 1 in the spine's north inner
band and 3 in the west tile channel, none over the real capacity, and
detailed routing ends with no marker.

===============================  ================  ================  ================
figure (sign-off)                X2 (release 1.4)  X4                X5
===============================  ================  ================  ================
setup, func slow                 +1.114 ns         +1.251 ns         +1.311 ns
hold, func fast                  +0.070 ns         +0.056 ns         +0.063 ns
power, workload                  117.30 mW         117.03 mW         117.07 mW
placed cells                     31,576            -                 31,725
cell area                        542,714 um2       542,350 um2       544,186 um2
synthesized cells                17,153            17,266            17,266
wire length                      4,451,109 um      4,443,680 um      4,451,608 um
static drop (worst rail)         0.14%             -                 0.12%
flat skew, slow / fast           0.649 / 0.367 ns  0.719 / 0.390 ns  0.659 / 0.360 ns
flat late insertion, slow        2.412 ns          2.646 ns          2.655 ns
===============================  ================  ================  ================

The whole tree comes about 0.2 ns later than in X2 at the slow corner,
banks and registers alike, so the stream port registers, which the host
interface block balances against, move by 0.140 ns on the mean.

SP12 and SP13
-------------

SP12 ran ``make signoff SIGNOFF_ARGS=--record`` in the workspace on X4 and
passed 33 of 35 steps, failing ``clock-insertion`` and ``net-eqcheck`` as
described above. Its record was not kept.

SP13 is X5's sign-off in the workspace: ``make signoff-engine
SIGNOFF_ARGS=--record`` wrote the engine's rows of ``runs/signoff.csv``
(commit 682c77b), and the project's other steps of ``make signoff`` then
passed, 29 of 29 with flat timing and clock insertion. The tile was not
signed off again in SP13: it is T07, hash-equal, and its sign-off earlier
in the day passed 29 checks with the record check 18 of 18 against SP11.

::

  SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, faults, record
  sp13: 27 passed, 0 failed
  ws: 2 passed, 0 failed

======================================  ===================  ===================
figure                                  release 1.4 (SP11)   release 1.5 (SP13)
======================================  ===================  ===================
flat setup, func slow / fast            +0.698 / +3.043 ns   +0.698 / +3.089 ns
flat hold, func slow / fast             +0.074 / +0.070 ns   +0.091 / +0.064 ns
bank to tile, worst setup (slow)        +1.326 ns            +1.558 ns (tile0)
tile to bank, worst setup (slow)        +1.471 ns            +1.540 ns (tile1)
bank to tile, worst hold (fast)         +0.735 ns            +0.691 ns (tile1)
tile to bank, worst hold (fast)         +0.485 ns            +0.443 ns (tile0)
hand-off models against flat timing     3.2 / 1.2 ps         6.0 / 1.5 ps
scan chains                             1,607 and 1,605, 84  1,607 and 1,605, 86
spare cells, tile / engine              364 / 443            364 / 468
======================================  ===================  ===================

The hand-off views, their checks and bad inputs, the interface against
release 1.2 and the LEF comparison passed. The ECO stage's 16 reject
cases, filled from X5's DEF, were all refused.

R9, the release run
-------------------

R9 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
682c77b with HOME unset, from 07:49 to 08:48 UTC. It passed 35 steps of 35,
and the clone's working tree was clean at the end::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: 35 passed, 0 failed

- The tile rebuilt as T07 (DEF sha256 ``149775157a8c``) and the engine as
  X5 (``40f34b95d45b``). Release 1.3's tile, rebuilt from 15532c3 for the
  abstract comparison, came out as T05 (``6f44ec43e768``).
- The record check passed 18 of 18 at each level, against SP11's tile
  rows and SP13's engine rows.
- Flat timing, clock insertion, the hand-off and its bad inputs gave
  SP13's figures above. The hand-off LEF equals release 1.2's but for the
  pins' antenna figures, which differ on 236 of 242 pins.
- ``make engine-interface`` rebuilt release 1.2 from 2892739, and its
  frozen check passed.

CI (``bash .ci/run`` in a fresh clone of 682c77b, HOME an empty folder)
passed 11 of 11 steps in 733 s.

Not run: the ECO stage's branch and frozen bad inputs, which need a real
ECO's routed database, and an APB reset during a clearing write.
