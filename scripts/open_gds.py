# =============================================================================
# open_gds.py   Read the hand-off GDS once in KLayout
# =============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != sys.argv[2]:
    sys.exit(f"FAIL top cells {[cell.name for cell in tops]}, expected {sys.argv[2]}")
box = tops[0].dbbox()
print(f"gds      top cell {tops[0].name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")
