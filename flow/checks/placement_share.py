#!/usr/bin/env python3
"""Placement kept by a layout change"""

import argparse
import re
import sys

FILL = ("FILLER", "DECAP")
PATCH_KINDS = ("added", "removed", "resized")


def components(path):
    """Master, place and orientation of each component of a DEF"""
    with open(path) as source:
        text = source.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"FAIL: {path}: cannot read component '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    sys.exit(f"FAIL: {path}: cannot read the place of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            sys.exit(f"FAIL: {path}: {name} is not placed")
        cells[name] = (master, place)
    return cells


def patch_names(paths):
    """Cells that the change put in, took out or resized, from its records"""
    names = set()
    for path in paths:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 2:
                    sys.exit(f"FAIL: {path}:{number}: cannot read '{line.strip()}'")
                if fields[0] in PATCH_KINDS:
                    names.add(fields[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--changes", action="append", default=[], help="record of the change's cells, one per stage")
    parser.add_argument("--min-share", type=float, default=95.0, help="least share kept, in percent")
    arguments = parser.parse_args()

    print(f"placement share: {arguments.before} against {arguments.after}")
    before = components(arguments.before)
    after = components(arguments.after)
    patch = patch_names(arguments.changes)

    # Count the untouched cells and those that kept their place
    untouched = 0
    kept = 0
    moved = []
    skipped = {"fill": 0, "patch": 0, "resized": 0}
    for name, (master, place) in before.items():
        if name not in after:
            continue
        if master.startswith(FILL):
            skipped["fill"] += 1
            continue
        if name in patch:
            skipped["patch"] += 1
            continue
        if after[name][0] != master:
            skipped["resized"] += 1
            continue
        untouched += 1
        if after[name][1] == place:
            kept += 1
        else:
            moved.append((name, place, after[name][1]))
    removed = sum(1 for name in before if name not in after and not before[name][0].startswith(FILL))
    added = sum(1 for name in after if name not in before and not after[name][0].startswith(FILL))

    print(f"placement share: {len(before)} components before, {len(after)} after; "
          f"{added} cells only after, {removed} only before")
    print(f"placement share: left out {skipped['fill']} fill cells, {skipped['patch']} of the change, "
          f"{skipped['resized']} of another master")
    for name, old, new in moved[:10]:
        print(f"placement share: moved {name} from {old[0]} {old[1]} {old[2]} to {new[0]} {new[1]} {new[2]}")
    if untouched == 0:
        print("placement share: FAIL, no untouched cells to compare")
        return 1
    share = 100.0 * kept / untouched
    verdict = "pass" if share >= arguments.min_share else "FAIL"
    print(f"placement share: {verdict}, {kept} of {untouched} untouched cells kept place and orientation "
          f"({share:.2f}%, at least {arguments.min_share:g}%), {len(moved)} moved")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
