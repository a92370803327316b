#!/usr/bin/env python3
# Top GDS with one own shape or one bank placement moved

import os
import sys

import klayout.db as db

if len(sys.argv) != 5:
    print("usage: python3 tests/cases/gds_top_changed.py TOP_GDS TOP_CELL BANK_CELL OUT_DIR", file=sys.stderr)
    sys.exit(1)
top_gds, top_name, bank_name, out_dir = sys.argv[1:]
os.makedirs(out_dir, exist_ok=True)

# M3 drawing layer of the ASAP7 layer map
M3 = (30, 0)
EAST = db.Trans(db.Vector(1, 0))


def stop(message):
    print(f"{top_gds}: {message}", file=sys.stderr)
    sys.exit(1)


def read_top():
    layout = db.Layout()
    layout.read(top_gds)
    cell = layout.cell(top_name)
    if cell is None or not cell.is_top():
        stop(f"no top cell {top_name}")
    return layout, cell


def write(layout, name, change):
    path = os.path.join(out_dir, name)
    layout.write(path)
    print(f"Wrote {path} with {change}")


# Write the top again unchanged
layout, cell = read_top()
write(layout, "copy.gds", "no change, read and written again")

# Move the lowest-left M3 shape of the top cell itself by one database unit to the east
layout, cell = read_top()
layer = layout.find_layer(*M3)
shapes = list(cell.shapes(layer).each()) if layer is not None else []
if not shapes:
    stop(f"{top_name} holds no M3 shape of its own")
shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
before = str(shape)
shape.transform(EAST)
write(layout, "shape.gds", f"M3 shape of {top_name} moved from {before} to {shape}")

# Move the lowest-left placement of the bank by one database unit to the east
layout, cell = read_top()
placements = [instance for instance in cell.each_inst() if layout.cell(instance.cell_index).name == bank_name]
if not placements:
    stop(f"{top_name} places no {bank_name}")
instance = min(placements, key=lambda item: (item.trans.disp.x, item.trans.disp.y))
before = str(instance.trans)
instance.transform(EAST)
write(layout, "bank.gds", f"placement of {bank_name} in {top_name} moved from {before} to {instance.trans}")
