#!/usr/bin/env python3
# Bank timing models with a few tables on other axes

import bisect
import itertools
import os
import re
import sys

if len(sys.argv) != 3:
    print("usage: python3 tests/cases/liberty_resampled.py MODEL.lib OUT_DIR", file=sys.stderr)
    sys.exit(1)
source, out_dir = sys.argv[1:]
os.makedirs(out_dir, exist_ok=True)
with open(source) as model:
    text = model.read()

# Each case gives a table of a pin's clk arc a linear function of its indices in the base, and the
# same function plus a step on other axes in the compared model. The step takes its value at the anchor (the
# base's first or last index points) and shrinks away from it, so that is where its largest difference lies.
# Each compared axis stops short of the anchor, starts after it, lies around it, or is the base's first point
# alone. Along a single point the compared table holds its value, so the base's slope there must stay small.
CASES = (
    ("idle", "rising_edge", "cell_rise", (150.0, 0.8, 6.0), 12.5, "last", ("short", "short")),
    ("idle", "rising_edge", "rise_transition", (20.0, 22.0), 4.25, "last", ("around",)),
    ("pair_credit", "rising_edge", "cell_fall", (140.0, 0.7, 5.0), -9.75, "first", ("late", "late")),
    ("result_data[0]", "rising_edge", "cell_rise", (150.0, 0.01, 6.0), 7.25, "last", ("single", "short")),
    ("sweep_valid", "setup_rising", "rise_constraint", (40.0, 0.1, -0.2), 3.5, "last", ("around", "short")),
)
SLOPE = 0.5
HINGE = 0.3


def stop(message):
    print(f"{source}: {message}", file=sys.stderr)
    sys.exit(1)


# Find the span of the group whose header starts at a given offset, up to its closing brace
def group_span(start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    stop(f"the group at offset {start} never closes")


# Find a pin's arc of one type without a condition, which is the late one
def arc_span(pin, timing_type):
    found = re.search(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', text, re.M)
    if found is None:
        stop(f"no pin {pin}")
    start, end = group_span(found.start())
    for found in re.finditer(r"^\s*timing\(\)\s*\{", text[start:end], re.M):
        span = group_span(start + found.start())
        body = text[span[0]:span[1]]
        if f"timing_type : {timing_type};" in body and "sdf_cond" not in body and "when :" not in body:
            return span
    stop(f"pin {pin} has no {timing_type} arc without a condition")


# Find a table in an arc and the axes of its template
def table_in(pin, timing_type, name):
    found = re.compile(rf"^\s*{name}\((\w+)\)\s*\{{", re.M).search(text, *arc_span(pin, timing_type))
    if found is None:
        stop(f"pin {pin} has no {name} table in its {timing_type} arc")
    span = group_span(found.start())
    if "index_" in text[span[0]:span[1]]:
        stop(f"the {name} table of pin {pin} gives its own axes")
    template = re.search(rf"lu_table_template\({found.group(1)}\)\s*\{{([^}}]*)\}}", text)
    if template is None:
        stop(f"no template {found.group(1)}")
    axes = [[float(item) for item in values.split(",")]
            for values in re.findall(r'index_\d\("([^"]*)"\)', template.group(1))]
    return span, found.group(1), axes


def spread(first, last, count):
    return [first + (last - first) * number / (count - 1) for number in range(count)]


# Lay out the compared axis with one point more than the base's
def compared_axis(axis, layout):
    extent = axis[-1] - axis[0]
    if layout == "short":
        return spread(0.5 * axis[0], axis[0] + 0.75 * extent, len(axis) + 1)
    if layout == "around":
        return spread(0.5 * axis[0], 1.25 * axis[-1], len(axis) + 1)
    if layout == "single":
        return [axis[0]]
    return spread(axis[0] + 0.15 * extent, axis[-1], len(axis) + 1)


# Build the step of one case. Its hinge on each axis sits on the compared point that bounds the anchor's
# segment on the far side, so only an interpolation that picks the right segment finds the anchor's value.
def step_function(value, anchor_end, base_axes, other_axes):
    terms = []
    for axis, other in zip(base_axes, other_axes):
        if len(other) == 1:
            terms.append(None)
            continue
        anchor = axis[-1] if anchor_end == "last" else axis[0]
        segment = min(max(bisect.bisect_right(other, anchor) - 1, 0), len(other) - 2)
        hinge = other[segment] if anchor_end == "last" else other[segment + 1]
        terms.append((anchor, hinge, axis[-1] - axis[0]))

    def step(point):
        shrink = 0.0
        for term, item in zip(terms, point):
            if term is None:
                continue
            anchor, hinge, extent = term
            direction = 1.0 if anchor_end == "last" else -1.0
            shrink += (SLOPE * direction * (anchor - item) + HINGE * max(direction * (hinge - item), 0.0)) / extent
        return value * (1.0 - shrink)
    return step


def linear(coefficients, point):
    return coefficients[0] + sum(slope * item for slope, item in zip(coefficients[1:], point))


def joined(values):
    return ",".join(f"{item:.4f}" for item in values)


# Write a table's group with a function's values at its points, and its own axes where given
def table_text(name, template, axes, function, own_axes):
    indent = " " * 8
    lines = [f"{indent}{name}({template}) {{"]
    if own_axes:
        lines += [f'{indent}  index_{number + 1}("{joined(axis)}");' for number, axis in enumerate(axes)]
    if len(axes) == 1:
        rows = [[function([item]) for item in axes[0]]]
    else:
        rows = [[function([first, second]) for second in axes[1]] for first in axes[0]]
    lines.append(f"{indent}  values(" + ", \\\n".join(f'{indent}    "{joined(row)}"' for row in rows).lstrip() + ");")
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def where(anchor_points):
    return ", ".join(f"index_{number + 1} {item:g}" for number, item in enumerate(anchor_points))


# Build both tables of every case
base_tables = []
other_tables = []
for pin, timing_type, name, coefficients, value, anchor_end, layouts in CASES:
    span, template, base_axes = table_in(pin, timing_type, name)
    if len(base_axes) != len(coefficients) - 1 or len(base_axes) != len(layouts):
        stop(f"the {name} table of pin {pin} has {len(base_axes)} axes, not {len(coefficients) - 1}")
    other_axes = [compared_axis(axis, layout) for axis, layout in zip(base_axes, layouts)]
    step = step_function(value, anchor_end, base_axes, other_axes)

    def base_function(point, coefficients=coefficients):
        return linear(coefficients, point)

    def other_function(point, coefficients=coefficients, step=step):
        return linear(coefficients, point) + step(point)

    # Check that the difference is largest at the anchor by a clear margin
    def difference(point, other_axes=other_axes, base_function=base_function, other_function=other_function):
        held = [other[0] if len(other) == 1 else item for other, item in zip(other_axes, point)]
        return other_function(held) - base_function(point)

    anchor_points = [other[0] if len(other) == 1 else axis[-1] if anchor_end == "last" else axis[0]
                     for axis, other in zip(base_axes, other_axes)]
    others = [abs(difference(point)) for point in itertools.product(*base_axes) if list(point) != anchor_points]
    if abs(difference(anchor_points) - value) > 1e-9 or max(others) > abs(value) - 0.02:
        stop(f"the difference in pin {pin}'s {name} table reaches {max(others):g} ps away from the anchor")
    outside = any(not other[0] <= item <= other[-1] for other, item in zip(other_axes, anchor_points))
    on_point = any(item in other for other, item in zip(other_axes, anchor_points) if len(other) > 1)
    if outside != any(layout in ("short", "late") for layout in layouts) or on_point:
        stop(f"the compared axes of pin {pin}'s {name} table don't lie as the {', '.join(layouts)} layout calls for")

    base_tables.append((span, table_text(name, template, base_axes, base_function, False)))
    other_tables.append((span, table_text(name, template, other_axes, other_function, True)))
    print(f"Expected with --resample: pin {pin} {timing_type} {name} {value:+.2f} ps at {where(anchor_points)}"
          f"{' (extrapolated)' if outside else ''}, compared axes "
          f"{'; '.join(f'index_{number + 1} {joined(axis)}' for number, axis in enumerate(other_axes))}")


# Replace the tables from the end of the file, so that the earlier spans stay put
def replaced(tables):
    changed = text
    for (start, end), table in sorted(tables, reverse=True):
        line_start = changed.rindex("\n", 0, start) + 1
        changed = changed[:line_start] + table + changed[end:]
    return changed


def write(name, changed, change):
    path = os.path.join(out_dir, name)
    with open(path, "w") as model:
        model.write(changed)
    print(f"Wrote {path} with {change}")


listed = ", ".join(f"pin {pin}'s {name}" for pin, _, name, *_ in CASES)
write("linear_base.lib", replaced(base_tables), f"{listed} set from linear functions of their indices")
resampled = replaced(other_tables)
write("linear_resampled.lib", resampled, "the same tables on other axes, each with its step added")

# Swap two points of the first compared table's last axis, which can't be interpolated
first_table = other_tables[0][1]
axis_line = re.findall(r'index_\d\("[^"]*"\);', first_table)[-1]
points = re.search(r'"([^"]*)"', axis_line).group(1).split(",")
points[1], points[2] = points[2], points[1]
swapped = axis_line.replace(re.search(r'"([^"]*)"', axis_line).group(1), ",".join(points))
write("unsorted_axis.lib", resampled.replace(first_table, first_table.replace(axis_line, swapped)),
      f"the {CASES[0][2]} table of pin {CASES[0][0]} given the axis {swapped}")
