#!/usr/bin/env python3
# A copy of a DEF with the first horizontal Metal5 strap of one supply net
# shortened at both ends, so that it no longer reaches its spine.
import argparse
import re
import sys

STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) Metal5 (\d+) \+ SHAPE STRIPE \( )(-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--cut-um", type=float, default=1.5)
    args = parser.parse_args()
    with open(args.source) as stream:
        lines = stream.read().split("\n")
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit("grid_detach: no UNITS line")
    cut = round(args.cut_um * units)
    section = net = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            section = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif section and words[:1] == ["-"]:
            net = words[1]
        match = STRAP.match(line)
        if not (section and net == args.net and match):
            continue
        head, _, x1, y1, x2, y2, tail = match.groups()
        if y1 != y2:
            continue
        left, right = sorted((int(x1), int(x2)))
        lines[index] = f"{head}{left + cut} {y1} ) ( {right - cut} {y2} ){tail}"
        print(f"grid_detach: {args.net} strap at y {int(y1) / units:.2f} um now runs "
              f"{(left + cut) / units:.2f} to {(right - cut) / units:.2f} um")
        with open(args.target, "w") as stream:
            stream.write("\n".join(lines))
        return
    sys.exit(f"grid_detach: no horizontal Metal5 strap of {args.net}")


if __name__ == "__main__":
    main()
