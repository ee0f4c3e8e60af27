#!/usr/bin/env python3
"""Compare endpoint slack of the flow's views with the sign-off extraction."""
import argparse
import collections
import statistics
import sys

CLASSES = ["to_tile", "from_tile", "inside", "ports"]
LABELS = {"to_tile": "to the tiles", "from_tile": "from the tiles", "inside": "inside the engine",
          "ports": "ports", "all": "all (hold)"}


def read(path):
    slack = {}
    classes = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: cannot parse: {line!r}")
            _view, _corner, delay, end, _start, kind, value = fields
            slack[(delay, end)] = float(value)
            classes[(delay, end)] = kind
    if not slack:
        sys.exit(f"{path}: no endpoints")
    return slack, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="endpoints of the sign-off extraction")
    parser.add_argument("views", nargs="+", help="NAME=FILE of the views to compare")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    reference, classes = read(args.reference)
    views = []
    for item in args.views:
        name, path = item.split("=", 1)
        views.append((name, read(path)[0]))

    groups = collections.defaultdict(list)
    for key, kind in classes.items():
        delay = key[0]
        groups[(delay, kind if delay == "max" else "all")].append(key)

    print(args.title)
    header = f"{'check':6} {'class':18} {'ends':>5} {'sign-off worst':>14}"
    for name, _ in views:
        header += f" {name + ' mean':>14} {'least':>7} {'most':>7}"
    print(header)
    failed = False
    for delay, kind in [("max", c) for c in CLASSES] + [("min", "all")]:
        keys = sorted(groups.get((delay, kind), []), key=lambda key: reference[key])[: args.count]
        if not keys:
            print(f"{'setup' if delay == 'max' else 'hold':6} {LABELS[kind]:18} {0:>5} {'-':>14}")
            continue
        line = f"{'setup' if delay == 'max' else 'hold':6} {LABELS[kind]:18} {len(keys):>5} {reference[keys[0]]:>+14.3f}"
        for name, slack in views:
            missing = [key for key in keys if key not in slack]
            if missing:
                print(f"{name}: {len(missing)} endpoints missing, such as {missing[0][1]}")
                failed = True
                continue
            differences = [slack[key] - reference[key] for key in keys]
            line += f" {statistics.mean(differences):>+14.3f} {min(differences):>+7.3f} {max(differences):>+7.3f}"
        print(line)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
