Engine flow against sign-off
============================

The signed-off engine of run E04 met timing only because its repair aimed
0.8 ns past zero on the global routes and kept every driver 15% under its
capacitance limit. We measured the difference path by path, found its
causes, and replaced the blanket margins with wire values that follow the
sign-off extraction and margins set from what remains.

Method
------

``scripts/correlate.tcl`` loads one corner's libraries and a routed
database, routes it globally as the flow does, and writes the slack of every
endpoint on the flow's estimate. It then reads the sign-off command's SPEF
of the same layout for that corner and writes the slack again.
``scripts/correlate.py`` groups the endpoints by what launches and captures
them (into the tiles, out of the tiles, inside the engine, ports) and
compares the worst 50 of each group, and the worst 50 hold endpoints. A
positive difference means that the flow saw more slack than sign-off. The
same session lists the worst transition at the loads of every net longer
than 1 mm.

Causes
------

- Sign-off extracts once with the kit's rules and reads the slow corner's
  wires at 1.12 times their capacitance and the fast corner's at 0.88. The
  flow used one set of layer values at both corners. On E04 the factor alone
  moved the worst 50 paths into the tiles by 0.48 ns on average (sign-off's
  nominal SPEF against its slow one, slow libraries).
- The platform's layer values do not match the kit's extraction. Fitted to
  sign-off's nominal SPEF of E04 over the 4,185 nets longer than 200 um
  (``scripts/rc_fit.py``), Metal2 to Metal5 have 0.45 to 0.51 ohm/um and
  0.12 to 0.20 fF/um, and each via 18.5 ohm. The platform gives 0.63 to
  2.54 ohm/um and 2 ohm a via.
- The runs from the spine to the tile inputs were driven by single-strength
  NAND gates with edges up to 2.2 ns. Any error in their load then grew
  into the delay. The worst of them (``u_tile2/rd2_data[13]``) carried
  0.158 pF on the estimate and 0.227 pF at sign-off, half of it coupling
  to its neighbours in the spine.
- Detailed routes change layers more often than global routes. One 3.9 mm
  net of the read address went through 177 vias, which added 3.5 kohm.

Fixes
-----

- ``flow/engine/rc.tcl`` sets the fitted values for each corner with
  sign-off's factor on the capacitance. The flow reads it in place of the
  platform's values.
- The constraints of both modes hold every transition to 1.5 ns, a fifth of
  the core_clk period.
- Slew, capacitance and setup are repaired on global routes in the clock
  tree step, and every tile input then gets a buffer of its own beside its
  pins (``flow/engine/cts.tcl``, ``tile_cells.tcl``).
- The margins follow from the residual (``doc/floorplan.rst``, Margins).

Correlation
-----------

Worst 50 endpoints of each group, estimate on global routes minus sign-off,
in ns, slow corner for setup and fast corner for hold.

==================  ======================  ======================  ======================  ======================
group               E04, platform values    E04, fitted values      C4, fitted values       C5, final
                    mean, least, most       mean, least, most       mean, least, most       mean, least, most
==================  ======================  ======================  ======================  ======================
into the tiles      +0.815, +0.331, +1.469  -0.162, -0.593, +0.675  -0.343, -0.990, +0.321  -0.363, -1.285, +0.051
out of the tiles    +0.330, +0.152, +0.591  +0.028, -0.227, +0.299  +0.040, -0.501, +0.332  -0.144, -0.492, +0.410
inside the engine   +0.134, -0.091, +0.478  -0.367, -0.779, +0.101  -0.171, -0.409, +0.214  -0.077, -0.387, +0.100
ports               +0.026, -0.078, +0.299  -0.199, -0.492, +0.013  -0.237, -0.613, -0.064  -0.316, -0.882, -0.152
hold, fast          +0.059, +0.016, +0.146  +0.032, -0.011, +0.083  +0.022, -0.011, +0.083  -0.004, -0.026, +0.080
==================  ======================  ======================  ======================  ======================

The fitted values take the mean error from +0.8 ns to below zero. What
remains on E04 (+0.675 ns at most) sits on the weakly driven runs, and the
transition limit of C4 halves it. The margins were set from C4. In C5 one
path out of a tile reads 0.410 ns better on the estimate than at sign-off,
beyond the 0.35 ns margin, but the worst 50 of that group keep +1.50 ns at
sign-off, so the margin does not bind there.

Transitions of the nets longer than 1 mm at sign-off's slow corner:

==========================  ======  ======  ======
figure                      E04     C4      C5
==========================  ======  ======  ======
nets longer than 1 mm       985     876     944
worst transition (ns)       2.216   1.323   1.295
over 1.5 ns                 30      0       0
over 1.2 ns                 143     9       6
median (ns)                 0.828   0.706   0.706
sign-off over estimate,     1.639   1.305   1.333
95th percentile (a)
==========================  ======  ======  ======

(a) For E04 on the platform's values; with the fitted values it is 1.233.

Results
-------

=====================================  ================  ================
figure                                 E04               C5
=====================================  ================  ================
setup margin on global routes          0.8 ns            0.35 ns
hold margin                            0.1 ns            0.15 ns
slew and load margins                  0, 15%            25%, 25%
transition limit                       none              1.5 ns
buffers of repair on global routes     1,395             1,199
hold buffers                           2,964             3,047
buffers beside tile pins (added)       0                 869
overflow, edges and tracks             154, 155          163, 169
router markers                         0                 0
flow setup, slow, global routes        +0.779 ns         +0.497 ns
flow hold, fast, global routes         +0.100 ns         +0.094 ns
flow setup, slow, final extraction     +1.07 ns          +1.09 ns
sign-off setup, slow, func / shift     +0.472 / +4.581   +1.097 / +6.443
sign-off hold, fast, func / shift      +0.047 / +0.047   +0.076 / +0.076
=====================================  ================  ================

The flow's figures on global routes come from ``scripts/correlate.tcl`` on
the routed layout, with the platform's layer values for E04 and the fitted
ones for C5. The flow times both modes in one session (its constraints
leave ``scan_en`` free), so it has one figure where sign-off has two.
Buffers of repair on global routes count the slew, load and setup repairs
(after the tree in C5, after the route step's first pass in E04). The worst
setup path of C5 is now a bank's read data into its channel register
(``A_DOUT[17]`` of bank 2), not a run into a tile.

Runs
----

C1 to C5 are global routes and layouts of the engine on the fitted values.
Overflow counts edges over the router's reduced capacity after its repairs.

====  ==================================  ========  =========  ========  ========
run   change                              overflow  tracks     setup     hold
                                          edges     over       sign-off  sign-off
====  ==================================  ========  =========  ========  ========
E04   margins 0.8 ns and 15%              154       155        +0.472    +0.047
C1    fitted values, 1.5 ns transitions,  335       440        -         -
      margins 0.3 ns and 20%
C2    repair on global routes in the      345       346        +0.983    +0.105
      tree step, a buffer per tile on
      shared nets
C3    exchange unit and APB slave held    -         29,381     -         -
      in the north band, host in its
      strip
C4    spine 374 um, bank side halo 4 um   154       159        +0.986    +0.098
C5    C4 with the derived margins         163       169        +1.097    +0.076
      (0.35 ns, 25%)
C6    C5 with tile2 and tile3 mirrored    170       177        -         -
      top to bottom
C7    C5 with a 392 um spine, 2 um side   364       456        -         -
      halos and 5.28 um core margins
====  ==================================  ========  =========  ========  ========

- C1 moved the overflow from the spine into the tile channels: repair on
  global routes buffered the nets that reach several tiles (the exchange
  unit's beta words) wherever the legalizer found room, and their wires
  climbed the channels.
- C2 did that repair before the route step and set one buffer per tile
  beside its pins. The channels cleared (21 tracks) and the spine took 281.
- C3 failed at once. The exchange unit and the host talk to the network
  in the spine on every cycle of a sweep, so holding them away from it
  doubled the wire.
- C4 widened the spine by 24 um, taken from the banks' keep-out on their
  short sides, which have no pins. The die is unchanged. The spine's
  overflow fell to 76 tracks and the tile channels' to 71.
- C2 failed sign-off's slew check on two pins (2.1 ns), the 177-via net
  above. C4 and C5 passed slack and the electrical checks.
- C6 turned the south tiles so that every tile's beta pins face a band.
  The exchange unit's words then left the tile channels, but the spine took
  their place (122 tracks between heights 1,200 and 1,500 um).
- C7 gave the spine 17 um more from the banks' short sides and the core
  margins. The tile channels lost the routing of the halos beside them and
  overflowed by 307 tracks.

Vertical wires can run only in the spine and the two tile channels, which
share about 490 um of the die's width with the halos beside the banks. C4
to C7 moved that width between them, and the overflow moved with it. The
spine carries about 1,000 wires across its middle, where any-bank-to-any-tile
reading needs at least the 512 bits of the banks that face the other half,
against about 1,200 tracks that the router keeps open. We keep C5, the
derived margins on the C4 floorplan. Its global route ends with 169 tracks
over the reduced capacity and none over the real one, and detailed routing
ends clean. A die about 5% wider, or a read network that selects within each
half before crossing the middle, would clear it; the outline and the RTL
are frozen.
