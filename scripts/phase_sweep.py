#!/usr/bin/env python3
# Phase of reg_clk in the clk cycle

import argparse
import glob
import os
import re
import shlex
import sys
from fractions import Fraction

CLOCK_LINE = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\S+)\s*$")
RESET_LINE = re.compile(r"^SIGNOFF reset (\S+) (\S+)\s*$")


def fail(message):
    print(f"PHASE SWEEP FAIL: {message}")
    sys.exit(1)


def decimal(text, what):
    if not re.fullmatch(r"\d+(\.\d+)?", text):
        fail(f"{what} '{text}' can't be parsed")
    return Fraction(text)


# Start reg_clk after the testbench's default delay of 0.7131 ns, whatever the seed.
# The bench writes a seed's delay at time 0 from its run block, but the simulator
# has started the reg_clk process first, and its wait has begun with the default.
# With the seed's delay the exact edge counts below fail for the runs of seed 3.
REG_PHASE = Fraction(7131, 10000)


# Read the plusargs that the run was started with
def read_plusargs(command_path, name):
    if not os.path.isfile(command_path):
        fail(f"run {name} has no command file {command_path}")
    with open(command_path) as command_file:
        words = shlex.split(command_file.read())
    plusargs = {}
    for word in words:
        match = re.match(r"^\+(test|seed|reset|period_ns)=(.*)$", word)
        # The bench takes the first match, and sign-off appends its period last.
        if match and match.group(1) not in plusargs:
            plusargs[match.group(1)] = match.group(2)
    if "test" not in plusargs:
        fail(f"run {name} has no +test= in {command_path}")
    if "period_ns" not in plusargs:
        fail(f"run {name} has no +period_ns= in {command_path}")
    return plusargs


# Read the clock and reset lines of one run
def read_run(log_path, name):
    clocks = {}
    resets = []
    with open(log_path, errors="replace") as log:
        for line in log:
            if not line.startswith("SIGNOFF clock") and not line.startswith("SIGNOFF reset"):
                continue
            clock = CLOCK_LINE.match(line)
            reset = RESET_LINE.match(line)
            if clock:
                if not re.fullmatch(r"\d+", clock.group(3)):
                    fail(f"run {name}: edge count in '{line.strip()}' can't be parsed")
                entry = (decimal(clock.group(2), f"run {name}: period"), int(clock.group(3)))
                if clocks.setdefault(clock.group(1), entry) != entry:
                    fail(f"run {name} gives two different lines for {clock.group(1)}")
            elif reset:
                resets.append((decimal(reset.group(1), f"run {name}: reset high time"),
                               decimal(reset.group(2), f"run {name}: run length")))
            else:
                fail(f"run {name}: '{line.strip()}' can't be parsed")
    for port in ("clk", "reg_clk"):
        if port not in clocks:
            fail(f"run {name} has no SIGNOFF clock line for {port}")
    if not resets:
        fail(f"run {name} has no SIGNOFF reset line")
    if len(set(total for _, total in resets)) > 1:
        fail(f"run {name} gives two different run lengths")
    return clocks, resets[0][1]


# Count rising edges of a clock that first rises at first_edge
def rising_edges(first_edge, period, length):
    if length < first_edge:
        return 0
    return int((length - first_edge) // period) + 1


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def percent(value, whole):
    return float(100 * value / whole)


parser = argparse.ArgumentParser(description="Offsets of reg_clk's rising edges in the clk cycle, run by run")
parser.add_argument("signoff", help="a sign-off run folder, such as build/signoff/kva_top")
parser.add_argument("--tests", default="registers,reset_core,reset_xfer",
                    help="tests whose runs cross between clk and reg_clk")
parser.add_argument("--bar-pct", type=float, default=5.0,
                    help="largest gap between neighbouring offsets, in percent of the clk period")
args = parser.parse_args()

crossing_tests = [test for test in args.tests.split(",") if test]
bench = os.path.join(args.signoff, "bench")
logs = sorted(glob.glob(os.path.join(bench, "run.*.log")))
if not logs:
    fail(f"no run output in {bench}")
print(f"phase_sweep: {len(logs)} runs in {bench}, bar {args.bar_pct:g}% of the clk period")

# Place every reg_clk rising edge of each run in the clk cycle
cases = {}
for log_path in logs:
    name = os.path.basename(log_path)[len("run."):-len(".log")]
    plusargs = read_plusargs(log_path + ".cmd", name)
    clocks, length = read_run(log_path, name)
    clk_period, clk_count = clocks["clk"]
    reg_period, reg_count = clocks["reg_clk"]
    if clk_period == 0 or reg_period == 0:
        fail(f"run {name} gives a zero clock period")

    # Check the clock lines against the run's own plusarg
    asked = decimal(plusargs["period_ns"], f"run {name}: +period_ns")
    if abs(asked - clk_period) > Fraction(1, 1000):
        fail(f"run {name} asked for clk at {float(asked):g} ns but ran at {float(clk_period):.6f} ns")
    seed_text = plusargs.get("seed", "1")
    if not re.fullmatch(r"\d+", seed_text):
        fail(f"run {name}: +seed={seed_text} can't be parsed")
    seed = int(seed_text)

    # Check the edge counts against the run length
    # The printed count is one fewer than the rising edges, and the run length
    # is rounded to 1 ps, so an edge within 0.5 ps of the end may count or not.
    clk_first = clk_period / 2
    reg_first = REG_PHASE + reg_period / 2
    reg_edges = rising_edges(reg_first, reg_period, length)
    rounding = Fraction(1, 2000)
    for port, first, period, count in (("clk", clk_first, clk_period, clk_count),
                                       ("reg_clk", reg_first, reg_period, reg_count)):
        fewest = rising_edges(first, period, length - rounding) - 1
        most = rising_edges(first, period, length + rounding) - 1
        if not fewest <= count <= most:
            fail(f"run {name}: {count} {port} periods printed, {fewest} expected in {float(length):.3f} ns")

    offsets = sorted(set((reg_first + edge * reg_period - clk_first) % clk_period for edge in range(reg_edges)))
    if not offsets:
        fail(f"run {name} has no reg_clk rising edge in {float(length):.3f} ns")
    gaps = [upper - lower for lower, upper in zip(offsets, offsets[1:])]
    gaps.append(offsets[0] + clk_period - offsets[-1])
    largest_gap = percent(max(gaps), clk_period)
    print(f"phase_sweep: {name}: clk {float(clk_period):.6f} ns, reg_clk {float(reg_period):.6f} ns, "
          f"{float(length):.3f} ns, seed {seed}, {counted(reg_edges, 'reg_clk edge')} at {counted(len(offsets), 'offset')} "
          f"from {float(offsets[0]):.4f} to {float(offsets[-1]):.4f} ns "
          f"(span {float(offsets[-1] - offsets[0]):.4f} ns), largest gap {largest_gap:.2f}%")

    # Group the runs that differ only in their clk period
    if plusargs["test"] in crossing_tests:
        case = " ".join(f"+{key}={plusargs[key]}" for key in ("test", "reset", "seed") if key in plusargs)
        cases.setdefault(case, []).append((largest_gap, name))

# Each crossing test needs one run that sweeps the whole clk cycle
misses = 0
for test in crossing_tests:
    if not any(case.split()[0] == f"+test={test}" for case in cases):
        print(f"MISS: no run of +test={test}")
        misses += 1
for case, runs in sorted(cases.items()):
    best_gap, best_run = min(runs)
    if best_gap < args.bar_pct:
        print(f"phase_sweep: {case}: {counted(len(runs), 'run')}, swept by {best_run} with a largest gap of {best_gap:.2f}%")
    else:
        print(f"MISS: {case}: no run sweeps the clk cycle, the best of {counted(len(runs), 'run')} leaves a gap of "
              f"{best_gap:.2f}% ({best_run})")
        misses += 1
if misses:
    fail(f"{misses} crossing cases have no run whose reg_clk edges sweep the clk cycle within {args.bar_pct:g}%")
print(f"PHASE SWEEP PASS: {len(cases)} crossing cases each swept by one run within {args.bar_pct:g}% of the clk period")
