"""Splice the routed nets of a metal-only ECO into the start layout's DEF.

Every section of the start DEF is kept as written, except that the named nets take their
connections from the ECO's routing DEF, where the other nets were held as special nets. A net
routed anew or a new net takes its wiring from there too. A held net keeps its start wiring and
gains the ECO's new wiring. Via definitions that the new wiring uses and the start lacks are added.
"""

import argparse
import re
import sys


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def section(lines, name):
    """Return the first and last line index of a DEF section."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(rf"^END {name}\b", line):
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Split a section into its entries, each from '- NAME' to the line that ends with ';'."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                if line.strip():
                    fail(f"line outside an entry: {line.strip()[:80]}")
                continue
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            found[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"entry {current[0]} has no end")
    return found, order


def merged(start, routed, name):
    """Join a held net's start wiring and its new wiring under its new connections."""
    start_text = "".join(start)
    routed_text = "".join(routed)
    if "+ ROUTED" not in start_text:
        fail(f"held net {name} has no start wiring")
    header, new_wiring = routed_text.split("+ ROUTED", 1)
    start_wiring = start_text.split("+ ROUTED", 1)[1]
    start_wiring = start_wiring.rstrip().rstrip(";").rstrip()
    new_wiring = new_wiring.rstrip().rstrip(";").rstrip()
    return [f"{header}+ ROUTED{start_wiring}\n      NEW{new_wiring} ;\n"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of the named nets, each with its kind: new, anew or held")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_lines = open(args.start).read().splitlines(keepends=True)
    routed_lines = open(args.routed).read().splitlines(keepends=True)
    kinds = {}
    for line in open(args.nets):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[1] not in ("new", "anew", "held"):
            fail(f"{args.nets}: can't read '{line.strip()}'")
        kinds[fields[0]] = fields[1]
    nets = list(kinds)
    if not nets:
        fail(f"{args.nets} names no net")

    # Nets of both layouts
    start_first, start_last = section(start_lines, "NETS")
    start_nets, start_order = entries(start_lines, start_first, start_last)
    routed_first, routed_last = section(routed_lines, "NETS")
    routed_nets, _ = entries(routed_lines, routed_first, routed_last)

    spliced = []
    added = []
    for name in nets:
        if name not in routed_nets:
            fail(f"net {name} is not a routed net of {args.routed}")
        # A net that the change leaves with one pin, its driver, has nothing to route
        routed_text = "".join(routed_nets[name])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_text.split("+", 1)[0]))
        if "+ ROUTED" not in routed_text and (kinds[name] != "anew" or pins > 1):
            fail(f"net {name} has no wiring in {args.routed}")
        if (name in start_nets) == (kinds[name] == "new"):
            fail(f"net {name} is {kinds[name]}, but {'is' if name in start_nets else 'is not'} in {args.start}")
        if kinds[name] == "new":
            added.append(name)
    for name in start_order:
        if name not in nets:
            spliced.extend(start_nets[name])
        elif kinds[name] == "anew":
            spliced.extend(routed_nets[name])
        else:
            spliced.extend(merged(start_nets[name], routed_nets[name], name))
    for name in added:
        spliced.extend(routed_nets[name])

    # Via definitions that the new wiring uses
    used_vias = set()
    for name in nets:
        used_vias.update(re.findall(r"\)\s+(\S+)(?=\s|$)", "".join(routed_nets[name])))
    via_lines = []
    start_via_first, start_via_last = section(start_lines, "VIAS")
    start_vias, _ = entries(start_lines, start_via_first, start_via_last)
    routed_via_first, routed_via_last = section(routed_lines, "VIAS")
    routed_vias, _ = entries(routed_lines, routed_via_first, routed_via_last)
    new_vias = sorted(via for via in used_vias if via in routed_vias and via not in start_vias)
    for via in new_vias:
        via_lines.extend(routed_vias[via])

    # Write the start DEF with the spliced nets and the added vias
    output = []
    for index, line in enumerate(start_lines):
        if index == start_first:
            output.append(f"NETS {len(start_order) + len(added)} ;\n")
            output.extend(spliced)
        elif start_first < index < start_last:
            continue
        elif index == start_via_first and new_vias:
            count = int(re.match(r"^VIAS\s+(\d+)", line).group(1))
            output.append(f"VIAS {count + len(new_vias)} ;\n")
        elif index == start_via_last and new_vias:
            output.extend(via_lines)
            output.append(line)
        else:
            output.append(line)
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"Spliced {len(nets)} nets ({len(added)} new) and {len(new_vias)} via definitions into {args.output}")


if __name__ == "__main__":
    main()
