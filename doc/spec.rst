Mojarra-MCE engine specification
================================

The engine runs parallel-tempering Monte Carlo on 16 replicas of a periodic
16x16x16 cubic lattice with four species. Each site holds a 2-bit species.
Pairs of nearest neighbours contribute a coefficient from a 4x4 table of
signed 16-bit values, and each site a per-species field. Four move tiles
update four sites each per cycle, and an exchange unit swaps temperatures
between neighbouring replicas after every sweep.

It is hardened in IHP SG13G2 at 133 MHz (``core_clk``, 7.518 ns) as two
levels. ``tile`` (module ``mce_tile``) is placed four times inside
``engine`` (module ``mce_engine``), which also holds the 16 site banks, the
neighbour network, the bank scheduler, the exchange unit and the host ports.
The ports, registers and stream formats are in :doc:`interface`. The
floorplan and clocking are in :doc:`floorplan`.

Model
-----

Replica ``r`` (0 to 15) holds species ``S(r,x,y,z)`` in 0 to 3, with
coordinates taken modulo 16. The energy of a replica is

.. math::

   E = \sum_{\langle i,j \rangle} J[s_i][s_j] + \sum_i h[s_i]

over the 3 x 4096 nearest-neighbour pairs, each counted once. ``J`` and
``h`` are signed 16-bit. The engine uses the table as written, so ``J`` must
be symmetric for the energy change below to equal the difference of ``E``.
The model's energy function reads the upper triangle only.

The site colour is ``(x+y+z) mod 2``. A half-sweep of colour ``c`` updates
every site of that colour once. A sweep is a half-sweep of colour 0, then one
of colour 1, for all 16 replicas, followed by an exchange round and an
observable record. It ends when the record's last beat is accepted.

Data layout
-----------

A bank word is one x-row of one replica: the 16 sites of row ``(y,z)``, site
``x`` in bits ``2x+1:2x``. The 4096 rows of the engine are spread over the
16 banks so that the reads of one cycle never meet in a bank:

.. math::

   k = r \div 4, \quad s = r \bmod 4

   \mathrm{bank}(r,y,z) = 4\,((k+s+y) \bmod 4) + ((2y+z) \bmod 4)

   \mathrm{addr}(r,y,z) = \{r[3:0],\ y[3:2],\ z[3:2]\}

Tile ``k`` handles replicas ``4k`` to ``4k+3`` in slots ``s`` 0 to 3. All
four tiles run the same step in the same cycle. The proof of the mapping:

- A row step ``(y,z)`` reads rows ``(y+1,z)``, ``(y,z-1)`` and ``(y,z+1)``.
  Their low bank indices ``(2y+z+2)``, ``(2y+z-1)`` and ``(2y+z+1)`` modulo 4
  differ, so one tile's three reads hit three banks.
- The high bank index of tile ``k`` is ``(k+s+y)`` or ``(k+s+y+1)`` modulo 4.
  Tile ``k+1``'s reads of row ``y`` share a high index with tile ``k``'s read
  of row ``y+1`` only, and those have different low indices. The 12 reads of
  a cycle therefore hit 12 banks.
- A tile writes one row a cycle, to high index ``(k+s+y) mod 4``, which is
  distinct across tiles, so the four writes of a cycle hit four banks.
- Since 16 is a multiple of 4, the wraps ``y=15 -> 0`` and ``z=15 -> 0``
  keep both indices.
- The slot term is the same for all four tiles in a cycle, so none of the
  properties above depends on it. It is kept, and only rotates the banks
  of a replica's rows.
- For a fixed replica, ``y[1:0]`` fixes the high index and ``z[1:0]`` then
  fixes the low one, so ``{r, y[3:2], z[3:2]}`` addresses the 16 rows of a
  replica in each bank without overlap. Every replica is spread over all 16
  banks, so the network is a full crossbar.

``model/mce_model.py`` enumerates the mapping for every replica, row and
cycle of a sweep at LANES 4 and 8 and checks both properties
(``python3 model/mce_model.py --check-mapping``).

Schedule
--------

The scheduler issues one command a cycle to all four tiles. A command names
``(color, z, y, slot, half)``. The order of update commands in a sweep is:

.. code-block:: text

   for color in 0, 1
     for z in 0 .. 15
       for y in 0 .. 15
         for slot in 0 .. 3
           for half in 0 .. HALVES-1      (HALVES = 8 / LANES)

Replicas are interleaved by row step, so a slot's halves run back to back
and the second half reuses the rows held in the tile input register. Only
the first half of a row step reads the banks.

A row holds eight sites of the running colour, ``x = 2j + p`` with
``p = (c + y + z) mod 2`` and ``j`` 0 to 7. Lane ``l`` of half ``h`` updates
site ``j = LANES*h + l``.

Each row step reads three rows on the three row ports:

======  ==================  ==========================
port    update step         priming step
======  ==================  ==========================
rd0     row ``(y+1, z)``    idle
rd1     row ``(y, z-1)``    row ``(0, 0)``
rd2     row ``(y, z+1)``    row ``(15, 0)``
======  ==================  ==========================

A tile keeps three rows for each slot: ``prev`` (row ``y-1``), ``cur`` (row
``y``) and ``next_plane`` (row ``(0, z+1)``). After the last half of step
``(y,z)``:

- ``y < 15``: ``prev`` takes ``cur`` and ``cur`` takes rd0.
- ``y = 0``: in addition, ``next_plane`` takes rd2 (row ``(0, z+1)``).
- ``y = 15``: ``prev`` takes rd2 (row ``(15, z+1)``) and ``cur`` takes
  ``next_plane``.

The kept rows are copies from before the current step's own writes. Only
their sites of the other colour are used as neighbours, except the own
sites of ``cur``, which are current because a row's own sites change only at
its own step. The copies therefore stay valid across planes, colour
switches and sweeps, and no extra reads are needed. At every run start the
scheduler issues one priming command per slot, which loads ``cur`` with row
``(0,0)`` and ``prev`` with row ``(15,0)``.

Hazard rule
~~~~~~~~~~~

A replica's first read of a colour waits until its last write of the other
colour has been written to the bank. A write lands at most 12 cycles after
the read edge of its row step (see below), so the scheduler leaves
``HAZARD_GAP = 8`` idle cycles between the last command of colour 0 and the
first of colour 1. At LANES 4, slot 0's last write lands 12 cycles after its
read, and its first read of the new colour follows 6 + 2 + 8 = 16 cycles
after that read. At LANES 8 the margin is 3 + 1 + 8 = 12 against 11.

The next sweep's first read waits for the exchange to
deliver the new betas to the tiles and for the sweep's observable record to
be accepted in full at ``m_axis``. The record is read from the exchange
state, which does not change until the next sweep starts, so no record is
ever buffered, dropped or overwritten. A host that holds ``m_axis_tready``
low stalls the engine between sweeps.

Read-to-write loop
------------------

``R`` is the edge at which a bank captures a read address.

======  ==========================================  =============
edge    register                                    place
======  ==========================================  =============
R-2     scheduler command ``u_sched.cmd_*_q``       spine
R-1     bank read address and enable                bank channel
R       SRAM port A read                            bank
R+1     bank read register ``rd_data_q``             bank channel
R+2     tile input register ``in_*_q``               tile edge
R+3     neighbour species and proposal              tile
R+4     energy change, carry-save                   tile
R+5     final add and saturation                    tile
R+6     beta product                                tile
R+7     accept and merge                            tile
R+8     tile output register ``out_*_q``             tile edge
R+9     network write register ``u_net.wr_*_q``      spine
R+10    bank write data, mask and address           bank channel
R+11    SRAM port B write (half 0; half 1 at R+12)  bank
======  ==========================================  =============

The SRAM's clock-to-output is 5.4 ns at the slow corner, so nothing but wire
lies between the macro and the bank read register. Its clock is gated by
``read_done_q``, the bank's read enable one edge later: it takes A_DOUT only
at the edge after a read. The macro holds A_DOUT between reads, so the
register holds what it would hold if it took A_DOUT at every edge, and
``mce_bank`` asserts so in simulation. The bank select and the
wire to the tile take the whole next cycle. The tile's latency from its
input register to its output register is exactly six cycles.

Read select
~~~~~~~~~~~

The read select lies in the spine and takes the cycle after R+1 with no
register of its own. Even high indices (banks 0 to 3 and 8 to 11) are the
north half of the bank block and odd ones the south half, and tiles 0 and 1
are the north tiles. For each port, the low index is common to every tile,
so the select first takes one bank of each high index. Tile ``k`` then reads
high index ``k + c`` modulo 4, with ``c`` the port's base (the array
command's high index plus 1, 0, or 3 on a priming step of port 2). The two
tiles of a half therefore read one row of their own half and one of the
other, and each half selects, for each port, the single row that the other
half's tiles need. Only those rows cross the middle of the spine, 96 bits
each way, in place of every row (384 bits in release 1.2.1). Each tile's
word is then a one-hot select among the two rows of its own half and the
row that crossed. The selects are registered at R+1 from the array stage's
command, one copy for every row of 32 multiplexers.

==========  =========================================  ====================
half        row sent across, port base ``c``           read by
==========  =========================================  ====================
south       the odd one of ``c`` and ``c+1``           tile 0 or tile 1
north       the even one of ``c+2`` and ``c+3``        tile 2 or tile 3
==========  =========================================  ====================

A read and a write of the same bank address are never issued in one cycle,
because the macro has no conflict handling. ``mce_bank`` asserts this in
simulation, and ``mce_engine`` asserts that every bank write lands 11 or 12
cycles after the read of its row step.

Arithmetic
----------

Random numbers
~~~~~~~~~~~~~~

Each lane has a 32-bit xorshift state ``x``. Before every update cycle of its
tile the lane advances its state once:

.. code-block:: text

   x ^= x << 13
   x ^= x >> 17
   x ^= x << 5          (all modulo 2^32)

and uses the new state ``q``:

- proposal ``s' = q[1:0]``
- uniform index ``u = q[31:25]``

Every lane of every tile advances in every update cycle, both halves, and
not in priming or idle cycles. Only accepted moves with ``s' != s`` are
counted as accepted. The exchange unit has its own xorshift, advanced once per
pair that it evaluates, with ``u = q[31:25]``. States are written by the
host (a value of 0 is refused) and reset to ``0x9E3779B9 + l`` for lane ``l``
of every tile and ``0x2545F491`` for the exchange.

Energy change
~~~~~~~~~~~~~

For a site with species ``s`` and proposal ``s'``, with neighbours ``n_1``
to ``n_6`` (``x-1``, ``x+1`` from ``cur``, then ``prev``, rd0, rd1, rd2 at
column ``x``):

.. math::

   \Delta E = \sum_{i=1}^{6} (J[s'][n_i] - J[s][n_i]) + h[s'] - h[s]

computed exactly (21 bits signed) and saturated to signed 16 bits.

Acceptance
~~~~~~~~~~

With the replica's beta ``b`` (unsigned 16-bit fraction),

.. math::

   p = \lfloor (b \cdot \Delta E) / 2^{16} \rfloor

as a signed 16-bit value (the product is a 33-bit signed number shifted
arithmetically; it always fits, from -32768 to 32766). The move is accepted when ``s' != s`` and
``p <= T[u]``. An accepted move writes ``s'``. A proposal equal to the
current species changes nothing and is not counted.

``T`` is the 128-entry, 12-bit table of ``-ln(u)``:

.. math::

   T[u] = \left\lfloor -512 \ln\frac{u + 0.5}{128} + 0.5 \right\rfloor,
   \quad u = 0 \ldots 127

so ``T[0] = 2839`` and ``T[127] = 2``. The scale is 512 table units per unit
of ``b \Delta E / 2^{16}``. ``rtl/mce_neglog_rom.sv`` is generated from this
formula by ``model/mce_model.py --write-rom``.

Energy totals
~~~~~~~~~~~~~

Each replica has a 32-bit total, written by the host after a load and
advanced by the saturated ``\Delta E`` of every accepted move. It wraps
modulo 2^32. The host computes the initial total with the model's energy
function. If the tables cause saturation the total drifts from the true
energy, and that is the specified behaviour.

Exchange
~~~~~~~~

Replica ``perm[t]`` holds temperature ``t``, with beta ``beta[t]``. After
sweep ``n`` (``SWEEP_COUNT`` before its increment) the exchange evaluates
the pairs ``(t, t+1)`` with ``t`` even when ``n`` is even (8 pairs) and ``t``
odd when ``n`` is odd (7 pairs), in increasing ``t``. For each pair:

.. code-block:: text

   D = sat16(E[perm[t]] - E[perm[t+1]])     difference modulo 2^32, read as signed, saturated
   B = beta[t+1] - beta[t]                  17-bit signed
   q = (B * D) >>> 16                       signed, fits 16 bits
   swap perm[t] and perm[t+1] when q <= T[u]

The pairs of a round are disjoint, so their order matters only for the
exchange xorshift, which advances once per pair in increasing ``t``. The
new betas ``beta[t]`` reach replica ``perm[t]`` before the next sweep's
first read.

Throughput
----------

At LANES 4 a sweep takes 16 x 4096 / (4 tiles x 4 lanes) = 4096 update
cycles, plus the colour-switch gap and the sweep boundary.

=========================================  ======
item                                       cycles
=========================================  ======
update commands                            4096
colour switch gap                          8
last read to last energy change at total   11
exchange, 8 pairs, pipelined               about 12
new betas at the tile input register       2
observable record, 17 beats                17
total (target at most 4200)                about 4146
=========================================  ======

The testbench measures it as ``FIGURE sweep_cycles``, the mean interval
between consecutive observable records with ``m_axis_tready`` high.

Sizing parameter
----------------

``LANES`` (``mce_pkg::LANES``, set by the define ``MCE_LANES``) is the
number of sites a tile updates per cycle. A row has eight sites of each
colour, so LANES is 2, 4 or 8. LANES 2 cannot meet the sweep target, so 4
and 8 were compared at trial synthesis. The choice and the counts are in
``runs/``.

Clock gating and test
---------------------

Clock gates are instantiated through ``mce_clock_gate`` (a wrapper of
``sg13g2_slgcp_1``), with ``scan_en`` as the test enable. They gate the tile
pipeline and row caches when idle, the bank read address and read data
registers and the bank write data and address registers when their bank is
idle, and the configuration registers. The
bank enable registers (MEN, REN, WEN) are never gated, because a gated
enable would repeat a write on the last address.

Full scan: every flop is replaced by ``sg13g2_sdfrbpq_1`` after the
floorplan and stitched by location after the first global placement.
``test_mode`` bypasses the reset synchronizers. The engine has nine chains,
8 on ``apb_clk`` and 0 to 7 on ``core_clk``, each of the latter through two
of one tile's four chains. No chain crosses a clock domain or ends on a
synchronizer's first stage.
