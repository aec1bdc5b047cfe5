# Layout stream from DEF

import re
import sys

import klayout.db as db


def progress(text):
    print(f"[{design}] {text}", flush=True)


design = globals().get("design", "layout")
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
technology = globals()["technology"]
lefs = globals()["lefs"].split()
cell_layouts = globals()["cell_layouts"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# Read the DEF over the LEF views
# Every macro starts as an empty placeholder, so that the cell layouts
# read next fill it and no LEF shape takes a cell's place. The LEF paths
# are given whole, since those of the technology file count from the
# DEF's folder and lose the vias elsewhere.
tech = db.Technology.create_technology("stream")
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
progress(f"read {def_file}, top cell {top.name}")

# Fill the placeholders from the cell layouts
# A cell that is already drawn keeps its shapes, so a block's own copy of
# a standard cell adds nothing twice.
for path in cell_layouts:
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, cell_options)
    progress(f"read cell layouts {path}")

# Place the blocks as the DEF places them
# The DEF gives a block's lower left corner after its orientation. Read
# over empty placeholders, a mirrored block kept that corner as its
# origin, which put the top's south slices below the die. Each block's
# transformation is made again from its LEF size.
sizes = {}
for path in lefs:
    with open(path) as source:
        text = source.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
with open(def_file) as source:
    def_text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
orientations = {
    "N": lambda width, height: (db.DTrans.R0, 0, 0),
    "FS": lambda width, height: (db.DTrans.M0, 0, height),
    "S": lambda width, height: (db.DTrans.R180, width, height),
    "FN": lambda width, height: (db.DTrans.M90, width, 0),
}
placed = {}
for name, master, x, y, orientation in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", def_text, re.M):
    if master in sizes:
        if orientation not in orientations:
            progress(f"FAIL: block {name} has orientation {orientation}")
            sys.exit(1)
        width, height = sizes[master]
        code, dx, dy = orientations[orientation](width, height)
        placed.setdefault(master, []).append(db.DTrans(code, float(x) / units + dx, float(y) / units + dy))
for instance in top.each_inst():
    master = instance.cell.name
    if master in placed:
        now = instance.dcplx_trans
        wanted = min(placed[master], key=lambda trans: (trans.disp - now.disp).length()
                     if db.DCplxTrans(trans).angle == now.angle and trans.is_mirror() == now.is_mirror()
                     else float("inf"))
        placed[master].remove(wanted)
        if now.disp != wanted.disp:
            progress(f"moved a {master} from {now} to {wanted}")
        instance.dcplx_trans = db.DCplxTrans(wanted)

# Check that every used cell has a layout
used = set()
top_index = top.cell_index()
for index in top.called_cells():
    used.add(index)
empty = []
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
missing = [name for name in empty if not allow_empty.search(name)]
for name in empty:
    progress(f"{'allowed without a layout' if allow_empty.search(name) else 'FAIL: no layout for'} {name}")
if missing:
    progress(f"FAIL: {len(missing)} cells have no layout")
    sys.exit(1)

# Write the top cell and what it uses
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
# Leave the dates out, so that a stream of the same layout gives the same bytes
save.gds2_write_timestamps = False
save.select_cell(top_index)
layout.write(gds_file, save)
progress(f"wrote {gds_file} with {len(used)} cells under {top.name}")
