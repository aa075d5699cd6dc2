#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py   four-state reset simulation of the netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist as common

NAME         = "check_reset_x"
RESET_CLOCKS = 32
RUN_CLOCKS   = 400


def check(args):
    out_dir = os.path.abspath(args.out)
    database = os.path.abspath(args.db or common.default_database())
    copies, netlist_path = common.prepare(database, out_dir)
    netlist = common.Netlist(netlist_path, common.read_cell_pins())
    problems = []
    for net, drivers in sorted(netlist.multiple_drivers().items()):
        owners = ", ".join(f"{common.display(owner)}.{pin}" for owner, pin in drivers)
        problems.append(f"net {common.display(net)} has {len(drivers)} drivers ({owners})")

    sim_netlist = os.path.join(out_dir, "netlist_sim.v")
    models = os.path.join(out_dir, "cells_sim.v")
    common.write_sim_netlist(netlist, netlist_path, sim_netlist, models)
    testbench = os.path.join(common.ROOT, "scripts/check_reset_x_tb.sv")
    binary = common.compile_sim(out_dir, testbench, sim_netlist, models, "check_reset_x_tb",
                                os.path.join(out_dir, "compile.log"),
                                [f"-Pcheck_reset_x_tb.RESET_CLOCKS={RESET_CLOCKS}",
                                 f"-Pcheck_reset_x_tb.RUN_CLOCKS={RUN_CLOCKS}"])
    text = common.run_sim(binary, os.path.join(out_dir, "sim.log"))

    figures = {}
    transfers = {}
    unknown = []
    for line in text.splitlines():
        match = re.match(r"^([A-Z_]+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^(RECORDS|REPORTS) (\d+) (\d+)$", line)
        if match:
            transfers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"^XZ (\S+) (\d+) ([\d.]+)$", line)
        if match:
            unknown.append((match.group(1), int(match.group(2)), float(match.group(3))))
    wanted = ["SAMPLES", "RELEASE_CLOCK", "REQ_READY_AT", "ARR_READY_AT", "GRANT_BEATS", "GRANT_WORDS",
              "GRANT_DATA_X"]
    if ("DONE" not in text.splitlines() or any(key not in figures for key in wanted)
            or sorted(transfers) != ["RECORDS", "REPORTS"]):
        common.fail(f"reset simulation ended early or printed unexpected lines, see {out_dir}/sim.log")

    for signal, count, first in unknown:
        problems.append(f"{signal} is X or Z at {count} of {figures['SAMPLES']} samples, "
                        f"first at {first:.3f} ns")
    if figures["GRANT_DATA_X"]:
        problems.append(f"grant_data holds X or Z in {figures['GRANT_DATA_X']} of "
                        f"{figures['GRANT_BEATS']} beats with grant_valid high")
    # Without grant beats the grant_data rule above judged nothing
    if figures["GRANT_BEATS"] == 0:
        problems.append(f"no grant beat with grant_valid high in {RUN_CLOCKS} clocks after release")
    for key, label in (("RECORDS", "request records"), ("REPORTS", "arrival reports")):
        done, total = transfers[key]
        if done != total:
            problems.append(f"{done} of {total} {label} transferred")
    release = figures["RELEASE_CLOCK"]
    ready = {}
    for signal in ("REQ_READY_AT", "ARR_READY_AT"):
        if figures[signal] < 0:
            problems.append(f"{signal[:9].lower()} never rose within {RUN_CLOCKS} clocks of release")
        else:
            ready[signal] = figures[signal] - release

    for line in problems:
        print(f"  {line}")
    signals_unknown = len(unknown)
    figure = (f"{signals_unknown} of 20 control outputs ever X or Z in {figures['SAMPLES']} core clocks "
              f"sampled, req_ready up {ready.get('REQ_READY_AT', 'never')} and arr_ready up "
              f"{ready.get('ARR_READY_AT', 'never')} clocks after release, "
              f"{transfers['RECORDS'][0]} records and {transfers['REPORTS'][0]} reports sent, "
              f"{figures['GRANT_BEATS']} grant beats with {figures['GRANT_WORDS']} words, "
              f"{os.path.basename(database)}")
    if problems:
        return False, f"{NAME}: FAIL {len(problems)} problems; {figure}"
    return True, f"{NAME}: PASS {figure}"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist")
    parser.add_argument("--db", help="database, default the newer of 6_final.odb and 3_place.odb")
    parser.add_argument("--out", default=os.path.join(common.ROOT, "build/checks/reset_x"))
    args = parser.parse_args()
    common.main_guard(NAME, lambda: check(args))


if __name__ == "__main__":
    main()
