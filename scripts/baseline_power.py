#!/usr/bin/env python3
# ============================================================================
# baseline_power.py: power by group from sign-off's power run
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

# Groups that sign-off's power run reports, in mW
SIGNOFF_FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock tree"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational logic"),
    ("macro_power_mw", "memories and slices"),
    ("leakage_power_mw", "leakage, of all cells"),
]

# Cells that the flow's repairs insert, by instance name
REPAIR_CLASSES = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup buffers", re.compile(r"^(rebuffer|split|gain)\d+$")),
    ("design-rule buffers", re.compile(r"^(load_slew|wire|max_length|max_cap)\d+$")),
    ("port buffers", re.compile(r"^port_buffer\d*$")),
]


def fail(message):
    print(f"baseline_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(report):
    if not os.path.isfile(report):
        fail(f"missing input {report}")
    with open(report) as file:
        figures = json.load(file).get("figures", {})
    missing = [key for key, _ in SIGNOFF_FIGURES if key not in figures]
    if missing:
        fail(f"{report} lacks {', '.join(missing)}")
    return figures


def read_instances(table):
    if not os.path.isfile(table):
        fail(f"missing input {table}")
    sums = {name: [0, 0.0] for name, _ in REPAIR_CLASSES}
    rows = 0
    with open(table) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            fail(f"{table} has no total_w column")
        for row in reader:
            rows += 1
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{table}: unparsed line {rows + 1}")
            for name, pattern in REPAIR_CLASSES:
                if pattern.match(row["instance"]):
                    sums[name][0] += 1
                    sums[name][1] += watts
                    break
    if rows == 0:
        fail(f"{table} lists no instance")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Power by group from sign-off's power run.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one level")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    figures = read_figures(os.path.join(args.signoff, "report.json"))
    sums = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))

    print(f"{args.level}: power at the capture window, from {args.signoff}")
    print(f"{'group':<26}  {'cells':>6}  {'power (mW)':>10}  source")
    print(f"{'-' * 26}  {'-' * 6}  {'-' * 10}  {'-' * 26}")
    for key, label in SIGNOFF_FIGURES:
        print(f"{label:<26}  {'':>6}  {figures[key]:10.3f}  sign-off report")
    for name, _ in REPAIR_CLASSES:
        count, watts = sums[name]
        print(f"{name:<26}  {count:6d}  {watts * 1e3:10.3f}  sign-off instance table")


if __name__ == "__main__":
    main()
