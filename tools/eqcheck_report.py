#!/usr/bin/env python3
"""Figures of an eqcheck report, and whether it is the outcome that was expected."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--difference-at", metavar="CELL",
                        help="expect a proven difference whose suspect is CELL")
    parser.add_argument("--difference-on", metavar="PATTERN",
                        help="expect a proven difference at a point whose name matches PATTERN")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        golden, candidate = [design["compare_points"] for design in report["designs"]]
        comparison = report["comparison"]
        resources = report["resources"]
        stores = report["counted"]["stores"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("no usable report %s: %s" % (args.report, error))

    # FIGURES
    print("verdict %s (exit %d), %.1f s, %d MB" % (verdict, exit_code, resources["wall_s"], resources["peak_rss_mb"]))
    print("compare points: %d of %d compared; golden %d (%d outputs, %d register inputs, %d box pins), candidate %d"
          % (comparison["compare_points_compared"], comparison["compare_points_comparable"], golden["collected"],
             golden["top_outputs"], golden["sequential_inputs"], golden["other"], candidate["collected"]))
    print("register bits: golden %d, candidate %d" % tuple(stores))
    unsettled = sum(design[key] for design in (golden, candidate) for key in ("open", "agreed_open", "broken"))
    print("open or broken points: %d; differences: %d" % (unsettled, comparison["differences_found"]))
    if report.get("why"):
        print("why: %s" % report["why"])

    # OUTCOME
    if args.difference_at or args.difference_on:
        if exit_code != 1 or verdict != "NOT-EQUIVALENT":
            sys.exit("expected a proven difference, got %s (exit %d)" % (verdict, exit_code))
        if args.difference_at and "suspect cell %s " % args.difference_at not in report.get("why", "") + " ":
            sys.exit("the difference does not point at %s" % args.difference_at)
        points = [difference["golden"] for difference in comparison.get("differences", [])]
        if args.difference_on and not any(re.fullmatch(args.difference_on, point) for point in points):
            sys.exit("no difference at %s, only at %s" % (args.difference_on, ", ".join(points) or "none"))
        return
    full = comparison["compare_points_compared"] == comparison["compare_points_comparable"] > 0
    if exit_code != 0 or verdict != "EQUIVALENT" or not full or unsettled or comparison["differences_found"]:
        sys.exit("not a proof of equivalence")


if __name__ == "__main__":
    main()
