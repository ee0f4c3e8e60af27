Release 1.0
===========

Release 1.0 hands the engine to the chip top as a hard macro. It is commit
5eacb17, and run R2 (``runs/release_1_0.rst``) built and signed it off from
a clean checkout of commit 39af6ab with the release bars at both levels. The
commits between the two change records, documents and pictures only.

Views
-----

``make handoff`` writes them into ``build/handoff`` from the sign-off
command's outputs of run R2:

========================================  =============================================
file                                      content
========================================  =============================================
``mce_engine.gds``                        layout, tiles and banks merged
``mce_engine.lef``                        outline, pins, blockages, supply pins on
                                          TopMetal1, TopMetal2 free
``mce_engine.v``                          netlist of the engine and the tile module,
                                          every device of the layout but fill
``mce_engine_slow.lib``,                  timing models, one corner a session
``mce_engine_fast.lib``
``mce_engine_slow.spef``,                 sign-off extraction of both levels at the slow
``mce_engine_fast.spef``,                 (maximum RC) and fast (minimum RC) corners
``mce_tile_slow.spef``,
``mce_tile_fast.spef``
``engine_func_slow.sdc``, ``..._fast``,   stand-alone constraints of each mode and
``engine_shift_slow.sdc``, ``..._fast``   corner, with reasons
``clock_insertion.rpt``                   core_clk and apb_clk insertion and skew by
                                          group at both corners
``sources.sha256``                        hashes of every input
========================================  =============================================

Figures
-------

=============================  ===================================
figure                         value
=============================  ===================================
clock                          core_clk 133 MHz (7.518 ns), apb_clk
                               50 MHz
setup, slow corner             tile +0.353 ns, engine +1.097 ns,
                               flat +0.352 ns
hold, fast corner              tile +0.086 ns, engine +0.076 ns,
                               flat +0.075 ns
core_clk insertion, skew       2.450 ns late, 0.440 ns (slow);
                               1.145 ns late, 0.270 ns (fast)
static IR drop                 tile 0.33%, engine 0.10% per rail
power at the workload          121.1 mW (about 101 mA a rail)
die                            2838.24 x 2184.84 um
sweep                          4,146 cycles
=============================  ===================================

Open items
----------

- Global route of the engine: 169 tracks on 163 gcell edges over the
  router's reduced capacity, none over the real capacity, with a clean
  detailed route. The spine and the tile channels share the die's only
  vertical routing, and the frozen outline leaves no room to widen them
  (``signoff/pending``).
- Two of the tile's surviving mutants rest on reasoning (94) or on a check
  of a transcription (1) rather than on a proof of the RTL.
- The tile's grid joins its Metal5 straps with Metal4 straps.
- Not run: metal density, a flat DRC and LVS of the merged GDS, a typical
  corner model.
