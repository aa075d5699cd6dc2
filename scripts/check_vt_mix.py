#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py   SLVT share of the placed standard cells
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist as common

NAME        = "check_vt_mix"
SLVT_LIMIT  = 28.0
DEFINITION  = ("share by count of placed standard cells (CORE masters without taps, fill and "
               "decap; register files left out), SLVT = master name ending _SL")


def check(args):
    out_dir = os.path.abspath(args.out)
    database = os.path.abspath(args.db or common.default_database())
    os.makedirs(out_dir, exist_ok=True)
    copy = os.path.join(out_dir, os.path.basename(database))
    common.stable_copy(database, copy)
    log = os.path.join(out_dir, "vt_mix.log")
    text = common.openroad(os.path.join(common.ROOT, "scripts/check_vt_mix.tcl"), log, {"CHECK_DB": copy})

    counts = {}
    areas = {}
    for vt, count, area in re.findall(r"^VT_COUNT (\w+) (\d+) (\d+)$", text, re.M):
        counts[vt] = int(count)
        areas[vt] = int(area)
    other = {key: re.search(rf"^VT_{key} (\d+)(.*)$", text, re.M) for key in ("EXCLUDED", "UNPLACED", "UNKNOWN")}
    if sorted(counts) != ["LVT", "RVT", "SLVT"] or not all(other.values()):
        common.fail(f"openroad printed no complete count, see {log}")
    total = sum(counts.values())
    if total == 0:
        common.fail(f"no placed standard cell in {os.path.basename(database)}")
    unplaced = int(other["UNPLACED"].group(1))
    unknown = int(other["UNKNOWN"].group(1))

    share = {vt: 100.0 * counts[vt] / total for vt in counts}
    area_share = {vt: 100.0 * areas[vt] / sum(areas.values()) for vt in areas}
    print(f"  {DEFINITION}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:<5} {counts[vt]:>7} cells {share[vt]:6.2f} %   {area_share[vt]:6.2f} % of cell area")
    print(f"  {total} standard cells counted, {int(other['EXCLUDED'].group(1))} instances left out")

    problems = []
    if unplaced:
        problems.append(f"{unplaced} standard cells are not placed")
    if unknown:
        problems.append(f"{unknown} masters of no known flavour:{other['UNKNOWN'].group(2)}")
    if share["SLVT"] > SLVT_LIMIT:
        problems.append(f"SLVT share {share['SLVT']:.2f} % is above {SLVT_LIMIT:.0f} %")
    for line in problems:
        print(f"  {line}")

    figure = (f"SLVT {share['SLVT']:.2f} % (limit {SLVT_LIMIT:.0f} %), LVT {share['LVT']:.2f} %, "
              f"RVT {share['RVT']:.2f} % of {total} placed standard cells, {os.path.basename(database)}")
    if problems:
        return False, f"{NAME}: FAIL {'; '.join(problems)}; {figure}"
    return True, f"{NAME}: PASS {figure}"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells")
    parser.add_argument("--db", help="database, default the newer of 6_final.odb and 3_place.odb")
    parser.add_argument("--out", default=os.path.join(common.ROOT, "build/checks/vt_mix"))
    args = parser.parse_args()
    common.main_guard(NAME, lambda: check(args))


if __name__ == "__main__":
    main()
