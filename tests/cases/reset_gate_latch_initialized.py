#!/usr/bin/env python3
# ============================================================================
# reset_gate_latch_initialized.py   reset check with clock gate latches preset
# ============================================================================

import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_case

ROOT      = run_case.ROOT
common    = run_case.common
SEQ_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Edit of the kit's models in the copy, and the line that the check must
# print: the latch primitive gets an initial value, or the first clock gate
# model forces its latch
EDITS = {
    "initial": (re.compile(r"(primitive altos_latch \(q, v, clk, d\);\s*output q;\s*reg q;\s*input v, clk, d;)"),
                r"\1\n\tinitial q = 1'b0;",
                r"^  \d+ clock gate latches of ICGx\d_ASAP7_75t_R power up at 0, not unknown$"),
    "force":   (re.compile(r"(module ICGx\d_ASAP7_75t_R \(GCLK, ENA, SE, CLK\);.*?wire int_fwire_clk, int_fwire_IQ, int_fwire_test;)",
                           re.S),
                r"\1\n\tinitial force int_fwire_IQ = 1'b1;",
                r"^  \S+asap7sc7p5t_SEQ_RVT_TT_220101\.v line \d+ forces a value: initial force"),
}


def damaged_kit(work, mode):
    """A copy of the kit's simulation models with one edit."""
    cells = os.path.join(work, "flow/platforms/asap7/verilog/stdcell")
    if os.path.isdir(cells):
        shutil.rmtree(cells)
    os.makedirs(cells)
    # Several model files define the latch primitive, and the first one read
    # is used, so the initial value goes into each of them
    pattern, replacement, _ = EDITS[mode]
    edits = 0
    for name in common.CELL_FILES:
        text = open(os.path.join(common.CELL_DIR, name)).read()
        if mode == "initial" or name == SEQ_MODEL:
            text, count = pattern.subn(replacement, text, count=1 if mode == "force" else 0)
            edits += count
        with open(os.path.join(cells, name), "w") as out:
            out.write(text)
    if edits == 0:
        raise common.CheckError(f"the {mode} edit found nothing to change in the kit's models")
    return os.path.join(work, "flow"), edits


def main():
    parser = argparse.ArgumentParser(description="Reset check with clock gate latches preset")
    parser.add_argument("mode", choices=sorted(EDITS))
    parser.add_argument("--db", default=os.path.join(common.RESULTS, "6_final.odb"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/cases"))
    args = parser.parse_args()
    name = f"reset_gate_latch_{args.mode}"
    work = os.path.join(os.path.abspath(args.work), name)
    os.makedirs(work, exist_ok=True)

    try:
        flow_home, edits = damaged_kit(work, args.mode)
    except (common.CheckError, OSError) as error:
        print(f"case {name}: FAIL {error}")
        sys.exit(1)
    print(f"  damage: {args.mode} edit of the clock gate latch in a copy of the kit's models, {edits} edited")

    command = [sys.executable, os.path.join(ROOT, "scripts/check_reset_x.py"), "--db", os.path.abspath(args.db),
               "--out", os.path.join(work, "check")]
    code, text = run_case.run(command, os.path.join(work, "check.log"), {"FLOW_HOME": flow_home})
    print("\n".join(f"  | {line}" for line in text.splitlines()[-6:]))
    seen = re.search(EDITS[args.mode][2], text, re.M) is not None
    verdict = text.strip().splitlines()[-1] if text.strip() else "(no output)"
    if code == 0 or not seen:
        print(f"case {name}: FAIL check_reset_x exited {code}, "
              f"expected line {'seen' if seen else 'missing'}")
        sys.exit(1)
    print(f"case {name}: PASS check_reset_x failed as intended: {verdict[:200]}")


if __name__ == "__main__":
    main()
