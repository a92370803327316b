#!/usr/bin/env python3
# Shape checksum of a GDS cell

import argparse
import collections
import hashlib
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError as error:
    print(f"GDS CELL FAIL: the klayout module can't be imported ({error})")
    sys.exit(1)

GDS_HEADER = b"\x00\x06\x00\x02"
SHOWN = 5


class Unexpected(Exception):
    pass


def fail(message):
    print(f"GDS CELL FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"gds_cell_check: {message}", flush=True)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            fail(f"{path} is not a GDS file (no HEADER record at its start)")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read ({error})")
    progress(f"read {path} ({os.path.getsize(path) / 1e6:.1f} MB, {layout.cells()} cells, "
             f"database unit {layout.dbu:g} um) in {time.time() - start:.1f} s")

    # Stop on a reference to a cell that the file never defines
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        fail(f"{path} places {count(len(ghosts), 'cell')} that it doesn't define, first {', '.join(ghosts[:SHOWN])}")
    return layout


# Put a closed contour in one form: no repeated or straight-through points, hull clockwise,
# holes counter-clockwise, starting at its lowest-left point
def contour(points, clockwise):
    points = [point for index, point in enumerate(points) if point != points[index - 1]] or points[:1]
    if not points:
        return ""
    changed = True
    while changed and len(points) > 2:
        changed = False
        for index in range(len(points)):
            x0, y0 = points[index - 1]
            x1, y1 = points[index]
            x2, y2 = points[(index + 1) % len(points)]
            cross = (x1 - x0) * (y2 - y1) - (y1 - y0) * (x2 - x1)
            ahead = (x1 - x0) * (x2 - x1) + (y1 - y0) * (y2 - y1)
            if cross == 0 and ahead > 0:
                del points[index]
                changed = True
                break
    area = sum(points[index - 1][0] * point[1] - point[0] * points[index - 1][1]
               for index, point in enumerate(points))
    if (area > 0) == clockwise and area != 0:
        points.reverse()
    first = points.index(min(points))
    points = points[first:] + points[:first]
    return " ".join(f"{x},{y}" for x, y in points)


def properties(item):
    if not item.has_prop_id():
        return ""
    return " " + repr(sorted((repr(key), repr(value)) for key, value in item.properties().items()))


# Write each shape of a cell as one line of text
def shape_records(layout, cell):
    records = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        layer = f"{info.layer}/{info.datatype}"
        for shape in cell.shapes(layer_index).each():
            if shape.is_array_member():
                raise Unexpected(f"a shape array on {layer}")
            if shape.is_box():
                box = shape.box
                points = [(box.left, box.bottom), (box.right, box.bottom), (box.right, box.top), (box.left, box.top)]
                record = f"S {layer} P {contour(points, True)}"
            elif shape.is_polygon():
                polygon = shape.polygon
                hull = contour([(point.x, point.y) for point in polygon.each_point_hull()], True)
                holes = sorted(contour([(point.x, point.y) for point in polygon.each_point_hole(hole)], False)
                               for hole in range(polygon.holes()))
                record = f"S {layer} P {' | '.join([hull] + holes)}"
            elif shape.is_path():
                path = shape.path
                points = [(point.x, point.y) for point in path.each_point()]
                forward = (" ".join(f"{x},{y}" for x, y in points), path.bgn_ext, path.end_ext)
                backward = (" ".join(f"{x},{y}" for x, y in reversed(points)), path.end_ext, path.bgn_ext)
                line, begin, end = min(forward, backward)
                record = f"S {layer} W {path.width} {path.round} {begin} {end} {line}"
            elif shape.is_text():
                text = shape.text
                trans = text.trans
                record = (f"S {layer} T {text.string!r} {trans.rot} {trans.is_mirror()} {trans.disp.x},{trans.disp.y} "
                          f"{text.size} {text.font} {text.halign} {text.valign}")
            else:
                raise Unexpected(f"a shape of type {shape.type()} on {layer}")
            records.append(record + properties(shape))
    return records


# Write each instance of a cell as one line of text, naming its child by name and checksum
def instance_records(layout, cell, checksums):
    records = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        child = layout.cell(instance.cell_index)
        if array.is_complex():
            trans = array.cplx_trans
            placement = f"{trans.angle!r} {trans.mag!r} {trans.is_mirror()} {trans.disp.x},{trans.disp.y}"
        else:
            trans = array.trans
            placement = f"{trans.rot * 90} {trans.is_mirror()} {trans.disp.x},{trans.disp.y}"
        if array.is_regular_array():
            placement += f" array {array.a.x},{array.a.y} x {array.na} {array.b.x},{array.b.y} x {array.nb}"
        elif array.size() != 1:
            raise Unexpected(f"an irregular array of {child.name}")
        records.append(f"I {child.name} {checksums[child.cell_index()]} {placement}{properties(instance)}")
    return records


def digest(shapes, instances):
    hasher = hashlib.sha256()
    for record in sorted(shapes) + sorted(instances):
        hasher.update(record.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


# Find the cells below a cell, not looking inside the left-out cells
def cells_below(layout, cell, leave_out):
    below = set()
    waiting = [cell.cell_index()]
    while waiting:
        index = waiting.pop()
        if index != cell.cell_index() and layout.cell(index).name in leave_out:
            continue
        for child in layout.cell(index).each_child_cell():
            if child not in below:
                below.add(child)
                waiting.append(child)
    return below


# Hash a cell and every cell below it, children first
# A left-out cell stands in its parents' records under its name alone, so its placements still count.
def checksum_tree(layout, cell, path, leave_out):
    below = cells_below(layout, cell, leave_out)
    placed = {layout.cell(index).name for index in below}
    absent = sorted(name for name in leave_out if name not in placed)
    if absent:
        fail(f"{', '.join(absent)}, which the check leaves out, is not below {cell.name} in {path}")
    checksums = {}
    names = {}
    try:
        for index in layout.each_cell_bottom_up():
            if index not in below and index != cell.cell_index():
                continue
            current = layout.cell(index)
            if current.name in leave_out:
                checksums[index] = names[current.name] = "left-out"
                continue
            shapes = shape_records(layout, current)
            instances = instance_records(layout, current, checksums)
            checksums[index] = digest(shapes, instances)
            names[current.name] = checksums[index]
            if index == cell.cell_index():
                own = (shapes, instances)
    except Unexpected as error:
        fail(f"{current.name} in {path} holds {error}, which this check doesn't read")
    return checksums[cell.cell_index()], names, own


def find_top(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path} has no cell {name}")
    if not cell.is_top():
        parents = sorted(layout.cell(index).name for index in cell.each_parent_cell())
        fail(f"{name} is not the top cell of {path} (it is placed in {', '.join(parents[:SHOWN])})")
    others = sum(1 for index in layout.each_top_cell()) - 1
    if others:
        progress(f"{path} also holds {others} other top cells, placed nowhere, which are left out")
    return cell


# Hash one cell and report its size
def measure(layout, cell, path, leave_out):
    start = time.time()
    checksum, names, own = checksum_tree(layout, cell, path, leave_out)
    left_out = f", {', '.join(sorted(leave_out))} left out" if leave_out else ""
    progress(f"{cell.name} in {path}: {len(own[0])} shapes and {len(own[1])} instances of its own, "
             f"{len(names) - 1} cells below it{left_out}, hashed in {time.time() - start:.1f} s")
    progress(f"  sha256 {checksum}")
    return checksum, names, own


# Name what differs between two versions of a cell
def explain(name, ours, theirs, our_label, their_label):
    lines = []
    for kind, position in (("shape", 0), ("instance", 1)):
        ours_only = collections.Counter(ours[2][position]) - collections.Counter(theirs[2][position])
        theirs_only = collections.Counter(theirs[2][position]) - collections.Counter(ours[2][position])
        if not ours_only and not theirs_only:
            continue
        # Shape records carry the layer second and instance records the child's name
        where = sorted({record.split()[1] for record in list(ours_only) + list(theirs_only)})
        lines.append(f"{count(sum(ours_only.values()), kind)} of its own only in the {our_label} and "
                     f"{sum(theirs_only.values())} only in the {their_label} "
                     f"({'on' if kind == 'shape' else 'of'} {', '.join(where[:SHOWN])})")
        for label, records in ((our_label, ours_only), (their_label, theirs_only)):
            for record in sorted(records)[:SHOWN]:
                progress(f"  only in the {label}: {record[:160]}")
    changed = sorted(child for child in set(ours[1]) & set(theirs[1])
                     if child != name and ours[1][child] != theirs[1][child])
    missing = sorted(set(theirs[1]) - set(ours[1]))
    extra = sorted(set(ours[1]) - set(theirs[1]))
    if changed:
        lines.append(f"{count(len(changed), 'cell')} below it with other content ({', '.join(changed[:SHOWN])})")
    if missing:
        lines.append(f"{count(len(missing), 'cell')} below it only in the {their_label} ({', '.join(missing[:SHOWN])})")
    if extra:
        lines.append(f"{count(len(extra), 'cell')} below it only in the {our_label} ({', '.join(extra[:SHOWN])})")
    return ", ".join(lines) or "the records match but the checksums don't"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="GDS that places the cell, or whose top cell it is with --top")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", action="store_true", help="the cell is the top cell of the layout")
    held = parser.add_mutually_exclusive_group(required=True)
    held.add_argument("--reference", help="GDS whose top cell the cell must equal")
    held.add_argument("--expect", metavar="SHA256", help="checksum that the cell must have")
    held.add_argument("--print", action="store_true", help="print the checksum of the cell and hold it to nothing")
    parser.add_argument("--differs", help="GDS whose top cell must differ from the reference")
    parser.add_argument("--leave-out", action="append", default=[], metavar="CELL",
                        help="cell below the checked one whose content is left out, its placements kept")
    args = parser.parse_args()
    if args.differs and not args.reference:
        parser.error("--differs needs --reference")
    if args.expect is not None and not re.fullmatch("[0-9a-f]{64}", args.expect):
        fail(f"the held checksum {args.expect!r} is not a sha256 in lower-case hex")
    leave_out = set(args.leave_out)
    if args.cell in leave_out:
        parser.error(f"--leave-out names the checked cell {args.cell}")
    start = time.time()
    failures = []
    for path in [args.layout] + [path for path in (args.reference, args.differs) if path]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the reference and hash its top cell
    if args.reference:
        reference = read_layout(args.reference)
        reference_cell = find_top(reference, args.cell, args.reference)
        reference_sum = measure(reference, reference_cell, args.reference, leave_out)

    # Find the cell in the layout and hash it
    layout = read_layout(args.layout)
    if args.reference and abs(layout.dbu - reference.dbu) > 1e-12:
        fail(f"{args.layout} has a database unit of {layout.dbu:g} um and {args.reference} one of {reference.dbu:g} um")
    if args.top:
        cell = find_top(layout, args.cell, args.layout)
    else:
        cell = layout.cell(args.cell)
        if cell is None:
            fail(f"{args.layout} has no cell {args.cell}")
        placements = collections.Counter()
        for parent in cell.each_parent_inst():
            placements[layout.cell(parent.parent_cell_index()).name] += parent.inst().size()
        if not placements:
            fail(f"{args.cell} is placed in no cell of {args.layout}")
        progress(f"{args.cell} is placed {', '.join(f'{count} times in {name}' for name, count in sorted(placements.items()))}")
    layout_sum = measure(layout, cell, args.layout, leave_out)
    left_out = f" with {', '.join(sorted(leave_out))} left out" if leave_out else ""

    # Give the checksum alone when asked for it
    if args.print:
        print(f"GDS CELL SHA256: {layout_sum[0]} for {args.cell} in {args.layout}{left_out} (database unit {layout.dbu:g} um)")
        return

    # Compare with the held checksum
    if args.expect:
        if layout_sum[0] == args.expect:
            progress(f"{args.cell} in {args.layout} has the held checksum")
        else:
            failures.append(f"{args.cell} in {args.layout}{left_out} has sha256 {layout_sum[0]}, not the held {args.expect}")

    # Compare with the reference
    if args.reference:
        if layout_sum[0] == reference_sum[0]:
            progress(f"{args.cell} in {args.layout} has the checksum of the top cell of {args.reference}")
        else:
            failures.append(f"{args.cell} in {args.layout} differs from the top cell of {args.reference}{left_out}: "
                            + explain(args.cell, layout_sum, reference_sum, "layout", "reference"))

    # Show that the reference can be told from another version of the cell
    if args.differs:
        other = read_layout(args.differs)
        if abs(other.dbu - reference.dbu) > 1e-12:
            fail(f"{args.differs} has a database unit of {other.dbu:g} um and {args.reference} one of {reference.dbu:g} um")
        other_cell = find_top(other, args.cell, args.differs)
        other_sum = measure(other, other_cell, args.differs, leave_out)
        if other_sum[0] == reference_sum[0]:
            failures.append(f"the top cell of {args.differs} has the checksum of the top cell of {args.reference}, "
                            f"so the two versions of {args.cell} can't be told apart")
        else:
            progress(f"{args.cell} in {args.differs} differs from the reference: "
                     + explain(args.cell, other_sum, reference_sum, "other file", "reference"))

    progress(f"finished in {time.time() - start:.1f} s")
    for failure in failures:
        print(f"GDS CELL FAIL: {failure}")
    if failures:
        sys.exit(1)
    if args.expect:
        verdict = f"GDS CELL PASS: {args.cell} in {args.layout}{left_out} has the held checksum (sha256 {args.expect[:16]})"
    else:
        verdict = (f"GDS CELL PASS: {args.cell} in {args.layout} equals the top cell of {args.reference}{left_out} "
                   f"(sha256 {reference_sum[0][:16]})")
    if args.differs:
        verdict += f" and differs from that of {args.differs}"
    print(verdict)


if __name__ == "__main__":
    main()
