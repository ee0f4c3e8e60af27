Integration notes
=================

The engine is handed to the chip top as a hard macro with its own power
grid. It sits east of the host interface block, which drives both streams,
``core_clk`` and ``core_rst_n`` from the west edge, and it takes the APB bus
on its north edge.

Views
-----

``make handoff`` collects the views of the routed engine into
``build/handoff``. It reads the results of the tile and engine flows and
builds neither, so a result that does not exist yet, or a GDS older than its
database, stops it with the file's name. It first runs the flat clock check,
and fails with it.

==================  ====================================================  ===========================
view                file                                                  note
==================  ====================================================  ===========================
layout              ``mce_engine.gds``                                    tiles and banks merged
abstract            ``mce_engine.lef``                                    pins, blockages, supplies
netlist             ``mce_engine.v``                                      engine and tile modules
timing, slow        ``mce_engine_slow.lib``                               1.08 V, 125 C
timing, fast        ``mce_engine_fast.lib``                               1.32 V, -40 C (banks -55 C)
parasitics          ``mce_engine_slow.spef``, ``mce_engine_fast.spef``    engine and tile,
                    ``mce_tile_slow.spef``, ``mce_tile_fast.spef``        per corner
constraints         ``engine_func.sdc``, ``engine_shift.sdc``             by mode
clock insertion     ``clock_insertion.rpt``                               flat, both corners
sources             ``sources.sha256``                                    results the views come from
==================  ====================================================  ===========================

The netlist holds the tile's own module ahead of the engine, which
instantiates it four times, so it can be read and linked on its own. A tile
instance takes ``mce_tile_*.spef`` under its own path (``read_spef -path
u_tile0``).

The kit's extraction rules are nominal, so both levels are extracted once by
their flows. The slow SPEF carries 1.12 times that capacitance and the fast
one 0.88 times, which is how sign-off times the two corners.

Each Liberty view is written in a session with only its own corner loaded,
because a session with several corners gives every view the slow
clock-to-output and hides hold at the chip top. The session links the engine
flat with its four tiles, reads both levels' parasitics and the layout flow's
constraints (``engine_flow.sdc``) without their port drivers, since
``write_timing_model`` would count a driver into every arc. Exceptions with
``-through`` or ``-to`` do not enter the model, so it can be tighter than the
engine's own timing.

The constraints source the sign-off procedures in ``/opt/signoff/sdc.tcl``,
which count the port budgets from the mean ``core_clk`` and ``apb_clk``
arrival at the registers. A chip top without them can take the mean
insertion from the clock report instead.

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
