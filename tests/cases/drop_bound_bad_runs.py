#!/usr/bin/env python3
# Top sign-off runs with a missing, a garbled and a high static drop

import json
import pathlib
import re
import shutil
import sys

if len(sys.argv) != 3:
    print("usage: python3 tests/cases/drop_bound_bad_runs.py TOP_SIGNOFF_RUN CASES_DIR", file=sys.stderr)
    sys.exit(1)
top_run = pathlib.Path(sys.argv[1])
cases = pathlib.Path(sys.argv[2])

with open(top_run / "report.json") as report_file:
    good = json.load(report_file)
logs = sorted((top_run / "ir").glob("*.log"))
if not logs:
    print(f"no rail's log in {top_run / 'ir'}", file=sys.stderr)
    sys.exit(1)


# Find the drop item of one rail
def drop_item(report, rail):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            return item
    print(f"no drop/{rail} item in {top_run / 'report.json'}", file=sys.stderr)
    sys.exit(1)


# Replace the percentage that leads the drop item of one rail
def set_percent(report, rail, percent):
    item = drop_item(report, rail)
    text, count = re.subn(r"^\s*[0-9.eE+-]+\s*%", f"{percent} %", item["text"])
    if count != 1:
        print(f"the drop/{rail} item of {top_run / 'report.json'} starts with no percentage", file=sys.stderr)
        sys.exit(1)
    item["text"] = text
    return text


# Write one case folder with the report and the rails' logs
def write_case(name, report, change):
    folder = cases / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "ir").mkdir(parents=True)
    for log in logs:
        shutil.copy(log, folder / "ir" / log.name)
    with open(folder / "report.json", "w") as report_file:
        json.dump(report, report_file, indent=1)
    print(f"Wrote {folder} with {change}")


# Drop the VSS figure
report = json.loads(json.dumps(good))
items = report["checks"]["ir"]["items"]
items.remove(drop_item(report, "VSS"))
write_case("no_vss", report, "the VSS drop removed")

# Garble the VDD figure
report = json.loads(json.dumps(good))
text = set_percent(report, "VDD", "n/a")
write_case("garbled_vdd", report, f"the VDD drop given as '{text}'")

# Raise the VDD drop to 2.7%, which alone reaches the 3% bound once scaled by 1000/900
report = json.loads(json.dumps(good))
text = set_percent(report, "VDD", "2.7")
write_case("high_vdd", report, f"the VDD drop given as '{text}'")
