#!/usr/bin/env python3
"""Compares the core_clk sink arrivals of two flat runs, net by net."""
import argparse
import sys


def read(path):
    sinks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            pin, net, insertion, late = line.rstrip("\n").split("\t")
            sinks[pin] = (net, float(insertion))
    if not sinks:
        sys.exit(f"clock_sinks: no sink in {path}")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--net", action="append", default=[], help="list every sink of this net")
    parser.add_argument("--corner", default="")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = sorted(((after[pin][1] - before[pin][1], pin) for pin in set(before) & set(after)),
                   key=lambda item: -abs(item[0]))
    print(f"{args.corner}: {len(before)} sinks before, {len(after)} after; added {len(added)}, removed {len(removed)}")
    for pin in added:
        print(f"  added {pin} on {after[pin][0]} at {after[pin][1]:.4f} ns")
    for pin in removed:
        print(f"  removed {pin}")
    for limit in (0.0001, 0.001, 0.005):
        print(f"  moved more than {limit * 1000:g} ps: {sum(1 for change, _ in moved if abs(change) > limit)}")
    print("  largest moves (ps):")
    for change, pin in moved[:10]:
        print(f"    {change * 1000:+7.2f}  {pin} ({before[pin][0]})")
    for net in args.net:
        print(f"  sinks of {net} (ns, before and after):")
        for pin in sorted(set(before) | set(after)):
            if before.get(pin, ("",))[0] == net or after.get(pin, ("",))[0] == net:
                old = f"{before[pin][1]:.4f}" if pin in before else "-"
                new = f"{after[pin][1]:.4f}" if pin in after else "-"
                print(f"    {pin}  {old}  {new}")
    if removed:
        sys.exit(1)


if __name__ == "__main__":
    main()
