#!/usr/bin/env python3
"""Flow gate on the last stage reached"""

import argparse
import fnmatch
import os
import re
import sys

import spares

STAGES = ("final", "eco", "route", "cts", "spares", "place", "floorplan")
SPARED = ("final", "eco", "route", "cts", "spares")
ROUTED = ("final", "eco", "route")
CLOCKED = ("final", "eco", "route", "cts")
MODES = ("func", "shift")
PATTERNS = os.path.join(os.path.dirname(__file__), "..", "..", "tools", "log_patterns.tsv")


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.passes = 0
        self.failures = 0
        self.held = 0

    def say(self, text):
        print(f"[{self.level}] {text}", flush=True)

    def check(self, key, ok, text):
        item = f"{self.level}:{key}"
        if ok:
            self.passes += 1
            self.say(f"pass: {text}")
            return
        reason = next((why for pattern, why in self.pending if fnmatch.fnmatchcase(item, pattern)), None)
        if reason is None:
            self.failures += 1
            self.say(f"FAIL: {text} ({item})")
        else:
            self.held += 1
            self.say(f"pending: {text} ({item}: {reason})")


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def read_metrics(path):
    figures = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def read_patterns(path):
    patterns = {}
    with open(path) as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                name, expression = line.rstrip("\n").split("\t", 1)
                patterns.setdefault(name, []).append(re.compile(expression))
    return patterns


def number(figures, key):
    if key not in figures:
        raise KeyError(key)
    return float(figures[key])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--pending", action="append", help="a list of open items; may be given more than once")
    parser.add_argument("--stage", choices=STAGES, help="judge this stage, not the last one reached")
    args = parser.parse_args()
    pending = []
    for path in args.pending or ["signoff/pending"]:
        pending += read_pending(path)
    gate = Gate(args.level, pending)

    # Find the last stage reached
    # A level skips stages that it does not use. Figures of a later stage
    # that are older than those of the stage before them were left by an
    # earlier run and do not count.
    stage = args.stage
    if stage is None:
        previous = 0.0
        for name in reversed(STAGES):
            path = os.path.join(args.build, f"{name}.metrics")
            if not os.path.exists(path):
                continue
            if os.path.getmtime(path) < previous:
                break
            previous = os.path.getmtime(path)
            stage = name
    if stage is None:
        gate.say(f"FAIL: no stage figures in {args.build}")
        print("0 passed, 1 failed")
        return 1
    metrics = os.path.join(args.build, f"{stage}.metrics")
    log = os.path.join(args.build, "logs", f"{stage}.log")
    gate.say(f"judging stage {stage} from {metrics} and {log}")

    try:
        figures = read_metrics(metrics)
        patterns = read_patterns(PATTERNS)
        with open(log) as source:
            lines = source.read().splitlines()

        # Constraints
        unmatched = [line for line in lines if any(p.search(line) for p in patterns["unmatched_constraint"])]
        gate.check("sdc", not unmatched, f"{len(unmatched)} constraints match nothing"
                   + (f", first: {unmatched[0]}" if unmatched else ""))
        count = number(figures, "unconstrained_endpoints")
        gate.check("constrained", count == 0, f"{count:.0f} unconstrained endpoints")

        # Layout
        count = number(figures, "illegal_macros")
        gate.check("macros", count == 0, f"{count:.0f} macros unplaced, off the die or overlapping")
        count = number(figures, "open_supply_pins")
        gate.check("grid", count == 0, f"{count:.0f} supply pins without a net")
        if stage in ROUTED:
            count = number(figures, "unrouted_nets")
            gate.check("routing:unrouted", count == 0, f"{count:.0f} signal nets without wire")
            count = number(figures, "drc")
            gate.check("routing:violations", count == 0, f"{count:.0f} router rule violations")
            if "overflow" in figures:
                gate.say(f"note: {number(figures, 'overflow'):.0f} global route overflows")
        else:
            gate.say(f"note: {stage} is not routed, so wires and router rules are not judged")

        # Slack
        for mode in MODES:
            key = f"setup_{mode}_slow_ps"
            if key in figures:
                slack = number(figures, key)
                gate.check(f"slack:setup/{mode}/SS", slack >= 0, f"setup slack {slack:+.1f} ps in {mode} at slow")
            key = f"hold_{mode}_fast_ps"
            if key in figures and stage in CLOCKED:
                slack = number(figures, key)
                gate.check(f"slack:hold/{mode}/FF", slack >= 0, f"hold slack {slack:+.1f} ps in {mode} at fast")
        if stage not in CLOCKED:
            gate.say(f"note: {stage} has ideal clocks, so hold is not judged")
        if not any(key.startswith("setup_") for key in figures):
            raise KeyError("setup slack by mode")

        # Spare cells, from the stage's layout (see the specification, Spare cells)
        if stage in SPARED:
            for key, ok, text in spares.judge(args.level, os.path.join(args.build, f"{stage}.def"), say=gate.say):
                gate.check(f"spares:{key}", ok, text)
        else:
            gate.say(f"note: {stage} comes before the spare stage, so spares are not judged")
    except (OSError, KeyError, ValueError, IndexError) as error:
        gate.failures += 1
        gate.say(f"FAIL: the gate could not read what it needs: {error!r}")

    if gate.held:
        gate.say(f"{gate.held} items failed and are pending")
    print(f"{gate.passes} passed, {gate.failures} failed")
    return 1 if gate.failures else 0


if __name__ == "__main__":
    sys.exit(main())
