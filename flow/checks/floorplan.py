#!/usr/bin/env python3
"""Floorplan targets of a placed level"""

import argparse
import glob
import os
import re
import sys

import spares

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROW = 0.27
TRACK_GRID = 0.432
SLICE_ROW_GRID = 0.54
PIN_CHANNEL = 5.0
SITE = (0.054, 0.27)
MAX_ASPECT = 1.05
MAX_CHANNEL = 10.0
# The spine was sized for 60% at placement; the tree and hold repair add
# about three points after it.
SPINE_SHARE = 0.65

TARGETS = {
    "mlp_slice": {
        "utilization": (0.60, 0.70),
        "top_layer": "M6",
        "pin_layers": {"M3", "M5"},
        "north_pins": (),
        "macros": {"fakeregfile_128x64"},
    },
    "mlp_engine": {
        "utilization": None,
        "top_layer": "M7",
        "pin_layers": {"M5", "M7"},
        "north_pins": ("wt_", "act_"),
        "macros": {"fakeregfile_128x64", "fakeram7_128x64", "fakeram7_64x256", "mlp_slice"},
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
            print(f"[{self.level}] pass: {text}")
        else:
            self.failures += 1
            print(f"[{self.level}] FAIL: {text}")


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "RECT" and master and pin and pin not in ("VDD", "VSS"):
                    pins[master].setdefault(pin, []).append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def def_section(text, name):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    return [entry for entry in found.group(1).split(";") if entry.strip()] if found else []


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "stripes": [], "rows": []}
    with open(path) as source:
        text = source.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) * scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M):
        design["rows"].append((int(row.group(1)) * scale, int(row.group(2)) * scale, int(row.group(3)) * int(row.group(4))))
    for entry in def_section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if words[0] == "-" and place:
            design["components"].append({
                "name": words[1].replace("\\", ""), "master": words[2],
                "x": int(place.group(2)) * scale, "y": int(place.group(3)) * scale,
                "orient": place.group(4)})
    for entry in def_section(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+) \(", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry or not (layer and place):
            continue
        design["pins"].append({
            "name": words[1], "layer": layer.group(1),
            "x": int(place.group(2)) * scale, "y": int(place.group(3)) * scale})
    for entry in def_section(text, "SPECIALNETS"):
        for shape in re.finditer(r"(?:NEW|ROUTED) (M\d) (\d+) \+ SHAPE (\w+)", entry):
            if int(shape.group(2)) > 0:
                design["stripes"].append((shape.group(1), shape.group(3)))
    for entry in def_section(text, "BLOCKAGES"):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if "PLACEMENT" in entry and box:
            design["blockages"].append({"soft": "SOFT" in entry, "box": [int(value) * scale for value in box.groups()]})
    return design


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_side(component, sizes, pins):
    """The edge that the macro's pins face, from its LEF pins and orientation."""
    width, _ = sizes[component["master"]]
    left = sum(1 for boxes in pins[component["master"]].values() for box in boxes if box[0] < 0.1)
    right = sum(1 for boxes in pins[component["master"]].values() for box in boxes if box[2] > width - 0.1)
    side = "west" if left >= right else "east"
    if component["orient"] in ("MY", "FN", "R180", "S"):
        side = "east" if side == "west" else "west"
    return side


def read_setting(level, name):
    with open(os.path.join("flow", level, "setup.tcl")) as setup:
        found = re.search(rf"^set {name} (.+)$", setup.read(), re.M)
    return found.group(1).strip() if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice abstract")
    args = parser.parse_args()
    target = TARGETS[args.level]
    report = Report(args.level)
    print(f"[{args.level}] checking {args.def_file}")

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in
             ("fakeregfile_128x64", "fakeram7_128x64", "fakeram7_64x256")]
    sizes, pins = read_lef_sizes(lefs + args.lef)
    design = read_def(args.def_file)
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1

    # Outline grid
    if args.level == "mlp_slice":
        report.check(on_grid(width, TRACK_GRID), f"width {width:.3f} um is a multiple of {TRACK_GRID} um")
        rows = height / ROW
        report.check(on_grid(height, ROW) and round(rows) % 2 == 0, f"height {height:.3f} um is an even number of rows ({rows:.1f})")

    # Utilization
    macros = [c for c in design["components"] if c["master"] in target["macros"]]
    cells = [c for c in design["components"] if c["master"] not in target["macros"] and c["master"] in sizes]
    fill = ("TAPCELL", "FILLER", "DECAP")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if not c["master"].startswith(fill))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    utilization = (cell_area + macro_area) / (width * height)
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["name"].startswith("spare_"))
    spare_count = sum(1 for c in cells if c["name"].startswith("spare_"))
    print(f"[{args.level}] note: {spare_count} spare cells take {spare_area:.1f} um2; utilization "
          f"{utilization:.3f} with them, {(cell_area - spare_area + macro_area) / (width * height):.3f} without")
    if target["utilization"]:
        low, high = target["utilization"]
        report.check(low <= utilization <= high, f"utilization {utilization:.3f} within {low} to {high}")
    else:
        print(f"[{args.level}] note: utilization {utilization:.3f}, no target at this level")

    # Pin sides and layers
    north = [p for p in design["pins"] if p["name"].startswith(target["north_pins"])] if target["north_pins"] else []
    south = [p for p in design["pins"] if p not in north]
    report.check(all(abs(p["y"] - y2) < 1.0 for p in north), f"{len(north)} pins on the north edge")
    report.check(all(abs(p["y"] - y1) < 1.0 for p in south), f"{len(south)} pins on the south edge")
    wrong_layer = [p["name"] for p in design["pins"] if p["layer"] not in target["pin_layers"]]
    report.check(not wrong_layer, f"pins on {sorted(target['pin_layers'])} only" + (f", not {wrong_layer[:3]}" if wrong_layer else ""))

    # Macro orientation and the channel before each pin edge
    boxes = [(c["name"], placed_box(c, sizes)) for c in macros]
    for component in macros:
        if component["master"] == "mlp_slice":
            continue
        box = placed_box(component, sizes)
        report.check(component["orient"] in ("N", "FN", "S", "FS", "R0", "MY", "MX", "R180"),
                     f"{component['name']} keeps its M4 pins horizontal ({component['orient']})")
        side = pin_side(component, sizes, pins)
        edge = box[0] if side == "west" else box[2]
        reach = [edge - PIN_CHANNEL, edge] if side == "west" else [edge, edge + PIN_CHANNEL]
        inside = x1 <= reach[0] and reach[1] <= x2
        blocked = [name for name, other in boxes if name != component["name"]
                   and other[0] < reach[1] and other[2] > reach[0] and other[1] < box[3] and other[3] > box[1]]
        report.check(inside and not blocked, f"{component['name']} faces a {PIN_CHANNEL} um channel on its {side} edge")

    # Die shape, channels and the spine's share of rows
    if args.level == "mlp_engine":
        aspect = height / width
        report.check(1 / MAX_ASPECT <= aspect <= MAX_ASPECT, f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} within {MAX_ASPECT}")
        slices = sorted((placed_box(c, sizes) for c in macros if c["master"] == "mlp_slice"), key=lambda box: (box[1], box[0]))
        for low, high in ((slices[0], slices[1]), (slices[2], slices[3])):
            gap = high[0] - low[2]
            report.check(0 < gap <= MAX_CHANNEL, f"channel of {gap:.3f} um between slices at y {low[1]:.2f}")
        bottom = max(box[3] for box in slices[:2])
        top = min(box[1] for box in slices[2:])
        rows = sum(count * SITE[0] * SITE[1] for x, y, count in design["rows"] if bottom <= y < top)
        spine_cells = [c for c in cells if bottom <= c["y"] < top and not c["master"].startswith(fill)]
        spine_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spine_cells)
        share = spine_area / rows if rows else 1.0
        report.check(share <= SPINE_SHARE, f"top cells in the spine {spine_area:.0f} um2, {100 * share:.1f}% of its rows ({rows:.0f} um2)")

    # Slice placement at the top
    if args.level == "mlp_engine":
        middle = (y1 + y2) / 2
        for component in macros:
            if component["master"] != "mlp_slice":
                continue
            upper = component["y"] > middle
            expected = ("R0", "N") if upper else ("MX", "FS")
            report.check(component["orient"] in expected,
                         f"{component['name']} is {component['orient']} {'above' if upper else 'below'} the spine")
            report.check(on_grid(component["x"], TRACK_GRID) and on_grid(component["y"], SLICE_ROW_GRID),
                         f"{component['name']} at {component['x']:.3f} {component['y']:.3f} on the 0.432 x 0.54 grid")

    # Keep-outs beside the partial-sum stores
    if args.level == "mlp_slice":
        soft = [b["box"] for b in design["blockages"] if b["soft"]]
        for component in macros:
            box = placed_box(component, sizes)
            side = pin_side(component, sizes, pins)
            edge = box[0] if side == "west" else box[2]
            near = [b for b in soft if b[1] < box[3] and b[3] > box[1]
                    and min(abs(b[0] - edge), abs(b[2] - edge)) < PIN_CHANNEL + 4.0]
            report.check(bool(near), f"{component['name']} has a free strip beside its {side} pin edge")
            report.check(abs(box[3] - y2) < 0.5, f"{component['name']} stands at the north edge")

    # Routing layers
    top_layer = target["top_layer"]
    signal = read_setting(args.level, "signal_layers")
    report.check(signal is not None and signal.split("-")[-1] == top_layer, f"signal layers {signal} end at {top_layer}")
    strap_layers = sorted({layer for layer, shape in design["stripes"] if shape == "STRIPE"})
    if args.level == "mlp_slice":
        above = [layer for layer in strap_layers if LAYERS.index(layer) > LAYERS.index("M6")]
        report.check(not above, f"supply straps on {strap_layers}, none above M6")
    else:
        report.check("M7" not in strap_layers and {"M8", "M9"} <= set(strap_layers),
                     f"supply straps on {strap_layers}: M8 and M9, none on M7")

    # Spare cells as planned (see the specification, Spare cells)
    for key, ok, text in spares.judge(args.level, args.def_file):
        report.check(ok, text)

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
