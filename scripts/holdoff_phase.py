#!/usr/bin/env python3
# Hold-off phase test

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys


def fail(message):
    print(f"HOLDOFF FAIL: {message}")
    sys.exit(1)


# Liberty functions

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


class Expression:
    """A Boolean expression from a Liberty function."""

    def __init__(self, text):
        self.tokens = []
        for name, symbol in TOKEN.findall(text.strip()):
            if name:
                self.tokens.append(("name", name))
            elif symbol.strip():
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"can't parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == ("symbol", "^"):
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                self.take()
                node = ("and", node, self.parse_not())
            elif kind == "name" or (kind, value) in (("symbol", "("), ("symbol", "!")):
                node = ("and", node, self.parse_not())
            else:
                return node

    def parse_not(self):
        if self.peek() == ("symbol", "!"):
            self.take()
            return ("not", self.parse_not())
        kind, value = self.take()
        if (kind, value) == ("symbol", "("):
            node = self.parse_or()
            if self.take() != ("symbol", ")"):
                raise ValueError("unbalanced parentheses")
        elif kind == "name":
            node = ("const", int(value)) if value in ("0", "1") else ("var", value)
        else:
            raise ValueError(f"unexpected {value!r}")
        while self.peek() == ("symbol", "'"):
            self.take()
            node = ("not", node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    def evaluate_known(self, values, node=None):
        """The value with unknown inputs given as None, or None where they decide it."""
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values.get(node[1])
        if kind == "not":
            value = self.evaluate_known(values, node[1])
            return None if value is None else 1 - value
        left = self.evaluate_known(values, node[1])
        right = self.evaluate_known(values, node[2])
        if kind == "and" and 0 in (left, right):
            return 0
        if kind == "or" and 1 in (left, right):
            return 1
        if left is None or right is None:
            return None
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    def verilog(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "var":
            return names[node[1]]
        if kind == "not":
            return f"~({self.verilog(names, node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(names, node[1])} {operator} {self.verilog(names, node[2])})"

    def sense(self, pin):
        """positive, negative or none, for the function's dependence on one pin."""
        others = sorted(self.names() - {pin})
        rising = falling = False
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, bits))
            low = self.evaluate({**values, pin: 0})
            high = self.evaluate({**values, pin: 1})
            rising |= high > low
            falling |= high < low
        if rising and falling:
            return "none"
        return "negative" if falling else "positive"


def liberty_groups(text, start, end):
    """Yield (kind, argument, body start, body end) of the groups directly inside text[start:end]."""
    position = start
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 1
        cursor = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, cursor, end)
            if not brace:
                raise ValueError("unbalanced Liberty group")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), cursor - 1
        position = cursor


def attribute(text, start, end, name):
    match = re.compile(r"(?<![\w])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body_start = match.end()
            depth = 1
            cursor = body_start
            while depth:
                brace = re.compile(r"[{}]").search(text, cursor)
                depth += 1 if brace.group() == "{" else -1
                cursor = brace.end()
            body_end = cursor - 1
            cell = {"inputs": [], "outputs": {}, "ff": None, "opaque": None}
            for kind, argument, start, end in liberty_groups(text, body_start, body_end):
                if kind == "pin":
                    direction = attribute(text, start, end, "direction")
                    if direction == "input":
                        cell["inputs"].append(argument)
                    elif direction == "output":
                        function = attribute(text, start, end, "function")
                        cell["outputs"][argument] = Expression(function) if function else None
                elif kind == "ff":
                    states = [part.strip() for part in argument.split(",")]
                    cell["ff"] = {
                        "states": states,
                        "next_state": Expression(attribute(text, start, end, "next_state")),
                        "clocked_on": Expression(attribute(text, start, end, "clocked_on")),
                        "clear": attribute(text, start, end, "clear"),
                        "preset": attribute(text, start, end, "preset"),
                    }
                elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
                    cell["opaque"] = kind
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


# Netlist

def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"module {top} is not in {path}")
    body = match.group(1)
    ports = {}
    instances = {}
    aliases = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in declaration.group(4).split(","):
                name = plain(name)
                if declaration.group(2) is None:
                    ports[name] = keyword
                else:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((plain(left), plain(right)))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"can't read netlist statement {statement[:80]!r}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                if net and not net.startswith("{"):
                    pins[pin] = plain(net)
            instances[plain(instance.group(2))] = (instance.group(1), pins)
    return ports, instances, aliases


# SDF

def read_sdf(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"\(TIMESCALE\s+1\s*ps\s*\)", text):
        fail(f"{path} is not in ps")
    triple = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
    wires = {}
    for match in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + triple + r"\s*" + triple, text):
        source = match.group(1).replace("\\", "")
        sink = match.group(2).replace("\\", "")
        wires[(source, sink)] = (float(match.group(5) or 0), float(match.group(8) or 0))
    arcs = {}
    setups = {}
    for block in re.split(r"\(CELL\b", text)[1:]:
        header = re.match(r"\s*\(CELLTYPE\s+\"([^\"]+)\"\)\s*\(INSTANCE\s*([^)]*)\)", block)
        if not header:
            fail(f"can't read an SDF cell in {path}")
        instance = header.group(2).replace("\\", "").strip()
        body = block[header.end():]
        for arc in re.finditer(r"\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?(\w+)\)?\s+(\w+)\s+" + triple + r"\s*" + triple, body):
            key = (instance, arc.group(1), arc.group(2))
            rise, fall = float(arc.group(5) or 0), float(arc.group(8) or 0)
            previous = arcs.get(key, (0.0, 0.0))
            arcs[key] = (max(previous[0], rise), max(previous[1], fall))
        for check in re.finditer(r"\(SETUP\s+(?:\(COND\s+\S+\s+)?\((posedge|negedge)\s+(\w+)\)\)?\s+.*?" + triple, body):
            key = (instance, check.group(2), check.group(1))
            setups[key] = max(setups.get(key, 0.0), float(check.group(5) or 0))
    return wires, arcs, setups


# Slice of the netlist around the reset

def main():
    parser = argparse.ArgumentParser(description="Step a reset's assertion across a clock edge in a timing simulation of the cells it reaches")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset-register", help="instance of the reset synchronizer's last flop")
    parser.add_argument("--reset-port", help="a port that carries the reset instead, high in reset")
    parser.add_argument("--level-register", help="instance of the request level register")
    parser.add_argument("--request", help="request port")
    parser.add_argument("--clock", help="clock port")
    parser.add_argument("--period", type=float, help="clock period in ps")
    parser.add_argument("--simulate", help="simulator hook: FILELIST TOP DIR SEED")
    parser.add_argument("--work")
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE held in the functional mode")
    parser.add_argument("--uncleared", nargs="*", help="the registers that the reset may reach without clearing them")
    parser.add_argument("--list-only", action="store_true", help="list the registers that the reset reaches, and simulate nothing")
    parser.add_argument("--no-wires", action="store_true", help="the netlist has no parasitics, so wires take no time")
    arguments = parser.parse_args()

    arguments.reset_register = arguments.reset_register or None
    if (arguments.reset_register is None) == (arguments.reset_port is None):
        fail("give either --reset-register or --reset-port")
    simulation = ["sdf", "level_register", "request", "clock", "period", "simulate", "work"]
    if not arguments.list_only and any(getattr(arguments, option) is None for option in simulation):
        fail("a simulation needs --" + ", --".join(option.replace("_", "-") for option in simulation))
    if not arguments.list_only:
        os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist] + ([] if arguments.list_only else [arguments.sdf]) + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"{path} can't be read")
    print(f"Hold-off phase test: {arguments.netlist}")

    ports, instances, aliases = read_netlist(arguments.netlist, arguments.top)
    canonical = {}

    def root(net):
        while net in canonical:
            net = canonical[net]
        return net

    for left, right in aliases:
        if root(left) != root(right):
            canonical[root(left)] = root(right)
    for name, (master, pins) in instances.items():
        for pin in pins:
            pins[pin] = root(pins[pin])

    masters = {master for master, _ in instances.values()}
    cells, missing = read_liberty(arguments.liberty, masters)

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell and pin in cell["outputs"]:
                drivers[net] = (name, pin)
            elif cell and pin in cell["inputs"]:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[root(port)] = (None, port)

    def kind(name):
        cell = cells.get(instances[name][0])
        if cell is None or cell["opaque"]:
            return "opaque"
        if cell["ff"]:
            return "register"
        if all(cell["outputs"].values()):
            return "logic"
        return "opaque"

    # The reset net, high or low in reset
    if arguments.reset_port:
        reset_net = root(arguments.reset_port)
        reset_high = 1
    else:
        if arguments.reset_register not in instances:
            fail(f"reset register {arguments.reset_register} is not in the netlist")
        master, pins = instances[arguments.reset_register]
        cell = cells.get(master)
        if not cell or not cell["ff"] or len(cell["outputs"]) != 1:
            fail(f"reset register {arguments.reset_register} is not a one-output flop")
        output_pin, function = next(iter(cell["outputs"].items()))
        reset_net = pins[output_pin]
        states = cell["ff"]["states"]

        # The reset comes in on the asynchronous input that no tie cell holds
        def tied(pin):
            driver = drivers.get(pins.get(pin))
            return driver is not None and driver[0] is not None and kind(driver[0]) == "logic" \
                and not cells[instances[driver[0]][0]]["outputs"][driver[1]].names()

        active = [value for value, key in ((0, "clear"), (1, "preset"))
                  if cell["ff"][key] and not all(tied(pin) for pin in Expression(cell["ff"][key]).names())]
        if len(active) != 1:
            fail(f"can't tell which asynchronous input of {arguments.reset_register} carries the reset")
        asserted = active[0]
        state_values = {states[0]: asserted, states[1]: 1 - asserted} if len(states) > 1 else {states[0]: asserted}
        reset_high = function.evaluate(state_values)

    # Registers whose data inputs the reset reaches
    reached = set()
    seen_nets = {reset_net}
    frontier = [reset_net]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            category = kind(name)
            if category == "register":
                cell = cells[instances[name][0]]
                if pin not in cell["ff"]["next_state"].names():
                    fail(f"the reset reaches {name}/{pin}, which is not a data input")
                reached.add(name)
            elif category == "logic":
                for output_pin in cells[instances[name][0]]["outputs"]:
                    output_net = instances[name][1].get(output_pin)
                    if output_net and output_net not in seen_nets:
                        seen_nets.add(output_net)
                        frontier.append(output_net)
    # Registers that the reset reaches without clearing them
    # With the reset asserted, the functional mode's constants set and every other input unknown, a
    # register that the reset clears has a known next state.
    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[root(port)] = int(value)

    # Settle a net from seed values through the logic cells, None where unknown inputs decide it
    def settle(net, seeds, memo):
        if net in seeds:
            return seeds[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = drivers.get(net)
        if driver is None or driver[0] is None or kind(driver[0]) != "logic":
            return None
        name, pin = driver
        function = cells[instances[name][0]]["outputs"][pin]
        memo[net] = function.evaluate_known({input_pin: settle(instances[name][1][input_pin], seeds, memo)
                                             for input_pin in function.names() if input_pin in instances[name][1]})
        return memo[net]

    # Nets in reset, and nets that the functional mode's constants and the tie cells hold whatever the reset does
    in_reset = {**constants, reset_net: reset_high}
    in_reset_memo = {}
    fixed_memo = {}

    def known(net):
        return settle(net, in_reset, in_reset_memo)

    def fixed(net):
        return settle(net, constants, fixed_memo)

    uncleared = []
    for name in sorted(reached):
        ff = cells[instances[name][0]]["ff"]
        state = ff["next_state"].evaluate_known({pin: known(instances[name][1][pin]) for pin in ff["next_state"].names()})
        if state is None:
            uncleared.append(name)
        print(f"  {name} ({instances[name][0]}), {'not cleared' if state is None else 'cleared'} by the reset")
    print(f"Registers that take the reset: {len(reached)}, {len(uncleared)} of them not cleared by it")
    list_problem = None
    if arguments.uncleared is not None and sorted(uncleared) != sorted(arguments.uncleared):
        list_problem = f"the registers that the reset reaches without clearing them are {uncleared or 'none'}, not {sorted(arguments.uncleared) or 'none'}"
    if arguments.list_only:
        if list_problem:
            fail(list_problem)
        print("HOLDOFF LIST PASS")
        return
    if arguments.level_register not in reached:
        fail(f"the level register {arguments.level_register} does not take the reset")

    # Logic behind the registers' data and clock inputs
    logic = set()
    leaves = {}
    clock_ports = set()

    def walk(net, clock_path):
        if net in leaves or (net in drivers and drivers[net][0] in logic):
            return
        if net == reset_net:
            return
        if net not in drivers:
            leaves[net] = "undriven"
            return
        name, pin = drivers[net]
        if name is None:
            leaves[net] = "port"
            if clock_path:
                clock_ports.add(net)
            return
        category = kind(name)
        if category == "logic":
            logic.add(name)
            for input_pin in cells[instances[name][0]]["inputs"]:
                if input_pin in instances[name][1]:
                    walk(instances[name][1][input_pin], clock_path)
        elif category == "register":
            if clock_path:
                fail(f"a register, {name}, drives the clock of a register that takes the reset")
            if name not in reached:
                leaves[net] = "register"
        else:
            if clock_path:
                fail(f"{name} ({instances[name][0]}) drives the clock of a register that takes the reset")
            leaves[net] = "opaque"

    for name in sorted(reached):
        cell = cells[instances[name][0]]
        for pin in sorted(cell["ff"]["next_state"].names()):
            walk(instances[name][1][pin], False)
        for pin in cell["ff"]["clocked_on"].names():
            walk(instances[name][1][pin], True)
    if cells.get(instances[arguments.level_register][0])["ff"]["clear"] or cells.get(instances[arguments.level_register][0])["ff"]["preset"]:
        fail("the level register has an asynchronous clear or preset")
    for name in reached:
        ff = cells[instances[name][0]]["ff"]
        if ff["clear"] or ff["preset"]:
            fail(f"{name} has an asynchronous clear or preset")
    print(f"Logic cells in the slice: {len(logic)}")

    # Values held at the leaves
    # A register outside the slice holds 0, with its scan input off, and a port holds 0.
    request_net = root(arguments.request)
    clock_net = root(arguments.clock)
    if clock_ports != {clock_net}:
        fail(f"the registers that take the reset are clocked from {sorted(clock_ports)}, not {arguments.clock} alone")
    leaf_values = {}
    for net, category in sorted(leaves.items()):
        if net in (request_net, clock_net):
            continue
        if category == "register":
            name, pin = drivers[net]
            cell = cells[instances[name][0]]
            ff = cell["ff"]
            state = ff["next_state"].evaluate({pin_name: 0 for pin_name in ff["next_state"].names()})
            values = {ff["states"][0]: state}
            if len(ff["states"]) > 1:
                values[ff["states"][1]] = 1 - state
            leaf_values[net] = cell["outputs"][pin].evaluate(values)
        elif category == "port":
            leaf_values[net] = 0
        else:
            fail(f"net {net} in the slice is {category}")
        print(f"  leaf {net} ({category}) holds {leaf_values[net]}")
    if clock_net not in leaves or request_net not in leaves:
        fail(f"the clock {arguments.clock} or the request {arguments.request} does not reach the registers")

    # Delays from the timer
    wires, arcs, setups = read_sdf(arguments.sdf)

    def pin_name(name, pin):
        return f"{name}/{pin}" if name else pin

    def wire_delay(net, name, pin):
        if net == reset_net and arguments.reset_port is None:
            source = pin_name(arguments.reset_register, next(iter(cells[instances[arguments.reset_register][0]]["outputs"])))
        elif net in drivers:
            source = pin_name(*drivers[net])
        else:
            return (0.0, 0.0)
        key = (source, f"{name}/{pin}")
        if key not in wires and (arguments.no_wires or fixed(net) is not None):
            return (0.0, 0.0)
        if key not in wires:
            fail(f"no wire delay from {source} to {name}/{pin}")
        return wires[key]

    identifiers = {}

    def net_id(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    lines = []
    delays_used = []
    for name in sorted(logic):
        master, pins = instances[name]
        cell = cells[master]
        for output_pin, function in cell["outputs"].items():
            if output_pin not in pins:
                continue
            names = {}
            for input_pin in sorted(function.names()):
                if input_pin not in pins:
                    fail(f"{name}/{input_pin} is unconnected")
                wire_rise, wire_fall = wire_delay(pins[input_pin], name, input_pin)
                # The timer leaves out the arcs from a constant, which hold no delay here either
                if (name, input_pin, output_pin) in arcs:
                    arc_rise, arc_fall = arcs[(name, input_pin, output_pin)]
                elif fixed(pins[input_pin]) is not None:
                    arc_rise, arc_fall = 0.0, 0.0
                else:
                    fail(f"no delay for {name} {input_pin} to {output_pin}")
                sense = function.sense(input_pin)
                if sense == "positive":
                    rise, fall = wire_rise + arc_rise, wire_fall + arc_fall
                elif sense == "negative":
                    rise, fall = wire_rise + arc_fall, wire_fall + arc_rise
                else:
                    rise, fall = wire_rise + max(arc_rise, arc_fall), wire_fall + max(arc_rise, arc_fall)
                delayed = f"{net_id(pins[output_pin])}_{len(lines)}_{input_pin}"
                lines.append(f"  wire {delayed};")
                lines.append(f"  assign #({rise:.2f}, {fall:.2f}) {delayed} = {net_id(pins[input_pin])};")
                names[input_pin] = delayed
                delays_used.append((name, input_pin, rise, fall))
            lines.append(f"  assign {net_id(pins[output_pin])} = {function.verilog(names)};")

    # Registers as ideal flops, each input late by its wire and its setup time
    level_state = None
    for name in sorted(reached):
        master, pins = instances[name]
        cell = cells[master]
        ff = cell["ff"]
        names = {}
        for input_pin in sorted(ff["next_state"].names() | ff["clocked_on"].names()):
            wire_rise, wire_fall = wire_delay(pins[input_pin], name, input_pin)
            if input_pin in ff["next_state"].names():
                wire_rise += setups.get((name, input_pin, "posedge"), 0.0)
                wire_fall += setups.get((name, input_pin, "negedge"), 0.0)
            delayed = f"r{len(lines)}_{input_pin}"
            lines.append(f"  wire {delayed};")
            lines.append(f"  assign #({wire_rise:.2f}, {wire_fall:.2f}) {delayed} = {net_id(pins[input_pin])};")
            names[input_pin] = delayed
        state = f"s{len(lines)}"
        lines.append(f"  reg {state};")
        lines.append(f"  always @(posedge ({ff['clocked_on'].verilog(names)})) {state} <= {ff['next_state'].verilog(names)};")
        state_names = {ff["states"][0]: state}
        if len(ff["states"]) > 1:
            state_names[ff["states"][1]] = f"~{state}"
        clock_pin = sorted(ff["clocked_on"].names())[0]
        for output_pin, function in cell["outputs"].items():
            if output_pin not in pins:
                continue
            if (name, clock_pin, output_pin) not in arcs:
                fail(f"no delay for {name} {clock_pin} to {output_pin}")
            rise, fall = arcs[(name, clock_pin, output_pin)]
            lines.append(f"  assign #({rise:.2f}, {fall:.2f}) {net_id(pins[output_pin])} = {function.verilog(state_names)};")
        if name == arguments.level_register:
            data_pins = [pin for pin in ff["next_state"].names() if pin not in ("SE", "SI")]
            if len(data_pins) != 1:
                fail(f"the level register's data input is not one pin: {data_pins}")
            data_pin = data_pins[0]
            low = ff["next_state"].evaluate({pin: 0 for pin in ff["next_state"].names()})
            high = ff["next_state"].evaluate({**{pin: 0 for pin in ff["next_state"].names()}, data_pin: 1})
            if low == high:
                fail("the level register's state does not follow its data input")
            level_state = state if high == 1 else f"~{state}"

    # Leaves and the nets that the testbench drives
    for net, value in leaf_values.items():
        lines.append(f"  assign {net_id(net)} = 1'b{value};")
    lines.append(f"  assign {net_id(request_net)} = request;")
    lines.append(f"  assign {net_id(clock_net)} = clock;")
    lines.append(f"  assign {net_id(reset_net)} = reset;")

    # Clock arrival at the registers and the reset's longest way to them, for the steps' window
    def longest(net, memo):
        if net in memo:
            return memo[net]
        if net in (clock_net,) or net not in drivers or drivers[net][0] not in logic:
            memo[net] = 0.0
            return 0.0
        name, pin = drivers[net]
        best = 0.0
        for input_pin in cells[instances[name][0]]["outputs"][pin].names():
            rise, fall = max(((d[2], d[3]) for d in delays_used if d[0] == name and d[1] == input_pin), default=(0.0, 0.0))
            best = max(best, longest(instances[name][1][input_pin], memo) + max(rise, fall))
        memo[net] = best
        return best

    arrivals = []
    reach = []
    for name in reached:
        master, pins = instances[name]
        ff = cells[master]["ff"]
        clock_pin = sorted(ff["clocked_on"].names())[0]
        arrivals.append(longest(pins[clock_pin], {}) + max(wire_delay(pins[clock_pin], name, clock_pin)))
        for pin in ff["next_state"].names():
            reach.append(longest(pins[pin], {}) + max(wire_delay(pins[pin], name, pin)) + max(setups.get((name, pin, "posedge"), 0.0), setups.get((name, pin, "negedge"), 0.0)))
    # A reset port releases 50 ps after the registers' clock, as a synchronizer's flop would
    release = max(arrivals) + 50.0
    if arguments.reset_port is None:
        master, pins = instances[arguments.reset_register]
        ff = cells[master]["ff"]
        clock_pin = sorted(ff["clocked_on"].names())[0]
        output_pin = next(iter(cells[master]["outputs"]))
        release = max(arcs.get((arguments.reset_register, clock_pin, output_pin), (0.0, 0.0))) + max(arrivals)
    first = int(min(arrivals) - max(reach) - 40)
    last = int(max(arrivals) + 40)
    print(f"Clock arrival at the registers {min(arrivals):.1f} to {max(arrivals):.1f} ps, the reset's longest way {max(reach):.1f} ps")
    print(f"Steps of 1 ps from {first} to {last} ps after the clock port's edge")

    period = arguments.period
    model = f"""`timescale 1ps/10fs
// Generated by scripts/holdoff_phase.py from {os.path.basename(arguments.netlist)} and {os.path.basename(arguments.sdf)}
module holdoff_tb;
  reg clock = 1'b0;
  reg request = 1'b0;
  reg reset = 1'b{reset_high};
  real edge_time;
  integer step;
  integer held_misses;
  integer raised_misses;
  integer setup_misses;
  integer failed_steps = 0;
  integer check;

{chr(10).join(lines)}

  wire level = {level_state};

  always #{period / 2:.1f} clock = ~clock;

  // Wait for an absolute time
  task wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Start at a port edge with the request level low
  task next_edge;
    @(posedge clock);
    edge_time = $realtime + {period:.1f};
  endtask

  initial begin
    wait_until({period * 3 + release:.1f});
    reset = 1'b{1 - reset_high};
    for (step = {first}; step <= {last}; step = step + 1) begin
      held_misses = 0;
      raised_misses = 0;
      setup_misses = 0;

      // A request taken before the reset and held high through it
      next_edge;
      wait_until(edge_time + 1000.0);
      request = 1'b1;
      wait_until(edge_time + {4 * period:.1f} + 1000.0);
      if (level !== 1'b1) setup_misses = setup_misses + 1;
      next_edge;
      wait_until(edge_time + step);
      reset = 1'b{reset_high};
      wait_until(edge_time + {6 * period:.1f} + {release:.1f});
      reset = 1'b{1 - reset_high};
      for (check = 2; check <= 26; check = check + 1) begin
        wait_until(edge_time + check * {period:.1f} + 1000.0);
        if (level !== 1'b0) held_misses = held_misses + 1;
      end
      request = 1'b0;
      wait_until(edge_time + {29 * period:.1f});

      // A request raised while the reset runs
      next_edge;
      wait_until(edge_time + step);
      reset = 1'b{reset_high};
      wait_until(edge_time + {3 * period:.1f} + 1000.0);
      if (level !== 1'b0) setup_misses = setup_misses + 1;
      request = 1'b1;
      wait_until(edge_time + {6 * period:.1f} + {release:.1f});
      reset = 1'b{1 - reset_high};
      wait_until(edge_time + {9 * period:.1f} + 1000.0);
      if (level !== 1'b1) raised_misses = raised_misses + 1;

      // Clear the level with a reset, since no acknowledge comes
      request = 1'b0;
      wait_until(edge_time + {11 * period:.1f} + 1000.0);
      reset = 1'b{reset_high};
      wait_until(edge_time + {14 * period:.1f} + {release:.1f});
      reset = 1'b{1 - reset_high};
      wait_until(edge_time + {17 * period:.1f});

      $display("HOLDOFF step %0d held %0d raised %0d setup %0d", step, held_misses, raised_misses, setup_misses);
      if (held_misses || raised_misses || setup_misses) failed_steps = failed_steps + 1;
    end
    $display("HOLDOFF done, %0d failed steps", failed_steps);
    $finish;
  end
endmodule
"""
    model_path = os.path.join(arguments.work, "holdoff_tb.sv")
    with open(model_path, "w") as handle:
        handle.write(model)
    list_path = os.path.join(arguments.work, "files.f")
    with open(list_path, "w") as handle:
        handle.write(os.path.abspath(model_path) + "\n")

    # Run the simulation
    result = subprocess.run([arguments.simulate, os.path.abspath(list_path), "holdoff_tb", os.path.abspath(arguments.work), "1"],
                            capture_output=True, text=True)
    with open(os.path.join(arguments.work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"the simulation exited with {result.returncode}")
    steps = {}
    for line in result.stdout.splitlines():
        match = re.match(r"HOLDOFF step (-?\d+) held (\d+) raised (\d+) setup (\d+)", line.strip())
        if match:
            steps[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if sorted(steps) != list(range(first, last + 1)) or "HOLDOFF done" not in result.stdout:
        fail("the simulation did not report every step")
    held = [step for step, misses in sorted(steps.items()) if misses[0]]
    raised = [step for step, misses in sorted(steps.items()) if misses[1]]
    invalid = [step for step, misses in sorted(steps.items()) if misses[2]]
    print(f"Steps: {len(steps)}; held request taken again: {len(held)}; raised request not taken: {len(raised)}; not set up: {len(invalid)}")

    def ranges(values):
        spans = []
        for value in values:
            if spans and value == spans[-1][1] + 1:
                spans[-1][1] = value
            else:
                spans.append([value, value])
        return ", ".join(f"{low} to {high} ps" if low != high else f"{low} ps" for low, high in spans)

    if held:
        print(f"  held request taken again at {ranges(held)}")
    if raised:
        print(f"  raised request not taken at {ranges(raised)}")
    if invalid:
        print(f"  scenario not set up at {ranges(invalid)}")
    if held or raised or invalid:
        if list_problem:
            print(f"HOLDOFF FAIL: {list_problem}")
        fail("the hold-off depends on the phase of the reset")
    if list_problem:
        fail(list_problem)
    print("HOLDOFF PASS")


if __name__ == "__main__":
    main()
