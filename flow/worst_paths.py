# Worst endpoints of a sign-off run's timing tables
import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])
count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
cases = [("func", "SS", "max"), ("func", "FF", "min"), ("mbist", "SS", "max"), ("mbist", "FF", "min")]

for mode, corner, side in cases:
    table = folder / "timing" / mode / corner / "sta.tsv"
    rows = []
    with open(table) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if fields[0] == "slack" and fields[1] == side:
                rows.append((float(fields[4]), fields[2], fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        sys.exit(f"worst_paths: no {side} slack in {table}")
    rows.sort()
    print(f"{mode} {corner} {'setup' if side == 'max' else 'hold'}: {len(rows)} endpoints")
    for slack, check, end, start in rows[:count]:
        print(f"  {slack * 1000:7.1f} ps  {check:12s} {start} -> {end}")
