Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan and then the specification carry the fix. A second set of cases,
found by reading the plan and the requirements, was worked into the
specification and the testbench in the same way. Bench runs are named by
their plusargs (``test=NAME``); runs of the flow are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At LANES 4 with replicas interleaved cycle by cycle, slots 1 to 3
       overwrite the tile input register before slot 0's second half runs,
       which then has no y+1, z-1 or z+1 rows.
     - high
     - Replicas are interleaved by row step, so a slot's halves run back to
       back and the second reuses the held input register.
     - Bit-exact dumps and records in ``test=workload``, ``test=swaps`` and
       ``test=edge`` at LANES 4 and in the LANES 8 build.
   * - R2
     - The next sweep's first moves used the previous betas whenever a swap
       was accepted, because the exchange delivered new betas about 28
       cycles after the last read.
     - medium
     - The next sweep's first read waits for the exchange to deliver the
       new betas.
     - ``test=swaps`` (most swaps accepted), bit for bit, and the
       ``sweep_cycles`` figure of ``test=workload``.
   * - R3
     - At LANES 8 every cycle uses all three ports, so rows (15,z) and (0,z)
       for step (0,z) had no port, and the first step after a start read an
       empty cache.
     - medium
     - Rows (0,z+1) and (15,z+1) are kept from the z+1 reads of steps (0,z)
       and (15,z); a priming step at each run start loads (0,0) and (15,0).
     - ``test=restart`` (a start and a reload mid-way), bit for bit, at
       LANES 4 and 8; gate simulation from a random start state.
   * - R4
     - A core reset between the two synchronizer edges of the acknowledge
       completed an APB read as OKAY with cleared data.
     - high
     - The first of the reset flag and the acknowledge decides; the core's
       read-data register has no reset; the windows are in
       :doc:`interface`.
     - ``test=reset_apb_race`` (core reset in each apb_clk cycle of a read
       and of a write) and the access after each reset in
       ``test=core_reset``.
   * - R5
     - A clock-gated bank enable held a write on for a whole plane and met a
       later read of the same word.
     - high
     - The MEN, REN and WEN registers are never gated; ``mce_bank`` asserts
       that the two ports never meet on one address in one cycle.
     - That assertion, live in every bench run and in gate simulation.
   * - R6
     - The tile had no scan_en or test_mode port, so its reset synchronizer
       cleared the tile during shift and the shift mode's case analysis
       matched nothing.
     - medium
     - scan_en and test_mode are tile ports, unregistered, held at 1 by
       case analysis in the tile's shift mode.
     - The scan shift simulation through every chain at both levels, and
       the tile's early sign-off in shift mode.
   * - R7
     - A J write during a run landed at one of two core edges, so one host
       program gave two lattices; seed 0 locked a xorshift at 0.
     - medium
     - Configuration writes while running end with PSLVERR and change
       nothing; seed 0 is refused; lane states reset to nonzero values.
     - ``test=errors``, whose records stay bit-exact after the refused
       writes.
   * - R8
     - A 60 um bank-pair channel had 232 wires leaving its spine end against
       about 220 free tracks, before local wiring and hold buffers.
     - high
     - 100 um channels; the write mask is built in the channel from the
       colour and half bits.
     - Engine global route of run C5 (``runs/engine_correlation.rst``): no
       pair channel overflows; congestion map in
       ``doc/pictures/engine_congestion.png``.
   * - R9
     - A 200 um spine needed 63 to 88% of its area and about 700,000 um of
       vertical wire for the crossbar.
     - high
     - The crossbar stays; the spine is about 350 um and the die about
       2890 x 2220 um, revisited at trial placement.
     - Engine global route of run C5 (``runs/engine_correlation.rst``): the
       374 um spine carries about 1,000 wires across its middle and ends 71
       tracks over the router's reduced capacity, none over the real one.
       Open in ``signoff/pending`` with the attempts C1 to C7.
   * - R10
     - With replicas interleaved by cycle, the second half of row (15,15)
       was written 16 cycles after its read, beyond the 12-cycle loop.
     - high
     - Halves back to back, and no network read register, so writes land
       11 and 12 cycles after the read.
     - The RTL assertion that every bank write lands 11 or 12 cycles after
       its read, and the flat bank-to-tile timing report.
   * - R11
     - 26 operands of the energy change through seven carry-save levels
       and a carry-propagate add took about 8.1 ns with overhead against
       7.518 ns.
     - medium
     - The sum stays in carry-save form and the final add moves to the
       saturation stage.
     - Placed timing of the tile at the slow corner with scan, clock gates,
       OCV and uncertainty, in ``runs/``.
   * - R12
     - The die was narrower than its contents (2766 um against 2750 um).
     - low
     - The outline is derived from its parts plus margins at 1.3:1.
     - The floorplan script, which derives the die from the tile outline,
       and the CI floorplan check.

The reviewers also enumerated the example bank mapping over every replica
and row at LANES 4 and 8, with wraps and writes landing 12 cycles after
their reads, and found no collision. ``model/mce_model.py --check-mapping``
repeats that enumeration.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An APB reset just after the core captured a write request cleared the
       held address and data, so the core wrote a wrong value to an
       unrelated register and kept it.
     - high
     - The crossing's address, data and direction registers have no reset
       and load only when a request starts, so a write completes as issued
       or has no effect.
     - ``test=apb_reset`` (reset during a write of a readable register;
       old or new value, nothing else changed).
   * - S2
     - With ``m_axis_tready`` held low for 10,000 cycles, later sweeps ran
       ahead and a finite record buffer overflowed.
     - medium
     - The next sweep's first read waits until the previous record has been
       accepted in full; the record is read from the exchange state, which
       holds still until then.
     - ``test=stall``.
   * - S3
     - An asynchronous core reset can change a bank's address and enables
       inside the macro's setup window and corrupt any word, while the plan
       left the lattice after reset unspecified.
     - medium
     - A core reset leaves the banks undefined and clears LATTICE_VALID;
       START and DUMP are refused until a complete load.
     - ``test=core_reset`` (reset mid-run, mid-load and mid-dump, then
       reload and rerun).

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The README and the release note named an annotated tag ``v1.0``, but
       a clone of the repository holds no tag, only the branch.
     - low
     - Each release is named by its commit (release 1.0: 5eacb17, figures
       from 39af6ab), and no tag is claimed.
     - ``README.rst``, ``doc/release.rst``.
   * - V2
     - The README gave "engine as placed, 80,943 cells", which is the
       sign-off command's ``all_levels_cells`` (the logic cells of each
       placed instance), not the cells placed.
     - low
     - The targets table gives both, labelled: logic cells of all levels,
       and placed cells of each level and in total (the engine's own, the
       tile's, and with four tiles).
     - ``README.rst``; placed cells by kind from ``make split``.
   * - V3
     - About 2,800 buffers held the banks' inputs, two to four on each of
       1,344 inputs, because each bank's internal clock comes about 1 ns
       after its pin at the slow corner.
     - medium
     - Each bank is clocked ahead of its channel registers by a buffer of
       its own, fed from the tree net nearest the advance that the bank
       lacks, bounded by the flat skew, and one delay cell sized per input
       holds the rest, at a class margin for each corner measured against
       sign-off; every driven bank input carries at most one hold cell
       (run H11). The engine's own power, which the hold cells hardly
       moved, fell by 1.50 mW, most of it once each bank's read register
       sat behind a clock gate opened after its reads, the rest from
       repair buffers placed afresh on global routes.
     - Runs P0, H1 to H3, H5 to H11 (``runs/p0_measure.rst``,
       ``runs/engine_bank_clock.rst``, ``runs/engine_power.rst``,
       ``runs/engine_bank_search.rst``), ``make split``, sign-off's hold
       check at both corners, ``make clock-insertion``, the assertion on
       the read register and ``make bench-gate-bad``.

Review of release 1.1
---------------------

The first five cases come from the review of release 1.1, the next five from
the review of the plan for release 1.2, and the last from its runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Neither level holds a spare cell, so a fault found after the base
       masks can be mended only with a full mask set.
     - high
     - A stage after global placement puts clusters of spare gates, flops,
       clock gates, diodes and ties where each level's logic lies, inputs
       tied, kept from repair (:doc:`floorplan`, Spare cells).
     - ``make tile-spares``, ``make engine-spares``, the trial ECO (run
       EC1), whole sign-off of both levels.
   * - W2
     - ID has no revision field, so a metal-only fix cannot be told apart
       from the base by software.
     - medium
     - ID bits 15:12 are a revision field driven by tie cells in pairs,
       read as 0 (:doc:`interface`), so ID reads as in release 1.1.
     - The bench unchanged (``test=errors`` and every run that reads ID),
       the trial ECO setting it to 1 (EC1), equivalence.
   * - W3
     - The placed cells did not fall with the 264 hold cells that H9 saved;
       the repairs' remap cells rose from 211 to 966, cause not traced.
     - low
     - Traced: the remap cells are cones that the setup repair rebuilds, on
       paths that met as well, and whether a repair keeps that pass flips
       with small changes far from the exchange unit, where they sit. The
       bank hooks are not the cause. Turning the rebuilds off saves 274
       placed cells for 0.12 ns of setup and no area or power, and was not
       adopted.
     - Runs RM1 to RM6 (``runs/engine_remap.rst``); ``make split`` gives
       the remap cells' count, area and power (release 1.2: 1,136 cells,
       11,804 um2, 0.23 mW).
   * - W4
     - Engine mutant 9 survives and was argued unobservable, not proved.
     - low
     - Proved with the sequential prover on a miter of bank 14 and the
       network, with an abstract read port of the macro.
     - ``make mutant-proof`` (``e9`` equivalent, ``bank_early`` different).
   * - W5
     - The flat core_clk skew had 38 ps left below the 0.7 ns that the host
       interface balances to; any change to a layout can use it up.
     - medium
     - The flat skew and insertion are measured again with the banks on the
       layout of release 1.2 and the margin stated.
     - ``make clock-insertion`` (run F07).
   * - W6
     - The bench was locked with a cell file that lacks the tie cells, so RTL
       that instantiates them does not build in the bench.
     - medium
     - The lock no longer holds ``tb/``; it gains models of the two tie
       cells, and the bench's test code is unchanged from release 1.1.
     - ``git diff 0006135 -- tb/mce_tb.sv`` empty (run R5), the bench.
   * - W7
     - Tied-off spare flops fail the project's own stage check (unclocked
       register pins) and floorplan check (a flop on no chain, a test enable
       not from ``scan_en``).
     - medium
     - Both checks exempt the ``spare_`` prefix by name, print the count of
       exempted cells and give the reason; the bad constraints gain a real
       unclocked register, which still fails.
     - ``make tile-ci-flow``, ``make tile-ci-flow-bad``, ``make
       tile-check-floorplan``, ``signoff run --early`` on both levels.
   * - W8
     - At 3% of the engine's logic cells a full mix of spares cannot stand
       within 150 um of every logic cell.
     - medium
     - Two tiers: small clusters within 150 um, full clusters within 350 um
       (300 um took 3.2%); 2.72% in all.
     - ``make engine-spares`` (reach and share of the routed engine).
   * - W9
     - The router moves neighbouring nets and clock trunks on every layer
       when it routes an ECO's nets, so a metal-only change touches masks
       it should not.
     - high
     - The ECO stage holds every other net as special wiring in a scratch
       session, routes only the touched nets on the allowed layers, and
       splices their wiring into the base DEF.
     - Sign-off's frozen check with ``base_layers`` on the trial ECO (EC1)
       and on a spare moved by one site (EC1 bad input).
   * - W10
     - An ECO needs a sign-off configuration of its own with the same
       limits, but the engine's configuration held its files and its
       settings in one file.
     - low
     - The configuration is split into a common include and a file per
       build; ``signoff/engine_eco.toml`` names the patched RTL, its
       netlist, layout and a ``[frozen]`` table.
     - ``signoff run signoff/engine_eco.toml`` (EC1).
   * - W11
     - With the spares placed, the bank clock feed search climbed from the
       leaves of banks 10 and 11 to a tree net of the other polarity; its
       timing showed 2.4 ns of hold room, and the flow's setup fell to
       -2.94 ns.
     - high
     - Only tree nets of the leaf's polarity are tried, and the step fails
       if a feed has the other one.
     - Run SP1 against SP2 (``runs/engine_spares.rst``); sign-off's slack
       check.
   * - W12
     - After global placement alone, legalization set revision bit 0's
       unused tie cell a row below the used one, with bit 3's Metal2 wire
       between them, and the trial ECO could not route on Metal1 and
       Metal2.
     - medium
     - Each pair is fixed side by side in the used cell's row once the
       layout is routed, and only the nets of the cells that moved are
       routed again. Fixed before the clock tree (run SP6), the pairs moved
       the whole tree and the flat skew rose to 0.707 ns (SP7).
     - Runs SP6 to SP8 and EC1 (``runs/engine_spares.rst``,
       ``runs/engine_eco.rst``); ``make engine-spares`` gives each pair's
       spacing; ``make clock-insertion``.
   * - W13
     - A 1 mm net of a ``buf_1`` met the repair's slew target on global
       routes but reached 1.521 ns at sign-off once routed, over the 1.5 ns
       limit.
     - medium
     - The route step ends with a closure on the routed wires: drivers
       above the repair's target on the flow's extraction are made one size
       larger in place and only their nets routed again.
     - Runs SP7 and SP8; sign-off's electrical check.

Review of revision 1
--------------------

Revision 1 adds STATUS.RUN_DONE as a metal-only ECO on release 1.2. The plan
was reviewed before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO stage could only make pins onto nets of the base DEF, and
       every spare output is open, so the new register's output, the gates'
       outputs and the new scan link had no net to go on.
     - high
     - The ECO file declares new nets; the stage writes, routes and splices
       them, allows no undeclared net and counts them as rerouted.
     - Reject cases ``reject_undeclared``, ``reject_declared_driver``,
       ``reject_declared_loads`` and ``reject_name_in_use``
       (``make engine-eco-reject``); run EC2.
   * - E2
     - A tie cell whose last connection the ECO breaks leaves the netlist
       but stays in the GDS, so the hand-off netlist check and the chip's
       LVS fail on it.
     - high
     - The stage refuses an ECO that leaves a cell without a connection.
       Revision bit 0's low tie cell takes the stub net that the high one
       leaves, and spare tie cells keep their net.
     - Case ``reject_tie_dropped``; the cells_removed goal of 0;
       ``make handoff`` and its netlist check on revision 1.
   * - E3
     - The nets that the new register joins may already drive 8 loads, the
       fanout limit, clock leaves included.
     - medium
     - Each net was chosen with at most 7 loads before the new pin, and the
       stage refuses a make past the limit.
     - Case ``reject_fanout``; sign-off's electrical check on revision 1;
       the load counts in ``runs/engine_eco.rst``.
   * - E4
     - The stage rerouted every touched net whole and stopped on base
       wiring above its layers, so the clock leaf, reset and scan enable
       nets would move every sink's arrival.
     - medium
     - A net that keeps all its pins and gains some keeps its wiring; only
       a branch from a via of that wiring to the new pins is routed and
       spliced under the net's name.
     - ``make engine-eco-branch-bad``; the per-net figures and clock
       insertion in ``runs/engine_eco.rst``; the frozen check.
   * - E5
     - RUN_DONE is set from the output stream's handshake, so its register
       is a stream port register, and the chip top's SDC and clock
       insertion report change with it.
     - low
     - The register's clock leaf was chosen with its arrival inside the
       stream group's range; SDC and clock insertion report are listed as
       replaced.
     - ``make eco-clock-insertion``; sign-off's clocks check;
       ``make handoff`` with its model check.
   * - G1
     - With revision 1 in the RTL, ID bit 12 is driven by the pair's
       ``u_high``, while the placement hook and the route step's closure
       took every ``u_low`` for the used cell; the route step would stop.
     - high
     - Both scripts take the cell of each pair that drives the bit's load
       (``revision_pairs.tcl``); the closure also keeps an unused cell off
       another pair's cells, which run B3a met.
     - Run B1 took the engine to GDS before any other change; every later
       run and release runs R7 and R7c.
   * - G2
     - Two of the three skew levers cannot move the skew: the tiles lie
       inside the range, and each later bank costs second delay cells.
     - medium
     - The tile stays as T05. The bank floor was priced in runs cts_a2 and
       B2s before being dropped, and the engine's own spread was narrowed
       by the tree bound.
     - ``runs/engine_skew.rst``; ``make clock-insertion`` in R7 and R7c.
   * - G3
     - The ECO stage has no ECO to run on the new base.
     - medium
     - Only the reject cases run on release 1.3's engine; the branch and
       frozen cases wait for the next real ECO and are listed as not run;
       hand-off, flat timing and clock insertion use the base engine.
     - ``make engine-eco-reject`` in ``make signoff``; the README.
   * - G4
     - The record check would fail a release run on a new base, whose
       figures move by more than 2%.
     - medium
     - A whole workspace run with ``--record`` was committed first, and the
       release run started from a clean checkout of that commit.
     - The record item of runs R7 and R7c (18 of 18 within 2% of SP10).
   * - G5
     - Release 1.2's overflow had no place on record, and a per-tile select
       within each half would still cross 384 bits.
     - medium
     - The overflow was split by region first; each half now sends only
       the row that the other half needs (192 bits), broadcast words get
       their buffers at the spine's edge, and the write registers are held
       by half.
     - ``make engine-overflow``; the busiest and middle spine cuts in
       ``runs/engine_overflow.rst``.

Review of release 1.4
---------------------

Release 1.4 draws the tile's grid on the Metal1 rails and Metal5 alone and
lays out both levels again. The plan was reviewed before the first run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A grid check of its own in ``make signoff`` would repeat the
       floorplan check, which still allowed Metal4 in CI, and release 1.3's
       tile breaks the layer rule and the piece rule at once, so one bad
       input cannot show both.
     - medium
     - The floorplan check names Metal1 and Metal5 for the tile, and its
       bad tile gains a Metal4 supply strap with its fault. A piece count
       of each supply on Metal5 runs beside it on the placed and the final
       DEF, with a bad input of its own: the placed tile with one VDD strap
       cut back from its spine, which must fail on that fault alone.
     - ``make tile-check-floorplan``, ``tile-check-floorplan-bad`` and
       ``tile-check-floorplan-pieces-bad`` in CI; ``tile-check-floorplan-final``
       in ``make signoff``.
   * - H2
     - The tile's abstract blocks every layer over the whole tile, so its
       blockages do not change, while its antenna figures do; the engine
       is routed again too, and its LEF kept as it was would leave the chip
       top on stale antenna figures.
     - medium
     - The tile's abstract is compared with T05's, rebuilt from release
       1.3's commit, by outline, signal pins and blockages, with the
       supplies required to be new and on Metal5 and the changed antenna
       pins listed. The engine's LEF geometry is compared with release
       1.2's, and the LEF is listed as replaced.
     - ``make tile-abstract`` and ``make interface-lef`` in ``make
       signoff``; ``doc/integration.rst``.
   * - H3
     - The ECO fanout case names a net with eight loads in one layout; a
       new layout buffers afresh (run R7 failed so).
     - medium
     - The reject cases are templates whose nets and cells a script picks
       from the base DEF by the property each case needs; a property that
       finds nothing fails.
     - ``make engine-eco-reject`` on the new base before the record run,
       and in the record and release runs.
   * - H4
     - The engine's TopMetal1 straps fall on the tile's ends at different
       places in the two orientations, and a spine or strap end partly
       under one leaves a sliver for TopVia1, which on a Metal5 shape of
       1.4 um or more needs two cuts.
     - medium
     - Spines and strap ends lie in the die margins, clear of TopMetal1 in
       both orientations, and are 1.2 um wide. The engine's floorplan and
       grid steps ran on the new abstract before the tile's final run,
       with TopVia1 cuts counted per tile and net and the kit's DRC run on
       that grid.
     - ``runs/tile_grid.rst`` (engine grid on the new abstract); the
       engine's DRC in sign-off.
   * - H5
     - A directed case that the locked RTL fails would turn CI and the
       release run red, since a pending row excuses no step.
     - medium
     - The directed bench reports each case by name, prints a case listed
       under ``bench:reset_cases:NAME`` in ``signoff/pending`` as listed,
       and its bad inputs read no list and must fail.
     - ``make bench-reset-cases`` and ``bench-reset-cases-bad`` in CI and
       ``make signoff``; no case is listed, since the RTL passes all three.
