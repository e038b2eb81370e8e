#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by group, unit and clock subtree
# ============================================================================
"""Usage: power_breakdown.py REPORT_JSON INSTANCES_TSV NETWORK_TSV

REPORT_JSON and INSTANCES_TSV come from one sign-off run (report.json and
power/instances.tsv), NETWORK_TSV from lp/clock_network.tcl on the database
that run read. Prints the tables of the power breakdown record.
"""

import csv
import json
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"POWER BREAKDOWN FAIL: {message}")


if len(sys.argv) != 4:
    fail(__doc__.strip().splitlines()[0])
report_path, instances_path, network_path = sys.argv[1:]

figures = json.load(open(report_path))["figures"]
group_keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
missing = [key for key in group_keys if key not in figures]
if missing:
    fail(f"report has no {', '.join(missing)}")

power = {}
with open(instances_path) as table:
    rows = csv.DictReader(table, delimiter="\t")
    for row in rows:
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["total_w"]))
if not power:
    fail(f"no instances in {instances_path}")

network = {}
with open(network_path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        network[row["instance"].replace("\\", "")] = row
if not network:
    fail(f"no clock cells in {network_path}")
unmatched = [name for name in network if name not in power]
if unmatched:
    fail(f"{len(unmatched)} clock network cells have no power row, first {unmatched[0]}")


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    print(rule)
    print()


# Groups
table("Groups (report.json figures, mW)", ["Figure", "mW"],
      [[key, f"{figures[key]:.2f}"] for key in group_keys])

# Clock network by clock, role, subtree and cell
clock_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, row in network.items():
    if row["role"] == "sink":
        continue
    cell, internal, switching, total = power[name]
    key = (row["clock"], row["role"], "gated" if row["gated"] == "1" else "free", cell)
    entry = clock_rows[key]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += total
rows = [[*key, count, milliwatts(internal), milliwatts(switching), milliwatts(total)]
        for key, (count, internal, switching, total) in sorted(clock_rows.items())]
total_clock = sum(entry[3] for entry in clock_rows.values())
rows.append(["all", "", "", "", sum(entry[0] for entry in clock_rows.values()), "", "", milliwatts(total_clock)])
table("Clock network cells by clock, role, subtree and cell",
      ["Clock", "Role", "Subtree", "Cell", "Count", "Internal", "Switching", "Total mW"], rows)

# Sinks by unit and subtree
unit_pattern = re.compile(r"^([^/]+)/")


def unit_of(name):
    match = unit_pattern.match(name)
    return match.group(1) if match else "top"


sink_rows = defaultdict(lambda: [0, 0.0])
for name, row in network.items():
    if row["role"] != "sink" or power[name][0].startswith("RM_"):
        continue
    key = (row["clock"], unit_of(name), "gated" if row["gated"] == "1" else "free")
    sink_rows[key][0] += 1
    sink_rows[key][1] += power[name][3]
rows = [[*key, count, milliwatts(total), f"{total / count * 1e6:.2f}"]
        for key, (count, total) in sorted(sink_rows.items())]
table("Flops by clock, unit and subtree", ["Clock", "Unit", "Subtree", "Flops", "mW", "uW each"], rows)

# Every other cell by unit
unit_rows = defaultdict(lambda: [0, 0.0])
for name, (cell, internal, switching, total) in power.items():
    if name in network and not cell.startswith("RM_"):
        continue
    kind = "SRAM" if cell.startswith("RM_") else "logic"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        kind = "buffers"
    key = (unit_of(name), kind)
    unit_rows[key][0] += 1
    unit_rows[key][1] += total
rows = [[*key, count, milliwatts(total)] for key, (count, total) in sorted(unit_rows.items())]
table("Other cells by unit (SRAMs, data buffers and delay cells, logic with fill and taps)", ["Unit", "Kind", "Cells", "mW"], rows)

total_all = sum(entry[3] for entry in power.values())
print(f"Instance power sum {total_all * 1e3:.2f} mW, report power_mw {figures['power_mw']:.2f} mW")
