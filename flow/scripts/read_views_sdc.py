#!/usr/bin/env python3
# ============================================================================
# read_views_sdc.py   delivered SDC read back without the sign-off helper
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def read_back(sdc, netlist, cell, corner, log, threads="1"):
    """Reads one SDC in a fresh session and returns its clock count, or the reason it failed."""
    if not os.path.isfile(sdc) or os.path.getsize(sdc) == 0:
        return None, f"{sdc} is missing or empty"
    environment = dict(os.environ, FLOW_SCRIPTS=SCRIPTS, VIEWS_SDC=os.path.abspath(sdc),
                       VIEWS_NETLIST=os.path.abspath(netlist), VIEWS_CELL=cell, VIEWS_CORNER=corner)
    with open(log, "w") as output:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                     os.path.join(SCRIPTS, "read_views_sdc.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=900).returncode
        except subprocess.TimeoutExpired:
            return None, f"{sdc} read back timed out, see {log}"
    text = open(log).read()

    # Kit Liberty warnings come before the marker and are not the SDC's
    start = text.find("readback sdc start\n")
    if start < 0:
        return None, f"{sdc} read back stopped before the netlist, see {log}"
    problems = [line for line in text[start:].splitlines() if re.match(r"\[?(ERROR|Error|WARNING|Warning)", line)]
    clocks = re.search(r"^readback sdc clocks (\d+)$", text, re.M)
    if status or problems or not clocks:
        reason = problems[0] if problems else f"exit status {status}"
        return None, f"{sdc} read back failed ({reason}), see {log}"
    return int(clocks.group(1)), None


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--fails-with", help="a case: the read must fail, with this text in its reason")
    args = parser.parse_args()
    clocks, reason = read_back(args.sdc, args.netlist, args.cell, args.corner, args.log)
    if args.fails_with is not None:
        if not reason:
            sys.exit(f"read_views_sdc: FAIL case {args.sdc} was read with {clocks} clocks")
        if args.fails_with not in reason:
            sys.exit(f"read_views_sdc: FAIL case {args.sdc} failed otherwise: {reason}")
        print(f"read_views_sdc: case {args.sdc} fails as it should: {reason}")
        sys.exit(0)
    if reason:
        sys.exit(f"read_views_sdc: FAIL {reason}")
    print(f"read_views_sdc: {args.sdc} read with {clocks} clocks")
