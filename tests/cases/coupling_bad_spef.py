#!/usr/bin/env python3
# Bad parasitics for the coupling record

import os
import re
import sys

if len(sys.argv) != 4:
    print("usage: python3 tests/cases/coupling_bad_spef.py SIGNOFF_DIR PATHS.tsv OUT_DIR", file=sys.stderr)
    sys.exit(1)
signoff_dir, table_file, out_dir = sys.argv[1:]
spef_file = os.path.join(signoff_dir, "parasitics", "SS.spef")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Give a case folder the real layout and its own parasitics
def write_case(name, text):
    parasitics = os.path.join(out_dir, name, "parasitics")
    os.makedirs(parasitics, exist_ok=True)
    os.symlink(os.path.abspath(os.path.join(signoff_dir, "layout")), os.path.join(out_dir, name, "layout"))
    with open(os.path.join(parasitics, "SS.spef"), "w") as spef:
        spef.write(text)


# Take the first net of the worst path from the clean run
net = None
with open(table_file) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net" and fields[1] == "1":
            net = fields[2]
            break
if net is None:
    print(f"no net of path 1 in {table_file}", file=sys.stderr)
    sys.exit(1)

with open(spef_file) as spef:
    lines = spef.read().split("\n")

# Find the net's index in the name map and its *D_NET
index = None
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and plain(words[1]) == net:
        index = words[0]
        break
    if line.startswith("*D_NET"):
        break
key = index if index else net
start = next((number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", key]), None)
if start is None:
    print(f"net {net} has no *D_NET in {spef_file}", file=sys.stderr)
    sys.exit(1)
end = lines.index("*END", start)


# Keep the lines of a net's *D_NET that a test calls for
def keep_lines(body, keep):
    kept = []
    section = None
    for line in body:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
        if keep(section, words):
            kept.append(line)
    return kept


# Drop the coupling entries of that net and leave its total as it was
body = keep_lines(lines[start:end], lambda section, words: not (section == "*CAP" and len(words) == 4))
dropped = end - start - len(body)
if not dropped:
    print(f"net {net} has no coupling entry in {spef_file}", file=sys.stderr)
    sys.exit(1)
write_case("stripped", "\n".join(lines[:start] + body + lines[end:]))
print(f"Wrote stripped/parasitics/SS.spef without the {dropped} coupling entries of net {net}, its total unchanged")

# Drop the *CAP section of that net
body = keep_lines(lines[start:end], lambda section, words: section != "*CAP")
write_case("no_cap", "\n".join(lines[:start] + body + lines[end:]))
print(f"Wrote no_cap/parasitics/SS.spef without the *CAP section of net {net}")

# Drop every coupling entry and set each total to the ground capacitance that is left
uncoupled = []
section = None
for line in lines:
    words = line.split()
    if words and words[0] == "*D_NET":
        header = len(uncoupled)
        ground = 0.0
        uncoupled.append(line)
        section = None
        continue
    if words and words[0].startswith("*"):
        section = words[0]
    if section == "*CAP" and len(words) == 4:
        continue
    if section == "*CAP" and len(words) == 3:
        ground += float(words[2])
    if words and words[0] == "*END":
        uncoupled[header] = " ".join(uncoupled[header].split()[:2] + [f"{ground:g}"])
    uncoupled.append(line)
write_case("no_coupling", "\n".join(uncoupled))
print("Wrote no_coupling/parasitics/SS.spef with every coupling entry grounded away")

# Cut the file inside the second node name of an entry past the middle
text = "\n".join(lines)
found = re.compile(r"^\d+ \S+ \*\d", re.M).search(text, len(text) // 2)
if found is None:
    print(f"no coupling entry in the second half of {spef_file}", file=sys.stderr)
    sys.exit(1)
write_case("truncated", text[:found.end()])
print(f"Wrote truncated/parasitics/SS.spef, cut at byte {found.end()} of {len(text)}: {text[found.start():found.end()]}")
