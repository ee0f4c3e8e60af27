H1 to H4: the banks' input hold at its cause
=============================================

Release 1.0 met the banks' input hold with two to four buffers on each of
1,344 bank inputs (2,773 cells, run P0 in ``p0_measure.rst``). The macro's
internal clock comes about a nanosecond after its pin at the slow corner,
so its data and mask inputs ask about 1.0 ns of hold there and 0.37 ns at
the fast corner. We clock each bank ahead of the registers that drive it and
hold what remains with one delay cell a pin. The runs were judged at the tree
step and then taken through routing (about 2.5 minutes a run at 4 threads),
since the tree step's estimate reads clock arrivals about 0.25 ns late.

Runs
----

=====  ===================================  ==========  =========  ========  =======
run    change                               pins with   flat skew  overflow  setup
                                            two cells   late (ns)  (tracks)  (ns)
=====  ===================================  ==========  =========  ========  =======
C5     release 1.0                          1,259 (a)   0.473      169       +1.09
H1     banks off the tree, fed from the     111         1.051      -         +1.28
       net nearest their target
H2     banks on the tree, each moved to a   291         0.698      51        +1.23
       buffer and tap, floor 0.56 ns,
       class margin 0.10 ns, tree skew
       0.15 ns
H3     H2 with the tile pin buffer off      137         0.636      90        +1.12
       the clock, floor 0.64 ns
H4     H3 with shared tie cells at the      19          0.675      601       +1.21
       banks (8 a tie; rows within 1 um:    (167)       (0.629)    (985)     (+1.13)
       in brackets)
=====  ===================================  ==========  =========  ========  =======

Skew is the flow's own flat report (routed netlists and the flow's
extraction, late arrivals over every core_clk sink, banks included); setup
is the flow's final figure. (a) Pins with two or more cells; 68 had one.
H1's overflow was not kept: its folder was reused by the later runs.

- H1 took the banks' clock pins off before the tree was built and fed each
  bank from the tree net whose estimated arrival fitted. Without the banks
  the tree builder balanced the rest differently (tiles 0.2 ns earlier), the
  long feed wires up to 450 um loaded the tree and made other banks' write
  registers late, and the banks came out 0.3 ns earlier than estimated.
  The flat skew reached 1.05 ns, against 0.7.
- H2 leaves the banks on the tree and moves each bank's clock pins to a
  buffer of their own, which a tap buffer beside the feed net's nearest pin
  drives, so that no long wire loads the tree. The tap climbs the leaf's
  ancestors until both corners leave one delay cell enough room, never
  before a floor set from the registers' latest arrival. The estimate at
  the tree step reads banks and registers alike about 0.25 ns late
  (0.07 ns apart at most on 4,331 registers in C5), so the floor holds in
  the routed design. The tree's skew bound went from 0.3 to 0.15 ns, which
  drew the engine's registers together (latest 99th percentile 2.24 against
  2.45 ns at the tree step).
- In H2 the tiles' registers were the latest sinks, 0.1 ns after the
  engine's, because the tile pin step of placement had put a ``buf_2`` on
  each tile's clock ahead of the tree's own root for the tile. H3 takes that
  buffer out once the tree is built, and the room won went to the floor.
- H4 let neighbouring tied bank pins share a tie cell (3,552 tie cells, one
  a pin, in release 1.0). The router's repair splits shared tie cells again
  unless they are under dont_touch. With them kept, global routing
  overflowed by 601 tracks, and by 985 with rows of at most 1 um, in the
  spine and the west tile channel and not at the banks. A run in which
  repair had split the shared ties again, so that the tie cells ended as in
  H3, overflowed by 536 tracks: the overflow follows the placement, which
  any change to the cell list moves. We left the tie cells as they were.

Bank inputs at the margin of their class
----------------------------------------

The flow's general hold margin of 0.15 ns covers the worst residual of all
hold endpoints. On the bank inputs the tree step's estimate reads at most
0.091 ns less need than sign-off at the fast corner (P0), so their delay
cells are sized at a margin of 0.10 ns (``ENGINE_BANK_HOLD_MARGIN``). Their
checks are set aside while the flow repairs hold, in the tree step and at
global routing, so that repair adds no second cell where one meets the class
margin; an input that one cell leaves short stays in repair. The delay cells
are under dont_touch, because repair for setup removes buffers that it finds
on a path without a check.

Sign-off of H3
--------------

H3 was signed off whole. Every check passed but the record of release 1.0's
figures, which had moved (cell area 532,970 against 550,901 um2 and setup
+0.865 against +1.097 ns)::

  FAIL  record       16 of 18 items passed, 0 s
          fail cell_area_um2: 5.3297e+05, recorded as 5.509e+05 (within 1.1e+04)
          fail setup_slack_ns: 0.86545, recorded as 1.0966 (within 0.15)

On sign-off's extraction the banks' inputs read as follows (``make split``):

=======  ========  =====  ===========  ===========  ===========  =====  ====  ======
corner   class      pins  bank clock   q - clock    need (ns)    cells  most  slack
=======  ========  =====  ===========  ===========  ===========  =====  ====  ======
slow     address     256  1.52-1.84    0.39-1.01    -0.55-0.36     234     1  +0.143
slow     data        512  1.52-1.84    0.37-0.77    0.07-0.55      571     2  +0.073
slow     mask        512  1.52-1.84    0.39-0.76    0.06-0.56      591     3  +0.068
fast     address     256  0.66-0.84    0.20-0.44    -0.22-0.16     234     1  +0.074
fast     data        512  0.67-0.84    0.19-0.35    0.02-0.21      571     2  +0.065
fast     mask        512  0.67-0.84    0.19-0.33    0.02-0.22      591     3  +0.053
=======  ========  =====  ===========  ===========  ===========  =====  ====  ======

The banks are reached 0.44 ns (slow) and 0.19 ns (fast) earlier than in
release 1.0 at the median, and the need on a pin fell from 0.53 to 0.30 ns
(slow) and from 0.22 to 0.10 ns (fast) at the median. 1,121 inputs carry one
delay cell, 86 none (the enables and 22 address pins) and 137 two or three:
59 data and 78 mask pins of the banks whose registers are reached earliest
(banks 4 and 10 mostly), where the floor stops the advance.

Flat across the levels on sign-off's extraction (``make clock-insertion``,
run F04): core_clk insertion 1.445 to 2.067 ns, late 2.171 ns, skew
0.623 ns at the slow corner (0.341 ns fast), banks 1.445 to 1.752 ns and
the engine's and tiles' registers 1.868 to 2.067 ns.

Prediction and result
---------------------

==============================  ===========  ============  ==========
figure                          release 1.0  predicted     H3
==============================  ===========  ============  ==========
hold cells on bank inputs       2,726        about 1,270   1,396
hold cells elsewhere            321          321           759
all hold cells                  3,047        about 1,590   2,155
clock buffers                   1,186        about 1,220   1,175
placed cells                    32,028       about 30,600  31,073
cell area (um2)                 550,901      -             532,971
engine's own power (mW)         30.13        29.8 to 30.0  30.50
==============================  ===========  ============  ==========

The bank inputs came out as predicted. The engine's own power did not fall:

- The 37 cells of the banks' clock branches draw 0.38 mW, against 0.2 mW
  predicted, because the taps drive wires of up to 1.2 mm to the banks
  at the clock rate (taps 0.24 mW).
- Hold cells elsewhere rose from 321 to 759 (scan data inputs 592, register
  data inputs 154, mostly the write-back registers of ``u_net`` that the
  tiles drive), because the tree changed and the tiles are now reached
  0.1 ns earlier.
- The hold cells' power fell by 0.14 mW. The hold cells of release 1.0 drew
  0.65 mW in all, so the change could never have saved more than that.
- Repair buffers for setup (rebuffer) drew 0.18 mW more.

Still open
----------

- 137 bank inputs carry two or three cells. A lower floor would cost skew:
  H2 and H3 moved the routed skew by about 0.08 ns for each 0.08 ns of
  floor.
- The worst setup path at sign-off is now the core reset's recovery into
  ``u_host`` (+0.865 ns), which runs through about 30 repair buffers in
  series from the reset synchronizer. In release 1.0 the bank read path was
  the worst (+1.097 ns); it now meets with more.
- The banks' clock branches cost more power than the hold cells saved.
  Banks of a pair could share one tap and its wire.

Runs H5 to H7 (``engine_power.rst``) took these open items further: the
engine's own power fell below release 1.0's once the bank read registers
were gated, and the bank inputs' class margin became one for each corner.
