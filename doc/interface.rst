Engine interface
================

The engine has two clock domains. ``core_clk`` (133 MHz) clocks the banks,
tiles, scheduler, exchange unit and both streams. ``apb_clk`` (50 MHz,
asynchronous) clocks only the APB slave. Every register that the host can
reach lives in the ``core_clk`` domain, and each APB access crosses to it by
a four-phase request and acknowledge handshake.

Each clock runs at most at its rated frequency, and ``core_clk`` no slower
than ``apb_clk``. ``apb_clk`` may stop while no access is in progress. Both
clocks run during a reset.

Ports
-----

=====================  ====  =====  ========  =========================================
port                   dir   width  clock     use
=====================  ====  =====  ========  =========================================
core_clk               in    1      .         engine clock, west edge
core_rst_n             in    1      async     core reset, active low
apb_clk                in    1      .         APB clock, north edge
apb_rst_n              in    1      async     APB reset, active low
s_axis_tdata           in    64     core_clk  lattice load, two rows a beat
s_axis_tvalid          in    1      core_clk
s_axis_tready          out   1      core_clk
s_axis_tlast           in    1      core_clk  last beat of a load
m_axis_tdata           out   64     core_clk  lattice dump or observable record
m_axis_tvalid          out   1      core_clk
m_axis_tready          in    1      core_clk
m_axis_tlast           out   1      core_clk  last beat of a dump or record
m_axis_tuser           out   1      core_clk  1 on every beat of an observable record
apb_psel               in    1      apb_clk
apb_penable            in    1      apb_clk
apb_pwrite             in    1      apb_clk
apb_paddr              in    12     apb_clk   byte address, bits 1:0 ignored
apb_pwdata             in    32     apb_clk
apb_prdata             out   32     apb_clk
apb_pready             out   1      apb_clk
apb_pslverr            out   1      apb_clk
scan_en                in    1      .         scan shift enable, also clock-gate test enable
test_mode              in    1      .         bypasses the reset synchronizers
scan_in                in    9      .         chain 8 on apb_clk, 0 to 7 on core_clk
scan_out               out   9      .
=====================  ====  =====  ========  =========================================

``scan_out`` is driven low in the RTL. The chains are stitched in the layout.

Register map
------------

All registers are 32 bits wide at word addresses. Fields not listed read as
0 and ignore writes.

===========  ==================  ======  =======================================================
address      name                access  content
===========  ==================  ======  =======================================================
0x000        CTRL                W       bit 0 START, bit 1 STOP, bit 2 DUMP; reads 0
0x004        STATUS              R/W1C   see below, reset 0
0x008        RUN_SWEEPS          RW      15:0 sweeps per run, reset 1
0x00C        SWEEP_COUNT         RW      31:0 sweeps completed, reset 0
0x010        XCHG_SEED           RW      31:0 exchange xorshift state, reset 0x2545F491
0x014        ID                  R       see below
0x040+4i     J[i/4][i%4]         W       15:0 signed coefficient, i = 0..15, reset 0
0x080+4a     H[a]                W       15:0 signed field of species a, a = 0..3, reset 0
0x0C0+4t     BETA[t]             RW      15:0 unsigned beta of temperature t, reset 0
0x100+4t     PERM[t]             RW      3:0 replica at temperature t, reset t
0x140+4r     ETOTAL[r]           RW      31:0 energy total of replica r, reset 0
0x200+4g     LANE_SEED[g]        W       31:0 state of lane g % LANES of tile g / LANES
===========  ==================  ======  =======================================================

STATUS:

===  ==============  ========================================================
bit  name            meaning
===  ==============  ========================================================
0    RUNNING         from START until the last record's last beat is accepted
1    DUMPING         from DUMP until the dump's last beat is accepted
2    LOADING         a load has started and its last beat has not arrived
3    LATTICE_VALID   a complete load has ended with tlast on beat 2047
4    LOAD_ERROR      sticky; a load ended early or missed tlast; write 1 to clear
5    STOP_PENDING    STOP was written and the current sweep has not ended
6    RUN_DONE        revision 1 and later: sticky; a run ended; write 1 to clear.
                     Reads 0 in revision 0
===  ==============  ========================================================

Writes to the other bits are ignored. When a load error and a clearing
write of LOAD_ERROR fall in one cycle, the bit stays set.

RUN_DONE is set in the cycle in which RUNNING falls, whether the run ended
after RUN_SWEEPS sweeps or after a STOP, and holds until the host writes 1 to
bit 6. A write of 0 leaves it, and a load or a dump never sets it. When a run
ends in the cycle of a clearing write, the bit stays set. The core reset
clears it, and the APB reset does not. Because RUNNING reads 0 both before a
run and after it, a host that polls STATUS tells a finished run from one not
yet started by RUN_DONE.

ID:

=====  ==========  ===========================================================
bits   name        content
=====  ==========  ===========================================================
31:16  CODE        0x4D43
15:12  REVISION    register map revision: 0 in release 1.2, 1 from release 1.2.1 on
11:0   LANES       site lanes per tile (4 or 8)
=====  ==========  ===========================================================

With REVISION 0, ID reads 0x4D430000 + LANES, and with REVISION 1
0x4D431000 + LANES. Firmware tells revision 1 by ID bits 15:12 and uses
RUN_DONE only there. Each REVISION bit comes from a
tie cell of its own, so it reads the same in every cycle and through every
reset.

The field gives the register map's revision, not the release, so ID does
not tell the releases from 1.2.1 on apart. Release 1.2.1 set the field by a
metal-only change of release 1.2, and later releases have the same value in
their RTL. Both tie cells of each bit stay in place, so a later metal-only
change can still move the field.

Write-only registers (J, H, LANE_SEED) read as 0. The host must write PERM
as a permutation of 0 to 15; otherwise the results are undefined.

Errors
~~~~~~

An access ends with PSLVERR and changes nothing when:

- the address is not in the map, or a write goes to ID;
- any register but CTRL.STOP and STATUS is written while RUNNING is 1;
- a LANE_SEED or XCHG_SEED write carries 0, because a xorshift never leaves 0;
- CTRL bits 2:0 have not exactly one bit set (bits 31:3 are ignored);
- START is written while RUNNING, DUMPING or LOADING is 1, LATTICE_VALID is 0
  or RUN_SWEEPS is 0;
- DUMP is written while RUNNING, DUMPING or LOADING is 1, or LATTICE_VALID is 0;
- the core is in reset, or leaves it during the access (see below).

STOP while stopped is OKAY and has no effect. A read while running is OKAY
and returns the register's value at that time. ``apb_pslverr`` is low
whenever ``apb_pready`` is low.

Run control
-----------

START primes the tiles (one cycle per slot), then runs RUN_SWEEPS sweeps.
A sweep updates every site of both colours, then runs an exchange round
and sends an observable record. It ends when the last beat of its record is
accepted, and SWEEP_COUNT is incremented then. A run ends after its last
sweep, or after the sweep during which STOP was written, so a STOP written
while a record waits ends the run after that sweep. RUNNING falls as the
run ends.

Lane and exchange xorshift states, energy totals, PERM and SWEEP_COUNT carry
over from one run to the next, so two runs of N sweeps give the same result
as one run of 2N.

Streams
-------

Both streams follow AXI4-Stream: a beat moves when valid and ready are high
at a ``core_clk`` edge, and the engine holds ``m_axis_*`` stable while
``m_axis_tvalid`` is high and ``m_axis_tready`` low.

Lattice load and dump
~~~~~~~~~~~~~~~~~~~~~

A lattice is 4096 rows in the order ``i = 256 r + 16 z + y``. Beat ``n``
carries row ``2n`` in bits 31:0 and row ``2n+1`` in bits 63:32, so a lattice
is 2048 beats. Site ``x`` of a row is in bits ``2x+1:2x``.

``s_axis_tready`` is high while the core is out of reset and neither
RUNNING nor DUMPING. Each beat writes two rows. The first beat of a load
clears LATTICE_VALID and sets LOADING. Beat 2047 with ``s_axis_tlast`` ends
the load and sets LATTICE_VALID. ``s_axis_tlast`` on an earlier beat, or
beat 2047 without it, ends the load with LOAD_ERROR set and LATTICE_VALID
clear, and the next beat starts a new load at row 0.

DUMP streams the 2048 beats in the same order on ``m_axis`` with
``m_axis_tuser`` 0 and ``m_axis_tlast`` on beat 2047.

Observable record
~~~~~~~~~~~~~~~~~

After each sweep's exchange the engine sends a 17-beat record with
``m_axis_tuser`` 1 and ``m_axis_tlast`` on beat 16.

=======  =======  ==================================================================
beat     bits     content
=======  =======  ==================================================================
0        31:0     SWEEP_COUNT before the increment (the sweep's index)
0        46:32    swap mask: bit t set when temperatures t and t+1 were swapped
0        48       round: 0 even pairs, 1 odd pairs
1+t      31:0     energy total of replica PERM[t], after the exchange
1+t      44:32    accepted moves of that replica in this sweep
1+t      51:48    PERM[t] after the exchange
=======  =======  ==================================================================

Other bits are 0. Records and dumps never interleave, because DUMP is
refused while RUNNING. The next sweep's first read waits until the record
has been accepted in full, so a host that holds ``m_axis_tready`` low
stalls the engine between sweeps and no record is lost.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain, which ``test_mode`` bypasses. Each tile
has its own synchronizer on ``core_rst_n``. On the APB side a second
synchronizer follows the first, so the slave leaves reset two ``apb_clk``
cycles after the synchronizers that bring the core's acknowledge and reset
flag into ``apb_clk``, and each of them has sampled its input by then.

========================  =================================================
reset                     effect
========================  =================================================
core_rst_n alone          every core register to its reset value; a run,
                          load or dump is abandoned; the bank contents are
                          undefined and LATTICE_VALID is 0, so a full load
                          must precede the next START or DUMP
apb_rst_n alone           the APB slave to idle; core registers keep their
                          values; an access in flight either completes as
                          issued in the core or has no effect
========================  =================================================

Each reset must be held low for at least 8 ``apb_clk`` cycles (160 ns),
which also covers 8 ``core_clk`` cycles. That length lets the APB side see
a core reset and drop its request before the core leaves reset, and lets
the core drop its acknowledge before the APB side leaves reset.

While ``core_rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are
low. ``s_axis_tready`` rises one ``core_clk`` cycle after the synchronizer
releases, so the first beat can be taken at the fourth ``core_clk`` edge
after ``core_rst_n`` rises.

While ``apb_rst_n`` is low ``apb_pready`` is low. An access whose PSEL is
first sampled at the first ``apb_clk`` edge after ``apb_rst_n`` rises, or
later, is held with wait states until the APB side leaves reset, and then
completes normally. The slave takes its first access at the fifth
``apb_clk`` edge after the rise, or the sixth when a first stage takes the
rise one edge late. With ``test_mode`` high the synchronizers are bypassed
and the slave leaves reset as ``apb_rst_n`` rises. The core reset flag is
synchronized in every mode and reads as reset for two more cycles, so such
an access ends at once with PSLVERR.

APB access against core reset
-----------------------------

The APB side sees ``core_rst_n`` through a two-flop synchronizer. An access
in flight ends at whichever reaches the APB side first:

- the reset flag: PSLVERR, and no core register is changed by the access;
- the acknowledge: OKAY, with the read value taken before the reset (the
  core's read-data register has no reset).

A cycle is named by the ``apb_clk`` edge that ends it: ``a`` is the first
edge that samples PSEL high, and ``f`` and ``r`` are the first edges after
``core_rst_n`` falls and after it rises. Seen at the ports:

- an access that has ended before ``f`` is unaffected;
- ``a >= f + 4`` with ``core_rst_n`` still low at ``a``: PSLVERR;
- ``a >= r + 5``: served normally;
- any other access, one in flight at ``f`` or one with ``a <= r + 4``:
  either outcome.

A write that ends with PSLVERR because of a core reset may still have been
performed in the core before the reset, and the reset then clears it.

Other meeting points
--------------------

===============================  ===============================================
meeting                          outcome
===============================  ===============================================
load beats during a run or dump  not accepted (``s_axis_tready`` low)
START or DUMP during a load      PSLVERR
DUMP while records are queued    impossible: DUMP is refused while RUNNING
read and write of one address    never issued in one cycle by the scheduler
two reads or writes, one bank    never issued in one cycle (bank mapping)
configuration write while run    PSLVERR
STOP in the last sweep           the run ends after that sweep, as it would anyway
===============================  ===============================================

Tile ports
----------

Every tile port is registered at the tile's edge, except ``core_clk``,
``core_rst_n``, ``scan_en``, ``test_mode`` and the scan ports. A tile sees
the command and rows two cycles after the scheduler issued them (``R+2``)
and drives its write-back six cycles later.

==========  ====  =====  ===================================================
port        dir   width  content
==========  ====  =====  ===================================================
rd_valid    in    1      a command this cycle
rd_prime    in    1      priming command (loads ``cur`` and ``prev``)
rd_color    in    1      colour of the half-sweep
rd_half     in    1      half of the row step (0 when LANES is 8)
rd_slot     in    2      slot, replica ``4k + slot``
rd_y        in    4      row y
rd_z        in    4      plane z
rd0_data    in    32     row ``(y+1, z)``; held by the tile in half 1
rd1_data    in    32     row ``(y, z-1)``, or ``(0,0)`` when priming
rd2_data    in    32     row ``(y, z+1)``, or ``(15,0)`` when priming
beta_data   in    64     beta of slot s in bits ``16s+15:16s``
cfg_valid   in    1      configuration write
cfg_addr    in    6      0..15 J[a][b] at 4a+b, 16..19 H, 32+l lane l seed
cfg_data    in    32
wr_valid    out   1      one write-back per update command
wr_color    out   1
wr_half     out   1
wr_slot     out   2
wr_y        out   4
wr_z        out   4
wr_data     out   32     new species in the half's sites, other bits 0
de_sum      out   20     signed sum of accepted energy changes, with wr_valid
de_count    out   3      accepted moves, with wr_valid (4 bits when LANES is 8)
==========  ====  =====  ===================================================

The bank channel builds the write mask from ``wr_color``, ``wr_half``,
``wr_y`` and ``wr_z``: the two bits of each site ``x = 2j + p`` with
``p = (color + y + z) mod 2`` and ``j`` in ``LANES*half`` to
``LANES*half + LANES - 1``. Configuration writes reach the tiles only while
the engine is stopped. J and H are broadcast to all tiles, a seed only to
its own.
