#!/usr/bin/env python3
# Static drop bound of the 1 GHz grade

import json
import pathlib
import re
import sys

# Scale both levels' whole drop by 1000/900, because sign-off counts the memories at their
# 900 MHz power. The logic already runs the 1 GHz workload, so its part is over-stated.
GRADE_MHZ = 1000
MEMORY_MHZ = 900
SCALE = GRADE_MHZ / MEMORY_MHZ
LIMIT_PCT = 3.0
NUMBER = r"([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)"
PERCENT = re.compile(rf"^\s*{NUMBER}\s*%")
MILLIVOLTS = re.compile(rf"\b{NUMBER}\s*mV\b")


def fail(message):
    print(f"DROP BOUND FAIL: {message}")
    sys.exit(1)


# Read each rail's drop from one sign-off run folder
def read_run(folder, failures):
    path = pathlib.Path(folder)
    report_path = path / "report.json"
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        fail(f"{report_path} can't be read ({error})")
    if not isinstance(report, dict):
        fail(f"{report_path} holds no sign-off report")
    name = report.get("name") or str(path)
    period = report.get("figures", {}).get("period_clk_ns")
    print(f"drop_bound: reading {name} from {report_path}, clk at {period} ns in sign-off")

    if "ir" in report.get("not_run", []):
        fail(f"{name} did not run the static drop check")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
        fail(f"{name} has no result of the static drop check in {report_path}")

    # Take the rails from the analysis logs, so a rail with no figure is seen
    rails = sorted(log.stem for log in (path / "ir").glob("*.log"))
    if not rails:
        fail(f"{name} has no rail's log in {path / 'ir'}")

    drops = {}
    for item in ir.get("items", []):
        item_name = str(item.get("name", ""))
        if not item_name.startswith("drop/"):
            continue
        rail = item_name[len("drop/"):]
        text = str(item.get("text", ""))
        percent = PERCENT.match(text)
        if rail in drops:
            failures.append(f"{name} gives two drops for {rail}")
        elif percent is None:
            failures.append(f"{name}'s drop for {rail} can't be parsed ('{text}')")
            drops[rail] = None
        else:
            millivolts = MILLIVOLTS.search(text)
            drops[rail] = (float(percent.group(1)), millivolts.group(1) if millivolts else "-")
        if rail not in rails:
            rails.append(rail)
    for rail in rails:
        if rail not in drops:
            failures.append(f"{name} gives no drop for {rail}")
    print(f"drop_bound: {name} has logs of rails {', '.join(sorted(rails))} "
          f"and drop figures for {', '.join(sorted(drops)) or 'none'}")
    return name, rails, drops


def main():
    if len(sys.argv) != 3:
        print("usage: python3 scripts/drop_bound.py BANK_SIGNOFF_RUN TOP_SIGNOFF_RUN", file=sys.stderr)
        sys.exit(2)
    failures = []
    bank_name, bank_rails, bank_drops = read_run(sys.argv[1], failures)
    top_name, top_rails, top_drops = read_run(sys.argv[2], failures)
    if bank_name == top_name:
        fail(f"both folders hold a sign-off run of {bank_name}")

    # Scale and sum each rail
    print(f"drop_bound: each level's drop times {GRADE_MHZ}/{MEMORY_MHZ}, summed per rail, must stay under {LIMIT_PCT:g}%")
    print()
    print(f"{'Rail':6s} {bank_name + ' %':>14s} {'mV':>7s} {'scaled %':>9s} "
          f"{top_name + ' %':>14s} {'mV':>7s} {'scaled %':>9s} {'sum %':>8s}  Verdict")
    rails = sorted(set(bank_rails) | set(top_rails))
    for rail in rails:
        figures = [bank_drops.get(rail), top_drops.get(rail)]
        if None in figures:
            print(f"{rail:6s} no sum, for want of a level's figure")
            continue
        (bank_pct, bank_mv), (top_pct, top_mv) = figures
        bank_scaled = bank_pct * SCALE
        top_scaled = top_pct * SCALE
        # Round off the float error, so that a sum of exactly 3% fails
        total = round(bank_scaled + top_scaled, 9)
        verdict = "pass" if total < LIMIT_PCT else "FAIL"
        print(f"{rail:6s} {bank_pct:14.4f} {bank_mv:>7s} {bank_scaled:9.4f} "
              f"{top_pct:14.4f} {top_mv:>7s} {top_scaled:9.4f} {total:8.4f}  {verdict}")
        if total >= LIMIT_PCT:
            failures.append(f"{rail} sums to {total:.4f}%, at or over the limit of {LIMIT_PCT:g}%")
    print()

    for failure in failures:
        print(f"DROP BOUND FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"DROP BOUND PASS: every rail ({', '.join(rails)}) sums to under {LIMIT_PCT:g}%")


if __name__ == "__main__":
    main()
