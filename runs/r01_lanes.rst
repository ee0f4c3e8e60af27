R01: trial synthesis and the LANES choice
=========================================

The tile was synthesized at the slow corner (1.08 V, 125 C) with the kit's
technology LEF and both lane counts, first at the plain 7.518 ns period and
then with 1.275 ns of extra setup uncertainty to leave room for scan, the
clock tree and wire. The exchange unit was synthesized alone in the same
way.

=====================  ======  =========  ====================  =========================
run                    cells   registers  estimated setup slack  note
=====================  ======  =========  ====================  =========================
tile, LANES 4          16,518  2,105      0.18 ns               7.518 ns
tile, LANES 4, margin  16,881  2,105      0.08 ns               8.793 ns of logic budget
tile, LANES 8          32,247  3,133      0.16 ns               over the 32,000 ceiling
tile, LANES 8, margin  32,583  3,133      0.04 ns
exchange unit          9,149   1,561      met
=====================  ======  =========  ====================  =========================

Worst logic per tile stage in the margin run, in ns of data arrival:

=======================  =======  =======
stage                    LANES 4  LANES 8
=======================  =======  =======
R+3 proposal, J rows     5.84     6.01
R+4 carry-save tree      4.42     4.95
R+5 add and saturation   6.05     6.35
R+6 beta product         6.10     6.13
R+7 table and compare    5.66     6.09
R+8 output sums          5.60     6.35
=======================  =======  =======

We chose LANES 4. It comes within 6% of the 16,000-cell estimate, meets
the sweep target with about 50 cycles to spare (4096 update cycles against
4200), and leaves half the tile ceiling for scan, repair and the clock
tree. LANES 8 would halve the sweep time but is over the locked ceiling of
32,000 cells before any repair.

The energy change was first built as one sum of 14 table outputs (18,718
cells at LANES 4). Forming the four differences ``J[s'][k] - J[s][k]`` at
R+3 and adding the six selected ones with ``h[s'] - h[s]`` as nine
carry-save words at R+4 saved about 1,700 cells, with the carry-propagate
add still at R+5.

Synthesis drops 12 register bits per tile at LANES 4 because they are
constant (the top bit of each lane's carry-save sum and two bits of its
carry word).
