# Slice width results against the listed misses

import re
import sys

log, pending, lanes = sys.argv[1], sys.argv[2], sys.argv[3]
prefix = f"lanes{lanes}:"

# Read the listed misses of this lane count
listed = {}
with open(pending) as rows:
    for row in rows:
        if row.startswith("#") or not row.strip():
            continue
        key, reason = row.rstrip("\n").split(None, 1)
        if key.startswith(prefix):
            listed[key[len(prefix):]] = reason

# Read the steps as the hook printed them
results = {}
with open(log) as lines:
    for line in lines:
        match = re.match(r"^(\S+/\S+)\s+(pass|FAIL)\b\s*(.*)$", line)
        if match:
            results[match.group(1)] = (match.group(2), match.group(3))
if not results:
    print(f"lanes {lanes}: FAIL, no step in {log}")
    sys.exit(1)

faults = 0
for step, (verdict, detail) in results.items():
    if verdict == "pass" and step in listed:
        print(f"lanes {lanes}: {step} FAIL, passes but is listed as a miss: remove its row")
        faults += 1
    elif verdict == "pass":
        print(f"lanes {lanes}: {step} pass")
    elif step in listed:
        print(f"lanes {lanes}: {step} miss, listed: {detail}")
    else:
        print(f"lanes {lanes}: {step} FAIL, not listed: {detail}")
        faults += 1
for step in listed:
    if step not in results:
        print(f"lanes {lanes}: {step} FAIL, listed but not run")
        faults += 1

misses = sum(1 for step, (verdict, _) in results.items() if verdict == "FAIL" and step in listed)
print(f"lanes {lanes}: {len(results)} steps, {misses} listed misses, {faults} faults")
sys.exit(1 if faults else 0)
