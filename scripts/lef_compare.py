"""Compare two abstracts of one block: every line but the antenna figures
must be equal (outline, pins, pin order, shapes, blockages, supplies). The
pins whose antenna figures differ are listed, since they follow the block's
own wiring and the chip's antenna check needs the new ones."""
import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old_geometry, old_antenna = read(args.old)
    new_geometry, new_antenna = read(args.new)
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
