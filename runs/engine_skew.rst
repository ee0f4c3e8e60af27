Flat core_clk skew, release 1.3
===============================

Release 1.2 ended with a flat core_clk skew of 0.688 ns at the slow corner
against the 0.7 ns that the host interface block balances its stream
registers to (F08). Release 1.3 aimed at 0.600 ns at the slow corner and
no more than release 1.2's 0.360 ns at the fast one. Every run below was
judged first by the flow's own flat clock figures (``make
engine-flat-clock``, the flow's parasitics, mean of early and late
arrival), which read 0.03 to 0.07 ns below the sign-off extraction's; the
runs kept were then timed on sign-off's parasitics (``make
clock-insertion``).

Cause
-----

The skew runs from the earliest bank to the latest engine register. Each
bank is clocked ahead of the channel registers that drive its inputs, by
as much as one delay cell a pin lets it hold at both corners with the
class margins (``bank_clock.tcl``). In run B2 that lead was 0.34 to
0.49 ns, and at sign-off every bank input had 0.15 to 0.25 ns of hold
slack at the slow corner, the class margin, so no bank could come later
without a second delay cell on its worst pins. The channel registers of
different banks came 0.15 ns apart in B2 and 0.24 ns apart in W1, and the
latest of them, with the exchange unit's beta and accept registers, were
the engine's latest sinks. The skew is therefore about the lead plus that
spread; the tiles lie inside it.

Attempts
--------

=======  =============================  ===========================  ==============================
run      change                         prediction                   result (flow's figures)
=======  =============================  ===========================  ==============================
cts_a    tree bound 0.22 ns (B1's       the builder keeps less back  tree's own skew 252 ps against
         placement)                     for routing (CTS-0911 asked  175; stopped
                                        for 0.217)
cts_a2   bank floor 0.50 ns below the   skew -0.14 ns, about 250     skew 0.651 -> 0.497; 865 bank
         engine's latest registers (B1  more pins with two cells     inputs short with one cell,
         placement)                     (154 for 0.08 ns in H2/H3)   hold cells 685 -> 1,438
B2s      bank floor 0.54 ns (B2)        skew -0.10 ns, about 200     skew 0.616 -> 0.600; banks
                                        more hold cells              +0.045 ns, the latest register
                                                                     +0.029 ns; placed cells
                                                                     31,535 -> 32,322
S3c      tree bound 0.08 ns, and late   the tree's own skew halves;  tree 96 ps; engine registers
         clock gates moved one net up   the latest sinks 0.03 ns     1.914 to 2.209 ns, skew 0.650
         after the banks are clocked    earlier
B4, B5   late clock gates moved up      skew -0.03 ns                no gate moved: one net up the
         before the banks are clocked                                tree is 0.1 to 0.2 ns, beyond
                                                                     the 60 ps allowed
W2       tree bound 0.08 ns on W1       the tree's own skew halves,  tree 83 ps against 198; engine
                                        the engine's registers       registers' spread 0.188 ns
                                        spread less                  against 0.276 at sign-off
=======  =============================  ===========================  ==============================

The bank floor moves the skew, but at the price the plan expected and
more: at 0.54 ns a second delay cell went on hundreds of bank inputs, the
engine's placed cells rose by 787 (2.5%) against a budget of 2%, and the
latest registers moved as well. It was not kept. The gate moves could not
be fine enough, because a gate's nearest net of the same polarity up the
tree is a whole buffer stage earlier, and were removed. The tighter tree
bound was kept (``tools/engine.mk``): the tree builder had held all of
its 0.15 ns back for routing and built a tree of 198 ps, and at 0.08 ns it
built one of 83 ps. That narrowed the engine's own registers and the stream
group, brought the fast skew under release 1.2's, and placed 782 fewer
cells than W1, but the slow skew stayed where the banks' lead sets it.

Result
------

Sign-off's extraction of W1, W2 and the release layout W3 (W2 with the
ports' own buffers kept in the route step; run F10, sign-off run SP10),
with the tile of T05::

  W1  FLAT clock slow_1p08V_125C: skew 0.665 ns; engine 2.352-2.628, tiles 2.354-2.595, banks 1.963-2.136
      FLAT clock fast_1p32V_m40C: skew 0.366 ns
  W2  FLAT clock slow_1p08V_125C: skew 0.667 ns; engine 2.234-2.422, tiles 2.156-2.351, banks 1.755-1.950
      FLAT clock fast_1p32V_m40C: skew 0.351 ns
  W3  FLAT clock slow_1p08V_125C: skew 0.653 ns; engine 2.210-2.390, tiles 2.136-2.323, banks 1.737-1.951
      FLAT clock fast_1p32V_m40C: skew 0.349 ns

==============================  ===============  ===============
figure                          release 1.2.1    release 1.3 (W3)
==============================  ===============  ===============
skew, slow                      0.688 ns         0.653 ns
skew, fast                      0.360 ns         0.349 ns
late insertion, slow            2.356 ns         2.510 ns
stream group, slow              2.055-2.179 ns   2.277-2.361 ns
engine registers' spread, slow  0.204 ns         0.181 ns
banks, slow                     1.556-1.720 ns   1.737-1.951 ns
==============================  ===============  ===============

Open
----

The slow skew misses 0.600 ns by 53 ps, with 47 ps left to the 0.7 ns
limit. The next step would give the worst inputs of the earliest banks a
second delay cell each, so that those banks alone can come later, which
the bank clock script does not do today.
