Verification
============

The engine is checked against a bit-exact reference model. The model
(``model/mce_model.py``) runs a lattice through sweeps in the engine's own
command order, lane by lane, and writes the test inputs and the expected
records and dumps into ``tests/cases/``. The testbench (``tb/mce_tb.sv``)
was written from :doc:`spec` and :doc:`interface` alone. It reads those
files, drives the engine through its ports only, and compares every
observable record and lattice dump bit for bit.

Model and cases
---------------

``make model-check`` runs the model's own checks: known xorshift values,
the table end points, hand-worked moves, the energy totals against the
energy function, a cycle model with banks, kept rows and write latency
against the direct model, the bank mapping over every cycle of two sweeps
at LANES 4 and 8, and a byte-for-byte regeneration of the cases. The mapping
check fails on a mapping without the tile term (20,488 faults) and with a
colour-switch gap of 7 (48 faults at LANES 8).

========  ======  ======================================================  ============
case      sweeps  purpose                                                 swap rate
========  ======  ======================================================  ============
workload  5       moderate tables, betas from hot to cold, sustained run  37%
swaps     4       betas and energies that make most swaps accepted        87%
edge      2       extreme coefficients, saturation both ways, beta 0 and  47%
                  0xFFFF, SWEEP_COUNT from 0xFFFFFFFF (odd first round)
========  ======  ======================================================  ============

Each case exists for LANES 4 and LANES 8, since the lane count changes the
random streams.

One more case, ``table_reset``, serves a single run of the testbench. It is
written by ``scripts/table_reset_case.py`` from the model into
``tests/cases/mutants/`` (``--check`` regenerates it and compares). It is one
sweep with ``J[2][2]`` and ``J[3][3]`` left out of the configuration, so both
keep their reset value of 0. Tile 0's replicas have betas with bits 3:1 at
``100`` (Booth digit 1 at -2), and the 16 betas together take all 60 digit
and bit-triplet pairs that a 16-bit beta can give.

Testbench runs
--------------

=============================  ==============================================================
run                            what it checks
=============================  ==============================================================
test=workload                  five sweeps bit-exact; ``FIGURE sweep_cycles``; power activity
test=load_dump +seed=1         load and dump with gaps and back-pressure, tlast errors
test=swaps                     bit-exact with most swaps accepted (new betas every sweep)
test=edge +test_mode           saturation and odd first round, with the reset bypass on
test=restart                   two runs with a dump and reload between equal one run
test=stall +seed=2             ``m_axis_tready`` low for over 10,000 cycles, no record lost
test=core_reset +seed=3        core reset mid-run, mid-load and mid-dump, access right after
test=apb_reset +seed=4         APB reset mid-traffic and during a register write
test=reset_min                 both resets at exactly their minimum length, from the start
                               state, alone and together
test=reset_apb_race +seed=5    core reset in each apb_clk cycle of a read and of a write
test=errors                    every PSLVERR rule, results bit-exact after refused writes
test=table_reset               a core reset just after a write to J[2][2], then to J[3][3]:
                               unwritten entries read 0 afterwards; betas over all Booth digits
=============================  ==============================================================

Every run checks the AXI-Stream hold rule, control outputs free of X after
reset, and ``apb_pslverr`` low whenever ``apb_pready`` is low. The RTL
carries four assertions that are live in every run: the bank port rule
and the gated read register's value, A_DOUT of the edge before
(``mce_bank``), the 11- or 12-cycle write landing (``mce_engine``), and the
colour hazard (``mce_sched``). ``make bench-gate-bad`` (in CI) builds the
bench with the read register's gate opened one edge early, and the second
assertion of ``mce_bank`` must stop the workload, which it does at
29.2 us.

The same bench runs in the simulator named in ``tools/`` in four-state
(``make fourstate``), and at LANES 8 (``make bench-lanes8``: 2,098 cycles a
sweep).

Sign-off's function checks
--------------------------

The sign-off command runs the bench on the RTL and on both netlists, and
measures coverage and mutants. On the engine's RTL the bench covers 100% of
lines and 99.7% of branches. With the twelve runs of the release the
mutant runs caught 29 of 30 drawn over all modules and 19 of 20 in control
logic in release 1.0 (27 of 30 and 19 of 20 with eleven runs), and 28 of 30
and 19 of 20 on the RTL of release 1.1, whose changed ``mce_bank`` moved
the draw. The command set two mutants
aside (a test enable of a clock gate held at 0, and ``rd_dump_q`` without
reset) and proved one equivalent. Two earlier survivors led to better checks
(``apb_pslverr`` outside an access, and the APB reset bypass in test mode).
The three survivors cannot be caught by any input:

- ``access_address[2]`` stuck at 0 in the lane-seed range compare
  (``< 16``), whose result never depends on that bit.
- A tile's table write enable stuck at 1 for one entry: the entry then
  reloads the held configuration word whenever the held address selects it,
  and that word was written to it already.
- Release 1.1: the reset term of the enable of bank 14's read data gate
  inverted (mutant 9), which leaves the gate open at every edge after
  reset. The prover shows it unobservable (below).

Equivalence
-----------

Sign-off's own equivalence check of the engine leaves the 16 bits of
``u_exchange.decide_product_q`` on 20,000 random cycles, not a proof.
``make engine-eqcheck`` proves the engine's routed netlist against its RTL
with the equivalence tool, the tiles and banks compared at their pins,
``scan_en`` held at 0 and the scan outputs taken off both sides. It proves
all 6,238 compare points, those 16 bits included, in a few seconds
(EQUIVALENT, 0 open, 0 different). ``make engine-eqcheck-bad`` changes one
gate behind ``apb_prdata`` and must end not equivalent, which it does with
the changed gate named. A gate changed inside the product's logic ended
without an answer after 6 minutes, which the target counts as a failure.

Release 1.3 changes the read select of ``mce_net`` (:doc:`spec`, Read
select). ``make net-eqcheck`` proves the whole engine RTL equal to release
1.2.1's (``rtl/`` of commit 320f350, release 1.2's with
``eco/run_done/rtl.patch``), with the APB slave of ``rtl/`` in place of
its own, at every output and register, with the tiles and banks compared
at their pins. The slave's reset release changed in release 1.5, and the
reset bench checks that change. The 4,386 register bits of both sides
pair by name. The read select registers do not: release 1.2.1's
``select_high_q`` (48 bits) and release 1.3's ``select_cross_q`` (12) and
``select_tile_q`` (36) are left free, and hints give each new bit as a
function of the old ones, with the old ones one-hot for each port and each
tile's select that of tile 0 turned by the tile's index. The tool checks
the hints itself. The proof runs from one tick of each clock after power-up,
by which time the selects have loaded, and first proves the RTL's
generic-gate form equal to the RTL register by register. All 6,295 compare
points are proved, none open (EQUIVALENT, exit 0). ``make net-eqcheck-bad``
sends the wrong south row across on port 1 and must end not equivalent,
which it does at ``u_tile1.rd1_data[31]``.

Tile mutants
------------

The tile's mutant check draws 30 mutants over all of the tile's modules and
20 in its control logic. The draw follows the RTL text alone, so a longer
bench does not move it. Before ``test=table_reset`` the bench caught 28 of 30
and 14 of 20, exactly at the control bar of 70%. The run catches three of the
eight survivors. The other five change no result that any input can reach,
and the table gives the reason for each. Mutant 16 was proved equivalent by
the sign-off command itself.

======  =================================================  =======================================  ==========================
mutant  change                                             answer                                   kind
======  =================================================  =======================================  ==========================
1       lane 0, Booth digit 0: bit 0 of the doubled        unreachable (the product moves by one    exhaustive check of the
        magnitude stuck at 1                               only where no acceptance can change)     RTL's product and
                                                                                                    acceptance, reasoning for
                                                                                                    the rest of the tile
24      Booth digit 1 takes bits 3:1 = ``100`` as 0        caught by ``test=table_reset``           test
        instead of -2
94      beta input register not clocked during reset       unreachable (stale beta never reaches    formal proof up to the
                                                           a valid write-back)                      Booth digits, reasoning
                                                                                                    after them
95      write enable of table entry 15 (``J[3][3]``)       caught by ``test=table_reset``           test
        inverted
97      ``accept_valid_q`` without reset                   unreachable (cleared by the first edge   reasoning, with a formal
                                                           of every reset)                          proof
98      write enable of table entry 10 (``J[2][2]``)       caught by ``test=table_reset``           test
        inverted
99      product stage clock gate always open               unreachable (extra loads reach only      reasoning, with a formal
                                                           write-backs without ``wr_valid``)        proof
101     ``propose_valid_q`` without reset                  unreachable (cleared by the first edge   reasoning, with a formal
                                                           of every reset)                          proof
======  =================================================  =======================================  ==========================

With ``test=table_reset`` in both designs' run lists, the sign-off mutant
check on the tile gives the figures below (same draw, same seed).

===================  ===============  ===============
bench                all modules      control logic
===================  ===============  ===============
11 runs              28 of 30, 93%    14 of 20, 70%
12 runs              29 of 30, 97%    16 of 20, 80%
===================  ===============  ===============

``scripts/mutant_replay.sh`` shows the caught mutants. It applies each of
``tests/cases/mutants/{24,95,98}.sed`` to a copy of the tile in tile 0 alone,
builds the bench as ``make bench`` does and runs ``test=table_reset``, which
passes on the RTL and fails on each mutant. Mutant 24 fails on the records
and the dump of both rounds, 95 on the round with ``J[3][3]`` and 98 on the
round with ``J[2][2]``.

Entries 10 and 15 are caught through a reset. The configuration bus keeps
its address and data through a core reset, because the APB side's access
register has no reset and the host reloads the bus from it while the core is
in reset. With the enable inverted, the entry loads the held data in the
first cycle after the tile leaves reset and keeps it. Between ordinary
writes the inverted entry only loads one cycle late, and configuration
writes are at least one ``apb_clk`` access apart, so no other test sees it.

Mutant 1
~~~~~~~~

Digit 0 of the beta ``b`` has the triplet ``(b1, b0, 0)``. In the real
design the forced bit is ``beta_one[0] & d[0]``, where ``d`` is the
saturated energy change. Where that was 0, the mutant adds 1 to the product
``b*d``, or subtracts 1 for a negative digit (``b1 = 1``). The acceptance can
only change if the high half ``p`` moves, so if ``b*d`` ends in ``0xFFFF``
(for +1) or in ``0x0000`` (for -1).

- ``b1 = 0``: the bit was 0 only for ``b0 = 0`` or ``d`` even, and then ``b*d``
  is even.
- ``b1 = 1, b0 = 0``: ``b`` is twice an odd number, so ``b*d`` ends in
  ``0x0000`` only for ``d = 0`` or ``d = -32768``.
- ``b1 = 1, b0 = 1``: the bit was 0 only for ``d`` even, and with ``b`` odd
  ``b*d`` ends in ``0x0000`` only for ``d = 0``.

In the remaining cases ``p`` goes from 0 to -1, or from ``-b/2`` to
``-b/2 - 1``. Both values are at most 0, and every threshold ``T[u]`` is at
least 0, so the move is accepted in both designs. ``product_scaled_q`` feeds
only the acceptance, so no output changes.

``scripts/mutant_proof.sh OUT 1`` checks this on the RTL's own logic by
evaluation, not by proof. abc's ``cec`` on the acceptance cone gave no
answer in 600 s, because the decisions agree only through a fact about
multiplication modulo 2^16 that a SAT solver finds only by going through
the betas. The tile and its copy with ``tests/cases/mutants/1.sed`` (the forced bit, in
lane 0 only) are synthesized each on its own. In both, the Booth digit
registers of the delta stage become wires
(``tests/cases/mutants/transparent_dff.v``), and every other register
becomes an input for its output and an output for its input. Two cones are
kept and written as AIGER files:

- the input of lane 0's ``product_scaled_q``, a function of
  ``in_beta_data_q``, ``energy_slot_q`` and lane 0's ``delta_value_q``
  (82 bits, 2,557 AND gates in the real tile and 2,537 in the copy)
- the input of lane 0's ``accept_move_q``, a function of
  ``product_scaled_q``, ``product_uniform_q``, ``product_new_q`` and
  ``product_old_q`` (27 bits, 811 AND gates)

``scripts/booth_exhaustive.c`` reads both files and evaluates them 64
patterns to a machine word. The script compiles it into its output folder
with plain ``-O2`` and runs it on 8 threads (``MUTANT_PROOF_THREADS``, at
most 8). It first evaluates the accept cone of each copy over all 2^27
inputs. The threshold of each uniform is taken as the largest product it
accepts, and the cone must then equal ``(new != old) && signed(product) <=
T[u]`` for every input, with every ``T[u]`` from 0 to 4095 and the same in
both copies. The ROM gives 128 distinct thresholds, from 2 to 2839.

The product cones are then evaluated for every beta, every energy change
and every slot, 2^34 patterns. The beta is placed in the selected field of
``in_beta_data_q`` and its complement in the other three. The real product
must equal ``(b*d) >> 16`` for every pattern. Where the two products
differ, a threshold separates them if it is at least the lower and below
the higher, and no threshold from 0 to 4095 may do that. The count for the
ROM's own thresholds is printed as well. A missing or extra input bit, a
cone that depends on any other input, an unparsed file, a wrong real
product or a rule that does not hold ends the run with an error, which
fails the check.

Before the cut, the script checks the fan-out of lane 0's
``product_scaled_q`` in both copies. It reaches no register other than lane
0's ``accept_species_q``, ``accept_move_q`` and ``accept_delta_q``, and with
the ``accept`` wire unset it reaches no register and no output port. The
product therefore acts only through ``accept``, and equal decisions give
equal accept registers.

============================================  ================  ================
result                                        mutant 1          ``digit7``
============================================  ================  ================
patterns (beta, energy change, slot)          17,179,869,184    17,179,869,184
real product against ``(b*d) >> 16``          0 faults          0 faults
products differ                               196,608           3,221,225,472
separated by a threshold from 0 to 4095       0                 634,213,204
separated by a ROM threshold                  0                 33,684,712
time on 8 threads                             109 s             113 s
============================================  ================  ================

The 196,608 differing patterns are 49,152 for each slot, the count that the
cases above give (16,384 betas twice an odd number with two energy changes
each, and 16,384 odd betas with ``d = 0``). ``tests/cases/mutants/digit7.sed``
forces the same bit of digit 7, and the first pattern that a threshold from
0 to 4095 separates is slot 0, beta 0x0002, energy change 24576 (product 0
against 1). Two more bad
inputs were run once and are not kept as cases. With ``accept_delta_q``
loading ``product_scaled_q`` on a rejected move, the fan-out check stops
synthesis. With an unsigned compare in the acceptance, the rule check ends
the run with an error.

What is exhaustive is lane 0's product for every beta, energy change and
slot, and the acceptance of both copies over all of its inputs. The other
three fields of ``in_beta_data_q`` only take the complement of the beta.
The rest is reasoning:

- The copies differ only in lane 0's product logic. ``1.sed`` changes one
  line under ``LANE == 0``, and both copies are read from the same sources
  otherwise, so ``delta_value_q`` and every other register before the
  product stage load the same values at the same edges in both.
- The digit registers load on the same ``delta_clk`` edges as
  ``delta_value_q``, and their gate is open in reset. Once loaded, they hold
  the recoding of a beta, together with the energy change of the same edge,
  which is a pair the check covers.
- Lane 0's ``product_scaled_q`` loads on ``product_clk`` with the product
  input of the edge, the same in both copies.

``scripts/booth_mutant_check.py`` runs the same comparison on a Python
transcription of the product stage in about 15 minutes. Bit 1 of digit 0 is
also masked, for the same reasons of parity.

Mutants 94 and 99
~~~~~~~~~~~~~~~~~

Both change when a stage register loads, never what it loads.
``in_beta_data_q`` (94) has no reset, and the real design also loads it at
every edge in reset. Its only reader is the delta stage's Booth register,
which matters only when loaded with ``energy_valid_q`` high. That flag is high
three edges after an edge with ``rd_valid`` high and no reset in between,
since reset clears the valid chain, and that edge loaded ``in_beta_data_q``
in both designs. The product stage (99) loads in every cycle instead of with
``delta_valid_q`` or in reset. The accept stage reads it only with
``product_valid_q`` high or in reset, and ``product_valid_q`` high means the
previous edge loaded the product stage in both designs with the same data.

In both cases the registers may differ only while the valid bit of their
stage is low, and this holds from stage to stage up to the output register.
A difference therefore reaches ``wr_*``, ``de_sum`` and ``de_count`` only
while ``wr_valid`` is low, where :doc:`interface` defines no value and the
network and exchange unit take nothing. The bench checks the engine's ports
only, so no test can see either mutant.

The first step of 94 is proved. ``tests/cases/mutants/beta_miter.sv`` holds
the tile and its copy with ``94.sed`` as the tile miter does, and compares
the Booth digit registers of the delta stage (``delta_beta_negate_q``,
``delta_beta_one_q``, ``delta_beta_two_q``), the first registers that read
``in_beta_data_q``, whenever ``delta_valid_q`` is high. The proof script
joins the miter's compared wires to those registers, and everything behind
them falls away (362 latches). ``dprove`` finds the output constant in
about 2 s. ``beta_never.sed``, whose beta register never loads outside
reset, fails it at once. The rest of 94, from the digit registers to the
write-back, is the step from stage to stage above and rests on reasoning:
the product, accept and output stages each load only with their own valid
bit or in reset, as for 99, whose whole-tile miter the prover decides.

The whole tile does not decide for 94 (times below). Its miter keeps 6,756
latches; ``dprove`` reduces them to 2,665 and then stops undecided at its
default limits (266 s). With induction up to 8 frames (446 s for that step
alone) and 1,200 s of property directed reachability it had no answer when
stopped after 20 minutes, and ``pdr`` alone had none after 1,290 s.
Cutting every lane's delta stage registers into inputs that both copies
share, which is sound because the mutant does not reach them, leaves 1,663
latches, and ``dprove`` is still undecided while ``pdr`` stalled for more
than 20 minutes in one SAT call. The difference may sit in
``in_beta_data_q`` for any number of cycles while the valid chain is empty,
so the proof needs invariants of the form "the copies may differ here only
while this stage's valid bit is low". Signal correspondence, which
``dprove`` uses, only finds equal signals, and reachability stalls on the
two copies' Booth multipliers behind the digit registers.

Mutants 97 and 101
~~~~~~~~~~~~~~~~~~

Without its reset, ``propose_valid_q`` still loads ``update`` at each edge,
and ``update`` is 0 while the tile is in reset because ``in_rd_valid_q`` is
cleared asynchronously. Every reset spans at least one ``core_clk`` edge with
the tile's reset low: the synchronizer holds it for two edges after
``core_rst_n`` rises, and with ``test_mode`` high the minimum length of 8
cycles applies. Before that edge the flag drives only ``energy_valid_q``,
which the reset holds at 0, and the enable of the energy stage's gate,
which the reset has already opened. From that edge on both designs hold the
same state. ``accept_valid_q`` (97) is the same case one stage later, with
``product_valid_q``, ``out_wr_valid_q`` and the output gate.

``scripts/mutant_proof.sh`` checks 97, 99 and 101 formally, 94 up to the
Booth digits (above), and 1 when it is named. The miter
``tests/cases/mutants/tile_miter.sv`` holds the tile and its mutated copy,
fed by the same inputs and compared whenever ``wr_valid`` is high, with scan
off and ``test_mode`` low. Both copies start from zeros and any input
sequence follows, resets included. The clock gates keep their latches, so
the clocks become data on one global step. The sequential equivalence
prover of abc (``dprove``) must then find the miter's output constant.

==========  ===================================================  ============
mutant      prover's result                                      time
==========  ===================================================  ============
97          equivalent                                           55 s
99          equivalent                                           200 s
101         equivalent                                           49 s
24          not equivalent (bad input)                           201 s
94          equivalent at the Booth digits (``beta_miter.sv``)   2 s
beta_never  not equivalent at the Booth digits (bad input)       0.02 s
94          whole tile: undecided at its default limits          266 s
94          whole tile, lanes' delta stage cut: undecided        73 s
1           exhaustive: no separating pair                       109 s
digit7      exhaustive: separating pairs (bad input)             113 s
==========  ===================================================  ============

The default list is 97, 99, 101, 24, 94 (at the Booth digits),
``beta_never``, 1, ``digit7``, ``e9`` and ``bank_early``. ``make
mutant-proof`` runs it in 15 minutes, of which 1 and ``digit7`` take about
4 minutes (the exhaustive runs took 110 s and 128 s there). The times are the prover's or the exhaustive
run's alone; each run also spends 5 to 10 s in synthesis, and 1 and
``digit7`` about 3 s. ``MUTANT_PROOF_LIMIT`` sets the time limit of one
prover or exhaustive run (1,200 s by default), and a run that ends
undecided fails.

For mutant 24 the prover finds the miter's output asserted in step 39, so
the check can fail. Mutant 94 rests on reasoning from the Booth digit
registers to the write-back, and mutant 1 on reasoning outside lane 0's
product and acceptance. The prover
starts both copies from zeros. The tile's registers without reset are loaded
from its inputs before their values are used, so we take that start to
stand for the state after any reset, but this step is an argument and not
part of the proof.

Engine mutant 9
~~~~~~~~~~~~~~~

Mutant 9 of the engine's draw inverts ``~rst_n`` in the enable of bank 14's
read data gate, so the gate opens at every edge out of reset and stays shut
in reset. Out of reset the read register then takes A_DOUT at every edge,
and the macro holds A_DOUT between reads, so it holds the same word as the
gated register. The two differ only from the first edge in reset to the
first edge after it, because the real design loads in reset and the mutant
does not. In those cycles the same reset holds the network's ``rd_valid``,
``rd_prime`` and dump valid at 0, so neither the tiles nor the host take the
word.

``scripts/mutant_proof.sh OUT e9`` proves this. The miter
``tests/cases/mutants/bank_miter.sv`` holds bank 14 and the network, each
with a mutated copy, behind one core reset synchronizer, with scan off and
``test_mode`` low. Both copies start from zeros, and any input sequence
follows, resets and the other 15 banks' data included. Every network output
is compared in every cycle, except the rows, which are compared whenever
``rd_valid`` or ``rd_prime`` is high, and the dump rows, which are compared
whenever ``dump_valid`` is high. The synthesis front ends cannot read the
kit's SRAM model, so the macro is replaced by
``tests/cases/mutants/sram_read_port.sv``, in which A_DOUT changes only at
an edge with A_MEN and A_REN high, to a free word that both copies share.
The proof rests on that model.

============  ===============================  ======
mutant        prover's result                  time
============  ===============================  ======
e9            equivalent                       12 s
bank_early    not equivalent (bad input)       2 s
============  ===============================  ======

``bank_early`` opens the read register's gate one edge early, as
``make bench-gate-bad`` does, and the prover finds it different in step 9.
With the rows compared in every cycle the miter shows mutant 9 itself (step
73), so the proof relies on the qualification by ``rd_valid`` and
``rd_prime``. The tiles take rows only with those flags and reuse the rows
of the first half in the second, as :doc:`interface` states; the miter does
not check that. With ``test_mode`` high the prover finds a core reset that
spans no clock edge, after which the real design's register, not the
mutant's, holds the word of the read before. The minimum reset length rules
that out, and the miter holds ``test_mode`` low. The edit of ``e9.sed`` is
the same change as the draw's, written as ``~rst_n`` at the instance rather
than in the gate's logic.

Known weaknesses
----------------

- ``scan_out`` is tied low in the RTL and stitched in the layout, so the
  bench never checks it. Scan shift is simulated on the final netlists
  instead (``make tile-scan-sim``).
- The write-landing assertion in ``mce_engine`` fires if clocks run from a
  random start before any reset. The bench applies its first reset before
  the first clock edge.

Revision 1
----------

Revision 1's RUN_DONE and ID revision 1 were released in 1.2.1 as patches
to copies of ``rtl/`` and ``tb/``. From release 1.3 on they are in ``rtl/``
and ``tb/`` themselves, and the bench in ``tb/`` is release 1.2.1's patched
bench, so CI runs it at RTL (``make bench``). The bench's twelve runs carry
the RUN_DONE checks:

- RUN_DONE set after runs of RUN_SWEEPS sweeps (workload, swaps, edge,
  stall, core_reset, apb_reset, errors) and after a STOP (restart).
- Held across reads and a write of 0 to bit 6, cleared by a write of 1,
  and independent of LOAD_ERROR's bit 4 in both directions (restart,
  errors); never set by a load or a dump (load_dump's exact STATUS values,
  restart, errors).
- Cleared by the core reset (core_reset) and kept through an APB reset
  (apb_reset, edge).
- The run end and a clearing write in the same core cycle leave the bit
  set (restart). The bench measures the crossing's latency on the run's own
  START, where ``s_axis_tready`` falls, holds ``m_axis_tready`` low on the
  last beat, and lets it go so that the run ends one cycle after, in the
  same cycle as, and one cycle before the clearing write takes effect. The
  outcomes set, set and clear only hold if the alignment is exact. The
  alignment relies on a STATUS write crossing with the same latency as a
  CTRL write.
- ID reads 0x4D431000 + LANES in every run.

``make bench-run-done-bad`` runs the bench on release 1.2's RTL (``rtl/``
with ``eco/run_done/rtl.patch`` taken back), where every run fails at the
ID read, and on the 13 RTL cases in ``tests/cases/eco/run_done_*.patch``
applied to ``rtl/``, each of which breaks one rule above
(the clearing write winning over the run end, a write of 0 clearing, a
dump, a load or a read touching the bit, STOP-ended or sweep-ended runs
not setting it, another STATUS bit clearing it or being cleared by it, the
APB reset clearing it, the core reset not clearing it, revision 0); each
fails at least one run. The core reset's meeting points and revision 0's
bit 6 are checked by a bench of their own, below.

The RUN_DONE register is a scan flop of the RTL like any other, and the
scan chains are balanced with it (1,607 and 1,605 flops). ``make
engine-scan-sim`` shifts through the chains traced in the netlist, and
``make engine-scan-sim-bad`` must fail with wrong lengths.

Core reset and revision 0
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/mce_reset_cases_tb.sv`` is a directed bench that takes each outcome
from ``doc/interface.rst`` and prints one ``CASE`` line per case, its
``ALIGN`` lines and ``BENCH PASS`` or ``BENCH FAIL``. It runs core_clk at
7.5 ns and apb_clk at 20 ns, so that an access set up at every third APB
edge meets the core clock at one phase. ``make bench-reset-cases`` runs it
on ``rtl/`` for the first two cases and on release 1.2's RTL (``rtl/`` with
``eco/run_done/rtl.patch`` taken back) for the third:

- ``run_end_in_core_reset``: the run's last record beat is held with
  ``m_axis_tready`` low and taken at a chosen core edge E, where RUNNING
  falls and RUN_DONE is set; ``core_rst_n`` falls half a cycle before E (the
  reset in effect at E; ``m_axis_tvalid`` must fall with it, so the beat is
  not taken), at E itself (which the core takes first is free), and half a
  cycle after E. In all three STATUS reads RUN_DONE, RUNNING, DUMPING,
  LOADING, LATTICE_VALID and STOP_PENDING 0 after the reset (LOAD_ERROR has
  no reset value in the document and is not read).
- ``clear_write_in_core_reset``: the core edge W at which a STATUS write
  takes effect is measured twice at the same phase, by START (where
  ``s_axis_tready`` falls) and by the write of 1 to bit 6 itself against run
  ends one cycle before, at and after W (cleared, set, set); the two must
  agree, or the case fails as not aligned. With RUN_DONE set, the write is
  set up at that phase and ``core_rst_n`` falls half a cycle before W, at W
  and half a cycle after W. Checked: the access ends, PSLVERR only with
  PREADY; RUN_DONE reads 0 after the reset; a run after the reset sets it
  and it holds on a later read. Free and only printed: PSLVERR or OKAY
  (rtl/ gives PSLVERR in all three), and whether the write was performed
  before the reset.
- ``run_done_reads_zero_rev0``: ID reads 0x4D430000 + LANES, and bit 6 reads
  0 after reset, after a run of RUN_SWEEPS sweeps, after a run ended by STOP
  (each seen ended by RUNNING 0 and SWEEP_COUNT) and after a write of 1 to
  it.

Two more groups release each reset with one first stage of its
synchronizers taking the rise one edge late, as a first stage that
resolves to its old value does. The first stage is forced to its old value
from 0.5 ns before the first edge after the rise to 0.5 ns after it.

- APB reset (``apb_reset_same_edge``, ``apb_reset_core_flag_late``,
  ``apb_reset_slave_late``): no first stage late, the core reset flag's
  first stage late, and the port synchronizer's first stage late. The core
  is out of reset throughout. Under each, four resets carry a read of ID
  and a write of RUN_SWEEPS with a new value, each set up for the first and
  for the second ``apb_clk`` edge after the rise, and the write is read
  back. Any PSLVERR, wrong data or time-out fails the case. On ``rtl/`` the
  core flag's first stage is still held in reset by the port synchronizer
  at that edge, so its hold changes nothing there. The slave takes the
  access at the fifth edge after the rise (8 and 7 wait states), or the
  sixth with the port synchronizer late (9 and 8), which is printed and not
  judged.
- Core reset (``core_reset_same_edge``, ``core_reset_tile_late``,
  ``core_reset_tiles_early``): no first stage late, tile 0's first stage
  late, and the engine's first stage late. Each run loads from the first
  beat that the stream accepts, writes J, H and the betas, runs 3 sweeps
  and dumps. Every dump and record beat and 52 registers (STATUS,
  SWEEP_COUNT, XCHG_SEED, RUN_SWEEPS, BETA, PERM, ETOTAL) must equal those
  of the run with no first stage late. Each run must give 2048 dump beats,
  51 record beats with their tlast, SWEEP_COUNT 3, moved sites, accepted
  moves and non-zero energy totals, so that the comparison cannot pass on
  nothing. The first load beat lands at the fourth ``core_clk`` edge after
  the rise, or the fifth with the engine's first stage late.

A failing case whose key ``bench:reset_cases:CASE`` stands in
``signoff/pending`` prints ``LISTED`` and does not fail the bench; none is
listed. ``make bench-reset-cases-bad`` must see the named case fail on each
RTL case in ``tests/cases/reset_cases/CASE-WHAT.patch`` applied to ``rtl/``
(a run end in the cycle before the reset kept through it, the record's
valid kept through the reset, a clearing write held through the reset that
clears the next run's bit, revision 0 with bit 6 reading RUN_DONE,
release 1.4's APB slave, whose core reset flag is released by the raw port
reset beside the slave's synchronizer, and a host that holds a seed write
to the tiles through its reset and drops it at its first edge out of it,
which a tile released one edge later misses), and
``run_done_reads_zero_rev0`` fail on ``rtl/`` itself, whose ID reads
revision 1. No bad input tells the alignment before W of the second case:
there a write that the reset abandons would have to act on a later set bit
to be seen.

Not checked: an APB reset during a clearing write, whose outcome is free;
a clearing write that ends with PSLVERR and is still performed after the
core leaves reset, which the bit, 0 after the reset anyway, cannot show;
and the core reset's meeting points at LANES 8 and in four-state
simulation (the bench runs in Verilator at LANES 4). The late first stages
model only a stage that resolves to its old value for one edge. Recovery
and removal at the second APB synchronizer and the flops it clears are
left to static timing, the reset cases run with ``test_mode`` low, only
tile 0 is released late, and no two first stages are late together.
