import argparse
import collections
import fnmatch
import re
import sys

# Cells with no signal pin, which a netlist leaves out: fill, decap and well
# taps. The kit's cells carry their own taps, so no tap cell is placed.
PHYSICAL = ("sg13g2_fill_*", "sg13g2_decap_*", "*tap*")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def netlist_masters(path):
    """Instances per master of each module in a structural netlist."""
    modules = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = modules.setdefault(words[1].split("(")[0], collections.Counter())
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current is None or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                current[match.group(1)] += 1
    return modules


def ports(path, module):
    """Ports of a module, bit by bit, with their direction."""
    found = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == module
            elif words[:1] == ["endmodule"] and inside:
                break
            elif inside:
                match = declaration.match(line)
                if not match:
                    continue
                direction, high, low, names = match.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        found[name] = direction
                        continue
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        found[f"{name}[{bit}]"] = direction
    if not found:
        sys.exit(f"NETLIST ERROR: no ports of {module} in {path}")
    return found


def def_masters(path):
    masters = collections.Counter()
    design = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if not masters:
        sys.exit(f"NETLIST ERROR: no COMPONENTS in {path}")
    return design, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", metavar=("NETLIST", "DEF"), required=True)
    args = parser.parse_args()

    faults = []
    for netlist, layout in args.pair:
        design, placed = def_masters(layout)
        modules = netlist_masters(netlist)
        if design not in modules:
            faults.append(f"{netlist} has no module {design}")
            continue
        listed = modules[design]
        physical = {master: count for master, count in placed.items()
                    if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL)}
        expected = collections.Counter({master: count for master, count in placed.items() if master not in physical})
        print(f"NETLIST {design}: {sum(placed.values())} components, "
              f"{sum(physical.values())} physical only ("
              + ", ".join(f"{master} {count}" for master, count in sorted(physical.items())) + "), "
              f"{sum(expected.values())} to match; netlist {sum(listed.values())} instances")
        for master in sorted(set(expected) | set(listed)):
            if expected[master] != listed[master]:
                faults.append(f"{design}: {master} placed {expected[master]} times, "
                              f"{listed[master]} in {netlist}")
    for fault in faults:
        print(f"NETLIST FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("NETLIST PASS: every placed cell with a signal pin is in the netlist, master by master")


if __name__ == "__main__":
    main()
