# GDS merge

import os
import re
import sys
import tempfile

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = globals()["design"]
def_file = globals()["def"]
extra_lefs = globals().get("lefs", "").split()
extra_gds = globals().get("gds", "").split()
out_file = globals()["out"]

# Memories have no layout, so they stay empty cells and sign-off takes them as black boxes
empty_allowed = re.compile(r"^fake(ram7?|regfile)_")


def fail(message):
    print(f"STREAM FAIL: {message}")
    sys.exit(1)


# The layout reader skips every MACRO of a LEF that holds a UNITS section, as the bank's abstract
# does, and makes an empty cell of it, which places a mirrored bank a bank height off. The reader
# gets a copy of such a LEF without the section; the technology LEF gives the units.
work_dir = tempfile.mkdtemp(prefix="stream_")
read_lefs = []
for lef in extra_lefs:
    with open(lef) as handle:
        text = handle.read()
    stripped = re.sub(r"^\s*UNITS\b.*?^\s*END\s+UNITS\b[^\n]*\n", "", text, flags=re.M | re.S)
    if stripped != text:
        lef = os.path.join(work_dir, os.path.basename(lef))
        with open(lef, "w") as handle:
            handle.write(stripped)
    read_lefs.append(lef)

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += read_lefs
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]


# Collect the masters that the LEF files define
masters = set()
for lef in lefs:
    with open(lef) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))

# Read the layout with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF has no cell {design}")
print(f"Read {def_file}: {layout.cells()} cells")

# Every master must have come with its size, since an empty cell is placed as if it had none
unsized = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                  if layout.cell(inst.cell_index).bbox().empty()})
if unsized:
    fail(f"{len(unsized)} masters came with no size from the LEFs, first {unsized[:5]}")

# Turn every master into a ghost cell, to be filled from its GDS
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
        cell.ghost_cell = True

# Merge the kit's cells, then the partitions' own GDS
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in kit_gds + extra_gds:
    if not os.path.exists(gds):
        fail(f"{gds} is missing")
    layout.read(gds, merge)
    print(f"Merged {gds}")

# Check that every cell has a layout, or is a memory
missing = []
kept_empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if empty_allowed.match(cell.name):
        cell.ghost_cell = False
        kept_empty.append(cell.name)
    elif cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, first {sorted(missing)[:5]}")
for name in sorted(set(kept_empty)):
    print(f"Kept {name} empty, as a black box")

# Write the top and what it uses
layout.write(out_file)
print(f"Wrote {out_file}: top cell {design}, {len(list(top.each_child_cell()))} child cells")
