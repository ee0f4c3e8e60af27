R02: write-back row lost in one reading of the RTL
==================================================

The first mutant run of the engine stopped before drawing any mutant,
because the bench failed on the unmutated RTL as the mutant check reads it:

::

  error run: with no mutant on, run test=workload of mce_tb does not pass on
  the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 60260.529 ns:
  record 0 beat 0 is 0000401500000000, expected 0000005500000000

The same bench passed on the RTL in Verilator and in the simulator, and on
the tile's synthesized netlist (gate simulation of the tile's sign-off run).

We bisected by replacing one module at a time with its reading by the mutant
check's front end, in the engine bench. The lanes, the row caches and the
tables each passed; the tile's top level failed. A side-by-side run of both
readings of ``mce_tile`` with random commands showed ``wr_data`` mostly zero
in the front end's reading, with ``de_sum`` and ``de_count`` equal. The
cause is the merge of the lanes' species into the write-back row, written as
a part-select at a computed position inside a loop:

::

  merged_row[{4'(2 * lane) + accept_offset, 1'b0} +: 2] = accept_species[lane];

That front end dropped the write. We now build the row site by site, each
site picking the lane whose position equals it. Both readings then agree
over 3,000 random commands, and the bench passes on both.

=========================================  ========  =====
check                                      before    after
=========================================  ========  =====
side-by-side tile, mismatching cycles      2,935     0
engine bench, workload, mutant front end   FAIL      PASS
=========================================  ========  =====

No other RTL file writes a part-select at a position that is not a constant
after unrolling.
