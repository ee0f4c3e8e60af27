import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
KIND = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;')


def arcs(path):
    """{pin: [(related pin, timing type)]} of a one-cell Liberty model."""
    found = {}
    pin = None
    related = None
    with open(path) as stream:
        for line in stream:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                found.setdefault(pin, [])
                related = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = KIND.match(line)
            if match and pin is not None:
                found[pin].append((related, match.group(1)))
                related = None
    if not found:
        sys.exit(f"LIBERTY ERROR: no pins in {path}")
    return found


def blocks(lines, start):
    """Index after the group that opens on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
    sys.exit("LIBERTY ERROR: unbalanced braces")


def without_arcs(lines, pin):
    """The model with every timing group of one pin removed."""
    out = []
    index = 0
    inside = False
    removed = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            inside = match.group(1) == pin
        if inside and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            index = blocks(lines, index)
            removed += 1
            continue
        out.append(line)
        index += 1
    if not removed:
        sys.exit(f"LIBERTY ERROR: {pin} has no timing group")
    return out


def shifted(lines, pin, kind, shift):
    """The model with the values of one pin's timing group of one type moved by shift ns."""
    out = list(lines)
    current = None
    index = 0
    while index < len(out):
        match = PIN.match(out[index])
        if match:
            current = match.group(1)
        if current == pin and re.match(r"^\s*timing\s*\(\s*\)\s*\{", out[index]):
            end = blocks(out, index)
            if any(re.match(rf'^\s*timing_type\s*:\s*"?{kind}"?\s*;', line) for line in out[index:end]):
                inside = False
                for row in range(index, end):
                    inside = inside or "values" in out[row]
                    if inside:
                        out[row] = re.sub(r'"([^"]*)"', lambda quoted: '"' + re.sub(
                            r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                            lambda number: f"{float(number.group(0)) + shift:.5f}", quoted.group(1)) + '"', out[row])
                    inside = inside and ");" not in out[row]
                return out
            index = end
            continue
        index += 1
    sys.exit(f"LIBERTY ERROR: {pin} has no {kind} group")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    listing = sub.add_parser("arcs")
    listing.add_argument("lib")
    remove = sub.add_parser("remove")
    remove.add_argument("lib")
    remove.add_argument("pin")
    remove.add_argument("out")
    shift = sub.add_parser("shift")
    shift.add_argument("lib")
    shift.add_argument("pin")
    shift.add_argument("kind")
    shift.add_argument("ns", type=float)
    shift.add_argument("out")
    args = parser.parse_args()

    if args.action == "arcs":
        for pin, entries in sorted(arcs(args.lib).items()):
            print(pin, " ".join(f"{related}:{kind}" for related, kind in entries) or "-")
        return
    with open(args.lib) as stream:
        lines = stream.readlines()
    lines = without_arcs(lines, args.pin) if args.action == "remove" else shifted(lines, args.pin, args.kind, args.ns)
    with open(args.out, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
