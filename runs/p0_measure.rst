P0: where release 1.0 spends its power, cells and hold
=======================================================

P0 splits the power at the workload, the placed cells and the banks' input
hold of release 1.0 (sign-off outputs of run C5 with the tile of T04, the
databases that R2 rebuilt byte for byte). ``make split`` makes every table
below from one run's sign-off outputs (``SPLIT_ENGINE`` names the engine's
folder): ``scripts/cell_power_split.py`` for power and cells, and
``scripts/bank_hold.tcl`` with ``scripts/bank_hold_summary.py`` for the bank
inputs at both corners, on sign-off's own database and extraction. The
split checks itself and stops on any line it cannot read: its sums equal
sign-off's figures (121.15 mW, 32,028 placed cells, 550,901 um2 of cells,
macro power 91.02 mW as the banks plus four times the tile's 20.49 mW). Fed a
cut copy of ``instances.tsv``, a file with one register changed or a missing
folder, it stops with ``SPLIT ERROR`` each time.

Power
-----

The engine's own cells draw 30.1 of its 121.1 mW. Registers take half of
that and the clock tree a quarter. The 3,047 hold cells cost little power
(0.65 mW) but 8% of the engine's cell area.

=====================================  =======  ======  =======
part                                     cells      mW  share %
=====================================  =======  ======  =======
tiles (4 x tile sign-off power)              4   81.96     67.7
banks                                       16    9.06      7.5
clock buffers                            1,186    6.74      5.6
clock gates                                108    0.35      0.3
registers                                4,415   14.32     11.8
hold cells                               3,047    0.65      0.5
repair buffers (rebuffer)                4,338    3.47      2.9
repair buffers (load_slew)               1,061    1.32      1.1
repair buffers (fanout, max_cap)           569    0.07      0.1
tile pin buffers                           551    0.08      0.1
port buffers                               168    0.04      0.0
logic and other repair cells            11,431    3.09      2.6
tie and antenna cells                    5,154    0.00      0.0
=====================================  =======  ======  =======

In the tile, the lanes' registers and the logic into them draw 12.3 of
20.5 mW. Combinational cells carry no hierarchy name, so they are grouped by
the registers that they reach.

===================================  ======  =====  =======
part                                  cells     mW  share %
===================================  ======  =====  =======
clock buffers                           444   3.38     16.5
clock gates                              41   0.12      0.6
registers, lanes                      1,048   7.43     36.3
registers, row caches                   384   0.58      2.9
registers, tables                       320   0.06      0.3
registers, other                        373   1.59      7.7
logic into lane registers only       12,687   4.83     23.6
other logic                             769   0.27      1.3
repair buffers                        2,870   2.08     10.1
hold cells                              218   0.05      0.2
port buffers                            292   0.08      0.4
===================================  ======  =====  =======

The workload leaves the tile's clock gates open as long as there is work:
the five lane stage gates and the lanes' state gates are open in 76.7% of
the cycles (the share in which the tile holds moves in flight), the row
gate in 38.4%, the row caches' shift gates in 9.6%, their plane gates in
0.6% and the table and configuration gates in 0.1 to 0.2%. Every lane
register already sits behind a stage gate, so no gate stays open without
work. We found no change in the tile with a cause behind it and the tile
stays as released (T04).

Placed cells
------------

Hold cells, repair and tile pin buffers and tie cells make up 13,915 of the engine's
32,028 placed cells; the engine synthesizes 17,283.

==========================  ============  ==========
kind                        engine cells  engine um2
==========================  ============  ==========
logic                             11,056     108,922
registers                          4,415     281,031
clock gates                          108       3,331
clock buffers                      1,186      18,425
hold cells                         3,047      44,602
repair buffers, rebuffer         4,338      33,739
repair buffers, load_slew        1,061      10,142
repair buffers, fanout             565       4,639
repair buffers, max_cap              4          29
other repair cells, remap            375       4,039
tile pin buffers                     551       5,004
port buffers                         168       1,733
tie cells                          3,974      28,842
antenna cells                      1,180       6,423
placed cells                      32,028     550,901
==========================  ============  ==========

- 2,726 of the 3,047 hold cells reach bank inputs, 285 only scan data
  inputs and 35 register data inputs.
- 3,552 tie cells hold the banks' unused and fixed pins, one a pin.
- The ``scan_en`` port sits behind 1,039 repair buffers (a fanout of 4,531
  under the limit of 8), most of the load_slew buffers.

The banks' input hold
---------------------

For every driven bank input the worst hold path is split into the hold that
the macro asks at the slews seen, the clock at the bank pin, the register's
output against that clock, the wire, and so the delay that the pin needs
beyond them (before the hold margin).

=======  ========  =====  ===========  ===========  ===========  ===========  =====  ====
corner   class      pins  hold (ns)    bank clock   q - clock    need (ns)    cells  most
=======  ========  =====  ===========  ===========  ===========  ===========  =====  ====
slow     enable       64  0.23-0.40    1.99-2.17    0.25-0.65    -0.42-0.16      70     2
slow     address     256  0.67-0.83    1.99-2.17    0.21-0.63    -0.15-0.61     502     3
slow     data        512  0.89-1.01    1.99-2.17    0.18-0.52    0.35-0.82    1,082     4
slow     mask        512  0.85-1.02    1.99-2.17    0.18-0.55    0.34-0.85    1,119     4
fast     enable       64  0.12-0.18    0.86-1.03    0.08-0.29    -0.19-0.03      70     2
fast     address     256  0.28-0.33    0.86-1.03    0.02-0.31    -0.05-0.33     502     3
fast     data        512  0.35-0.38    0.86-1.03    0.02-0.28    0.07-0.39    1,082     4
fast     mask        512  0.33-0.39    0.86-1.03    0.02-0.29    0.06-0.40    1,119     4
=======  ========  =====  ===========  ===========  ===========  ===========  =====  ====

- The need is 0.53 ns at the median and 0.85 ns at most at the slow corner,
  0.22 and 0.40 ns at the fast one. With the hold margin of 0.15 ns this took
  two to four cells a pin (2,773 cells on 1,344 pins).
- Within a bank the register side varies by 0.03 to 0.06 ns; between banks
  by 0.3 ns, because each bank's write and address registers hang behind
  their own clock gate and its four-level subtree.
- The largest delay cell of the kit (``sg13g2_dlygate4sd3_1``) gives 0.57 ns
  slow and 0.24 ns fast at a bank pin. One cell can therefore hold a pin
  only if the bank clock comes about 0.3 ns (slow) and 0.15 ns (fast)
  earlier against its registers than in release 1.0. The fast corner binds,
  and a tree branch gives at the fast corner only about 0.45 of what it
  gives at the slow one, so that advance costs about 0.4 ns of the 0.7 ns
  skew budget at the slow corner.
- The flow's estimate at the tree step against sign-off, on the same pins
  (``scripts/bank_hold.tcl`` with ``BH_ESTIMATE=placement`` on the tree
  step's database): the need that sign-off reads is at most 0.091 ns more
  than the estimate at the fast corner (0.054 ns at the 95th percentile),
  0.186 ns at the slow corner, where the pins have far more room. A class
  margin of 0.10 ns for the bank inputs covers the fast corner.

Prediction
----------

With every driven bank input held by one delay cell, about 1,270 cells
(those that need one at the class margin) take the place of 2,726, and the
power of the hold cells falls by their share, about 0.3 mW. The banks'
clock buffers and taps add 32 to 40 clock cells, about 0.2 mW at the clock
tree's mean of 5.7 uW a buffer. The engine's own power is predicted to fall
by about 0.1 to 0.3 mW, and its placed cells by about 1,400. Nothing in the
split of the repair and tile pin buffers changes with the bank clocks except
the read paths' setup, which gains the advance.
