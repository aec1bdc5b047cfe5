# GDS read-back

import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"views: {design} GDS FAIL, top cells {tops}, expected {design}")
    sys.exit(1)

# Report the outline in microns
box = layout.top_cell().dbbox()
print(f"views: {design} GDS read, top cell {design}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
