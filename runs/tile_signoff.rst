Tile sign-off
=============

We ran ``signoff run signoff/tile.toml`` whole on the routed tile (16,836
synthesized cells, 19,653 placed cells without fill, die 470.7 x 933.4 um).
All checks of the layout, the timing, the logic and the decks pass. The
checks of the function group are open, because the tile is tested where it
stands, by the engine's testbench, and that testbench does not pass yet.
The verdict is ``SIGNOFF OPEN`` with the rows of ``signoff/pending``.

::

  PASS  structure    7 of 7 items passed, 13 s
  PASS  grid         7 of 7 items passed, 19 s
  PASS  equiv        5 of 5 items passed, 27 s
  PASS  electrical   19 of 19 items passed, 36 s
  PASS  slack        39 of 39 items passed, 37 s
  PASS  clocks       10 of 10 items passed, 63 s
  PASS  sdc          20 of 20 items passed, 64 s
  PASS  routing      6 of 6 items passed, 102 s
  PASS  lvs          9 of 9 items passed, 134 s
  PASS  rtl          6 of 6 items passed, 149 s
          note: not a full proof: 64 of 6444 compare points rest on 20000 random cycles (g_lane[0].u_lane.product_scaled_q[0], ...)
  PASS  drc          3 of 3 items passed, 198 s
  OPEN  bench        0 of 1 items passed, 18 s
          error run: make exited with 2: Vbench___024root__1.cpp:1009:79: error: '__Vfork_1__sync' was not declared in this scope
  SIGNOFF OPEN tile (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, record; not applicable: frozen, macros, rebuilt, levels, goals, faults

The registers that reset to 1 and are held as their complement raised no
objection in equiv or rtl. The 64 points that rest on random cycles are
bits of the lanes' beta product registers.

Figures
-------

=====================  ============  ===========  ===========
figure                 slow          typical      fast
=====================  ============  ===========  ===========
setup slack, func      +0.382 ns     +0.924 ns    +1.236 ns
setup slack, shift     +1.192 ns     +2.622 ns    +3.449 ns
hold slack, func       +0.306 ns     +0.174 ns    +0.085 ns
hold slack, shift      +0.306 ns     +0.174 ns    +0.085 ns
mean clock arrival     1.074 ns      0.676 ns     0.446 ns
=====================  ============  ===========  ===========

=====================  ============
figure                 value
=====================  ============
clock skew             0.100 ns
clock slew             64 ps
port skew              0.045 ns
utilization            72.2%
wire length            744,366 um
vias                   140,680
router violations      0
DRC markers            0
=====================  ============

The first whole run failed two checks that the flow and the configuration
now meet. ``de_count[3]`` is 0 at LANES 4 and is listed under
``[[allow]]``, and the stitch step now puts a buffer on each scan port
(``tile_route.rst``).

==============  ==================================  ===============
check           first whole run                     last whole run
==============  ==================================  ===============
structure       FAIL, constant ``de_count[3]``      PASS
electrical      FAIL, 5 scan ports unbuffered       PASS
function group  FAIL (engine's testbench)           OPEN
verdict         SIGNOFF FAIL, 19 passed             SIGNOFF OPEN, 21 passed
==============  ==================================  ===============

Open checks
-----------

======================  =========================================================
check                   state
======================  =========================================================
bench                   the engine's testbench did not compile in the last run
                        (``__Vfork_1__sync`` not declared), and in the run before
                        it failed on the RTL at 29,910 ns (STATUS after a load
                        reads 0x14, expected 0x08)
coverage, mutants       wait for that testbench
gatesim                 waits for that testbench, which had stopped at 10 ns on
                        both netlists (apb_pready not low during the APB reset)
power, ir               the workload is that testbench, so no activity is known
record                  ``runs/signoff.csv`` has no row for the tile yet
======================  =========================================================

Power and drop were therefore not measured, and the metal density rules
were not checked (the configuration does not ask for them).
