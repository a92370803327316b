#!/usr/bin/env python3
# Bank GDS with one shape moved

import os
import sys

import klayout.db as db

if len(sys.argv) != 4:
    print("usage: python3 tests/cases/gds_cell_changed.py BANK_GDS CELL OUT_DIR", file=sys.stderr)
    sys.exit(1)
bank_gds, cell_name, out_dir = sys.argv[1:]
os.makedirs(out_dir, exist_ok=True)

# Metal drawing layers M1 to M6 of the ASAP7 layer map
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0)}


def read_bank():
    layout = db.Layout()
    layout.read(bank_gds)
    cell = layout.cell(cell_name)
    if cell is None or not cell.is_top():
        print(f"{bank_gds} has no top cell {cell_name}", file=sys.stderr)
        sys.exit(1)
    return layout, cell


# Move the lowest-left shape of one layer in a cell by one database unit to the east
def move_shape(layout, cell, metal):
    layer = layout.find_layer(*METALS[metal])
    if layer is None:
        return None
    shapes = list(cell.shapes(layer).each())
    if not shapes:
        return None
    shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
    before = str(shape)
    shape.transform(db.Trans(db.Vector(1, 0)))
    return f"{metal} shape of {cell.name} moved from {before} to {shape}"


def write(layout, name, change):
    path = os.path.join(out_dir, name)
    layout.write(path)
    print(f"Wrote {path} with {change}")


# Write the bank again unchanged
layout, cell = read_bank()
write(layout, "copy.gds", "no change, read and written again")

# Move one M3 shape of the bank cell itself
layout, cell = read_bank()
change = move_shape(layout, cell, "M3")
if change is None:
    print(f"{cell_name} in {bank_gds} holds no M3 shape", file=sys.stderr)
    sys.exit(1)
write(layout, "moved.gds", change)

# Move one M1 shape of the first cell placed in the bank that has one, keeping its name
layout, cell = read_bank()
change = None
for child in sorted((layout.cell(index) for index in cell.each_child_cell()), key=lambda item: item.name):
    change = move_shape(layout, child, "M1")
    if change is not None:
        break
if change is None:
    print(f"no cell placed in {cell_name} holds an M1 shape", file=sys.stderr)
    sys.exit(1)
write(layout, "child.gds", change)
