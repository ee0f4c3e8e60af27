#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HORIZONTAL = {"Metal1": 0.42, "Metal3": 0.42, "Metal5": 0.42}
VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}


def read_guides(path, dbu):
    """Yields (net, layer, x1, y1, x2, y2) in microns."""
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x1, y1, x2, y2 = (int(value) / dbu for value in words[:4])
                yield net, words[4], x1, y1, x2, y2


def read_overflow(path):
    """Boxes of the gcells that the router reported over capacity, with the excess."""
    boxes = []
    excess = None
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                excess = int(found.group(1))
            found = pattern.search(line)
            if found:
                boxes.append(([float(value) for value in found.groups()], excess or 0))
                excess = None
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(share):
    """Blue (idle) through green and yellow to red (all tracks taken)."""
    stops = np.array([[0.0, 20, 20, 90], [0.4, 30, 140, 60], [0.7, 230, 220, 40],
                      [1.0, 200, 30, 30]])
    share = np.clip(share, 0.0, 1.0)
    out = np.empty(share.shape + (3,))
    for channel in range(3):
        out[..., channel] = np.interp(share, stops[:, 0], stops[:, channel + 1])
    return out.astype(np.uint8)


def main():
    guides_path, regions_path, overflow_path, out_dir = sys.argv[1:5]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    regions = json.loads(Path(regions_path).read_text())
    dbu = regions["dbu"]
    die = regions["die"]
    guides = list(read_guides(guides_path, dbu))

    # GCELL GRID
    # The smallest guide is one gcell, and every guide lies on the grid.
    sizes = [round(x2 - x1, 3) for _, _, x1, _, x2, _ in guides if x2 > x1]
    gcell = min(sizes)
    columns = int(np.ceil(die[2] / gcell))
    rows = int(np.ceil(die[3] / gcell))

    # DEMAND AND TRACKS PER GCELL
    # A guide along its layer uses one track on each gcell edge that it
    # crosses, which is how the router counts; the edge between a gcell and
    # the next one up or right is booked to the first.
    demand = {layer: np.zeros((rows, columns)) for layer in {**HORIZONTAL, **VERTICAL}}
    seen = set()
    for net, layer, x1, y1, x2, y2 in guides:
        if layer not in demand:
            continue
        key = (net, layer, x1, y1, x2, y2)
        if key in seen:
            continue
        seen.add(key)
        c1, c2 = round(x1 / gcell), max(round(x1 / gcell), round(x2 / gcell) - 1)
        r1, r2 = round(y1 / gcell), max(round(y1 / gcell), round(y2 / gcell) - 1)
        if layer in HORIZONTAL:
            demand[layer][r1:r2 + 1, c1:c2] += 1
        else:
            demand[layer][r1:r2, c1:c2 + 1] += 1
    # The map shows the busiest layer's share of its tracks in each gcell.
    tracks = {layer: gcell / pitch for layer, pitch in {**HORIZONTAL, **VERTICAL}.items()}
    share = np.zeros((rows, columns))
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        share = np.maximum(share, demand[layer] / tracks[layer])

    # CUTS
    # A net crosses a cut line where one of its guides on a layer of the cut's
    # direction spans the line; the count is held against the cut's tracks.
    def crossings(cut, layers):
        """Nets with a guide on one of the layers that spans the cut line."""
        axis, where, low, high = cut
        nets = set()
        for net, layer, x1, y1, x2, y2 in guides:
            if layer not in layers:
                continue
            if axis == "x" and x1 < where < x2 and low <= (y1 + y2) / 2 <= high:
                nets.add(net)
            if axis == "y" and y1 < where < y2 and low <= (x1 + x2) / 2 <= high:
                nets.add(net)
        return len(nets)

    overflow = read_overflow(overflow_path)
    lines = ["region\tcut_um\tlayers\twires\ttracks\tused_pct\tcell_util_pct\toverflow_gcells\toverflow_tracks"]
    figures = {}

    def add(name, box, cut, layers, pitch, util):
        axis, where, low, high = cut
        wires = crossings(cut, layers)
        count = len(layers) * (high - low) / pitch
        hits = [excess for place, excess in overflow
                if inside(box, (place[0] + place[2]) / 2, (place[1] + place[3]) / 2)]
        lines.append(f"{name}\t{axis}={where:.1f}\t{'+'.join(layers)}\t{wires}\t{count:.0f}"
                     f"\t{100 * wires / count:.1f}\t{util:.1f}\t{len(hits)}\t{sum(hits)}")
        figures[name] = {"wires": wires, "tracks": round(count), "overflow_gcells": len(hits)}

    for index, channel in enumerate(regions["channels"]):
        box = channel["box"]
        mouth = box[2] - gcell / 2 if channel["spine_side"] == "east" else box[0] + gcell / 2
        add(f"channel{index}", box, ("x", mouth, box[1], box[3]), ["Metal3", "Metal5"], 0.42,
            channel["cell_util_pct"])

    spine = regions["spine"]["box"]
    steps = 8
    for step in range(1, steps):
        where = spine[1] + step * (spine[3] - spine[1]) / steps
        add(f"spine{step}", spine, ("y", where, spine[0], spine[2]), ["Metal2", "Metal4"], 0.48,
            regions["spine"]["cell_util_pct"])

    (out / "route_figures.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # MAP
    # One pixel a gcell, north up, with macro outlines in grey and the gcells
    # that the router reported over capacity in white.
    pixels = colour(share[::-1])
    for place, excess in overflow:
        c, r = int((place[0] + place[2]) / 2 // gcell), int((place[1] + place[3]) / 2 // gcell)
        if 0 <= r < rows and 0 <= c < columns:
            pixels[rows - 1 - r, c] = 255
    for box in regions["macros"]:
        c1, c2 = int(box[0] // gcell), min(columns - 1, int(box[2] // gcell))
        r1, r2 = int(box[1] // gcell), min(rows - 1, int(box[3] // gcell))
        for r in (r1, r2):
            pixels[rows - 1 - r, c1:c2 + 1] = 160
        for c in (c1, c2):
            pixels[rows - 1 - r2:rows - r1, c] = 160
    scale = max(1, 1200 // columns)
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    write_png(out / "congestion.png", pixels)


if __name__ == "__main__":
    main()
