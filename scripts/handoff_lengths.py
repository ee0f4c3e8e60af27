import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def split_pin(full_name, tiles):
    """Level, instance and pin of a flat pin name."""
    instance, pin = plain(full_name).rsplit("/", 1)
    head, _, rest = instance.partition("/")
    if rest and head in tiles:
        return head, rest, pin
    return "engine", instance, pin


def read_paths(path):
    paths = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "path" and len(fields) == 8:
            tile, direction, corner, check, slack, start, end = fields[1:]
            paths.append({"tile": tile, "direction": direction, "corner": corner, "check": check,
                          "slack": float(slack), "start": start, "end": end, "hops": []})
        elif fields[0] == "hop" and len(fields) == 3 and paths:
            paths[-1]["hops"].append((fields[1], fields[2]))
        else:
            sys.exit(f"{path}:{number}: line not understood")
    return paths


def wire_length(statement, scale):
    """Length of the routed segments of one net statement, or None without routing."""
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if len(routing) == 1:
        return None
    total = 0
    for part in routing[1:]:
        for piece in re.split(r"\bNEW\b", part):
            piece = re.sub(r"RECT \([^)]*\)", "", piece)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    total += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    return total / scale


def read_nets(def_path, wanted):
    """Net name and length for each wanted (instance, pin) of a DEF."""
    found = {}
    scale = 1000
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split("+", 1)[0]
            connections = {(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
            hits = connections & wanted
            if hits:
                name = plain(head.split()[1])
                length = wire_length(text, scale)
                for key in hits:
                    found[key] = (name, length)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("engine_def")
    parser.add_argument("tile_def")
    parser.add_argument("report")
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    paths = []
    for name in args.paths:
        found = read_paths(name)
        if not found:
            sys.exit(f"no paths in {name}")
        paths += found
    paths.sort(key=lambda path: (path["tile"], path["direction"], path["check"] != "setup", path["corner"]))
    tiles = {path["tile"] for path in paths}

    # Each hop's driver names the engine net or the tile net it starts, and its
    # load the net it ends on. A hop across a tile edge has one of each.
    wanted = {"engine": set(), "tile": set()}
    for path in paths:
        for driver, load in path["hops"]:
            for pin in (driver, load):
                level, instance, name = split_pin(pin, tiles)
                wanted["engine" if level == "engine" else "tile"].add((instance, name))
    engine_nets = read_nets(args.engine_def, wanted["engine"])
    tile_nets = read_nets(args.tile_def, wanted["tile"])

    lines = []
    if args.note:
        lines.append(args.note)
    lines.append(f"{'tile':8} {'direction':13} {'corner':16} {'check':6} {'slack ns':>9} {'engine um':>10} "
                 f"{'tile um':>8} {'total um':>9} {'nets':>5}  startpoint -> endpoint")
    for path in paths:
        seen = set()
        length = {"engine": 0.0, "tile": 0.0}
        for driver, load in path["hops"]:
            for pin in (driver, load):
                level, instance, name = split_pin(pin, tiles)
                side = "engine" if level == "engine" else "tile"
                nets = engine_nets if side == "engine" else tile_nets
                if (instance, name) not in nets:
                    sys.exit(f"{pin} is on no net of the {side} DEF")
                net, wire = nets[(instance, name)]
                if (level, net) in seen:
                    continue
                seen.add((level, net))
                if wire is None:
                    sys.exit(f"net {net} of the {side} DEF has no routed wire")
                length[side] += wire
        lines.append(f"{path['tile']:8} {path['direction']:13} {path['corner']:16} {path['check']:6} "
                     f"{path['slack']:9.3f} {length['engine']:10.1f} {length['tile']:8.1f} "
                     f"{length['engine'] + length['tile']:9.1f} {len(seen):5}  "
                     f"{plain(path['start'])} -> {plain(path['end'])}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
