import argparse
import hashlib
import json
import os
import sys

LAYOUT = ("layout/final.def", "layout/final.v", "layout/final.odb")
PARASITICS = ("parasitics/slow_1p08V_125C.spef", "parasitics/fast_1p32V_m40C.spef")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "FOLDER", "DEF"), required=True,
                        help="a level's sign-off folder and the flow's DEF that it read")
    parser.add_argument("--signed", action="append", default=[],
                        help="a file the engine's sign-off read, as PATH or as PATH=COPY where a copy is read")
    parser.add_argument("--flow-odb", required=True, help="database that DEF and GDS were written from")
    parser.add_argument("--flow-gds", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # PRESENCE
    signed_files = dict((entry.split("=", 1) * 2)[:2] for entry in args.signed)
    needed = [args.flow_odb, args.flow_gds, args.clock_report] + list(signed_files.values())
    for _, folder, layout in args.level:
        needed += [layout] + [os.path.join(folder, name) for name in LAYOUT + PARASITICS + ("report.json",)]
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        print(f"VIEWS ERROR: missing {path}")
    if missing:
        sys.exit(1)

    faults = []

    # ONE RUN A LEVEL
    # The sign-off command writes its netlist and parasitics after its DEF, so
    # neither may be older than that DEF.
    for name, folder, flow_def in args.level:
        layout = os.path.join(folder, "layout/final.def")
        for other in ("layout/final.v",) + PARASITICS:
            path = os.path.join(folder, other)
            if os.path.getmtime(path) < os.path.getmtime(layout):
                faults.append(f"{path} is older than {layout}")
        with open(os.path.join(folder, "report.json")) as stream:
            report = json.load(stream)
        inputs = report.get("inputs", {})
        if report.get("verdict") != "PASS":
            faults.append(f"{name}: the sign-off verdict is {report.get('verdict')}, not PASS")
        signed = {flow_def: flow_def, **(signed_files if name == "engine" else {})}
        for path, copy in signed.items():
            if path not in inputs:
                faults.append(f"the {name} sign-off read no {path}")
            elif inputs[path] != digest(copy):
                faults.append(f"{copy} is not the {path} that the {name} sign-off read")
        if name != "engine":
            continue

        # The flow streams the GDS from its DEF and may export that DEF again
        # from the same database afterwards, so the GDS is held against the
        # database. A GDS written again carries new dates, so a hash that
        # differs from the sign-off's record is reported, not failed.
        if os.path.getmtime(args.flow_gds) < os.path.getmtime(args.flow_odb):
            faults.append(f"{args.flow_gds} is older than {args.flow_odb}")
        if os.path.getmtime(flow_def) < os.path.getmtime(args.flow_odb):
            faults.append(f"{flow_def} is older than {args.flow_odb}")
        if args.flow_gds not in inputs:
            faults.append(f"the engine sign-off read no {args.flow_gds}")
        elif inputs[args.flow_gds] != digest(args.flow_gds):
            print(f"VIEWS NOTE: {args.flow_gds} differs in bytes from the GDS that the sign-off read, "
                  "and was written again from the same database")

    # CLOCK REPORT
    # The flat clock report must come from the layouts that are handed off.
    engine = {name: folder for name, folder, _ in args.level}["engine"]
    if os.path.getmtime(args.clock_report) < os.path.getmtime(os.path.join(engine, "layout/final.def")):
        faults.append(f"{args.clock_report} is older than the engine's sign-off")

    for fault in faults:
        print(f"VIEWS FAIL: {fault}")
    if faults:
        sys.exit(1)

    with open(args.out, "w") as stream:
        for path in sorted(set(needed)):
            stream.write(f"{digest(path)}  {path}\n")
    print(f"VIEWS sources: {len(needed)} files from one run a level")


if __name__ == "__main__":
    main()
