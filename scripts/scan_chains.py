#!/usr/bin/env python3
"""Traces the engine's scan chains through a gate netlist and writes the chain report."""
import argparse
import re
import sys

FLOP = re.compile(r"sg13g2_sdf")
PASS = {"sg13g2_buf": "A", "sg13g2_inv": "A", "sg13g2_dlygate": "A"}


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan_chains: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = value.lstrip("\\")
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    ports = {}
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        high, low, name = match.groups()
        if high is None:
            ports[name] = name
        else:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = name
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
        assigns.setdefault(match.group(2).strip().lstrip("\\"), []).append(match.group(1).strip().lstrip("\\"))
    return instances, loads, assigns


def output_net(instances, name, pin):
    return instances[name][1].get(pin)


def trace(instances, loads, assigns, net, tile_chains, limit=100000):
    """Flops, tile passes and the scan output reached from a net."""
    flops = []
    tiles = []
    inverted = 0
    seen = set()
    while len(flops) < limit:
        if net in seen:
            return flops, tiles, None, "loop"
        seen.add(net)
        steps = []
        for instance, pin in loads.get(net, []):
            master = instances[instance][0]
            if FLOP.match(master) and pin == "SCD":
                steps.append(("flop", instance, pin))
            elif master == "mce_tile" and pin.startswith("scan_in["):
                steps.append(("tile", instance, pin))
            elif any(master.startswith(prefix) for prefix in PASS) and pin == "A":
                steps.append(("pass", instance, pin))
        for name in assigns.get(net, []):
            if name.startswith("scan_out["):
                return flops, tiles, name, None
        if net.startswith("scan_out["):
            return flops, tiles, net, None
        scan = [step for step in steps if step[0] != "pass"]
        if len(scan) > 1:
            return flops, tiles, None, f"net {net} feeds {len(scan)} scan inputs"
        if scan:
            kind, instance, pin = scan[0]
            if kind == "flop":
                flops.append(instance)
                net = output_net(instances, instance, "Q")
            else:
                index = int(pin[8:-1])
                tiles.append((instance, index))
                net = output_net(instances, instance, f"scan_out[{index}]")
            continue
        passes = [step for step in steps if step[0] == "pass"]
        found = None
        for kind, instance, pin in passes:
            master = instances[instance][0]
            out = output_net(instances, instance, "Y") or output_net(instances, instance, "X")
            if out and leads_to_scan(instances, loads, assigns, out):
                found = (instance, master, out)
                break
        if not found:
            return flops, tiles, None, f"net {net} reaches no scan input"
        if found[1].startswith("sg13g2_inv"):
            inverted += 1
        net = found[2]
    return flops, tiles, None, "too long"


def leads_to_scan(instances, loads, assigns, net, depth=6):
    if depth == 0:
        return False
    if net.startswith("scan_out[") or any(name.startswith("scan_out[") for name in assigns.get(net, [])):
        return True
    for instance, pin in loads.get(net, []):
        master = instances[instance][0]
        if FLOP.match(master) and pin == "SCD":
            return True
        if master == "mce_tile" and pin.startswith("scan_in["):
            return True
        if any(master.startswith(prefix) for prefix in PASS) and pin == "A":
            out = output_net(instances, instance, "Y") or output_net(instances, instance, "X")
            if out and leads_to_scan(instances, loads, assigns, out, depth - 1):
                return True
    return False


def clock_of(instances, flop, clocks):
    net = instances[flop][1].get("CLK", "")
    for name, pattern in clocks:
        if re.search(pattern, net):
            return name
    return "core_clk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mce_engine")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--apb-chain", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances, loads, assigns = read_netlist(args.netlist, args.top)
    rows = ["chain\tclock\ttile\ttile chain\ttile chain\tengine flops\tfirst\tlast"]
    failures = 0
    for chain in range(args.chains):
        start = f"scan_in[{chain}]"
        flops, tiles, end, fault = trace(instances, loads, assigns, start, None)
        if fault or end != f"scan_out[{chain}]":
            print(f"scan_chains: chain {chain} ends at {end} after {len(flops)} flops: {fault or 'wrong output'}")
            failures += 1
            continue
        clock = "apb_clk" if chain == args.apb_chain else "core_clk"
        tile = tiles[0][0] if tiles else "-"
        tile_chains = [str(index) for _, index in tiles] + ["-"] * (2 - len(tiles))
        if len({name for name, _ in tiles}) > 1:
            print(f"scan_chains: chain {chain} passes more than one tile")
            failures += 1
        rows.append(f"{chain}\t{clock}\t{tile}\t{tile_chains[0]}\t{tile_chains[1]}\t{len(flops)}\t{flops[0]}\t{flops[-1]}")
        print(f"scan_chains: chain {chain}: {len(flops)} flops, tile chains {' '.join(tile_chains)}")
    if failures:
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
