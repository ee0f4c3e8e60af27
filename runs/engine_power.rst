H5 to H7: the engine's own power
=================================

After run H3 the engine held its banks' inputs with one delay cell where
release 1.0 had two to four, but its own cells drew 30.50 mW at the
workload against 30.13 mW in release 1.0 (``engine_bank_clock.rst``). The
hold cells had never drawn more than 0.65 mW. Runs H5 to H7 look for the
power where the split of run P0 puts it (``p0_measure.rst``): registers
14.3 mW and the clock tree 7.2 mW of the 30.5 mW. Every figure below is
sign-off's (power, slack and placement checks on the routed layout, and
``make split`` on their outputs) unless it is called the flow's.

Runs
----

=====  ======================================  ========  =======  =======  ==========  =========
run    change                                  own       setup    hold     placed      bank pins
                                               power     (ns)     (ns)     cells       with two
                                               (mW)                                    or more
=====  ======================================  ========  =======  =======  ==========  =========
H3     banks clocked ahead, one delay cell     30.50     +0.865   +0.053   31,073      137
       a pin (signed off)
H5     H3 with power recovery on global        30.53     +0.880   +0.064   30,970      -
       routes
H6     H3 with the bank read register behind   28.79     +0.900   -0.014   31,298      215
       a clock gate
H7     H6 with a class margin for each         28.81     +0.761   +0.052   31,396      313
       corner (signed off, R3)
=====  ======================================  ========  =======  =======  ==========  =========

Own power is the engine's cells without the tiles (4 x 20.49 mW) and the
banks (9.06 to 9.07 mW). Hold is the worst of both corners.

H5: power recovery on global routes
-----------------------------------

Setup met with 0.87 ns in hand at sign-off in H3, so H5 gave the slack
beyond the flow's setup margin of 0.35 ns to power and area once the routes
were global (``repair_timing -recover_power 100`` with that margin, then
hold repair again). The repair resized 1,870 cells (1,423 down, 447 up),
rebuilt 174 cones of logic and removed no buffer; the flow's own estimate of
the combinational power fell from 50.0 to 49.3 mW at its default activity.
At sign-off's workload nothing moved: 121.55 mW against 121.52 mW. The
setup repair of the route step already sizes every cell for slack and area
together, so little was left to recover, and the remapped cones drew
0.11 mW more. The step was dropped and is not in the flow.

H6: the bank read register behind a clock gate
----------------------------------------------

The registers of the engine that run on the free clock, by sign-off's
instance power in H3:

=================================  =========  ======
registers                          count      mW
=================================  =========  ======
``g_bank[*].rd_data_q``, read      512        3.45
register of each bank
other bank registers (enables)     32         0.24
``u_net`` (selects, valid bits)    162        0.97
``u_exchange`` (permutation,       125        0.63
seed, swap mask)
``u_host`` and ``u_sched``         124        0.70
=================================  =========  ======

The read register took A_DOUT at every edge (``doc/spec.rst``, R+1), while
the banks read in 29.7% of the workload's cycles (the activity of
``read_enable_q`` in sign-off's power run). The macro holds A_DOUT between
reads (its model keeps the output register unless MEN and REN are high),
so a register clocked only at the edge after each read holds the same
value at every cycle. H6 puts each bank's 32 read registers behind a clock
gate of their own, enabled by ``read_done_q``, the read enable one edge
later. Nothing is added in front of the register's data pin, so the read
path from the macro is unchanged, and the read-to-write loop keeps its 12
cycles. ``mce_bank`` asserts that the register equals A_DOUT of the edge
before; ``make bench-gate-bad`` opens the gate one edge early and the
assertion stops the workload at 29.2 us. The locked bench passes unchanged
(12 of 12 runs).

Predicted before the run: the read registers' clock pins drew about
5.4 uW each at every edge, so at 30% of the edges 512 registers save about
1.9 mW, less about 0.1 mW for 16 gates and 16 enable registers; the engine's
own power falls by about 1.8 mW. Result: 30.50 to 28.79 mW, 1.71 mW less.
The read registers drew 2.03 mW (from 3.45), their gates and enable
registers 0.25 mW, the clock buffers 0.59 mW less (6.59 against 7.18 mW),
since the leaves behind the new gates switch in 30% of the cycles too.

H6 missed hold at the slow corner on two mask inputs of bank 13, by
0.014 ns. The tree through the new gates reaches the registers later (99th
percentile 2.42 against 2.25 ns at the tree step), so the floor of the
banks' clocks moved with it and the slow corner lost the room that it had
in H3. The class margin of 0.10 ns had been set from the fast corner's
residual alone; at the slow corner the tree step's estimate reads up to
0.186 ns less need than sign-off (P0).

H7: a class margin for each corner
----------------------------------

H7 sizes the banks' delay cells, and sets their checks aside during hold
repair, at 0.20 ns at the slow corner and 0.10 ns at the fast one
(``ENGINE_BANK_HOLD_MARGIN_SLOW`` and ``_FAST``, ``doc/floorplan.rst``).
It met hold with +0.105 ns (slow) and +0.052 ns (fast) on the bank inputs,
and sign-off passed every check but ``levels``, which asked for the tile's
own run on the changed RTL (``rtl/mce_bank.sv`` is in the file list that
both levels share); run R3 ran both levels from a clean checkout.

Bank inputs in H7 by the hold cells on their driving chain (``make
split``), against H3 and release 1.0:

================  ===========  =====  =====
hold cells a pin  release 1.0  H3     H7
================  ===========  =====  =====
none              17           86     65
one               68           1,121  966
two               1,259 (a)    134    310
three             -            3      3
================  ===========  =====  =====

(a) Two to four.

The 310 pins with two cells are data, mask and address pins of the banks
whose write registers the tree reaches earliest: the floor keeps the banks
within 0.64 ns of the registers' latest arrival, so that the flat skew
stays under 0.7 ns (0.617 ns in H7 by the flow's flat report), and the
slow corner's margin takes 0.1 ns of the room that one cell gives.

Power split
-----------

==================================  ===========  ======  ======
engine's own cells, mW              release 1.0  H3      H7
==================================  ===========  ======  ======
clock buffers                       6.74         7.18    6.61
clock gates                         0.35         0.34    0.43
registers                           14.32        14.34   13.10
hold cells                          0.65         0.51    0.53
repair buffers (all kinds)          4.86         4.92    4.99
tile pin and port buffers           0.12         0.12    0.07
logic and other repair cells        3.09         3.07    3.07
all                                 30.13        30.50   28.81
==================================  ===========  ======  ======

Against release 1.0 the engine's own power fell by 1.32 mW (4.4%), and the
engine by 1.32 mW in all (121.15 to 119.83 mW); the tiles and banks are
unchanged. The prediction for the whole release was the bank hold change
(0.1 to 0.3 mW, not met: +0.37 mW in H3) and the read register gate
(1.8 mW, met: 1.71 mW), so 1.9 to 2.1 mW against 1.32 mW measured. The
difference is the banks' clock branches (0.38 mW) and the tree through the
new gates.

Placed cells: 31,396 against 32,028 in release 1.0 (-632) and 31,073 in H3.
H7 has 2,354 hold cells (3,047 in release 1.0): 1,595 on bank inputs, 639
on scan data inputs alone and 100 on register data inputs; its repair buffers
number 6,152 (5,968 in release 1.0) and its tile pin buffers 504 (551).

Still open
----------

- 313 bank inputs carry two or three cells (above).
- Mutant 9 of the engine's sign-off draw inverts the reset term of the new
  gate's enable in bank 14, which leaves that gate open at every edge
  after reset. The register then takes A_DOUT at every edge, as before
  H6, and holds the same values: no input can show it at the ports, and no
  check of power is drawn. It is answered by this reasoning alone, not by a
  proof. The draw caught 28 of 30 (29 of 30 before).
- The worst setup path at sign-off is now bank 5's read from the macro
  into its read register (+0.761 ns), since bank 5 is clocked latest of
  the banks (2.13 ns at the slow corner, F05), where its tap found no
  earlier net with room (``bank_clock`` room -0.36 ns for banks 4 and 5 at the tree step).
  The core reset's recovery follows at +0.860 ns.
- The engine's other free-running registers (above, 2.5 mW) were left as
  they are.
