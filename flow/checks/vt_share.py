#!/usr/bin/env python3
"""Threshold flavours of a layout"""

import argparse
import re
import sys

SLVT_LIMIT = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
CLOCK_TREE = ("clkbuf", "clkload", "clkinv")


def components(path):
    with open(path) as source:
        text = source.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    for entry in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        yield entry.group(1), entry.group(2)


def check(path):
    counts = {"L": 0, "SL": 0, "R": 0}
    wrong = []
    for name, master in components(path):
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavour or master.startswith(PHYSICAL):
            continue
        counts[flavour.group(1)] += 1
        if flavour.group(1) != "L" and (master.startswith(SEQUENTIAL) or name.startswith(CLOCK_TREE)):
            wrong.append(f"{name} ({master})")
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: {path} has no standard cells")
        return False
    share = counts["SL"] / total
    print(f"{path}: {total} cells, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%), RVT {counts['R']}")
    passed = True
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
        passed = False
    else:
        print(f"pass: SLVT share {100 * share:.1f}% is within {100 * SLVT_LIMIT:.0f}%")
    if wrong:
        print(f"FAIL: {len(wrong)} flops, clock gates or clock tree cells are not LVT, first {wrong[0]}")
        passed = False
    else:
        print("pass: flops, clock gates and clock tree cells are LVT")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="DEF files")
    args = parser.parse_args()
    results = [check(path) for path in args.layouts]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
