"""Union of the windows that design-rule draws covered.

The sign-off's DRC check on a large die runs its deck on a sample of
the die's windows and leaves each window's clip as drc/windowN.gds in its
run folder. This script reads the clips of one or more runs of the same
layout, finds the window of each from where its shapes lie, and prints
how many of the die's windows each run covered and how many all the runs
cover together. It judges nothing in the clips: the runs' own verdicts
stand.

    $PYTHON_EXE flow/checks/drc_windows.py --def build/mlp_slice/final.def \
        --windows 176 RUN_FOLDER...

With --block MASTER and --lef LEF (the block's view, for its size) it also
splits the count into windows that lie wholly inside a placed instance of
that block and the rest, since a hardened block's inside is drawn in the
block's own runs.

The clip keeps whole each shape that touches its window, and whole the
cells that cross its edge, so a window is placed from the box of the
clip's vias (V1 to V8), which are small; the die is split into --windows
equal windows in a grid of the die's aspect, and that box must lie
inside one of them, give or take a margin of 1.5 um.
A clip where it does not, a run folder without clips, or two clips of
one run in the same window stop the script with an error.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# V1 to V8 in the platform's layer map (V0 lies inside the cells)
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]

# How far a clip's vias may reach past its window, in um
MARGIN = 1.5


def die_area(def_file):
    """The die's width and height in um, from the DEF."""
    units = None
    with open(def_file) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                if units is None:
                    raise SystemExit(f"{def_file}: DIEAREA before UNITS")
                x1, y1, x2, y2 = (int(value) for value in found.groups())
                return (x2 - x1) / units, (y2 - y1) / units
    raise SystemExit(f"{def_file}: no DIEAREA")


def block_boxes(def_file, lef_file, master):
    """The boxes, in um, of the placed instances of one block."""
    size = None
    in_macro = False
    with open(lef_file) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                in_macro = True
            elif in_macro and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        raise SystemExit(f"{lef_file}: no SIZE for {master}")
    units = None
    boxes = []
    pattern = re.compile(r"\s*-\s+(\S+)\s+" + re.escape(master)
                         + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = pattern.match(line)
            if found:
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                width, height = size
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((found.group(1), x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f"{def_file}: no placed instance of {master}")
    return boxes


def grid_of(count, width, height):
    """Columns and rows whose product is count, nearest the die's aspect."""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        error = abs(math.log((width / columns) / (height / rows)))
        if best is None or error < best[0]:
            best = (error, columns, rows)
    return best[1], best[2]


def window_of(clip, columns, rows, width, height):
    """The (column, row) of one clip."""
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    # The clip keeps whole each shape that touches the window, and cells
    # that cross its edge whole; vias are small, so their box is the
    # window's, give or take the margin.
    common = None
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        common = box if common is None else common + box
    if common is None:
        raise SystemExit(f"{clip}: no via")
    pitch_x = width / columns
    pitch_y = height / rows
    column = int(((common.left + common.right) / 2) // pitch_x)
    row = int(((common.bottom + common.top) / 2) // pitch_y)
    inside = (column * pitch_x - MARGIN <= common.left and common.right <= (column + 1) * pitch_x + MARGIN
              and row * pitch_y - MARGIN <= common.bottom and common.top <= (row + 1) * pitch_y + MARGIN)
    if not inside or not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(
            f"{clip}: the box of its vias {common} is not inside one "
            f"{pitch_x:.3f} x {pitch_y:.3f} um window")
    reach = max(column * pitch_x - common.left, common.right - (column + 1) * pitch_x,
                row * pitch_y - common.bottom, common.top - (row + 1) * pitch_y)
    return column, row, reach


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--windows", type=int, required=True, help="the die's window count, as the run notes it")
    parser.add_argument("--block", help="a hardened block's master, to count windows inside it apart")
    parser.add_argument("--lef", help="the block's LEF view, for its size")
    parser.add_argument("runs", nargs="+", help="run folders, each with drc/window*.gds")
    args = parser.parse_args()

    width, height = die_area(args.def_file)
    columns, rows = grid_of(args.windows, width, height)
    print(f"die {width:.3f} x {height:.3f} um, {columns} x {rows} windows of "
          f"{width / columns:.3f} x {height / rows:.3f} um")
    union = set()
    farthest = 0.0
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            raise SystemExit(f"{run}: no drc/window*.gds")
        seen = set()
        for clip in clips:
            column, row, reach = window_of(clip, columns, rows, width, height)
            window = (column, row)
            farthest = max(farthest, reach)
            if window in seen:
                raise SystemExit(f"{clip}: window {window} is drawn twice in one run")
            seen.add(window)
        new = seen - union
        union |= seen
        print(f"{run}: {len(seen)} windows, {len(new)} not in the runs above, "
              f"union {len(union)} of {args.windows}")
    print(f"vias reach at most {farthest:.2f} um past their window (margin {MARGIN} um)")
    print(f"union: {len(union)} of {args.windows} windows ({100.0 * len(union) / args.windows:.1f}%)")
    if args.block:
        if not args.lef:
            raise SystemExit("--block needs --lef")
        boxes = block_boxes(args.def_file, args.lef, args.block)
        pitch_x = width / columns
        pitch_y = height / rows
        inside = set()
        for c in range(columns):
            for r in range(rows):
                for _, x1, y1, x2, y2 in boxes:
                    if (x1 <= c * pitch_x + 1e-6 and (c + 1) * pitch_x <= x2 + 1e-6
                            and y1 <= r * pitch_y + 1e-6 and (r + 1) * pitch_y <= y2 + 1e-6):
                        inside.add((c, r))
        outside = set((c, r) for c in range(columns) for r in range(rows)) - inside
        print(f"{len(boxes)} instances of {args.block}")
        for name, part in (("wholly inside one", inside), ("not wholly inside one", outside)):
            covered = len(part & union)
            share = 100.0 * covered / len(part) if part else 0.0
            print(f"windows {name}: {covered} of {len(part)} drawn ({share:.1f}%)")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print("windows in no draw (column, row from the south-west):")
    for start in range(0, len(missing), 12):
        print("  " + " ".join(f"({c},{r})" for c, r in missing[start:start + 12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
