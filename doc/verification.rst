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
=============================  ==============================================================

Every run checks the AXI-Stream hold rule, control outputs free of X after
reset, and ``apb_pslverr`` low whenever ``apb_pready`` is low. The RTL
carries three assertions that are live in every run: the bank port rule
(``mce_bank``), the 11- or 12-cycle write landing (``mce_engine``), and the
colour hazard (``mce_sched``).

The same bench runs in the simulator named in ``tools/`` in four-state
(``make fourstate``), and at LANES 8 (``make bench-lanes8``: 2,098 cycles a
sweep).

Sign-off's function checks
--------------------------

The sign-off command runs the bench on the RTL and on both netlists, and
measures coverage and mutants. On the engine's RTL the bench covers 100% of
lines and 99.7% of branches. The mutant runs caught 27 of 30 drawn over
all modules and 19 of 20 in control logic. Two survivors led to better
checks (``apb_pslverr`` outside an access, and the APB reset bypass in test
mode). Two cannot be caught by any input:

- ``access_address[2]`` stuck at 0 in the lane-seed range compare
  (``< 16``), whose result never depends on that bit.
- A tile's table write enable stuck at 1 for one entry: the entry then
  reloads the held configuration word whenever the held address selects it,
  and that word was written to it already.

Known weaknesses
----------------

- ``scan_out`` is tied low in the RTL and stitched in the layout, so the
  bench never checks it. Scan shift is simulated on the final netlists
  instead (``make tile-scan-sim``).
- The write-landing assertion in ``mce_engine`` fires if clocks run from a
  random start before any reset. The bench applies its first reset before
  the first clock edge.
