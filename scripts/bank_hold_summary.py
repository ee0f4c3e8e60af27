#!/usr/bin/env python3
"""Summarise scripts/bank_hold.tcl tables: one row per input class and corner.

Usage: bank_hold_summary.py CORNER=TABLE.tsv [CORNER=TABLE.tsv ...]
A table that is missing, empty or holds a line that does not parse stops the
summary with an error.
"""
import csv
import statistics
import sys

FIELDS = ["hold", "bank_clk", "q", "wire", "cells", "need", "slack"]


def load(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                for field in FIELDS:
                    row[field] = float(row[field])
                row["cell_count"] = int(row["cell_count"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"BANK HOLD SUMMARY ERROR: cannot read a line of {path}: {row}")
            rows.append(row)
    if not rows:
        sys.exit(f"BANK HOLD SUMMARY ERROR: {path} holds no pin")
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print("corner  class     pins  hold         bank clk     q - clk      wire         need         "
          "cells  most  slack")
    for argument in sys.argv[1:]:
        corner, path = argument.split("=", 1)
        rows = load(path)
        for kind in ["enable", "address", "data", "mask", "other", "all"]:
            group = [row for row in rows if kind in ("all", row["class"])]
            if not group:
                continue

            def span(field, values=None):
                values = values or [row[field] for row in group]
                return f"{min(values):.2f}-{max(values):.2f}"

            offset = [row["q"] - row["bank_clk"] for row in group]
            print(f"{corner:7s} {kind:8s} {len(group):5d}  {span('hold'):12s} {span('bank_clk'):12s} "
                  f"{span(None, offset):12s} {span('wire'):12s} {span('need'):12s} "
                  f"{sum(row['cell_count'] for row in group):5d}  {max(row['cell_count'] for row in group):4d}  "
                  f"{min(row['slack'] for row in group):+.3f}")
            if kind == "all":
                need = sorted(row["need"] for row in group)
                print(f"{corner:7s} need: median {statistics.median(need):.3f}, "
                      f"95th {need[int(0.95 * (len(need) - 1))]:.3f}, largest {need[-1]:.3f}; "
                      f"pins with none needed {sum(1 for value in need if value <= 0)}")


if __name__ == "__main__":
    main()
