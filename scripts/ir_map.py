#!/usr/bin/env python3
# =============================================================================
# ir_map.py   Coarse static IR drop map from a sign-off run
# =============================================================================

import csv
import sys

# Usage: ir_map.py IR_FOLDER NET [SUPPLY_V] [TILE_UM]
folder = sys.argv[1]
net = sys.argv[2]
supply = float(sys.argv[3]) if len(sys.argv) > 3 else 0.63
tile = float(sys.argv[4]) if len(sys.argv) > 4 else 20.0

worst = {}
count = 0
with open(f"{folder}/{net}.voltage.csv") as handle:
    rows = csv.reader(handle)
    next(rows)
    for instance, terminal, layer, x, y, volts in rows:
        drop = float(volts) if net == "VSS" else supply - float(volts)
        key = (int(float(x) // tile), int(float(y) // tile))
        worst[key] = max(worst.get(key, 0.0), drop)
        count += 1
if count == 0:
    sys.exit(f"no pins read from {folder}/{net}.voltage.csv")

columns = max(key[0] for key in worst) + 1
rows = max(key[1] for key in worst) + 1
print(f"Worst {net} drop in mV per {tile:g} um tile, north at the top")
print("y/x  " + " ".join(f"{int(column * tile):>3d}" for column in range(columns)))
for row in reversed(range(rows)):
    cells = [f"{worst.get((column, row), 0.0) * 1000:>3.0f}" for column in range(columns)]
    print(f"{int(row * tile):>3d}  " + " ".join(cells))
