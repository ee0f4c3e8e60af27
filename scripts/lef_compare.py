import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")


# Antenna figures follow the block's own wiring, so they are set aside per pin
# and listed rather than compared.
def read(path):
    geometry, antenna = [], {}
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            if words and words[0].startswith("ANTENNA"):
                if pin is None:
                    sys.exit(f"LEF ERROR: {path}:{number}: antenna figure outside a pin")
                antenna.setdefault(pin, []).append(" ".join(words))
                continue
            geometry.append(line.rstrip("\n"))
    if not any(re.match(r"\s*PIN\s", line) for line in geometry):
        sys.exit(f"LEF ERROR: {path} has no pin")
    return geometry, antenna


# SUPPLY PINS APART
# Each line outside the supply pins' ports is kept with the part of the
# abstract it belongs to. The supply pins' PIN, DIRECTION, USE and END lines
# stay in place, so their order is still compared.
def split_supplies(path, geometry):
    blocks, index = [], 0
    while index < len(geometry):
        words = geometry[index].split()
        if words[:1] == ["PIN"] and len(words) == 2:
            end = index + 1
            while end < len(geometry) and geometry[end].split() != ["END", words[1]]:
                end += 1
            if end == len(geometry):
                sys.exit(f"LEF ERROR: {path}: pin {words[1]} has no END")
            blocks.append(("pin", words[1], geometry[index:end + 1]))
            index = end + 1
        else:
            blocks.append(("line", None, [geometry[index]]))
            index += 1

    rest, supplies = [], {}
    section = "header"
    for kind, name, lines in blocks:
        if kind == "line":
            words = lines[0].split()
            if words[:1] == ["MACRO"]:
                section = "outline"
            elif words[:1] == ["OBS"]:
                section = "blockages"
            elif words[:1] == ["END"] and len(words) == 2 and section != "header":
                section = "end"
            rest.append((section, lines[0]))
            continue
        uses = [line.replace(";", " ").split()[1:2] for line in lines if line.split()[:1] == ["USE"]]
        uses = [use[0] for use in uses if use and use[0] in SUPPLY_USES]
        if not uses:
            rest.extend((f"signal pin {name}", line) for line in lines)
            continue
        kept, ports, inside = [], [], False
        for line in lines:
            words = line.split()
            if words[:1] == ["PORT"]:
                inside = True
            elif inside and words == ["END"]:
                inside = False
            elif inside:
                ports.append(line)
                continue
            else:
                kept.append(line)
        if inside:
            sys.exit(f"LEF ERROR: {path}: supply pin {name} has a PORT without END")
        rest.extend((f"supply pin {name}", line) for line in kept)
        supplies[name] = (uses[0], shapes(path, name, ports))
    return rest, supplies


def shapes(path, pin, lines):
    found, layer = [], None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            continue
        if words[:1] != ["RECT"] or layer is None:
            sys.exit(f"LEF ERROR: {path}: supply pin {pin}: unparsed port line: {line.strip()}")
        numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
        try:
            x1, y1, x2, y2 = (Decimal(number) for number in numbers)
        except (InvalidOperation, ValueError):
            sys.exit(f"LEF ERROR: {path}: supply pin {pin}: unparsed RECT: {line.strip()}")
        found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def layer_counts(found):
    counts = {}
    for shape in found:
        counts[shape[0]] = counts.get(shape[0], 0) + 1
    return " ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"


def box(found):
    if not found:
        return "none"
    return (f"({min(s[1] for s in found)} {min(s[2] for s in found)}) "
            f"({max(s[3] for s in found)} {max(s[4] for s in found)})")


# SUPPLIES CHANGED
def compare_changed(args, old_geometry, new_geometry):
    old_rest, old_supplies = split_supplies(args.old, old_geometry)
    new_rest, new_supplies = split_supplies(args.new, new_geometry)
    failures = []

    if old_rest != new_rest:
        for index, (old, new) in enumerate(zip(old_rest, new_rest)):
            if old != new:
                if old[0] == "blockages" or new[0] == "blockages":
                    what = "the blockages differ"
                elif old[0] in ("header", "outline"):
                    what = f"the {old[0]} differs"
                elif old[1] == new[1]:
                    what = f"{old[0]} is a {new[0]} in {args.new}"
                elif old[0] != new[0]:
                    what = f"the pins or their order differ ({old[0]} against {new[0]})"
                else:
                    what = f"{old[0]} differs"
                failures.append(f"{what}, line {index + 1} without antenna figures and supply shapes:\n"
                                f"  {args.old}: {old[1].strip()}\n  {args.new}: {new[1].strip()}")
                break
        else:
            failures.append(f"{len(old_rest)} against {len(new_rest)} lines without antenna figures and supply shapes")

    if not new_supplies:
        failures.append(f"{args.new} has no supply pin")
    allowed = set(args.supply_layers.split(","))
    for name, (use, found) in new_supplies.items():
        found_old = old_supplies.get(name, ("", []))[1]
        print(f"LEF SUPPLY {name} ({use}): shapes before {layer_counts(found_old)}, after {layer_counts(found)}; "
              f"box before {box(found_old)}, after {box(found)}")
        if not found:
            failures.append(f"supply pin {name} has no shape")
        elif sorted(found) == sorted(found_old):
            failures.append(f"supply pin {name} unchanged: {len(found)} shapes as in {args.old}")
        stray = [shape for shape in found if shape[0] not in allowed]
        if stray:
            failures.append(f"supply pin {name} has {len(stray)} shapes off {args.supply_layers} "
                            f"({layer_counts(stray)})")
    for name in old_supplies:
        if name not in new_supplies:
            failures.append(f"supply pin {name} of {args.old} is missing or no longer a supply")

    if failures:
        for failure in failures:
            print(f"LEF FAIL: {failure}")
        sys.exit(1)
    return new_rest, sorted(new_supplies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--supplies", choices=("equal", "changed"), default="equal")
    parser.add_argument("--supply-layers", help="comma-separated layers that the new supply shapes may use")
    args = parser.parse_args()
    if args.supplies == "changed" and not args.supply_layers:
        parser.error("--supplies changed needs --supply-layers")
    old_geometry, old_antenna = read(args.old)
    new_geometry, new_antenna = read(args.new)

    if args.supplies == "changed":
        new_rest, supplies = compare_changed(args, old_geometry, new_geometry)
        pins = [line.split()[1] for _, line in new_rest if line.split()[:1] == ["PIN"]]
        changed = [pin for pin in pins if old_antenna.get(pin) != new_antenna.get(pin)]
        print(f"LEF PASS: {len(new_rest)} lines without antenna figures and supply shapes equal, {len(pins)} pins; "
              f"supply pins {' '.join(supplies)} changed and on {args.supply_layers}; "
              f"antenna figures differ on {len(changed)} pins "
              f"({' '.join(changed[:6])}{' ...' if len(changed) > 6 else ''})")
        return

    if old_geometry != new_geometry:
        for index, (old, new) in enumerate(zip(old_geometry, new_geometry)):
            if old != new:
                print(f"LEF FAIL: line {index + 1} of the abstract without antenna figures differs:")
                print(f"  {args.old}: {old.strip()}")
                print(f"  {args.new}: {new.strip()}")
                break
        else:
            print(f"LEF FAIL: {len(old_geometry)} against {len(new_geometry)} lines without antenna figures")
        sys.exit(1)
    pins = [line.split()[1] for line in new_geometry if line.split()[:1] == ["PIN"]]
    changed = [pin for pin in pins if old_antenna.get(pin) != new_antenna.get(pin)]
    print(f"LEF PASS: {len(new_geometry)} lines without antenna figures equal, {len(pins)} pins; "
          f"antenna figures differ on {len(changed)} pins ({' '.join(changed[:6])}{' ...' if len(changed) > 6 else ''})")


if __name__ == "__main__":
    main()
