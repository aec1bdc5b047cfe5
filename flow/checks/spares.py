#!/usr/bin/env python3
"""Spare cells of a layout against the plan (see the specification, Spare cells)

Each cluster of the plan must stand in the layout with the plan's mix, its
cells placed and fixed; every spare input but a flop's clock must be tied
to one of its cluster's tie cells, every flop's clock on a net, every
spare output open; the clusters of each region as many as planned; and
every placed standard cell of the level within the plan's reach of a
cluster.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLAN = os.path.join(os.path.dirname(__file__), "..", "spares", "plan.tsv")
NAME = re.compile(r"^spare_([a-z0-9]+)_c([0-9]+)_([a-z0-9]+)_([0-9]+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def read_plan(path, level):
    plan = {"reach": None, "mix": {}, "tie": {}, "regions": {}}
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "reach":
                plan["reach"] = float(words[1])
            elif words[0] in ("mix", "tie"):
                plan[words[0]][words[1]] = (words[2], int(words[3]))
            elif words[0] == "region":
                if words[1] == level:
                    plan["regions"][words[2]] = int(words[3])
            else:
                raise ValueError(f"unknown plan row {words[0]}")
    if plan["reach"] is None or not plan["mix"] or not plan["tie"] or not plan["regions"]:
        raise ValueError(f"plan {path} lacks a reach, a mix, a tie or regions for {level}")
    return plan


def read_lef(paths, masters):
    """Size and pin directions of the named masters"""
    found = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    if master in masters:
                        found[master] = {"size": None, "pins": {}, "use": {}}
                elif master in found:
                    if words[0] == "SIZE":
                        found[master]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin:
                        found[master]["pins"][pin] = words[1]
                    elif words[0] == "USE" and pin:
                        found[master]["use"][pin] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "END" and len(words) > 1 and words[1] == master:
                        master = None
    missing = set(masters) - set(found)
    if missing:
        raise ValueError(f"no LEF for {sorted(missing)}")
    return found


def read_def(path):
    """Components (name, master, status, x, y) and the pins of each net"""
    units = 1000
    components = []
    nets = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    name, master = statement[1].replace("\\", ""), statement[2]
                    status, x, y = None, None, None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                            status = word
                            if word != "UNPLACED":
                                x, y = int(statement[index + 2]) / units, int(statement[index + 3]) / units
                    components.append((name, master, status, x, y))
                else:
                    name = statement[1].replace("\\", "")
                    pins = []
                    index = 2
                    while index < len(statement) and statement[index] != "+" and statement[index] != ";":
                        if statement[index] == "(":
                            pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                            index += 4
                        else:
                            index += 1
                    nets[name] = pins
            statement = []
    return components, nets


def judge(level, def_path, plan_path=PLAN, say=print):
    """Judge the spares of one layout; gives a list of (key, ok, text)"""
    plan = read_plan(plan_path, level)
    masters = {master for master, _ in list(plan["mix"].values()) + list(plan["tie"].values())}
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef = read_lef(lefs, masters)
    components, nets = read_def(def_path)
    items = []

    # Spares by cluster
    clusters = defaultdict(list)
    for name, master, status, x, y in components:
        match = NAME.match(name)
        if name.startswith("spare_"):
            if not match:
                items.append(("names", False, f"spare {name} does not follow the naming rule"))
                continue
            clusters[(match.group(1), int(match.group(2)))].append((name, match.group(3), master, status, x, y))
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pins_of[inst][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            match = NAME.match(inst)
            if match and match.group(3) in plan["tie"]:
                drivers[net] = inst

    # Clusters of each region
    for region, count in sorted(plan["regions"].items()):
        found = sorted(index for name, index in clusters if name == region)
        items.append((f"region:{region}", found == list(range(1, count + 1)),
                      f"region {region}: {len(found)} clusters of {count} planned"))
    stray = sorted({name for name, _ in clusters} - set(plan["regions"]))
    items.append(("regions", not stray, "no cluster outside the plan's regions" + (f", not {stray}" if stray else "")))

    # Each cluster: mix, placement, ties and open outputs
    wanted = {kind: count for kind, (_, count) in list(plan["mix"].items()) + list(plan["tie"].items())}
    kinds = {kind: master for kind, (master, _) in list(plan["mix"].items()) + list(plan["tie"].items())}
    faults = defaultdict(list)
    centres = []
    counts = defaultdict(int)
    for (region, index), cells in sorted(clusters.items()):
        label = f"{region}_c{index:02d}"
        have = defaultdict(int)
        for name, kind, master, status, x, y in cells:
            have[kind] += 1
            counts[kind] += 1
            if kinds.get(kind) != master:
                faults["mix"].append(f"{name} is {master}")
            if status != "FIXED":
                faults["placed"].append(f"{name} is {status}")
            if kind not in kinds:
                continue
            for pin, direction in lef[master]["pins"].items():
                use = lef[master]["use"].get(pin, "SIGNAL")
                if use in ("POWER", "GROUND"):
                    continue
                net = pins_of[name].get(pin)
                if direction == "OUTPUT":
                    if kind in plan["tie"]:
                        if net is None or not net.startswith(f"spare_{region}_c{index:02d}_"):
                            faults["ties"].append(f"{name}/{pin} drives {net}")
                    elif net is not None and len(nets[net]) > 1:
                        faults["open"].append(f"{name}/{pin} drives {net}")
                elif use == "CLOCK" or pin == "CLK":
                    if net is None or len(nets[net]) < 2 or net.startswith("spare_"):
                        faults["clock"].append(f"{name}/{pin} on {net}")
                else:
                    driver = drivers.get(net)
                    if driver is None or not driver.startswith(f"spare_{region}_c{index:02d}_"):
                        faults["ties"].append(f"{name}/{pin} on {net}")
        if dict(have) != wanted:
            faults["mix"].append(f"{label} holds {dict(sorted(have.items()))}")
        placed = [(x, y) for *_, x, y in cells if x is not None]
        if placed:
            centres.append((sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed)))
    for key, text in (("mix", "each cluster holds the plan's mix"), ("placed", "every spare placed and fixed"),
                      ("ties", "every spare input tied to its cluster's tie cells"),
                      ("clock", "every spare flop's clock on a clock net"), ("open", "every spare output open")):
        found = faults[key]
        items.append((key, not found, text + (f": {len(found)} faults, first {found[:3]}" if found else "")))
    total = sum(counts.values())
    planned = sum(plan["regions"].values()) * sum(wanted.values())
    items.append(("count", total == planned, f"{total} spare cells of {planned} planned ("
                  + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)) + ")"))

    # Reach: the farthest placed cell from its nearest cluster
    worst, where = 0.0, None
    if centres:
        for name, master, status, x, y in components:
            if x is None or name.startswith("spare_") or master.startswith(NOT_LOGIC) or "ASAP7" not in master:
                continue
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > worst:
                worst, where = distance, name
    items.append(("reach", bool(centres) and worst <= plan["reach"],
                  f"farthest cell {worst:.1f} um from a cluster ({where}), reach {plan['reach']:.0f} um"))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", default=PLAN)
    args = parser.parse_args()
    print(f"[{args.level}] spares in {args.def_file}")
    try:
        items = judge(args.level, args.def_file, args.plan)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"[{args.level}] FAIL: the spare check could not read what it needs: {error!r}")
        print("spares: FAIL")
        return 1
    failures = 0
    for key, ok, text in items:
        print(f"[{args.level}] {'pass' if ok else 'FAIL'}: {text} (spares:{key})")
        failures += not ok
    print(f"{len(items) - failures} passed, {failures} failed")
    print(f"spares: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
