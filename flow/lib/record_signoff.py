#!/usr/bin/env python3
"""Sign-off figures table"""

import csv
import json
import sys

# Replace one design's rows of the table with the figures of a whole run
report, name, table = sys.argv[1:4]
run = json.load(open(report))
if run.get("verdict") not in ("PASS", "OPEN", "FAIL") or "figures" not in run:
    sys.exit(f"record-signoff: {report} is not a whole run ({run.get('verdict')})")
rows = [row for row in csv.reader(open(table))][1:] if open(table).read().strip() else []
rows = [row for row in rows if row[0] != name]
recorded = set()
for check in run["checks"].values():
    for figure, entry in (check.get("figures") or {}).items():
        if isinstance(entry, dict) and entry.get("recorded"):
            recorded.add(figure)
if not recorded:
    sys.exit(f"record-signoff: {report} names no recorded figure")
for figure in sorted(recorded):
    value = run["figures"][figure]
    rows.append([name, figure, f"{value:g}"])
rows.sort(key=lambda row: (row[0], row[1]))
with open(table, "w", newline="") as out:
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    writer.writerows(rows)
print(f"record-signoff: {len(recorded)} figures of {name} from {report} into {table}")
