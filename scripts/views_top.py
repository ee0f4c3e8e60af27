import argparse
import re

from views_liberty import arcs
from views_netlist import ports

CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising", "removal_rising")
OUTPUTS = ("rising_edge", "falling_edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hand-off netlist, whose mce_engine ports the top takes")
    parser.add_argument("lib", help="Liberty model, whose related pins give each port its clock")
    parser.add_argument("verilog")
    parser.add_argument("ports")
    args = parser.parse_args()

    engine = ports(args.netlist, "mce_engine")
    model = arcs(args.lib)

    # TOP
    # Every signal pin of the engine is tied to a top port of the same name.
    buses = {}
    for name, direction in engine.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    lines = ["// Written by scripts/views_top.py: a chip top that holds the engine alone.",
             f"module chip_top ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    lines += ["  mce_engine u_engine (", connections, "  );", "endmodule"]
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # PORTS AND THEIR CLOCKS
    with open(args.ports, "w") as stream:
        stream.write("# Written by scripts/views_top.py: port, direction, clocks of its checks or outputs.\n")
        stream.write("set views_ports {\n")
        for name, direction in sorted(engine.items()):
            kinds = OUTPUTS if direction == "output" else CHECKS
            clocks = sorted({related for related, kind in model.get(name, []) if kind in kinds and related})
            stream.write(f"  {{{name}}} {{{direction} {{{' '.join(clocks)}}}}}\n")
        stream.write("}\n")
    print(f"VIEWS top: {len(engine)} engine pins in {args.verilog}")


if __name__ == "__main__":
    main()
