Integration notes
=================

The engine is handed to the chip top as a hard macro with its own power
grid. It sits east of the host interface block, which drives both streams,
``core_clk`` and ``core_rst_n`` from the west edge, and it takes the APB bus
on its north edge.

Views
-----

``make handoff`` writes the views of the signed-off engine into
``build/handoff`` and then runs their checks. It takes what the sign-off
command wrote for each level (``build/signoff/tile`` and
``build/signoff/engine``: the DEF and netlist of the layout and the SPEF of
each corner) and the GDS of the engine's flow, and builds nothing. A missing
file stops it with the file's name.

The inputs must come from one run. The netlist and SPEF of a level must not
be older than its DEF, the GDS must not be older than the flow's database,
and the flow's DEFs, the tile's views and the mode constraints must have the
hashes that the sign-off reports list. The flow may stream its GDS again
from the same database, which gives it new dates, so a GDS whose hash
differs from the report is noted and not refused. While the constraints are
being changed ahead of a new sign-off, ``VIEWS_CONSTRAINTS`` can name a
folder with the signed copies.

===============  ====================================================  =====================================
view             file                                                  source
===============  ====================================================  =====================================
layout           ``mce_engine.gds``                                    flow GDS, tiles and banks merged
abstract         ``mce_engine.lef``                                    sign-off DEF of the engine
netlist          ``mce_engine.v``                                      sign-off netlists, tile module first
timing           ``mce_engine_slow.lib``, ``mce_engine_fast.lib``      flat model, one corner a session
parasitics       ``mce_engine_slow.spef``, ``mce_engine_fast.spef``,   sign-off extraction as it is
                 ``mce_tile_slow.spef``, ``mce_tile_fast.spef``
constraints      ``engine_func_slow.sdc``, ``engine_func_fast.sdc``,   mode constraints, resolved per corner
                 ``engine_shift_slow.sdc``, ``engine_shift_fast.sdc``
clock insertion  ``clock_insertion.rpt``                               flat clock check, both corners
sources          ``sources.sha256``                                    hashes of every input
===============  ====================================================  =====================================

The netlist holds every cell of the layout that has a signal pin, antenna
diodes included. Only fill (``sg13g2_fill_*``) is left out. No decap is
placed, and the kit's cells carry their own taps. A tile instance takes
``mce_tile_*.spef`` under its own path (``read_spef -path u_tile0``). The
slow SPEF is the maximum-RC extraction and the fast one the minimum-RC one,
as sign-off timed them.

The abstract has the outline of the die, the signal pins on Metal2 to Metal5
at the die edge, blockages over the whole die on Metal1 to TopMetal1 and the
TopMetal1 straps as the supply pins ``VDD`` and ``VSS``. It has nothing on
TopMetal2.

Constraints
~~~~~~~~~~~

The mode constraints count the port budgets from the mean ``core_clk`` and
``apb_clk`` arrival at the registers, through the sign-off procedures in
``/opt/signoff/sdc.tcl``. The hand-off constraints need neither those
procedures nor Tcl. A session with the routed engine at one corner reads the
mode's constraints, and the port delays are written as numbers: the budget
plus the arrival at the reference register, late for ``-max`` and early for
``-min``, as OpenSTA counts a reference pin. The arrival depends on the
corner, so each mode has a file for each corner. Exceptions and case
analysis name their objects in full and keep the heading and reason that
stand above them in the source.

========  ========  =====================  =====================
clock     register  slow, late / early     fast, late / early
========  ========  =====================  =====================
core_clk  exchange  2.422 / 2.191 ns       1.045 / 0.945 ns
apb_clk   APB       0.803 / 0.727 ns       0.342 / 0.309 ns
========  ========  =====================  =====================

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner's libraries and
parasitics, because a session with several corners gives every view the
slow clock-to-output and hides hold at the chip top. The session links the
engine flat with its four tiles and reads the layout flow's constraints
(``engine_flow.sdc``, both modes in one) without their port drivers, since
``write_timing_model`` would count a driver into every arc. The setup and
hold arcs carry the constraints' derates. The clock-to-output arcs do not,
and take the chip's own derates. Exceptions with ``-through`` or ``-to`` do
not enter the model.

Checks
~~~~~~

Each check fails on a bad input, which its ``-bad`` target builds in
``build/h_views/bad`` (``make handoff-checks-bad`` runs them all).

=====================  ===========================================  ===============================
target                 holds                                        bad input
=====================  ===========================================  ===============================
handoff-check-netlist  instances of each master in the netlist      one antenna diode removed
                       against the DEF's components less fill, at
                       both levels
handoff-check-lef      a pin for every port on its side (streams    a pin removed, VDD on Metal5,
                       and ``core_clk`` west, APB north, scan and   an OBS on TopMetal2, a wrong
                       ``test_mode`` south), supplies on TopMetal1  size
                       only, OBS on Metal1 to TopMetal1, nothing
                       on TopMetal2, size of the die
handoff-check-sdc      each resolved file in a fresh session        the functional file of the
                       without the procedures: the same commands,   slow corner without the false
                       clocks and slack, and the worst slack at     path on the resets' hold
                       every port within 1 ps
handoff-check-top      a chip top on the LEF and Liberty alone      Liberty without the arcs of
                                                                    ``s_axis_tvalid``, LEF without
                                                                    ``m_axis_tuser``
handoff-check-models   the models' port arcs against flat timing    the slow setup arc of
                       of the same ports                            ``s_axis_tvalid`` 50 ps later
handoff-check-gds      every tile and bank placed, with its shapes
=====================  ===========================================  ===============================

The chip top places the engine in a die with 300 um to its west and 200 um
above it, ties every engine pin to a top port and reads the clocks, port
delays, drivers, loads and derates of the functional constraints of its
corner. A pin that is missing from the LEF or the Liberty model fails it, as
does a pin without a timing arc and a port outside its budget. Three pins
have no arc: ``test_mode``, which is held still and false in the layout's
constraints, and ``apb_paddr[1:0]``, which are not read. The resets and
``scan_en`` have arcs but no budget in either mode.

The model check times each port from or to its own clock edge, once flat
(both netlists and the sign-off SPEF) and once through the model in a top
of its own, with the same clocks, loads and derates. The tolerance is
10 ps. The model takes the worst path of each arc and interpolates its
tables, whose load points lie at 4 and 23 fF around the 20 fF load, and
10 ps covers that with twice the largest error we saw. The ports under
exceptions in the layout's constraints are left out: ``core_rst_n`` and
``apb_rst_n`` (bounded by ``set_max_delay``, hold false), ``scan_en``
(bounded, hold false) and ``test_mode`` (false).

Results
~~~~~~~

From ``make handoff`` on the signed-off layouts of both levels:

=================  ================================================
check              result
=================  ================================================
netlist, engine    31,340 of 179,985 components (148,645 fill), equal
netlist, tile      19,703 of 35,399 components (15,696 fill), equal
abstract           2838.24 x 2184.84 um, 240 signal pins for 240
                   ports, 239 supply shapes on TopMetal1
GDS                4 tiles and 16 banks placed, each with its shapes
=================  ================================================

Each constraint file came back with 2 clocks, 246 input delays, 222 output
delays, 3 ``set_max_delay``, 3 ``set_false_path`` and 2
``set_case_analysis``, and every port slack within 1 ps:

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   slow    +0.472      +0.152
func   fast    +3.050      +0.047
shift  slow    +4.581      +0.152
shift  fast    +6.517      +0.047
=====  ======  ==========  =========

Worst slack at the chip top against the budgets, in ns:

=========  ==========  =========  ==========  =========
ports      slow setup  slow hold  fast setup  fast hold
=========  ==========  =========  ==========  =========
streams    +1.005      +0.352     +3.050      +0.099
APB        +6.395      +0.289     +9.002      +0.079
scan       +1.623      +0.739     +3.228      +0.226
=========  ==========  =========  ==========  =========

The engine's own timing at the slow corner gives +1.002 ns of setup at
``s_axis_tvalid`` and +2.267 ns at ``m_axis_tdata[46]``, against +1.005 ns
and +2.260 ns at the chip top. The models differ from flat timing by at
most 4.7 ps at the slow corner (``scan_out[2]`` setup) and 1.4 ps at the
fast one, over 464 port checks a corner.

``make handoff-picture`` draws the routed engine from the sign-off DEF into
``doc/pictures/engine_routed.png``.

Clock and reset
---------------

- ``core_clk`` enters on the west edge. Its insertion delay to every
  register, bank and tile register is at most 5.1 ns and its skew at most
  0.7 ns, measured flat across the tiles. The host interface block balances
  its stream registers to the insertion given in the clock report.
- ``apb_clk`` enters on the north edge and clocks only the APB slave. It is
  asynchronous to ``core_clk``.
- Both resets must be held low for at least 8 ``apb_clk`` cycles (160 ns).
  A core reset leaves the banks undefined, so the host must load a complete
  lattice before the next START or DUMP (STATUS.LATTICE_VALID shows it).

Port budgets
------------

==================  ===========================  ==========================
ports               budget outside the engine    reference
==================  ===========================  ==========================
``s_axis_*``        3.0 ns in and out            mean core_clk arrival
``m_axis_*``        3.0 ns in and out            mean core_clk arrival
``apb_p*``          9.0 ns in and out            mean apb_clk arrival
==================  ===========================  ==========================

Drivers are taken as ``sg13g2_buf_2`` and loads as 20 fF.

Power
-----

The engine's supply pins are its TopMetal1 straps. TopMetal2 belongs to the
chip, which feeds those straps from above. The static IR-drop budget of 3%
per rail is split as 1.0% inside each tile and 2.0% in the engine's own
grid, measured from the TopMetal1 pins, so the chip's grid must deliver the
supply at those pins.

Test
----

``scan_en`` and ``test_mode`` are plain inputs on the south edge, with
``scan_in[8:0]`` and ``scan_out[8:0]``. Chain 8 is on ``apb_clk``; chains 0
to 7 are on ``core_clk``, and each passes through two of one tile's four
chains. In shift mode both clocks run at 25 MHz, and ``test_mode`` bypasses
the reset synchronizers so that the resets are controllable from the pins.
