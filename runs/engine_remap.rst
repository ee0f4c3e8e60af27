RM1 to RM6: the remap cells of the engine's repairs
===================================================

Release 1.1 left open why the placed cells did not fall with the hold cells
that H9 saved: cells named ``remapNNNNN`` rose from 211 (H7) to 966 (H11).
We rebuilt the earlier runs from their commits and read the repairs' logs
and databases. Every figure here is the flow's, from its databases at the
global route step unless marked; nothing was signed off in these runs.

What a remap cell is
--------------------

The setup repair rebuilds cones of logic in the rows marked ``r`` of its
table, and takes a row back where it marks ``x``::

  [INFO RSZ-9903] Rebuilt 462 cones of logic

The log does not name the new cells, which are small gates (NAND2, AOI22,
inverters, NOR2, AOI21, AND2, OAI21, XNOR2). The route step does not repair,
so the routed database holds the same remap cells. In H11 they sit in the
exchange unit (920), the host (28), the APB slave (14) and the network (4),
on the cones of ``difference_energy_q`` (358 of the 753 that the global route
step added), ``g_replica[*].energy_q`` (242), ``decide_product_q`` (113) and
a few other registers: the engine's worst setup paths on global routes.

Runs
----

======  ==============================================  =====  ========  ======  ======  ===============
run     build                                           cones  remap     hold    placed  setup / hold,
                                                               cells     cells   cells   route (ns)
                                                               (um2)
======  ==============================================  =====  ========  ======  ======  ===============
RM1     H7, rebuilt from its commit                     134    211       2,354   31,411  +0.845 / +0.067
                                                               (2,157)
RM2     H8: 0006135 with the chain's stop at -0.03 ns,  454    585       2,076   31,070  +0.932 / +0.038
        no ``bank_cells_up``, no repair refresh                (6,104)
RM3     RM2 with the repair refresh                     582    724       2,146   30,872  +1.063 / +0.015
                                                               (7,241)
RM4     H9: 0006135's tree step, no repair refresh      732    1,000     2,090   31,413  +1.158 / +0.083
                                                               (10,373)
RM5     H11 (0006135) as built                          626    966       2,087   31,064  +1.136 / +0.094
                                                               (9,580)
RM6     RM5 with the repairs' rebuilds off              0      0         2,041   30,790  +1.013 / +0.089
======  ==============================================  =====  ========  ======  ======  ===============

Cones are those rebuilt by the tree step's two repairs and the global route
step's one. Slack is the flow's at the route step on its own extraction.
Rebuilding H11's global route step from its database gave the same
checksum, so the runs repeat exactly.

Cause
-----

Each repair either keeps its rebuild pass or takes it back, and the repair
rebuilds cones on paths that already meet as well as on the few below the
margin::

  [INFO RSZ-9969] Before detailed routing all cells are sized together ... most of these are on paths that met
  H9:  Found 15 endpoints ... 2b ... 0.363 -> 3r ... 0.825 -> Rebuilt 462 cones of logic
  H8:  3r ... 0.459 -> Rebuilt 77 cones of logic
  H7:  3rx (taken back) in the tree step's second repair and in the global route step

Neither change of H9 touches the exchange unit. They move where the
repairs start, and the choice flips: ``bank_cells_up`` on H8's tree
database turned the global route step's 77 cones into none (541 remap
cells), and taking it out of H9's turned 462 into 636 (1,080 remap cells).
More rebuilds go with more setup slack in every run (211 cells with +0.24
ns at the global route step, 1,000 with +0.87 ns). Against H7 the rebuilt
cones add a net 285 cells, which is what took up the 264 hold cells saved.
The bank hooks are therefore not the cause, and there is none to fix in
them.

A switch that stops the rebuilds
--------------------------------

RM6 sets ``-skip_pin_swap`` on both repairs of the tree step and
``SKIP_PIN_SWAP`` in the global route step's hook (it stops pin swaps too).
It saves 274 placed cells and leaves the cell area (533,343 against 533,178
um2) and the power on the tool's default activity (93.6 mW at the slow
corner) where they were, for 0.12 ns of setup at the route step and 5 ps
of hold. We did not adopt it: the cells it saves cost no area or power,
and the slack it spends is the margin of the bank reads.

Remap cells by power
--------------------

On the route step's database with the tool's default activity (no
workload), the remap cells draw 0.60 mW in H7, 2.46 in H8, 3.62 in H9 and
3.20 in H11 at the slow corner, while the whole engine stays within 93.6 to
94.9 mW: they mostly draw what the logic they replaced drew. At the
workload, in release 1.2 (run SP3, ``make split``), 1,136 remap cells of
11,804 um2 draw 0.23 mW of the engine's own 28.46 mW.

Not run
-------

Sign-off of any of these builds, the route step and power of the switch on
the global route step alone, a switch that stops only the rebuilds and
keeps pin swaps, and power at the workload for RM1 to RM6.
