#!/usr/bin/env python3
# ============================================================================
# power_share.py   register files' share of sign-off's power
# ============================================================================

import argparse
import csv
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, build/signoff/NAME")
args = parser.parse_args()

report_path = os.path.join(args.run, "report.json")
table_path = os.path.join(args.run, "power", "instances.tsv")
for path in (report_path, table_path):
    if not os.path.isfile(path):
        sys.exit(f"power_share: FAIL missing {path}")

figures = json.load(open(report_path)).get("figures", {})
for name in ("power_mw", "macro_power_mw"):
    if name not in figures:
        sys.exit(f"power_share: FAIL no figure {name} in {report_path}")

# Instances by group
groups = {"register files": 0.0, "register-file gates": 0.0, "other cells": 0.0}
counts = dict.fromkeys(groups, 0)
with open(table_path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        try:
            total = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"power_share: FAIL unparsed row {row}")
        name = row["instance"]
        if row["cell"] == "fakeregfile_64x64":
            group = "register files"
        elif row["cell"].startswith("ICG") and "_memory/u_" in name and "_gate/" in name:
            group = "register-file gates"
        else:
            group = "other cells"
        groups[group] += total * 1e3
        counts[group] += 1

if counts["register files"] != 16:
    sys.exit(f"power_share: FAIL {counts['register files']} register files, not 16")

# Sign-off adds a fixed power to each macro beyond its table's
added = figures["macro_power_mw"] - groups["register files"]
print(f"{'group':<22}{'instances':>10}{'mW':>10}")
for group, value in groups.items():
    print(f"{group:<22}{counts[group]:>10}{value:>10.2f}")
print(f"{'added to the macros':<22}{'':>10}{added:>10.2f}")
print(f"{'total':<22}{'':>10}{figures['power_mw']:>10.2f}")
print(f"register files, with the added power: {figures['macro_power_mw']:.2f} mW "
      f"of {figures['power_mw']:.2f} mW")
