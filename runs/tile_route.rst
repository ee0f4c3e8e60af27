Tile routing, GDS and views
===========================

Signals of the tile are routed on Metal2 to Metal4, with Metal1 for pin
access, and the supplies on Metal1 rails and Metal5 straps, which are the
tile's supply pins. The routing tracks of Metal1 to Metal5 follow the
cells' grid (0.48 um across, 0.42 um up), and the global router holds back
30% of each signal layer for the detailed router. Both are set with the
floorplan, so the tile was placed again with them. The rows get plain fill
cells after routing, since decap cells break the kit's rule M1.b.

Global routing ends its first pass with no overflow. The incremental
routes after timing repair leave one gcell edge of Metal3, near (184, 112)
um, one track over the reduced capacity, which still has free tracks, so no
edge is over its real capacity::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2           81672         23402           28.65%             0 /  0 /  0
  Metal3           92290         42415           45.96%             0 /  0 /  0
  Metal4           80384         36270           45.12%             0 /  0 /  0
  Total           254346        102087           40.14%             0 /  0 /  0
  comment: capacity:11 usage:12 congestion:1
  bbox = (180.0000, 108.0000) - (187.2000, 115.2000) on Layer -

The detailed router reaches zero markers in its fifth pass. Antenna repair
then adds 14 jumpers and 3 diodes on 11 nets, and the router ends again at
zero::

  [INFO DRT-0199]   Number of violations = 178.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 11 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 744365 um.
  Total number of vias = 140680.

Faults of the first routed trial
--------------------------------

The first trial routed clean, but the router's pass after antenna repair,
the flow's final report and a first sign-off run found three faults of the
placed design.

- Via4 minimum cut. The Metal5 straps were 1.6 um wide, and the kit asks
  for two cuts in a via to Metal5 from 1.4 um on. The split via stacks from
  the rails have one, which gave 5,635 markers on Via4. The straps are now
  1.2 um wide.
- Grid in pieces. Each strap with the rails under it was a piece of its
  own, joined only by the engine above (121 pieces of VDD). Upright Metal4
  straps, 1.0 um wide every 90 um, now join the Metal5 straps of each net,
  so each supply is one piece inside the tile. The flow's final report
  leaves the drop to sign-off, which feeds every pin.
- Unbuffered scan ports. The chains are stitched after the ports are
  buffered, so ``scan_in`` and ``scan_out`` met logic directly. The stitch
  step now puts a buffer beside each scan pin.

=====================================  =====================  ============
figure                                 first trial            final
=====================================  =====================  ============
router markers after antenna repair    5,635 (Via4 cut)       0
VDD pieces (check_power_grid)          121                    1
scan ports without a buffer            5                      0
gcell edges over reduced capacity      3                      1
routed wire length                     749,577 um             744,365 um
=====================================  =====================  ============

The RTL of the clock gates changed between the two runs (the gates now open
during reset), so the final run was synthesized again, with 16,836 cells
against 16,840.

GDS and views
-------------

The flow's final step writes the database, the DEF, the netlist and the
parasitics, and KLayout merges the cells into the GDS. Each port has its
Metal3 shape on the pin datatype with a label (294 signal pins), and the
straps carry the VDD and VSS pins on Metal5. ``make -f tools/tile.mk
tile-views`` writes ``build/tile/views``: the abstract LEF with every pin on
the east edge and the supplies on Metal5, the GDS, and a Liberty view for
each of the slow, typical and fast corners. Each view is written in a
session with only its own corner loaded and without the port drivers of
the constraints, on the flow's extracted parasitics.

Scan shift
----------

``make -f tools/tile.mk tile-scan-sim`` shifts a random pattern through the
four chains of the final netlist with ``scan_en`` and ``test_mode`` at 1,
and finds each pattern at ``scan_out`` after exactly the chain's length.
The netlist runs on cell models written from the typical Liberty, whose
flops take their data at the clock edge however deep they sit in the tree,
and the clock gate has a model of its own::

  SCAN chain 0: 65 bits out after 531 cycles, as its length
  SCAN chain 1: 64 bits out after 532 cycles, as its length
  SCAN chain 2: 65 bits out after 531 cycles, as its length
  SCAN chain 3: 65 bits out after 531 cycles, as its length
  SCAN PASS 4 chains

``tile-scan-sim-bad`` runs the same test on a copy of the netlist whose
chain 0 has the scan inputs of its first and last flops swapped, and fails
as it should::

  SCAN chain 0: the output follows the input after 1 cycles, length 531
  SCAN FAIL 1 of 4 chains
