#!/usr/bin/env python3
"""Fit resistance and capacitance per micron of each routing layer to an extraction."""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_lengths(def_path):
    """Routed length per layer and via count per net, in microns, from a DEF."""
    lengths = {}
    vias = {}
    units = None
    net = None
    in_nets = False
    with open(def_path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                vias[net] = 0
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            points = POINT.findall(rest)
            tail = POINT.sub("", rest).split()
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if layer in LAYERS:
                    lengths[net][layer] += (abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))) / units
            elif len(points) == 1 and tail and tail[0] != "RECT":
                vias[net] += 1
    if units is None or not lengths:
        sys.exit(f"{def_path}: no units or no routed nets")
    return lengths, vias


def spef_totals(spef_path):
    """Wire capacitance (pF) and summed resistance (ohm) of each net, in the file's units."""
    names = {}
    capacitance = {}
    resistance = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(spef_path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = names.get(name, name)
                capacitance[net] = float(total) * c_unit
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None and line.strip():
                resistance[net] += float(line.split()[3]) * r_unit
            elif line.startswith("*") and not line.startswith("*D_NET") and net is None and section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names["*" + fields[0][1:]] = fields[1].replace("\\", "")
    if c_unit is None or r_unit is None or not capacitance:
        sys.exit(f"{spef_path}: no units or no nets")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="nominal extraction of the same layout")
    parser.add_argument("--min-length", type=float, default=200.0)
    args = parser.parse_args()

    lengths, vias = wire_lengths(args.def_file)
    capacitance, resistance = spef_totals(args.spef_file)

    nets = [net.replace("\\", "") for net in lengths]
    rows = []
    for net, key in zip(nets, lengths):
        total = sum(lengths[key].values())
        if total < args.min_length or net not in capacitance:
            continue
        rows.append((key, net))
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets to fit")

    matrix = numpy.array([[lengths[key][layer] for layer in LAYERS] for key, _ in rows])
    cap = numpy.array([capacitance[net] for _, net in rows]) * 1e3
    res = numpy.array([resistance[net] for _, net in rows])
    via_count = numpy.array([vias[key] for key, _ in rows])

    cap_fit, *_ = numpy.linalg.lstsq(matrix, cap, rcond=None)
    res_matrix = numpy.column_stack([matrix, via_count])
    res_fit, *_ = numpy.linalg.lstsq(res_matrix, res, rcond=None)

    cap_error = (matrix @ cap_fit - cap) / cap
    res_error = (res_matrix @ res_fit - res) / numpy.maximum(res, 1e-9)
    print(f"nets fitted: {len(rows)} of at least {args.min_length:.0f} um")
    print(f"{'layer':8} {'fF/um':>8} {'ohm/um':>8} {'length share':>13}")
    share = matrix.sum(axis=0) / matrix.sum()
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {cap_fit[index]:8.4f} {res_fit[index]:8.4f} {share[index]:13.3f}")
    print(f"via      {res_fit[-1]:8.2f} ohm")
    print(f"capacitance error: median {numpy.median(numpy.abs(cap_error)):.3f}, "
          f"95th percentile {numpy.percentile(numpy.abs(cap_error), 95):.3f}")
    print(f"resistance error: median {numpy.median(numpy.abs(res_error)):.3f}, "
          f"95th percentile {numpy.percentile(numpy.abs(res_error), 95):.3f}")


if __name__ == "__main__":
    main()
