#!/usr/bin/env python3
# Power and area by cell group

import argparse
import collections
import json
import re
import sys

from def_wires import route_lengths

GROUPS = ["clock tree", "clock gates", "flops", "hold cells", "repair buffers", "other logic"]
BUSES = ["bank inputs", "bank results", "ingress", "egress", "register port", "internal"]
REPAIR_PREFIXES = ("load_slew", "rebuffer", "wire", "split", "port_buffer", "input", "output", "max_length")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"BREAKDOWN FAIL: {message}")
    sys.exit(1)


# Read pin directions, sizes and classes from the LEFs
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"pins": {}, "class": "", "area": 0.0}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# Read instances, ports, connections and wire lengths by layer from a routed DEF
def read_def(path):
    units = None
    instances = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
                continue
            if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip().replace("\\", "")
            statement = ""
            if section == "COMPONENTS":
                words = text.split()
                instances[words[1]] = words[2]
            elif section == "PINS":
                match = re.search(r"^- (\S+) .*\+ DIRECTION (\w+)", text)
                if match:
                    ports[match.group(1)] = match.group(2)
            else:
                name = text.split()[1]
                head = text.split("+ ROUTED")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[name] = {"pins": pins, "lengths": route_lengths(text)}
    if units is None or not instances or not nets:
        fail(f"{path} has no units, components or nets")
    for net in nets.values():
        for layer in net["lengths"]:
            net["lengths"][layer] /= units
    return instances, ports, nets


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path} has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line.strip()}")
            power[fields[0]] = [float(value) for value in fields[2:]]
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    instances, ports, nets = read_def(args.def_file)
    power = read_power(f"{args.signoff}/power/instances.tsv")
    with open(f"{args.signoff}/report.json") as report:
        figures = json.load(report)["figures"]

    # Map each pin to its net and each net to its driver and loads
    net_of = {}
    driver = {}
    loads = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                direction = ports.get(pin, "INPUT")
                if direction == "INPUT":
                    driver[name] = (inst, pin)
                else:
                    loads[name].append((inst, pin))
                continue
            master = instances.get(inst)
            if master not in macros:
                fail(f"instance {inst} has master {master} with no LEF")
            direction = macros[master]["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of {master} is not in its LEF")
            if direction == "OUTPUT":
                driver[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))

    def is_repeater(inst):
        return inst != "PIN" and REPEATER.match(instances[inst]) is not None and not inst.startswith("_")

    def pin_net(inst, wanted):
        for pin, direction in macros[instances[inst]]["pins"].items():
            if direction == wanted and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def output_net(inst):
        return pin_net(inst, "OUTPUT")

    def input_net(inst):
        return pin_net(inst, "INPUT")

    # Follow a net back through inserted repeaters to its first driver, and forward to its last loads
    def root_driver(net):
        for _ in range(200):
            source = driver.get(net)
            if source is None or not is_repeater(source[0]):
                return source, net
            net = input_net(source[0])
        fail(f"net {net} has a driver chain of over 200 repeaters")

    # Walk forward from nets through the cells that pass, to the loads that don't
    def walk_forward(nets, passes):
        found = []
        pending = list(nets)
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                following = output_net(inst) if inst != "PIN" and passes(inst, pin) else None
                if following:
                    pending.append(following)
                else:
                    found.append((inst, pin))
        return found, seen

    def final_loads(net):
        return walk_forward([net], lambda inst, pin: is_repeater(inst))

    # Clock nets: everything reached from the clock ports through repeaters and clock gates
    starts = [net_of[("PIN", port)] for port in ("clk", "reg_clk") if ("PIN", port) in net_of]
    if not starts:
        fail("no clock port found")
    _, clock_nets = walk_forward(starts, lambda inst, pin: REPEATER.match(instances[inst]) is not None
                                 or (instances[inst].startswith("ICG") and pin == "CLK"))

    def bus_of(net):
        source, first_net = root_driver(net)
        ends, _ = final_loads(first_net)
        names = [source] + ends if source else ends
        for inst, pin in names:
            if inst == "PIN" and re.match(r"^pair[01]_", pin):
                return "ingress"
            if inst == "PIN" and re.match(r"^(spill|emit)_", pin):
                return "egress"
            if inst == "PIN" and re.match(r"^reg_", pin):
                return "register port"
        if source and source[0] != "PIN" and instances[source[0]] == "kva_bank":
            return "bank results"
        for inst, pin in ends:
            if inst != "PIN" and instances[inst] == "kva_bank":
                return "bank inputs"
        if args.level == "kva_bank":
            if source and source[0] == "PIN":
                return "bank inputs"
            if any(inst == "PIN" for inst, _ in ends):
                return "bank results"
        return "internal"

    # Group every instance
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    repair = collections.defaultdict(lambda: [0, 0.0, 0.0])
    repair_kind = collections.Counter()
    internal_roots = collections.defaultdict(lambda: [0, 0.0])
    hold = collections.defaultdict(lambda: [0, 0.0, 0.0])
    bus_nets = collections.defaultdict(set)
    missing_power = 0
    for inst, master in instances.items():
        lef = macros.get(master)
        if lef is None:
            fail(f"instance {inst} has master {master} with no LEF")
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            continue
        if lef["class"] == "BLOCK":
            continue
        if inst not in power:
            missing_power += 1
            continue
        internal, switching, leakage, total = power[inst]
        out = output_net(inst)
        if master.startswith("ICG"):
            group = "clock gates"
        elif re.match(r"^(SDFH|DFF|DHL|DLL|ASYNC)", master):
            group = "flops"
        elif out in clock_nets:
            group = "clock tree"
        elif inst.startswith("hold"):
            group = "hold cells"
            ends, _ = final_loads(out)
            kind = "scan shift" if any(pin == "SI" for _, pin in ends) else "functional"
            hold[kind][0] += 1
            hold[kind][1] += lef["area"]
            hold[kind][2] += total
        elif REPEATER.match(master) and inst.startswith(REPAIR_PREFIXES):
            group = "repair buffers"
            bus = bus_of(out)
            repair[bus][0] += 1
            repair[bus][1] += lef["area"]
            repair[bus][2] += total
            repair_kind[re.match(r"^[a-z_]+", inst).group(0).rstrip("_")] += 1
            source, first_net = root_driver(out)
            if bus == "internal":
                if source is None:
                    root = "(no driver)"
                elif source[0] == "PIN":
                    root = source[1]
                elif source[0].startswith("_"):
                    root = "synthesized gates"
                else:
                    root = re.sub(r"\[\d+\]", "[]", source[0].split("$")[0])
                internal_roots[root][0] += 1
                internal_roots[root][1] += total
            _, reached = final_loads(first_net)
            bus_nets[bus].update(reached)
        else:
            group = "other logic"
        entry = totals[group]
        entry[0] += 1
        entry[1] += lef["area"]
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += total
    if missing_power:
        fail(f"{missing_power} cells have no row in the per-instance power")

    # Report
    print(f"Power and area by cell group, {args.level}")
    print()
    print("Sign-off power figures (mW)")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no {key}")
        print(f"  {key:24s} {figures[key]:9.3f}")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"  {'logic (power - macro)':24s} {logic:9.3f}")
    print(f"  {'cell_area_um2':24s} {figures['cell_area_um2']:9.1f}")
    print()
    print(f"{'group':16s} {'cells':>7s} {'area um2':>9s} {'int mW':>8s} {'sw mW':>8s} {'leak mW':>8s} {'total mW':>9s}")
    grand = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        entry = totals[group]
        grand = [a + b for a, b in zip(grand, entry)]
        print(f"{group:16s} {entry[0]:7d} {entry[1]:9.1f} {entry[2]*1e3:8.3f} {entry[3]*1e3:8.3f} "
              f"{entry[4]*1e3:8.4f} {entry[5]*1e3:9.3f}")
    print(f"{'all cells':16s} {grand[0]:7d} {grand[1]:9.1f} {grand[2]*1e3:8.3f} {grand[3]*1e3:8.3f} "
          f"{grand[4]*1e3:8.4f} {grand[5]*1e3:9.3f}")
    print()
    print("Hold cells by the paths they delay")
    for kind in ("scan shift", "functional"):
        entry = hold[kind]
        print(f"  {kind:12s} {entry[0]:7d} cells {entry[1]:8.1f} um2 {entry[2]*1e3:8.3f} mW")
    print()
    print("Repair buffers by bus")
    for bus in BUSES:
        entry = repair[bus]
        print(f"  {bus:14s} {entry[0]:7d} cells {entry[1]:8.1f} um2 {entry[2]*1e3:8.3f} mW")
    print("Internal repair buffers by the register or port that drives their net, largest power first")
    for root, entry in sorted(internal_roots.items(), key=lambda item: -item[1][1])[:8]:
        print(f"  {root:48s} {entry[0]:6d} cells {entry[1]*1e3:8.3f} mW")
    print("Repair buffers by the step that named them: " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(repair_kind.items())))
    print()
    print("Wire of the buffered buses by layer (um), with the nets counted from first driver to last loads")
    layers = sorted({layer for bus in bus_nets for net in bus_nets[bus] for layer in nets[net]["lengths"]})
    print(f"  {'bus':14s} {'nets':>6s} " + " ".join(f"{layer:>8s}" for layer in layers))
    for bus in BUSES:
        sums = collections.Counter()
        for net in sorted(bus_nets[bus]):
            sums.update(nets[net]["lengths"])
        print(f"  {bus:14s} {len(bus_nets[bus]):6d} " + " ".join(f"{sums[layer]:8.0f}" for layer in layers))


main()
