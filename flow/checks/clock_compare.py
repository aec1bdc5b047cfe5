#!/usr/bin/env python3
"""Summarize the top's clock arrivals by unit, and compare two layouts.

Reads the lists that flow/lib/clock_arrivals.tcl writes (instance, master,
arrival in ps, x and y in um, one flop a line). Prints, for each list, the
range over all flops, over the flops without spares, and over each unit
(the instance name up to its first dot), with the spare flops apart. With
two lists, it also prints the change of each flop that both hold. An
unparsed line or an empty list stops it with an error.
"""

import argparse
import re
import statistics
import sys


def load(path):
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, master, arrival, x, y = fields
            try:
                flops[name] = (master, float(arrival), float(x), float(y))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not flops:
        sys.exit(f"{path}: no flop listed")
    return flops


def unit(name):
    if name.startswith("spare_"):
        match = re.match(r"spare_([a-z0-9]+)_", name)
        return "spares, " + (match.group(1) if match else "?")
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "(top registers)"


def row(label, values):
    return f"{label:<28} {len(values):>6} {min(values):>7.1f} {statistics.mean(values):>7.1f} {max(values):>7.1f} {max(values) - min(values):>7.1f}"


def summarize(title, flops):
    print(title)
    print(f"{'flops':<28} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}")
    print(row("all", [value[1] for value in flops.values()]))
    print(row("all but spares", [value[1] for name, value in flops.items() if not name.startswith("spare_")]))
    groups = {}
    for name, value in flops.items():
        groups.setdefault(unit(name), []).append(value[1])
    for label in sorted(groups):
        print(row(label, groups[label]))
    print("latest five:")
    for name, value in sorted(flops.items(), key=lambda item: -item[1][1])[:5]:
        print(f"  {name} {value[1]:.1f} ps at ({value[2]:.1f}, {value[3]:.1f})")
    print("earliest five:")
    for name, value in sorted(flops.items(), key=lambda item: item[1][1])[:5]:
        print(f"  {name} {value[1]:.1f} ps at ({value[2]:.1f}, {value[3]:.1f})")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", help="the layout's list")
    parser.add_argument("--before", help="an earlier layout's list to compare with")
    args = parser.parse_args()
    after = load(args.arrivals)
    if args.before:
        before = load(args.before)
        summarize(f"before: {args.before}", before)
    summarize(f"after: {args.arrivals}", after)
    if args.before:
        common = sorted(set(before) & set(after))
        if not common:
            sys.exit("the two lists share no flop")
        changes = [after[name][1] - before[name][1] for name in common]
        print(f"change of the {len(common)} flops in both (ps): mean {statistics.mean(changes):+.1f}, "
              f"from {min(changes):+.1f} to {max(changes):+.1f}")
        print(f"flops only after: {len(set(after) - set(before))}, only before: {len(set(before) - set(after))}")


if __name__ == "__main__":
    main()
