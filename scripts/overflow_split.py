#!/usr/bin/env python3
import collections
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

ADJUSTMENT = {"Metal2": 0.3, "Metal4": 0.15}  # as the global route hook sets them
PITCH = 0.48
CLEARANCE = 0.31  # half a wire and one spacing, Metal2 and Metal4
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
MIDDLE_BITS = 192
GLOBAL = {"core_clk", "core_rst_n", "scan_en", "test_mode"}

EXPORT = r"""
read_db $::env(SPLIT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(SPLIT_DIR)/die.tsv w]
puts $out [join [list [$die xMax] [$die yMax] [lindex [[$block getGCellGrid] getGridX] 1]] "\t"]
close $out

set out [open $::env(SPLIT_DIR)/insts.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [$master getName] [$master isBlock] [$master isSequential] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
close $out

set out [open $::env(SPLIT_DIR)/nets.tsv w]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] { lappend pins "PORT/[$bterm getName]:[$bterm getIoType]" }
  puts $out [join [concat [list [$net getName] [$net getSigType]] $pins] "\t"]
}
close $out

# KEEP-OUTS AND SUPPLY SHAPES
set out [open $::env(SPLIT_DIR)/keepouts.tsv w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set owner [expr {[$blockage getInstance] eq "NULL" ? "-" : [[$blockage getInstance] getName]}]
  puts $out [join [list $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
close $out
set out [open $::env(SPLIT_DIR)/supply.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $boxes {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {Metal2 Metal4}} continue
        puts $out [join [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "\t"]
      }
    }
  }
}
close $out
"""


def table(path):
    return [line.rstrip("\n").split("\t") for line in open(path)]


def microns(values):
    return [int(value) / 1000 for value in values]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def markers(path):
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) "
                         r"usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    return [{"direction": found[1], "nets": [source[4:].replace("\\", "") for source in found[2].split()],
             "capacity": int(found[3]), "over": int(found[5]), "box": [float(found[k]) for k in range(6, 10)]}
            for found in pattern.finditer(Path(path).read_text())]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    build, out = Path(sys.argv[1]), Path(sys.argv[2])
    results = build / "results/ihp-sg13g2/engine/base"
    reports = build / "reports/ihp-sg13g2/engine/base"
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # DATABASE EXPORT
    database = out / "database"
    database.mkdir(exist_ok=True)
    script = database / "export.tcl"
    script.write_text(EXPORT)
    environment = dict(os.environ, SPLIT_ODB=str(results / "5_1_grt.odb"), SPLIT_DIR=str(database))
    subprocess.run([os.environ.get("ROUTER", "openroad"), "-exit", "-no_init", str(script)],
                   env=environment, check=True, stdout=subprocess.DEVNULL)

    insts = {}
    for name, master, block, sequential, *box in table(database / "insts.tsv"):
        insts[name.replace("\\", "")] = (master, block == "1", sequential == "1", microns(box))
    banks = {name: value[3] for name, value in insts.items() if value[0].startswith("RM_IHPSG13_2P")}
    tiles = {name: value[3] for name, value in insts.items() if value[0] == "mce_tile"}
    keepouts = [microns(box) for owner, *box in table(database / "keepouts.tsv") if owner.replace("\\", "") in banks]
    supply = collections.defaultdict(list)
    for layer, *box in table(database / "supply.tsv"):
        supply[layer].append(microns(box))
    supply = {layer: np.array(boxes) for layer, boxes in supply.items()}
    die_width, die_height, gcell = microns(table(database / "die.tsv")[0])

    drivers, sinks = collections.defaultdict(list), collections.defaultdict(list)
    inputs, outputs = collections.defaultdict(list), collections.defaultdict(list)
    clock_nets = set()
    for net, kind, *pins in table(database / "nets.tsv"):
        net = net.replace("\\", "")
        if kind in ("POWER", "GROUND"):
            continue
        if kind == "CLOCK" or net.startswith("clknet"):
            clock_nets.add(net)
        for pin in pins:
            place, io = pin.replace("\\", "").rsplit(":", 1)
            inst, term = place.rsplit("/", 1)
            if inst == "PORT":
                (drivers if io == "INPUT" else sinks)[net].append((inst, term))
            elif term in ("SCD", "SCE"):
                continue  # the scan chain joins every register, so it hides the function
            elif io == "OUTPUT":
                drivers[net].append((inst, term))
                outputs[inst].append(net)
            else:
                sinks[net].append((inst, term))
                inputs[inst].append(net)

    # REGIONS
    centre_x = (min(box[0] for box in banks.values()) + max(box[2] for box in banks.values())) / 2
    west_banks = [box for box in banks.values() if box[2] < centre_x]
    east_banks = [box for box in banks.values() if box[0] > centre_x]
    west_tiles = [box for box in tiles.values() if box[2] < centre_x]
    east_tiles = [box for box in tiles.values() if box[0] > centre_x]
    block_bottom, block_top = min(box[1] for box in keepouts), max(box[3] for box in keepouts)
    channels = {"tile channel west": (max(box[2] for box in west_tiles), min(box[0] for box in west_banks)),
                "tile channel east": (max(box[2] for box in east_banks), min(box[0] for box in east_tiles))}
    spine = (max(box[2] for box in west_banks), min(box[0] for box in east_banks))
    columns_x = [(channels["tile channel west"][1], spine[0]), (spine[1], channels["tile channel east"][0])]

    # A pair is two keep-outs of a column, and its channel lies between their pin edges.
    west_keepouts = sorted((box for box in keepouts if box[2] < centre_x), key=lambda box: -box[3])
    pair_rows, pair_channels = [], []
    for upper, lower in zip(west_keepouts[0::2], west_keepouts[1::2]):
        pair_rows.append((lower[1], upper[3]))
        pair_channels += [(left, lower[3], right, upper[1]) for left, right in columns_x]
    middle = (pair_rows[1][0] + pair_rows[2][1]) / 2
    host_strip = (min(box[3] for box in west_tiles), max(box[1] for box in west_tiles))
    say(f"spine x {spine[0]:.2f}-{spine[1]:.2f}, block y {block_bottom:.2f}-{block_top:.2f}, middle y {middle:.2f}")
    for name, span in channels.items():
        say(f"{name} x {span[0]:.2f}-{span[1]:.2f}")
    say("spine bands by pair row: " + ", ".join(f"{low:.1f}-{high:.1f}" for low, high in pair_rows))

    def region(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for name, (left, right) in channels.items():
            if box[0] < right and left < box[2]:
                return name
        if box[0] < spine[1] and spine[0] < box[2] and block_bottom <= y <= block_top:
            band = next(k for k, (low, high) in enumerate(pair_rows) if low <= y <= high)
            return "spine " + ("north outer", "north inner", "south inner", "south outer")[band]
        if any(overlaps(box, keepout) for keepout in keepouts):
            return "bank edges"
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in pair_channels):
            return "pair channels"
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in tiles.values()):
            return "over tiles"
        if x < channels["tile channel west"][0] and host_strip[0] <= y <= host_strip[1]:
            return "host strip"
        if y > block_top or y < block_bottom:
            return "bands"
        return "other"

    def touches_bank(box):
        return any(overlaps(box, keepout) for keepout in keepouts)

    # NET FUNCTION
    def combinational(inst):
        return inst != "PORT" and not insts[inst][1] and not insts[inst][2]

    def cone(start, forward, through=combinational):
        seen, todo = set(start), list(start)
        while todo:
            net = todo.pop()
            for inst, _ in (sinks if forward else drivers)[net]:
                if through(inst):
                    for other in (outputs if forward else inputs)[inst]:
                        if other not in seen:
                            seen.add(other)
                            todo.append(other)
        return seen

    def register_outputs(pattern):
        return {net for inst, nets in outputs.items() if insts[inst][2] and re.match(pattern, inst) for net in nets}

    def tile_pins(pattern, into):
        return {net for net in (sinks if into else drivers) for inst, term in (sinks if into else drivers)[net]
                if inst in tiles and re.match(pattern, term)}

    def buffer(inst):
        return inst != "PORT" and BUFFERS.match(insts[inst][0]) is not None

    read_fanin = cone(tile_pins(r"rd\d_data", True) | {net for net, pins in sinks.items() for inst, term in pins
                                                        if inst.startswith("u_net.dump_data_q") and term == "D"}, False)
    read_data = cone(register_outputs(r"g_bank\[\d+\]\.u_bank\.rd_data_q"), True) & read_fanin
    read_select = cone(register_outputs(r"u_net\.select_"), True) & read_fanin - read_data
    write_data = cone(register_outputs(r"u_net\.wr_"), True) - read_fanin
    bank_half, tile_half = collections.defaultdict(set), collections.defaultdict(set)
    for bank in range(16):
        for net in cone(register_outputs(rf"g_bank\[{bank}\]\.u_bank\.rd_data_q"), True):
            bank_half[net].add("north" if (bank // 4) % 2 == 0 else "south")
    north_tiles = {name for name, box in tiles.items() if box[1] > middle}
    for name in tiles:
        start = {net for net in tile_pins(r"rd\d_data", True) if any(inst == name for inst, _ in sinks[net])}
        for net in cone(start, False):
            tile_half[net].add("north" if name in north_tiles else "south")
    tile_pin_of = {}
    for name in tiles:
        for pins, forward in ((sinks, False), (drivers, True)):
            for net in pins:
                for inst, term in pins[net]:
                    if inst == name:
                        for other in cone({net}, forward, buffer):
                            tile_pin_of.setdefault(other, re.sub(r"\[\d+\]", "", term))
    bank_nets = {net for net, pins in list(sinks.items()) + list(drivers.items())
                 if any(inst.startswith("g_bank[") for inst, _ in pins)}
    bank_nets = cone(cone(bank_nets, True, buffer), False, buffer)

    def root(net):
        while drivers[net] and buffer(drivers[net][0][0]) and inputs[drivers[net][0][0]]:
            net = inputs[drivers[net][0][0]][0]
        return net

    def function(net):
        if net in clock_nets:
            return "clock"
        if net in read_data:
            banks_half, tiles_half = bank_half[net], tile_half[net]
            if len(banks_half) == 1 and len(tiles_half) == 2:
                return f"read row {next(iter(banks_half))}"
            if len(tiles_half) == 1:
                return f"read port {next(iter(tiles_half))}"
            return "read data"
        if net in read_select:
            return "read select"
        if net in tile_pin_of:
            pin = tile_pin_of[net]
            return "write data from tile" if pin.startswith("wr_") else f"tile pin {pin}"
        if net in write_data:
            return "write data to banks"
        if net in bank_nets:
            return "bank registers"
        ends = collections.Counter()
        todo, seen = [net], {net}
        while todo and len(seen) < 2000:
            for inst, _ in sinks[todo.pop()]:
                if combinational(inst):
                    todo += [other for other in outputs[inst] if other not in seen]
                    seen.update(outputs[inst])
                elif inst != "PORT":
                    ends[inst.split(".")[0]] += 1
        if not ends:
            return "other logic"
        hierarchy = ends.most_common(1)[0][0]
        return "logic to bank registers" if hierarchy.startswith("g_bank[") else \
            f"logic to {hierarchy}" if hierarchy.startswith("u_") else "other logic"

    def name_class(net):
        for pattern, label in ((r"u_net\.", "u_net.*"), (r"u_exchange\.", "u_exchange.*"), (r"clknet", "clknet_*"),
                               (r"g_bank\[", "g_bank[*]"), (r"tile_pin_net", "tile_pin_net*"), (r"net\d+$", "net*"),
                               (r"_\d+_$", "_N_")):
            if re.match(pattern, net):
                return label
        return "other"

    def cell_class(inst):
        for prefix, label in (("tile_pin_buffer", "tile pin buffers"), ("tile_antenna", "tile pin diodes"),
                              ("clkbuf", "clock buffers"), ("bank_hold", "bank hold cells"), ("hold", "hold buffers"),
                              ("spare_", "spare cells"), ("rebuffer", "repair buffers"), ("load_slew", "repair buffers"),
                              ("fanout", "repair buffers"), ("remap", "repair buffers"), ("input", "port buffers"),
                              ("output", "port buffers")):
            if inst.startswith(prefix):
                return label
        if insts[inst][2]:
            return "registers " + re.sub(r"\[\d+\]", "[*]", inst.split(".")[0])
        if "tie" in insts[inst][0]:
            return "tie cells"
        label = function(outputs[inst][0]) if outputs[inst] else "other logic"
        return label if "logic" in label else f"logic of {label}"

    # OVERFLOW BY REGION
    reports_by_step = {"first": reports / "congestion.rpt", "end": reports / "congestion_post_recover_power.rpt"}
    split = {}
    for step, path in reports_by_step.items():
        split[step] = collections.defaultdict(list)
        for marker in markers(path):
            split[step][region(marker["box"])].append(marker)
    names = ["spine north outer", "spine north inner", "spine south inner", "spine south outer",
             "tile channel west", "tile channel east", "bank edges", "pair channels", "bands", "host strip",
             "over tiles", "other"]
    say("\nA marker is one gcell and direction with its layers summed, so markers are fewer than edges.")
    say("\nregion\tfirst markers\tfirst tracks\tend markers\tend tracks\tend markers at a bank outline or halo")
    for name in names + ["total"]:
        cells = []
        for step in split:
            found = [marker for place, group in split[step].items() if name in (place, "total") for marker in group]
            cells += [len(found), sum(marker["over"] for marker in found)]
        cells.append(sum(touches_bank(marker["box"]) for place, group in split["end"].items()
                         if name in (place, "total") for marker in group))
        say(f"{name}\t" + "\t".join(str(value) for value in cells))

    # CAUSES
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (_, block, _, box) in insts.items()
               if not block}
    for step in split:
        say(f"\nCAUSES, {step} global route")
        for name in names:
            found = split[step].get(name, [])
            if not found:
                continue
            weights = collections.Counter(net for marker in found for net in marker["nets"])
            functions = collections.Counter()
            classes = collections.Counter()
            examples = collections.defaultdict(list)
            for net, count in weights.most_common():
                label = function(net) if net in drivers or net in sinks else "not in the database"
                functions[label] += count
                classes[name_class(net)] += count
                if len(examples[label]) < 2:
                    examples[label].append(net)
            total = sum(weights.values())
            say(f"{name}: {len(found)} markers, {sum(marker['over'] for marker in found)} tracks, {len(weights)} nets")
            say("  nets by function: " + ", ".join(f"{label} {100 * count / total:.0f}% ({' '.join(examples[label])})"
                                                   for label, count in functions.most_common(6)))
            say("  nets by name: " + ", ".join(f"{label} {100 * count / total:.0f}%" for label, count in classes.most_common(5)))
            boxes = [marker["box"] for marker in found]
            here = [inst for inst, (x, y) in centres.items()
                    if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)]
            say("  cells in these gcells: " + ", ".join(f"{label} {count}" for label, count in
                                                          collections.Counter(map(cell_class, here)).most_common(6)))

            # Words that reach several tiles, and nets that climb the region's columns.
            rows = collections.Counter()
            for marker in found:
                rows[marker["box"][1]] += marker["over"]
            say("  busiest rows (y um, tracks): " + ", ".join(f"{y:.1f} {count}" for y, count in rows.most_common(5)))
            roots = collections.defaultdict(set)
            for net in weights:
                if net in drivers and net not in clock_nets:
                    roots[root(net)].add(net)
            shared = collections.Counter()
            for source in roots:
                reached = {inst for net in cone({source}, True, buffer) for inst, _ in sinks[net] if inst in tiles}
                if len(reached) > 1 and source not in GLOBAL:
                    shared[re.sub(r"\[\d+\]", "[*]", source)] += 1
            say(f"  words reaching two or more tiles: {sum(shared.values())} nets (" +
                ", ".join(f"{name} {count}" for name, count in shared.most_common(4)) + ")")
            left, right = min(box[0] for box in boxes), max(box[2] for box in boxes)
            climbs = []
            for net in weights:
                pins = [(centres[inst][1], inst) for inst, _ in drivers[net] + sinks[net]
                        if inst in centres and left <= centres[inst][0] <= right]
                if net not in clock_nets and len(pins) > 1 and max(pins)[0] - min(pins)[0] > 200:
                    low, high = min(pins), max(pins)
                    climbs.append((high[0] - low[0], net, f"{cell_class(low[1])} at {low[0]:.0f}",
                                   f"{cell_class(high[1])} at {high[0]:.0f}"))
            climbs.sort(reverse=True)
            kinds = collections.Counter(" to ".join(sorted(end.rsplit(" at", 1)[0] for end in ends))
                                        for _, _, *ends in climbs)
            say(f"  nets with pins in these columns over 200 um apart: {len(climbs)} (" +
                ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(3)) + ")" +
                "".join(f"; {net} {low} to {high} um" for _, net, low, high in climbs[:2]))

    # SPINE CUTS
    columns = np.arange(np.floor(spine[0] / gcell) * gcell, spine[1], gcell)
    segments = set()
    net = None
    for line in open(results / "route.guide"):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0].replace("\\", "")
        elif len(words) == 5 and words[4] in ADJUSTMENT:
            x1, y1, x2, y2 = microns(words[:4])
            if x1 >= columns[0] - 0.01 and x2 <= columns[-1] + gcell + 0.01 and y2 - y1 > gcell + 0.01:
                segments.add((net, words[4], x1, y1, x2, y2))

    def tracks(layer, x, y):
        """Tracks of a gcell that no bank or supply via covers, and what the reduction leaves of them."""
        positions = np.arange(np.ceil(x / PITCH), np.floor((x + gcell - 1e-6) / PITCH) + 1) * PITCH
        free = np.ones(len(positions), bool)
        shapes = supply[layer]
        shapes = shapes[(shapes[:, 1] < y + gcell) & (shapes[:, 3] > y) & (shapes[:, 0] < x + gcell) & (shapes[:, 2] > x)]
        for box in list(shapes) + [box for box in banks.values() if box[1] < y + gcell and box[3] > y]:
            free &= ~((positions > box[0] - CLEARANCE) & (positions < box[2] + CLEARANCE))
        count = int(free.sum())
        return count, count - int(count * ADJUSTMENT[layer])

    # The rebuilt capacity is checked against the report's own on every vertical marker clear of the tiles.
    agree = [abs(marker["capacity"] - sum(tracks(layer, *marker["box"][:2])[1] for layer in ADJUSTMENT)) <= 1
             for step in split.values() for group in step.values() for marker in group
             if marker["direction"] == "Vertical" and not any(overlaps(marker["box"], tile) for tile in tiles.values())]
    say(f"\nrebuilt vertical capacity within one track of the report on {sum(agree)} of {len(agree)} markers")

    cuts = []
    # A vertical edge belongs to the gcell below it, as in the report.
    for row in range(int(np.ceil(block_bottom / gcell)), int(block_top / gcell) + 1):
        y = round(row * gcell, 3)
        crossing = [segment for segment in segments if segment[3] < y < segment[5]]
        free = reduced = 0
        for x in columns:
            for layer in ADJUSTMENT:
                count, left = tracks(layer, x, y - gcell)
                free, reduced = free + count, reduced + left
        cuts.append((y, crossing, free, reduced))
    with open(out / "spine_cuts.tsv", "w") as sheet:
        sheet.write("y_um\twires\tnets\tread_nets\ttracks\treduced_tracks\tused_pct\n")
        for y, crossing, free, reduced in cuts:
            nets = {segment[0] for segment in crossing}
            sheet.write(f"{y:.1f}\t{len(crossing)}\t{len(nets)}\t{len(nets & read_data)}\t{free}\t{reduced}"
                        f"\t{100 * len(crossing) / reduced:.1f}\n")
    busiest = max(cuts, key=lambda cut: len(cut[1]) / cut[3])
    centre = min(cuts, key=lambda cut: abs(cut[0] - middle))
    raw = 2 * int((spine[1] - spine[0]) / PITCH)
    say(f"spine tracks between the bank outlines, Metal2 and Metal4: {raw}")
    for label, (y, crossing, free, reduced) in (("busiest cut", busiest), ("middle cut", centre)):
        nets = {segment[0] for segment in crossing}
        say(f"{label} y {y:.1f}: {len(crossing)} wires of {len(nets)} nets; {free} tracks clear of the supply vias, "
            f"{reduced} after the reduction ({100 * len(crossing) / reduced:.1f}%)")
        functions = collections.Counter(map(function, nets))
        say("  nets by function: " + ", ".join(f"{kind} {count}" for kind, count in functions.most_common(10)))
        classes = collections.Counter()
        for kind, count in functions.items():
            classes["read data" if kind.startswith(("read row", "read port", "read data")) else
                    "write data" if kind.startswith("write data") else "tile pins" if kind.startswith("tile pin") else
                    kind if kind in ("clock", "read select") else "other"] += count
        say("  classes: " + ", ".join(f"{kind} {count}" for kind, count in classes.most_common()))
        layers = collections.Counter(segment[1] for segment in crossing)
        say("  layers: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # PREDICTION
    middle_read = {segment[0] for segment in centre[1]} & read_data
    busiest_read = {segment[0] for segment in busiest[1]} & read_data
    both = busiest_read & middle_read
    say(f"\nread nets across the middle {len(middle_read)}; at the busiest cut {len(busiest_read)}, "
        f"of which {len(both)} also cross the middle")
    say(f"with {MIDDLE_BITS} bits across the middle the busiest cut loses about "
        f"{round(len(both) * (1 - MIDDLE_BITS / len(middle_read)))} tracks (in proportion), "
        f"{max(0, len(both) - MIDDLE_BITS)} if all {MIDDLE_BITS} bits still cross it, "
        f"{len(busiest_read) - MIDDLE_BITS} if no other read net does")

    # MAPS
    palette = {"tile channel west": (230, 60, 60), "tile channel east": (240, 140, 40), "bank edges": (60, 200, 230),
               "pair channels": (60, 200, 90), "bands": (200, 90, 220), "host strip": (200, 200, 60)}
    width, height = int(np.ceil(die_width / gcell)), int(np.ceil(die_height / gcell))
    for step in split:
        pixels = np.full((height, width, 3), 24, np.uint8)

        def paint(box, colour):
            first_column, last_column = int(box[0] // gcell), int(np.ceil(box[2] / gcell))
            first_row, last_row = int(box[1] // gcell), int(np.ceil(box[3] / gcell))
            pixels[height - last_row:height - first_row, first_column:last_column] = colour

        for box in list(banks.values()) + list(tiles.values()):
            paint(box, (90, 90, 90))
        paint((spine[0], block_bottom, spine[1], block_top), (40, 40, 70))
        for left, right in channels.values():
            paint((left, 0, right, die_height), (50, 30, 30))
        for box in pair_channels:
            paint(box, (30, 60, 40))
        paint((spine[0], centre[0] - 1, spine[1], centre[0] + 1), (230, 220, 40))
        paint((spine[0], busiest[0] - 1, spine[1], busiest[0] + 1), (230, 60, 230))
        # Markers take their region's colour, brighter with the excess.
        for name, group in split[step].items():
            colour = np.array(palette.get(name, (255, 255, 255) if name.startswith("spine") else (160, 160, 160)))
            for marker in group:
                paint(marker["box"], np.minimum(255, colour * (0.6 + 0.2 * marker["over"])).astype(np.uint8))
        write_png(out / f"overflow_{step}.png", pixels.repeat(3, axis=0).repeat(3, axis=1))
    (out / "overflow_split.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
