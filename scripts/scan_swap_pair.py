#!/usr/bin/env python3
"""Writes a copy of a netlist in which two flops have swapped scan inputs."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_swap_pair.py NETLIST FIRST SECOND OUT")
    netlist, first, second, out = sys.argv[1:]
    text = open(netlist).read()

    # An instance's connections run from its name to the closing ');'
    spans = {}
    for name in (first, second):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
        found = re.search(r"\s" + escaped + r"\s*\(", text)
        if not found:
            sys.exit(f"no instance {name} in {netlist}")
        end = text.index(");", found.end())
        scd = re.compile(r"\.SCD\(([^()]*)\)").search(text, found.end(), end)
        if not scd:
            sys.exit(f"{name} has no SCD pin")
        spans[name] = scd

    # Later span first, so that the earlier offsets stay valid
    one, two = sorted(spans.values(), key=lambda match: match.start())
    text = (text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)] + one.group(1) + text[two.end(1):])
    open(out, "w").write(text)
    print(f"swapped the scan inputs of {first} and {second}")


if __name__ == "__main__":
    main()
