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
save.select_cell(top_index)
layout.write(gds_file, save)
progress(f"wrote {gds_file} with {len(used)} cells under {top.name}")
