#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: count, mix, area, share and reach.

Fails when the DEF holds no spare cells, when a cluster has lost cells, or
when the spares fall outside 1% to 3% of the synthesized logic cells.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

NOT_LOGIC = ("sg13g2_buf", "sg13g2_dly", "sg13g2_tie", "sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    units = 1000.0
    cells = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return cells


def synth_logic_cells(path):
    names = set()
    for line in open(path):
        match = re.match(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\($", line)
        if match and not match.group(1).startswith(NOT_LOGIC):
            names.add(match.group(2).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--full-reach", type=float, required=True)
    parser.add_argument("--small-reach", type=float, required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = def_components(args.def_path)
    if not cells:
        sys.exit(f"no placed components in {args.def_path}")

    def centre(cell):
        width, height = sizes.get(cell[1], (0.0, 0.0))
        return cell[2] + width / 2, cell[3] + height / 2

    # CLUSTERS
    clusters = defaultdict(list)
    for cell in cells:
        match = re.match(r"^spare_([fs]\d+)_", cell[0])
        if match:
            clusters[match.group(1)].append(cell)
    if not clusters:
        print("SPARES FAIL: no spare cells")
        return 1
    faults = []
    kinds = defaultdict(Counter)
    for name, members in clusters.items():
        kinds[name[0]][len(members)] += 1
    for tier, sizes_seen in kinds.items():
        if len(sizes_seen) > 1:
            faults.append(f"{'full' if tier == 'f' else 'small'} clusters differ in size: {dict(sizes_seen)}")

    spares = [cell for members in clusters.values() for cell in members]
    mix = Counter(cell[1] for cell in spares)
    area = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in spares)
    logic_names = synth_logic_cells(args.synth)
    logic_cells = len(logic_names)
    share = 100.0 * len(spares) / logic_cells
    if not 1.0 <= share <= 3.0:
        faults.append(f"spares are {share:.2f}% of the logic cells, outside 1% to 3%")

    # REACH
    # Distance from each logic cell of the synthesized netlist, where it is
    # placed now, to the centroid of the nearest cluster of each tier; a full
    # cluster serves the small tier too.
    sites = {}
    for name, members in clusters.items():
        points = [centre(cell) for cell in members]
        sites[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    full_sites = [site for name, site in sites.items() if name[0] == "f"]
    all_sites = list(sites.values())
    logic = [centre(cell) for cell in cells if cell[0] in logic_names]

    def reach(points, targets):
        distances = sorted(min(math.hypot(x - tx, y - ty) for tx, ty in targets) for x, y in points)
        return distances[-1], distances[int(0.99 * (len(distances) - 1))]

    full_max, full_99 = reach(logic, full_sites) if full_sites else (math.inf, math.inf)
    small_max, small_99 = reach(logic, all_sites)

    # REVISION CELLS
    revision = {}
    for cell in cells:
        match = re.match(r"^u_host\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$", cell[0])
        if match:
            revision.setdefault(int(match.group(1)), {})[match.group(2)] = centre(cell)

    print(f"spare cells: {len(spares)} in {len(full_sites)} full and {len(all_sites) - len(full_sites)} small clusters, "
          f"{area:.0f} um2, {share:.2f}% of {logic_cells} logic cells")
    for master, count in sorted(mix.items()):
        print(f"  {master:20s} {count}")
    print(f"reach of full clusters: max {full_max:.0f} um, 99% {full_99:.0f} um (aim {args.full_reach:.0f})")
    print(f"reach of any cluster: max {small_max:.0f} um, 99% {small_99:.0f} um (aim {args.small_reach:.0f})")
    print(f"over {len(logic)} placed logic cells")
    for bit, pair in sorted(revision.items()):
        if len(pair) == 2:
            print(f"revision bit {bit}: tie cells {math.dist(pair['high'], pair['low']):.1f} um apart")
        else:
            faults.append(f"revision bit {bit} lacks a tie cell")
    for fault in faults:
        print(f"FAULT {fault}")
    print("SPARES FAIL" if faults else "SPARES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
