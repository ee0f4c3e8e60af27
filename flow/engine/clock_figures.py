import csv
import sys

rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
rows = [row for row in rows if row["late_ns"] not in ("", "NA")]
if not rows:
    sys.exit(f"{sys.argv[1]}: no register clock pins with an arrival")

levels = {}
for row in rows:
    levels.setdefault(row["level"], []).append(row)

print("level\tregisters\tearliest_ns\tlatest_ns")
for level, group in sorted(levels.items()):
    print(f"{level}\t{len(group)}\t{min(float(r['early_ns']) for r in group):.3f}\t{max(float(r['late_ns']) for r in group):.3f}")
latest = max(float(row["late_ns"]) for row in rows)
earliest = min(float(row["early_ns"]) for row in rows)
late_spread = latest - min(float(row["late_ns"]) for row in rows)
print(f"all\t{len(rows)}\t{earliest:.3f}\t{latest:.3f}")
print(f"insertion {latest:.3f} ns, skew {late_spread:.3f} ns on late arrivals, {latest - earliest:.3f} ns late against early")
