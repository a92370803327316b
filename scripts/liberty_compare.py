#!/usr/bin/env python3
# Boundary timing of two models of one block

import argparse
import bisect
import itertools
import math
import os
import re
import sys
import time

TOKEN = re.compile(r'(?:\s|\\\n)*(?:("(?:[^"\\\n]|\\[\s\S])*")|([(){}:;,])|([^\s(){}:;,"\\]+))')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
SHOWN = 20
KINDS = ("delay", "transition", "setup", "hold", "constraint", "other")

report = []
output_path = None


def emit(line=""):
    print(line, flush=True)
    report.append(line)


def save():
    if output_path:
        with open(output_path, "w") as output:
            output.write("\n".join(report) + "\n")


def fail(message):
    emit(f"LIBERTY COMPARE FAIL: {message}")
    save()
    sys.exit(1)


def progress(message):
    print(f"liberty_compare: {message}", flush=True)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = []
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def simple(self):
        attributes = {}
        for name, value, line in self.attributes:
            if name in attributes:
                fail(f"{line}: {self.kind} gives {name} twice")
            attributes[name] = value
        return attributes

    def complex_attribute(self, name):
        found = [(args, line) for key, args, line in self.complex if key == name]
        if len(found) > 1:
            fail(f"{found[1][1]}: {self.kind} gives {name} twice")
        return found[0][0] if found else None


# Split a Liberty file into groups and attributes
def parse(path):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} can't be read ({error})")
    text = COMMENT.sub(lambda found: "\n" * found.group(0).count("\n"), text)
    tokens = []
    position = 0
    while True:
        found = TOKEN.match(text, position)
        if found is None:
            rest = text[position:].lstrip()
            if not rest.replace("\\\n", "").strip():
                break
            line = text.count("\n", 0, len(text) - len(rest)) + 1
            fail(f"{path} line {line} can't be parsed: {rest.splitlines()[0][:60]}")
        position = found.end()
        tokens.append((found.group(1) is not None, found.group(1) or found.group(2) or found.group(3), found.start(0)))

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][2]
        return f"{path} line {text.count(chr(10), 0, offset) + 1}"

    def word(index):
        return tokens[index][1] if index < len(tokens) else None

    def value(index):
        quoted, token, offset = tokens[index]
        return token[1:-1].replace("\\\n", "") if quoted else token

    def body(index, group):
        while True:
            if index >= len(tokens):
                fail(f"{path} ends inside the {group.kind} group of line {group.line}")
            if word(index) == "}" and not tokens[index][0]:
                return index + 1
            name = word(index)
            if tokens[index][0] or name in "(){}:;,":
                fail(f"{where(index)} can't be parsed near '{name}'")
            if word(index + 1) == ":":
                if index + 3 >= len(tokens) or word(index + 3) != ";" or tokens[index + 2][1] in "(){}:;,":
                    fail(f"{where(index)} can't be parsed: attribute {name}")
                group.attributes.append((name, value(index + 2), where(index)))
                index += 4
            elif word(index + 1) == "(":
                args = []
                index += 2
                while word(index) != ")":
                    if word(index) is None or word(index) in "(){}:;":
                        fail(f"{where(index)} can't be parsed in the arguments of {name}")
                    args.append(value(index))
                    index += 1
                    if word(index) == ",":
                        index += 1
                index += 1
                if word(index) == "{":
                    child = Group(name, args, where(index))
                    index = body(index + 1, child)
                    group.groups.append(child)
                elif word(index) == ";":
                    group.complex.append((name, args, where(index)))
                    index += 1
                else:
                    fail(f"{where(index)} can't be parsed after {name}(...)")
            else:
                fail(f"{where(index)} can't be parsed after {name}")

    root = Group("file", [], f"{path} line 1")
    tokens.append((False, "}", len(text)))
    end = body(0, root)
    if end != len(tokens):
        fail(f"{where(end - 1)} closes a group that was never opened")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or root.complex:
        fail(f"{path} holds {len(libraries)} library groups and must hold one")
    return libraries[0]


def numbers(text, where):
    try:
        values = [float(item) for item in text.split(",")]
    except ValueError:
        fail(f"{where}: '{text.strip()[:60]}' can't be read as numbers")
    if not all(math.isfinite(item) for item in values):
        fail(f"{where}: '{text.strip()[:60]}' holds a value that is not finite")
    return values


# Resolve a table's axes and values and check that they fit each other
def read_table(group, templates, where):
    template_name = group.name()
    if template_name == "scalar":
        template = {"variables": [], "axes": []}
    elif template_name in templates:
        template = templates[template_name]
    else:
        fail(f"{where}: template {template_name or '(none)'} is not in the library")
    axes = list(template["axes"])
    for number in range(3):
        own = group.complex_attribute(f"index_{number + 1}")
        if own is not None:
            if len(own) != 1:
                fail(f"{where}: index_{number + 1} can't be read")
            while len(axes) <= number:
                axes.append(None)
            axes[number] = numbers(own[0], f"{where} index_{number + 1}")
    if None in axes or len(axes) != len(template["variables"]) and template_name != "scalar":
        fail(f"{where}: the axes don't fit template {template_name}")
    values = group.complex_attribute("values")
    if values is None:
        fail(f"{where}: no values")
    rows = [numbers(row, f"{where} values") for row in values]

    # Lay the rows out as the axes call for
    if len(axes) == 0:
        shape_ok = len(rows) == 1 and len(rows[0]) == 1
    elif len(axes) == 1:
        shape_ok = (len(rows) == 1 and len(rows[0]) == len(axes[0])) or \
                   (len(rows) == len(axes[0]) and all(len(row) == 1 for row in rows))
    elif len(axes) == 2:
        shape_ok = len(rows) == len(axes[0]) and all(len(row) == len(axes[1]) for row in rows)
    else:
        shape_ok = len(rows) == len(axes[0]) * len(axes[1]) and all(len(row) == len(axes[2]) for row in rows)
    if not shape_ok:
        fail(f"{where}: {len(rows)} rows of {sorted({len(row) for row in rows})} values don't fit "
             f"axes of {[len(axis) for axis in axes]} points")
    flat = [item for row in rows for item in row]
    return {"variables": template["variables"], "axes": axes, "values": flat}


# Give each index of a flat table the axis points it stands at
def position(axes, index):
    if not axes:
        return "the single value"
    points = []
    for number in reversed(range(len(axes))):
        points.append(f"index_{number + 1} {axes[number][index % len(axes[number])]:g}")
        index //= len(axes[number])
    return ", ".join(reversed(points))


class Model:
    def __init__(self, path):
        self.path = path
        start = time.time()
        library = parse(path)
        self.library = library.name()
        attributes = library.simple()
        self.attributes = attributes

        # Read the units
        unit = re.fullmatch(r"\s*([0-9.]+)\s*([a-z]+)\s*", attributes.get("time_unit", ""))
        if unit is None or unit.group(2) not in TIME_UNITS_PS:
            fail(f"{path} gives no time_unit that can be read ('{attributes.get('time_unit', '')}')")
        self.time_unit = f"{unit.group(1)}{unit.group(2)}"
        self.to_ps = float(unit.group(1)) * TIME_UNITS_PS[unit.group(2)]
        load = library.complex_attribute("capacitive_load_unit")
        self.load_unit = ",".join(load) if load else "unstated"

        # Collect the templates
        self.templates = {}
        for group in library.groups:
            if group.kind.endswith("_template"):
                simple = group.simple()
                variables = [simple[f"variable_{number}"] for number in range(1, 4) if f"variable_{number}" in simple]
                axes = []
                for number in range(len(variables)):
                    index = group.complex_attribute(f"index_{number + 1}")
                    axes.append(numbers(index[0], f"{path} template {group.name()} index_{number + 1}")
                                if index else None)
                self.templates[group.name()] = {"variables": variables, "axes": axes}

        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells and a block's model holds one")
        self.cell = cells[0]
        self.entries = {}
        self.read_entries(self.cell)
        self.arcs = sum(len(entry["arcs"]) for entry in self.entries.values())
        progress(f"read {path}: library {self.library}, cell {self.cell.name()}, {len(self.entries)} pins, "
                 f"{self.arcs} arcs, time unit {self.time_unit}, in {time.time() - start:.1f} s")

    # Take every pin, bus and power pin of the cell with its attributes and arcs
    def read_entries(self, parent):
        for group in parent.groups:
            if group.kind not in ("pin", "bus", "bundle", "pg_pin"):
                continue
            if len(group.args) != 1:
                fail(f"{group.line}: {group.kind}({', '.join(group.args)}) names {len(group.args)} pins")
            key = group.name() if group.kind == "pin" else f"{group.kind} {group.name()}"
            if key in self.entries:
                fail(f"{group.line}: {key} is defined twice")
            attributes = {}
            for name, value, line in group.attributes:
                if name in attributes:
                    fail(f"{line}: {key} gives {name} twice")
                attributes[name] = value
            for name, args, line in group.complex:
                if name in attributes:
                    fail(f"{line}: {key} gives {name} twice")
                attributes[name] = tuple(args)
            entry = {"attributes": attributes, "arcs": {}}
            self.entries[key] = entry
            for child in group.groups:
                if child.kind in ("pin", "bus", "bundle", "pg_pin"):
                    continue
                self.read_arc(key, entry, child)
            self.read_entries(group)

    def read_arc(self, key, entry, group):
        simple = group.simple()
        parts = [group.kind] if group.kind != "timing" else []
        parts += [simple[name] if name in ("related_pin", "timing_type", "timing_sense") else f"{name} {simple[name]}"
                  for name in ARC_KEYS if name in simple]
        label = " ".join(parts) or group.kind
        count = 1
        while (label if count == 1 else f"{label} #{count}") in entry["arcs"]:
            count += 1
        label = label if count == 1 else f"{label} #{count}"
        where = f"{self.path}, pin {key}, arc {label}"
        attributes = {name: value for name, value in simple.items() if name not in ARC_KEYS}
        tables = {}
        for table in group.groups:
            name = table.kind
            if name in tables:
                fail(f"{where}: table {name} is given twice")
            tables[name] = read_table(table, self.templates, f"{where}, table {name}")
        entry["arcs"][label] = {"attributes": attributes, "tables": tables, "timing": group.kind == "timing",
                               "type": simple.get("timing_type", "")}


def as_numbers(value):
    items = value if isinstance(value, tuple) else (value,)
    try:
        converted = tuple(float(item) for item in items)
    except ValueError:
        return None
    return converted if all(math.isfinite(item) for item in converted) else None


def shown(value):
    return f"({', '.join(value)})" if isinstance(value, tuple) else value


# Compare attributes, numbers as differences and words exactly
def compare_attributes(where, first, second, names, failures, notes):
    for name in sorted(set(first) | set(second)):
        if name not in second or name not in first:
            failures.append(f"{where}: {name} is only in {names[0] if name in first else names[1]}")
            continue
        first_numbers = as_numbers(first[name])
        second_numbers = as_numbers(second[name])
        if first_numbers is not None and second_numbers is not None and len(first_numbers) == len(second_numbers):
            if first_numbers != second_numbers:
                notes.append(f"{name} {shown(first[name])} to {shown(second[name])}")
        elif first[name] != second[name]:
            failures.append(f"{where}: {name} is {shown(first[name])} in {names[0]} and {shown(second[name])} in {names[1]}")


# Sort a table into delay, transition, setup, hold or other constraint (pulse width, period)
def table_kind(arc, name):
    if not arc["timing"]:
        return "other"
    if name.startswith("cell_"):
        return "delay"
    if name.endswith("_transition"):
        return "transition"
    if name.endswith("_constraint"):
        if arc["type"].startswith(("setup_", "recovery_")):
            return "setup"
        if arc["type"].startswith(("hold_", "removal_")):
            return "hold"
        return "constraint"
    return "other"


# Evaluate a table at one point, linearly between its index points and beyond its first and last
def interpolate(axes, values, point):
    if not axes:
        return values[0]
    axis = axes[0]
    stride = len(values) // len(axis)
    if len(axis) == 1:
        return interpolate(axes[1:], values[:stride], point[1:])
    lower = min(max(bisect.bisect_right(axis, point[0]) - 1, 0), len(axis) - 2)
    share = (point[0] - axis[lower]) / (axis[lower + 1] - axis[lower])
    below = interpolate(axes[1:], values[lower * stride:(lower + 1) * stride], point[1:])
    above = interpolate(axes[1:], values[(lower + 1) * stride:(lower + 2) * stride], point[1:])
    return below + share * (above - below)


# Give the compared table's values at the base table's index points, and which of them lie outside its axes
def resample(table, axes, where):
    for number, axis in enumerate(table["axes"]):
        if any(after <= before for before, after in zip(axis, axis[1:])):
            fail(f"{where}: index_{number + 1} {','.join(f'{item:g}' for item in axis)} does not rise, "
                 f"so the table can't be interpolated")
    values = []
    outside = []
    for point in itertools.product(*axes):
        values.append(interpolate(table["axes"], table["values"], point))
        outside.append(any(not axis[0] <= item <= axis[-1] for axis, item in zip(table["axes"], point)))
    return values, outside


# Write a pin's attribute differences and the largest difference of each kind of table
def report_kinds(key, kinds, notes):
    if notes:
        emit(f"{key:24s} {'attributes':10s} {'; '.join(notes)}")
    if not kinds:
        emit(f"{key:24s} no tables{'' if notes else ', and the attributes match'}")
    for kind in KINDS:
        if kind not in kinds:
            continue
        record = kinds[kind]
        worst = record["worst"]
        counts = f"{record['differ']} of {record['tables']} tables differ, {record['resampled']} resampled"
        if worst is None:
            emit(f"{key:24s} {kind:10s} {0:9.2f}     {counts}")
            continue
        unit = "ps" if worst[7] else "(library units)"
        emit(f"{key:24s} {kind:10s} {worst[3]:+9.2f} {unit}  {worst[1]:34s} {worst[2]:16s} at {worst[4]} "
             f"({worst[5]:g} to {worst[6]:g}{', extrapolated' if worst[8] else ''}), {counts}")


def main():
    global output_path
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the model to compare against")
    parser.add_argument("other", help="the model compared")
    parser.add_argument("--output", required=True)
    parser.add_argument("--resample", action="store_true",
                        help="models of two layouts: evaluate tables whose axes differ at the base's index points, "
                             "and report the largest difference of each kind of table for every pin")
    args = parser.parse_args()
    output_path = args.output
    if os.path.exists(output_path):
        os.remove(output_path)

    # Read both models
    for path in (args.base, args.other):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    base = Model(args.base)
    other = Model(args.other)

    emit(f"Boundary timing of {base.cell.name()}, {args.other} against {args.base}")
    emit()
    for label, model in (("Base", base), ("Compared", other)):
        pvt = ", ".join(f"{model.attributes.get(name, '-')}" for name in ("nom_process", "nom_voltage", "nom_temperature"))
        emit(f"{label:9s} {model.path} (library {model.library}, process, voltage, temperature {pvt}, "
             f"area {model.cell.simple().get('area', '-')}, time unit {model.time_unit}, load unit {model.load_unit})")
    emit("A difference is the compared model's value minus the base's, in ps for timing tables.")
    if args.resample:
        emit("Where a table's axes differ, the compared table is evaluated at the base's index points, linearly "
             "between its own points and beyond its first and last.")
    emit()

    failures = []
    if base.cell.name() != other.cell.name():
        failures.append(f"the models are of cells {base.cell.name()} and {other.cell.name()}")
    if base.to_ps != other.to_ps or base.load_unit != other.load_unit:
        failures.append(f"the units differ (time {base.time_unit} and {other.time_unit}, "
                        f"load {base.load_unit} and {other.load_unit})")

    # Match the pins
    for key in sorted(set(base.entries) - set(other.entries)):
        failures.append(f"pin {key} is only in {args.base}")
    for key in sorted(set(other.entries) - set(base.entries)):
        failures.append(f"pin {key} is only in {args.other}")

    differing = {}
    arcs = 0
    tables = 0
    resampled = 0
    largest = (0.0, None)
    largest_kinds = {}
    for key in sorted(set(base.entries) & set(other.entries)):
        ours = base.entries[key]
        theirs = other.entries[key]
        notes = []
        names = (args.base, args.other)
        compare_attributes(f"pin {key}", ours["attributes"], theirs["attributes"], names, failures, notes)

        # Match the arcs
        for label in sorted(set(ours["arcs"]) - set(theirs["arcs"])):
            failures.append(f"pin {key}: arc {label} is only in {args.base}")
        for label in sorted(set(theirs["arcs"]) - set(ours["arcs"])):
            failures.append(f"pin {key}: arc {label} is only in {args.other}")
        worst = None
        tables_differing = 0
        kinds = {}
        for label in sorted(set(ours["arcs"]) & set(theirs["arcs"])):
            arcs += 1
            first_arc = ours["arcs"][label]
            second_arc = theirs["arcs"][label]
            compare_attributes(f"pin {key}: arc {label}", first_arc["attributes"], second_arc["attributes"],
                               names, failures, notes)
            for name in sorted(set(first_arc["tables"]) ^ set(second_arc["tables"])):
                failures.append(f"pin {key}: arc {label} has table {name} only in "
                                f"{args.base if name in first_arc['tables'] else args.other}")

            # Compare each table value by value once its axes match
            for name in sorted(set(first_arc["tables"]) & set(second_arc["tables"])):
                first = first_arc["tables"][name]
                second = second_arc["tables"][name]
                table = f"pin {key}: arc {label}, table {name}"
                if first["variables"] != second["variables"]:
                    failures.append(f"{table} has variables {first['variables']} and {second['variables']}")
                    continue
                compared = second["values"]
                outside = None
                if args.resample and first["axes"] != second["axes"]:
                    if len(first["axes"]) != len(second["axes"]):
                        failures.append(f"{table} has {len(first['axes'])} and {len(second['axes'])} axes")
                        continue
                    compared, outside = resample(second, first["axes"], f"{args.other}, {table}")
                    resampled += 1
                elif [len(axis) for axis in first["axes"]] != [len(axis) for axis in second["axes"]]:
                    failures.append(f"{table} has a different shape, axes of "
                                    f"{[len(axis) for axis in first['axes']]} and {[len(axis) for axis in second['axes']]} points")
                    continue
                elif first["axes"] != second["axes"]:
                    number = next(index for index in range(len(first["axes"])) if first["axes"][index] != second["axes"][index])
                    failures.append(f"{table} has different axes, index_{number + 1} "
                                    f"{','.join(f'{item:g}' for item in first['axes'][number])} and "
                                    f"{','.join(f'{item:g}' for item in second['axes'][number])}")
                    continue
                tables += 1
                deltas = [after - before for before, after in zip(first["values"], compared)]
                index = max(range(len(deltas)), key=lambda item: abs(deltas[item]))
                scale = base.to_ps if first_arc["timing"] else 1.0
                difference = deltas[index] * scale
                found = (abs(difference), label, name, difference, position(first["axes"], index),
                         first["values"][index], compared[index], first_arc["timing"],
                         outside is not None and outside[index])

                # Keep the largest difference of each kind of table
                if args.resample:
                    kind = table_kind(first_arc, name)
                    record = kinds.setdefault(kind, {"worst": None, "tables": 0, "differ": 0, "resampled": 0})
                    record["tables"] += 1
                    record["resampled"] += outside is not None
                    if deltas[index] != 0:
                        record["differ"] += 1
                        if record["worst"] is None or found[0] > record["worst"][0]:
                            record["worst"] = found
                        if first_arc["timing"] and found[0] > largest_kinds.get(kind, (0.0,))[0]:
                            largest_kinds[kind] = (found[0], difference, f"pin {key}", found[8])

                if deltas[index] == 0:
                    continue
                tables_differing += 1
                if worst is None or found[0] > worst[0]:
                    worst = found
                if first_arc["timing"] and abs(difference) > largest[0]:
                    largest = (abs(difference), f"pin {key}, arc {label}, table {name}", difference, found[8])

        if args.resample:
            if worst is not None or notes:
                differing[key] = worst
            report_kinds(key, kinds, notes)
            continue

        # Write one line for each pin that differs
        if worst is None and not notes:
            continue
        differing[key] = worst
        if worst is not None:
            unit = "ps" if worst[7] else "(library units)"
            line = (f"{key:24s} {worst[1]:34s} {worst[2]:16s} {worst[3]:+9.2f} {unit} at {worst[4]} "
                    f"({worst[5]:g} to {worst[6]:g}), {tables_differing} {'table differs' if tables_differing == 1 else 'tables differ'}")
        else:
            line = f"{key:24s} no table differs"
        if notes:
            line += f"; {'; '.join(notes)}"
        emit(line)

    pins = len(set(base.entries) & set(other.entries))
    if failures:
        emit()
        for failure in failures[:SHOWN]:
            emit(f"LIBERTY COMPARE FAIL: {failure}")
        if len(failures) > SHOWN:
            emit(f"LIBERTY COMPARE FAIL: {len(failures) - SHOWN} more structural differences, "
                 f"{len(failures)} in all")
        save()
        sys.exit(1)
    if not differing:
        emit("No pin differs.")
    emit()
    if not args.resample:
        emit(f"LIBERTY COMPARE PASS: {pins} pins, {arcs} arcs, {len(differing)} pins differ, largest difference "
             f"{largest[0]:.2f} ps ({largest[1] or 'no timing table differs'})")
        save()
        return

    # Sum up by kind of table
    in_tables = sum(1 for worst in differing.values() if worst is not None)
    beyond = {True: ", extrapolated", False: ""}
    overall = f"{largest[2]:+.2f} ps ({largest[1]}{beyond[largest[3]]})" if largest[1] else "0.00 ps (no timing table differs)"
    present = {table_kind(arc, name) for entry in base.entries.values() for arc in entry["arcs"].values()
               if arc["timing"] for name in arc["tables"]}
    by_kind = []
    for kind in KINDS:
        if kind in largest_kinds:
            _, difference, pin, outside = largest_kinds[kind]
            by_kind.append(f"{kind} {difference:+.2f} ps ({pin}{beyond[outside]})")
        elif kind in present:
            by_kind.append(f"{kind} 0.00 ps")
    emit(f"LIBERTY COMPARE PASS: {pins} pins, {arcs} arcs, {tables} tables ({resampled} resampled), "
         f"{len(differing)} pins differ ({in_tables} in their tables), largest difference {overall}; "
         f"{', '.join(by_kind)}")
    save()


if __name__ == "__main__":
    main()
