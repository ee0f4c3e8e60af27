H8 to H11: one delay cell on every bank input, and the repair buffers afresh
============================================================================

Run H7 (release 1.1 as first signed off, R3) left 313 bank inputs with two
or three hold cells, in banks 4 (77), 5 (78), 15 (64), 0 (58) and 2 (25).
The record of H7 put that down to the flat skew bound, which keeps every
bank within 0.64 ns of the registers' latest arrival (the floor). The tree
step's own figures say otherwise: no bank sat at the floor of 1.784 ns
(slow). Banks 4 and 5 were clocked at 2.251 and 2.274 ns from their leaves,
0.36 ns short of room, and banks 0 and 15 0.11 and 0.10 ns short, each
well above the floor. Every figure below is sign-off's (its power, slack,
placement and electrical checks on the routed layout, and ``make split`` on
their outputs) unless it is called the flow's.

Runs
----

=====  ==========================================  ======  =======  =======  ======  =========  ========
run    change                                      own     setup    hold     placed  bank pins  overflow
                                                   power   (ns)     (ns)     cells   with two   (tracks)
                                                   (mW)                              or more
=====  ==========================================  ======  =======  =======  ======  =========  ========
H7     release 1.1 as first signed off (R3)        28.81   +0.761   +0.052   31,396  313        69
H8     bank feed search aimed at the advance       28.76   +0.865   +0.048   31,055  25         -
       wanted, slow bank margin 0.15 ns
H9     H8, chaining stops at zero room, delay      28.84   +1.140   +0.068   31,399  0          66
       cells one size up before the global
       route step
H10    H9, every repair buffer of the kinds        28.30   +0.984   -0.009   31,385  0          -
       rebuffer, load_slew and fanout taken out
       before the route step
H11    H10 with the buffers on nets to or from     28.63   +1.104   +0.057   31,049  0          95
       tiles and banks kept
=====  ==========================================  ======  =======  =======  ======  =========  ========

Own power is the engine's cells without the tiles (4 x 20.49 mW) and the
banks (9.06 to 9.09 mW). Hold is the worst of both corners. Overflow is the
flow's at the end of the route step, over the global router's reduced
capacity; every edge had free tracks of the real capacity. H8 and H10
were not taken to that figure in their records.

H8: the feed search aimed at the advance each bank lacks
--------------------------------------------------------

``bank_clock.tcl`` climbs from a bank's leaf to its ancestors and, when that
climb ends short of room, tries other tree nets within 1.2 mm of the bank.
It tried the twelve latest of them, which are the nets that gain least, so
banks 4 and 5 found nothing among 30 and 28 candidates. H8 computes the
advance that the bank lacks at the slow corner, or what it lacks at the
fast corner times the ratio of the corners' arrivals, whichever is more,
and tries first the nets whose arrival is nearest that advance. A net that
takes the bank before the floor gets buffers chained beside the bank, as
in the climb.

The margins were measured again on H7: the tree step's estimate (the
flow's wire values on placement, ``scripts/bank_hold.tcl`` with
``BH_ESTIMATE=placement`` on the tree step's database) against sign-off's
extraction, on the bank inputs whose hold cells did not change after the
tree step:

======  =====  ============  =========  ========
corner  pins   median (ns)   99th (ns)  most (ns)
======  =====  ============  =========  ========
slow    1,278  +0.027        +0.104     +0.137
fast    1,278  +0.004        +0.050     +0.061
======  =====  ============  =========  ========

(estimate's slack less sign-off's). The slow corner's class margin of 0.20
ns had been set from P0's largest residual of 0.186 ns, which release 1.0's
chains of buffers produced; with one delay cell the largest is 0.137 ns, so
H8 sizes at 0.15 ns at the slow corner and keeps 0.10 ns at the fast one.
The estimate on global routes read more (0.213 and 0.128 ns), so the sizing
stays at the tree step.

Predicted before the routed result: about 21 pins left with two cells
(the tree step's count), 300 fewer hold cells, 0.07 mW less in hold cells,
own power within 0.1 mW of H7, about 300 fewer placed cells. Result: 25
pins with two cells, 1,298 hold cells on bank inputs (1,595), hold cells
0.46 mW (0.53), own power 28.76 mW, 341 fewer placed cells. Every bank
found room: banks 4 and 5 moved to nets 0.32 and 0.41 ns earlier, and bank
5's read, the worst setup path of H7, left the top of the list. The bank
clocks now span 1.70 to 1.93 ns at the slow corner (1.73 to 2.24 in H7).

The 25 pins: 21 mask and data inputs of bank 7, where the chaining after
the search had accepted a room of -0.022 ns (it accepted down to -0.03 ns,
on the grounds that the cell's delay is counted short), and four address
inputs whose first cell was small and fell short after the tree step's
repair had sped up their drivers, so that hold repair added a second.

H9: no chaining below zero room, cells one size up in place
-----------------------------------------------------------

H9 stops the chaining at zero room, and before the global route step's
hold repair it makes a bank input's delay cell one size larger in place
where the cell no longer meets its class margins (``::bank_cells_up`` in
``bank_hold_keep.tcl``, 14 cells in H9). Every driven bank input carries at
most one hold cell: 1,271 carry one and 73 none. Sign-off: power 119.86 mW,
own cells 28.84 mW, setup +1.140 ns (bank 2's read), hold +0.068 ns. On H9
the tree step's estimate read at most +0.120 ns (slow) and +0.038 ns (fast)
more slack than sign-off on the bank inputs, inside both margins. The
placed cells (31,399) did not fall with the 264 hold cells saved, because
the repairs rebuilt more cones of logic (1,000 remap cells against 211).

The repair and tile pin buffers: which still serve
---------------------------------------------------

``make engine-repair-audit`` takes every buffer of one kind out of the
database of the global route step, routes the changed nets globally again,
and runs the flow's design and timing repairs with the flow's margins
(``scripts/repair_audit.tcl``). On H9, by the flow's estimate on global
routes (before: no slew, load or fanout miss, setup +0.870 ns):

================  =========  =========================  ===========  =========
kind              taken out  misses without them        put back     setup
                                                        by repair    after (ns)
================  =========  =========================  ===========  =========
none              0          none                       66           +0.917
rebuffer          1,890      1,758 slew, 168 load, 308  1,455        +0.956
                             fanout; setup -6.085 ns
load_slew         936        1,461 slew, 107 load, 214  715          +0.944
                             fanout; setup -0.915 ns
fanout            721        13 slew, 119 fanout;       391          +0.975
                             setup -1.308 ns
tile pin buffer   502        16 slew, 1 load, 5         79           +0.915
                             fanout; setup unchanged                 (5 slew
                                                                     misses left)
================  =========  =========================  ===========  =========

Of the 4,419 rebuffer cells, 2,529 are inverters or buffers that the
command would not take out (port feedthroughs, constrained cells). The row
"none" runs the repairs again on the database as it is, and they add 66
buffers of their own. Most repair buffers still serve: the long runs' slew
and load and the setup of the paths through them. About a quarter of each
kind are no longer needed: they were placed for the estimate of an earlier
stage (placement, the tree step) and no later repair takes a buffer out
once it has served. The tile pin buffers serve timing on 79 nets only; the
others keep the long nets off the tile channels (``engine_overflow.rst``),
so they stay.

H10 and H11: the repair buffers afresh
--------------------------------------

H10 takes every rebuffer, load_slew and fanout buffer out before the route
step's global route (``repair_refresh.tcl``), so that the step's repair puts
back what the routes need. Predicted: about 900 fewer placed cells and 0.4
to 0.6 mW less. It took out 3,466 and put back 3,084. Result: own power
28.30 mW (0.54 mW less than H9), but 598 more antenna cells, so the placed
cells stayed (31,385), and sign-off failed two checks: one tile output net
(``u_net.de_sum_q[78]``) reached 1.682 ns of transition against 1.5, and
bank 10's ``B_ADDR[6]`` missed hold by 0.009 ns at the fast corner. The
bank inputs' delay cells are sized, and their checks set aside, with the
buffers in front of them in place, and the long runs to and from the tiles
are buffered on global routes at the tree step so that their buffers stand
beside the tile pins. Taking those out undid both.

H11 keeps every buffer on a net that reaches a tile or a bank through
buffers and inverters (1,515 kept) and takes out the other 1,951.
Predicted: about 2,000 taken out, 0.2 to 0.35 mW less than H9, the antenna
cells back at about 1,180, both misses of H10 gone. Result: own power
28.63 mW (0.21 mW less), 31,049 placed cells (350 fewer), cell area
533,205 um2 (about 5,340 less), 1,180 antenna cells, setup +1.104 ns (bank 2's
read), hold +0.057 ns (bank 2's ``A_MEN`` at the fast corner), every bank
input with at most one hold cell. The first global route of the step ends
at 44 tracks over the reduced capacity (38 gcells in the congestion report),
the step's last reroute after its repairs at 95 tracks on 87 edges, against
69 on 62 in H7, every edge with free tracks.

H11 was signed off whole (SIGNOFF PASS, 30 checks, figures recorded in
``signoff.csv``) and is the layout of release 1.1, rebuilt with the same
DEF hash in run R4 (``release_1_1.rst``).

Still open
----------

- Overflow at the end of the route step rose from 69 to 95 tracks with the
  repair refresh; the congestion report of its first global route fell
  from 45 to 44 tracks. The row stays in ``signoff/pending``.
- The audit counts buffers; it does not split what the repair put back by
  area or power, and H10 showed that a refresh of the buffers near the
  tiles and banks costs sign-off misses that the flow's estimate does not
  see.
- The remap cells of the repairs (966 in H11, 211 in H7) rose with the
  bank clock changes; their cause was not traced.
