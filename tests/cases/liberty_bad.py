#!/usr/bin/env python3
# Bad copies of a bank timing model

import os
import re
import sys

if len(sys.argv) != 3:
    print("usage: python3 tests/cases/liberty_bad.py MODEL.lib OUT_DIR", file=sys.stderr)
    sys.exit(1)
source, out_dir = sys.argv[1:]
os.makedirs(out_dir, exist_ok=True)
with open(source) as model:
    text = model.read()

ARC_PIN = "pair_data[0]"
GARBLED_PIN = "pair_valid"
SHIFTED_PIN = "sweep_valid"
SHIFT_PS = 5.0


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


def pin_span(name):
    found = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{', text, re.M)
    if found is None:
        stop(f"no pin {name}")
    return group_span(found.start())


# Find a pin's timing group of one type
def timing_span(pin, timing_type):
    start, end = pin_span(pin)
    for found in re.finditer(r"^\s*timing\(\)\s*\{", text[start:end], re.M):
        span = group_span(start + found.start())
        if re.search(rf"timing_type : {timing_type};", text[span[0]:span[1]]):
            return span
    stop(f"pin {pin} has no {timing_type} arc")


# Find the first value of a table inside a span
def first_value(span, table):
    found = re.compile(rf'{table}\([^)]*\)\s*\{{\s*values\("([-0-9.eE+]+)').search(text, *span)
    if found is None:
        stop(f"no {table} values in the span {span}")
    return found.start(1), found.end(1)


def write(name, changed, change):
    path = os.path.join(out_dir, name)
    with open(path, "w") as model:
        model.write(changed)
    print(f"Wrote {path} with {change}")


# Remove the setup arc of one pin
start, end = timing_span(ARC_PIN, "setup_rising")
removed = text[:start] + text[end:]
write("arc_removed.lib", removed, f"the setup_rising arc of pin {ARC_PIN} removed ({end - start} characters)")

# Garble one table value of another pin
start, end = first_value(timing_span(GARBLED_PIN, "hold_rising"), "rise_constraint")
garbled = text[:start + 1] + "x" + text[start + 1:]
write("garbled_value.lib", garbled,
      f"the first hold rise_constraint value of pin {GARBLED_PIN} garbled from {text[start:end]} "
      f"to {garbled[start:end + 1]}")

# Raise one setup value of a third pin by a few ps, which is a difference and not a fault
start, end = first_value(timing_span(SHIFTED_PIN, "setup_rising"), "rise_constraint")
value = float(text[start:end])
shifted = text[:start] + f"{value + SHIFT_PS:g}" + text[end:]
write("shifted_value.lib", shifted,
      f"the first setup rise_constraint value of pin {SHIFTED_PIN} raised from {value:g} to {value + SHIFT_PS:g}")
