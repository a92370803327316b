#!/usr/bin/env python3
# Coupling on the worst setup paths

import argparse
import collections
import math
import os
import re
import statistics
import subprocess
import sys
import time

from def_wires import route_lengths

PATH_COUNT = 100
SHARE_LIMIT = 0.5
SLACK_LIMIT_PS = 30.0
CAP_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    print(f"COUPLING FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"coupling: {message}", flush=True)


# Drop the escapes that SPEF and DEF put before brackets, dots and slashes
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read every net's total, ground and coupling capacitance in fF
def read_spef(path):
    names = {}
    nets = {}
    scale = None
    pin_cap = "unstated"
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            where = f"{path} line {number}"
            if key == "*D_NET":
                if net is not None:
                    fail(f"{where}: net {net['name']} has no *END")
                if len(words) != 3 or scale is None:
                    fail(f"{where} can't be parsed: {line.strip()}")
                name = names.get(words[1], words[1]) if words[1].startswith("*") else words[1]
                if name.startswith("*"):
                    fail(f"{where}: {words[1]} is not in the name map")
                try:
                    total = float(words[2]) * scale
                except ValueError:
                    fail(f"{where} can't be parsed: {line.strip()}")
                net = {"name": plain(name), "total": total, "ground": 0.0, "coupling": 0.0, "couplings": 0,
                       "cap_section": False}
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC") and net is not None:
                section = key
                net["cap_section"] |= key == "*CAP"
            elif key == "*END":
                if net is None:
                    fail(f"{where}: *END outside a net")
                summed = net["ground"] + net["coupling"]
                if net["cap_section"] and abs(summed - net["total"]) > max(1e-3 * net["total"], 1e-4):
                    fail(f"{where}: the *CAP entries of net {net['name']} add up to {summed:.4f} fF, "
                         f"and its *D_NET total is {net['total']:.4f} fF")
                nets[net["name"]] = net
                net = None
                section = None
            elif net is not None:
                if section == "*CAP":
                    try:
                        value = float(words[-1]) * scale
                    except ValueError:
                        fail(f"{where} can't be parsed: {line.strip()}")
                    if len(words) == 3:
                        net["ground"] += value
                    elif len(words) == 4:
                        net["coupling"] += value
                        net["couplings"] += 1
                    else:
                        fail(f"{where} can't be parsed: {line.strip()}")
                elif section == "*CONN":
                    if key not in ("*P", "*I", "*N") or len(words) < 3:
                        fail(f"{where} can't be parsed: {line.strip()}")
                elif section in ("*RES", "*INDUC"):
                    if len(words) != 4:
                        fail(f"{where} can't be parsed: {line.strip()}")
                    try:
                        float(words[3])
                    except ValueError:
                        fail(f"{where} can't be parsed: {line.strip()}")
                else:
                    fail(f"{where} can't be parsed: {line.strip()}")
            elif key == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS_FF:
                    fail(f"{where} can't be parsed: {line.strip()}")
                scale = float(words[1]) * CAP_UNITS_FF[words[2].upper()]
            elif key == "*DESIGN_FLOW":
                found = re.search(r'"PIN_CAP (\w+)"', line)
                if found:
                    pin_cap = found.group(1)
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*VARIATION_PARAMETERS"):
                section = "header"
            elif section == "map":
                if len(words) != 2 or not key.startswith("*"):
                    fail(f"{where} can't be parsed: {line.strip()}")
                names[key] = words[1]
            elif not key.startswith("*") and section != "header":
                fail(f"{where} can't be parsed: {line.strip()}")
    if net is not None:
        fail(f"{path} ends inside net {net['name']}")
    if not nets:
        fail(f"{path} holds no net")
    if not any(net["couplings"] for net in nets.values()):
        fail(f"{path} holds no coupling capacitance")
    return nets, pin_cap


# Run the timer for the worst setup paths and the nets on each
def run_timing(args, work_dir):
    signoff_dir = args.signoff
    table = os.path.join(work_dir, "paths.tsv")
    log = os.path.join(work_dir, "timing.log")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ,
               DESIGN=args.level,
               PNR_BUILD_DIR=work_dir,
               COUPLING_ODB=os.path.join(signoff_dir, "layout", "final.odb"),
               COUPLING_SPEF=os.path.join(signoff_dir, "parasitics", "SS.spef"),
               COUPLING_SDC=args.sdc,
               COUPLING_LIBS=" ".join(args.lib),
               COUPLING_PATH_COUNT=str(PATH_COUNT),
               COUPLING_TABLE=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "coupling_paths.tcl")
    command = args.timer.split() + ["-no_splash", "-exit", script]
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail(f"the timer {args.timer} can't be run: {error}")
    with open(log) as output:
        lines = output.read().splitlines()
    for line in lines:
        if line.startswith("Coupling paths:"):
            progress(line.split(":", 1)[1].strip())
    if status != 0 or not os.path.exists(table):
        causes = [line for line in lines if line.startswith(("FLOW FAIL", "Error", "[ERROR"))]
        fail(f"the timing run of {args.level} stopped with exit {status}: "
             f"{causes[0] if causes else 'no error line'} (log {log})")
    progress(f"timing run took {time.time() - start:.0f} s")
    return read_table(table)


def read_table(path):
    clocks = {}
    paths = []
    pin_caps = {}
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    clocks[fields[1]] = float(fields[2])
                elif fields[0] == "path" and len(fields) == 6 and int(fields[1]) == len(paths) + 1:
                    paths.append({"rank": int(fields[1]), "slack": float(fields[2]), "start": fields[3],
                                  "end": fields[4], "nets": []})
                elif fields[0] == "net" and len(fields) == 4 and paths and int(fields[1]) == len(paths):
                    paths[-1]["nets"].append(plain(fields[2]))
                    pin_caps[plain(fields[2])] = float(fields[3])
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} can't be parsed: {line.strip()}")
    if not ended:
        fail(f"{path} has no end line")
    if not paths:
        fail(f"{path} holds no path")
    return clocks, paths, pin_caps


# Measure the routed wire of the given nets by layer, in um
def read_def(path, wanted):
    units = None
    found = {}
    section = None
    statement = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END NETS"):
                section = "done"
                break
            if statement is None and stripped.startswith("- "):
                name = plain(stripped.split()[1])
                statement = [] if name in wanted else False
            if statement is None:
                continue
            if statement is not False:
                statement.append(stripped)
            if stripped.endswith(";"):
                if statement is not False:
                    found[name] = route_lengths(" ".join(statement))
                statement = None
    if units is None or section is None:
        fail(f"{path} has no units or no nets")
    if section != "done":
        fail(f"{path} ends inside its NETS section")
    for lengths in found.values():
        for layer in lengths:
            lengths[layer] /= units
    return found


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed layout")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints")
    parser.add_argument("--lib", nargs="*", default=[], help="timing models of blocks in the level")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--work", required=True, help="folder for the timing run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Check the inputs
    if os.path.exists(args.output):
        os.remove(args.output)
    spef_file = os.path.join(args.signoff, "parasitics", "SS.spef")
    odb_file = os.path.join(args.signoff, "layout", "final.odb")
    for label, path in [("parasitics", spef_file), ("layout database", odb_file), ("layout", args.def_file),
                        ("constraints", args.sdc)] + [("timing model", lib) for lib in args.lib]:
        if not os.path.isfile(path):
            fail(f"{label} {path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # Read the parasitics
    start = time.time()
    progress(f"reading {spef_file}")
    spef, pin_cap = read_spef(spef_file)
    progress(f"{len(spef)} nets in the parasitics, read in {time.time() - start:.0f} s")

    # Time the level
    progress(f"timing {args.level} at SS in func mode with {args.sdc}")
    clocks, paths, pin_caps = run_timing(args, args.work)

    # Give each net the worst slack of the paths through it
    nets = {}
    for path in paths:
        for name in path["nets"]:
            entry = nets.setdefault(name, {"slack": path["slack"], "paths": 0})
            entry["slack"] = min(entry["slack"], path["slack"])
            entry["paths"] += 1
    for name, entry in nets.items():
        if name not in spef:
            fail(f"net {name} on the worst paths has no parasitics in {spef_file}")
        parasitics = spef[name]
        if not parasitics["cap_section"]:
            fail(f"net {name} on the worst paths has no *CAP section in {spef_file}")
        entry.update(total=parasitics["total"], coupling=parasitics["coupling"], couplings=parasitics["couplings"],
                     share=parasitics["coupling"] / parasitics["total"] if parasitics["total"] > 0 else 0.0,
                     pins=pin_caps[name])
    for path in paths:
        path["worst_share"] = max(nets[name]["share"] for name in path["nets"])

    # Measure the wires in the layout
    progress(f"reading {args.def_file}")
    routes = read_def(args.def_file, set(nets))
    for name, entry in nets.items():
        if name not in routes:
            fail(f"net {name} on the worst paths is not in {args.def_file}")
        lengths = routes[name]
        entry["length"] = sum(lengths.values())
        entry["layer"] = max(lengths, key=lengths.get) if entry["length"] > 0 else "-"
        entry["layer_share"] = lengths[entry["layer"]] / entry["length"] if entry["length"] > 0 else 0.0

    # Pick the nets over both limits
    shares = [entry["share"] for entry in nets.values()]
    listed = sorted((name for name, entry in nets.items()
                     if entry["share"] > SHARE_LIMIT and entry["slack"] < SLACK_LIMIT_PS),
                    key=lambda name: (nets[name]["slack"], -nets[name]["share"]))
    worst_net = max(nets, key=lambda name: nets[name]["share"])
    uncoupled = [name for name, entry in nets.items() if entry["couplings"] == 0]

    def net_row(name):
        entry = nets[name]
        layer = entry["layer"] if entry["layer"] == "-" else f"{entry['layer']} {100 * entry['layer_share']:.0f}%"
        return (f"  {100 * entry['share']:5.1f}% {entry['slack']:8.1f} {entry['total']:8.2f} {entry['coupling']:8.2f} "
                f"{entry['pins']:8.2f} {layer:>8s} {entry['length']:8.1f} {entry['paths']:5d}  {name}")

    net_header = (f"  {'share':>6s} {'slack':>8s} {'total':>8s} {'coupling':>8s} {'pins':>8s} {'layer':>8s} "
                  f"{'length':>8s} {'paths':>5s}  net\n"
                  f"  {'':>6s} {'ps':>8s} {'fF':>8s} {'fF':>8s} {'fF':>8s} {'':>8s} {'um':>8s}")

    # Write the record
    clock_text = ", ".join(f"{name} {period:.1f} ps" for name, period in sorted(clocks.items()))
    lines = [
        f"Coupling on the worst setup paths of {args.level}",
        "",
        f"Sign-off run     {args.signoff}",
        f"Parasitics       {spef_file} ({len(spef)} nets, pin capacitance {pin_cap})",
        f"Layout           {args.def_file}",
        f"Constraints      {args.sdc} ({clock_text})",
        f"Paths            {len(paths)} worst setup paths at SS in func mode, one per endpoint, "
        f"slack {paths[0]['slack']:.1f} to {paths[-1]['slack']:.1f} ps",
        f"Nets             {len(nets)} on the data part of those paths (the launch clock tree is left out)",
        "",
        "The share is the coupling capacitance in the net's *CAP section over its *D_NET total.",
        "With pin capacitance NONE that total holds the wire alone. The pins column gives the timer's",
        "capacitance of the pins on the net (and any port load), which the share leaves out.",
        "A net's slack is the worst of the listed paths through it.",
        "",
        "Coupling share",
        f"  median            {100 * statistics.median(shares):5.1f}%",
        f"  90th percentile   {100 * percentile(shares, 0.9):5.1f}%",
        f"  max               {100 * nets[worst_net]['share']:5.1f}%  ({worst_net})",
        f"  mean              {100 * statistics.mean(shares):5.1f}%",
        "",
        f"  {'share':>9s} {'nets':>6s}",
    ]
    bins = collections.Counter(min(int(share * 10), 9) for share in shares)
    for step in range(10):
        lines.append(f"  {10 * step:3d}-{10 * step + 10:3d}% {bins[step]:6d}")
    lines += [
        "",
        f"Nets with no coupling entry in their *CAP section, counted at 0%: {len(uncoupled)}",
        "The extraction grounds every coupling capacitance under its threshold, and a wire without neighbours has none.",
    ]
    if uncoupled:
        largest = max(uncoupled, key=lambda name: nets[name]["total"])
        lines.append(f"The largest of them is {largest} with {nets[largest]['total']:.2f} fF.")
    lines += [
        "",
        f"Nets over {100 * SHARE_LIMIT:.0f}% coupling with under {SLACK_LIMIT_PS:.0f} ps slack: {len(listed)}",
    ]
    if listed:
        lines += [net_header] + [net_row(name) for name in listed]
    lines += [
        "",
        "Paths, worst first",
        f"  {'rank':>4s} {'slack ps':>9s} {'nets':>5s} {'max share':>9s}  start -> end",
    ]
    for path in paths:
        lines.append(f"  {path['rank']:4d} {path['slack']:9.1f} {len(path['nets']):5d} {100 * path['worst_share']:8.1f}%"
                     f"  {path['start']} -> {path['end']}")
    lines += ["", "Nets, highest share first", net_header]
    lines += [net_row(name) for name in sorted(nets, key=lambda name: (-nets[name]["share"], name))]
    summary = (f"COUPLING RECORD {args.level}: {len(nets)} nets on {len(paths)} paths, median share "
               f"{100 * statistics.median(shares):.1f}%, 90th percentile {100 * percentile(shares, 0.9):.1f}%, "
               f"max {100 * nets[worst_net]['share']:.1f}%; {len(listed)} nets over {100 * SHARE_LIMIT:.0f}% "
               f"coupling with under {SLACK_LIMIT_PS:.0f} ps slack")
    lines += ["", summary]
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")

    # Show the listed nets and the summary
    if listed:
        print(f"Nets over {100 * SHARE_LIMIT:.0f}% coupling with under {SLACK_LIMIT_PS:.0f} ps slack, worst slack first")
        print(net_header)
        for name in listed:
            print(net_row(name))
    print(summary)
    progress(f"wrote {args.output} in {time.time() - start:.0f} s")


main()
