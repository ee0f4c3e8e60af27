Tile grid on Metal5 alone
=========================

Release 1.3's tile (T05) joined its horizontal Metal5 straps with ten upright
Metal4 straps, 1.0 um wide, five of each net 90 um apart. The rails reached
the Metal5 straps only through those Metal4 straps: 1,225 stacks of two cuts
from Metal1 to Metal4 and 1,225 Via4 arrays of four cuts. Run T06 draws the
grid on the Metal1 rails and Metal5 alone (``doc/floorplan.rst``, Tile grid),
with single-cut stacks from every rail to its strap every 20 um (5,635
stacks) and a Metal5 spine for each net. The synthesized netlist is T05's.

Prediction
----------

Written before T06 was run.

- Metal4 gains the ten straps' columns. With their spacing each strap took
  about three of the 964 Metal4 tracks, so about 3% of Metal4 is freed.
- Metal2 to Metal4 each gain 5,635 small via pads on the rails, against
  1,225 on Metal2 and Metal3 before. They sit on the row boundaries, where the
  cells' pins rarely are, and release 1.0's first trial routed clean with the
  same stacks.
- Global routing stays without overflow and detailed routing ends with no
  marker. Global placement reads the router's congestion, so the placement
  moves a little. Wire length stays within 1% of T05's 744,333 um, and the
  Metal4 share of it (31.6%) rises by at most two points.
- Timing follows the placement's noise: setup at the slow corner within
  0.1 ns of T05's +0.560 ns, and hold at the fast corner positive with the
  flow's 0.1 ns margin (T05 +0.088 ns).
- Power, placed cells and cell area within 1% of T05's 20.0 mW, 20,101 cells
  and 310,555 um2.
- Static drop of the tile alone falls from 2.11 mV (0.176%) to about 1.0 to
  1.2 mV, because each rail now meets its net every 20 um through 80 ohm
  where it met it every 90 um through 35 ohm.
- The DEF's hash changes (T05 ``6f44ec43e768``).
