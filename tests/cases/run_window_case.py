#!/usr/bin/env python3
# ============================================================================
# run_window_case.py   register file window cases of the clock check
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_case

ROOT    = run_case.ROOT
CASES   = run_case.CASES
common  = run_case.common
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/credit_scheduler/base")
SIGNOFF = os.path.join(ROOT, "build/signoff/credit_scheduler/parasitics")

# Damage (a database edit, a table edit or none), corner, and the lines that
# must appear in the check's output. The undamaged database and table are
# judged first at both corners and must pass, so that each failure below
# comes from its damage alone.
PIN = r"\S+/u_regfile/[rw]clk"
TABLE = {
    "regfile_clock_delayed":    ("db",        "SS", [rf"^  {PIN} arrives [\d.]+ ps later than at release 1\.0 at SS$"]),
    "regfile_clock_delayed_ff": ("db",        "FF", [rf"^  {PIN} arrives [\d.]+ ps later than at release 1\.0 at FF$"]),
    "regfile_clock_cut":        ("db",        "SS", [rf"^  {PIN} has no arrival$"]),
    "arrivals_shifted":         ("table",     "SS", [rf"^  {PIN} arrives 10\.00 ps earlier than at release 1\.0 at SS, "
                                                     r"more than 5\.0 ps$"]),
    "arrivals_rows":            ("table",     "SS", [rf"^  {PIN} has no release 1\.0 figure in ",
                                                     r"^  \S+ of \S+ is no register file clock pin of the database$"]),
    "arrivals_header":          ("table",     "SS", [r"line \d+ is not the header pin,ss_ps,ff_ps"]),
    "arrivals_unparsed":        ("table",     "SS", [r"unparsed line \d+ of .*: \S+,n/a,"]),
    "arrivals_duplicate":       ("table",     "SS", [r"unparsed line \d+ of "]),
    "arrivals_empty":           ("table",     "SS", [r"no pin in "]),
    "arrivals_corner_unknown":  (None,        "TT", [r"corner TT is neither SS nor FF"]),
}
FOREIGN = "g_bank[9].u_bank_pipeline/u_credit_memory/u_regfile/rclk"


def damage_table(name, source, target):
    lines = open(source).read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    header, *rows = [line for line in lines if not line.startswith("#")]
    if header != "pin,ss_ps,ff_ps" or len(rows) < 5:
        raise common.CheckError(f"{source} is no arrival table")
    if name == "arrivals_shifted":
        pin, slow, fast = rows[4].split(",")
        rows[4] = f"{pin},{float(slow) + 10.0:.2f},{fast}"
        note = f"{pin} 10.00 ps later in the table at SS"
    elif name == "arrivals_rows":
        note = f"{rows[2].split(',')[0]} removed, {FOREIGN} added"
        rows = rows[:2] + rows[3:] + [f"{FOREIGN},240.00,150.00"]
    elif name == "arrivals_header":
        header = "pin,slow_ps,fast_ps"
        note = "header renamed"
    elif name == "arrivals_unparsed":
        pin, slow, fast = rows[3].split(",")
        rows[3] = f"{pin},n/a,{fast}"
        note = f"{pin} without an SS figure"
    elif name == "arrivals_duplicate":
        rows.insert(1, rows[0])
        note = f"{rows[0].split(',')[0]} listed twice"
    elif name == "arrivals_empty":
        rows = []
        note = "every row removed"
    with open(target, "w") as handle:
        handle.write("\n".join(comments + [header] + rows) + "\n")
    return note


# Without a given table, the database's own arrivals are taken at both
# corners, so that the undamaged inputs agree by construction
def own_table(database, spefs, work):
    os.makedirs(work, exist_ok=True)
    corners = {}
    for corner, spef in spefs.items():
        corners[corner] = os.path.join(work, f"{corner}.csv")
        code, text = run_case.run(["openroad", "-no_init", "-no_splash", "-threads", run_case.THREADS, "-exit",
                                   os.path.join(ROOT, "scripts/regfile_clock_arrivals.tcl")],
                                  os.path.join(work, f"{corner}.log"),
                                  {"ARRIVALS_DB": database, "ARRIVALS_SPEF": spef, "ARRIVALS_CORNER": corner,
                                   "ARRIVALS_OUT": corners[corner]})
        if code != 0:
            raise common.CheckError(f"no {corner} arrivals of {database}, see {work}/{corner}.log")
    table = os.path.join(work, "arrivals.csv")
    code, text = run_case.run([sys.executable, os.path.join(ROOT, "scripts/regfile_clock_table.py"),
                               "--ss", corners["SS"], "--ff", corners["FF"], "--out", table,
                               "--source", f"{database} for the window cases"],
                              os.path.join(work, "table.log"))
    if code != 0:
        raise common.CheckError(f"no arrival table, see {work}/table.log")
    return table


def check(database, spef, corner, arrivals, log_path):
    command = ["openroad", "-no_init", "-no_splash", "-threads", run_case.THREADS, "-exit",
               os.path.join(ROOT, "scripts/check_clock_tree.tcl")]
    return run_case.run(command, log_path, {"CHECK_DB": database, "CHECK_SPEF": spef,
                                            "CHECK_CORNER": corner, "CHECK_ARRIVALS": arrivals})


def control(database, spefs, arrivals, work):
    os.makedirs(work, exist_ok=True)
    passed = True
    for corner, spef in spefs.items():
        code, text = check(database, spef, corner, arrivals, os.path.join(work, f"{corner}.log"))
        verdict = text.strip().splitlines()[-1] if text.strip() else "(no output)"
        if code != 0 or not verdict.startswith("check_clock_tree: PASS"):
            print(f"control {corner}: FAIL the undamaged inputs do not pass: {verdict}")
            passed = False
        else:
            print(f"control {corner}: PASS {verdict}")
    return passed


def run_window_case(name, database, spefs, arrivals, work_root):
    kind, corner, expected = TABLE[name]
    work = os.path.join(work_root, name)
    os.makedirs(work, exist_ok=True)
    spef = spefs.get(corner, spefs["SS"])

    try:
        if kind == "db":
            original = os.path.join(work, "original.odb")
            damaged = os.path.join(work, "damaged.odb")
            if os.path.exists(damaged):
                os.remove(damaged)
            common.stable_copy(database, original)
            script = os.path.join(CASES, f"{name.removesuffix('_ff')}.tcl")
            code, text = run_case.run(["openroad", "-no_init", "-no_splash", "-threads", run_case.THREADS,
                                       "-exit", script], os.path.join(work, "damage.log"),
                                      {"CASE_IN": original, "CASE_OUT": damaged})
            if code != 0 or "CASE_ERROR" in text or not os.path.isfile(damaged):
                print(f"case {name}: FAIL the damage did not apply, see {work}/damage.log")
                return False
            for line in re.findall(r"^CASE .*$", text, re.M):
                print(f"  damage: {line[5:]}")
            database = damaged
        elif kind == "table":
            table = os.path.join(work, "arrivals.csv")
            print(f"  damage: {damage_table(name, arrivals, table)}")
            arrivals = table
    except common.CheckError as error:
        print(f"case {name}: FAIL {error}")
        return False

    code, text = check(database, spef, corner, arrivals, os.path.join(work, "check.log"))
    print("\n".join(f"  | {line}" for line in text.splitlines()[-6:]))
    verdict = text.strip().splitlines()[-1] if text.strip() else "(no output)"
    missing = [pattern for pattern in expected if not re.search(pattern, text, re.M)]
    if code == 0 or missing:
        print(f"case {name}: FAIL check_clock_tree exited {code}, expected lines missing: {missing}")
        return False
    print(f"case {name}: PASS check_clock_tree failed as intended: {verdict[:200]}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Register file window cases of the clock check")
    parser.add_argument("cases", nargs="*", help=f"cases, default all: {' '.join(TABLE)}")
    parser.add_argument("--db", default=os.path.join(RESULTS, "6_final.odb"),
                        help="final database of the release whose table is given")
    parser.add_argument("--spef", default=os.path.join(SIGNOFF, "SS.spef"))
    parser.add_argument("--spef-ff", default=os.path.join(SIGNOFF, "FF.spef"))
    parser.add_argument("--arrivals", help="arrival table of the database, default its own figures")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/window_cases"))
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in TABLE]
    if unknown:
        print(f"run_window_case: unknown cases {' '.join(unknown)}")
        sys.exit(1)
    inputs = [args.db, args.spef, args.spef_ff] + ([args.arrivals] if args.arrivals else [])
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        print(f"run_window_case: missing input {' '.join(missing)}")
        sys.exit(1)
    database = os.path.abspath(args.db)
    spefs = {"SS": os.path.abspath(args.spef), "FF": os.path.abspath(args.spef_ff)}
    work = os.path.abspath(args.work)
    try:
        arrivals = os.path.abspath(args.arrivals) if args.arrivals else own_table(database, spefs,
                                                                                  os.path.join(work, "table"))
    except common.CheckError as error:
        print(f"run_window_case: FAIL {error}")
        sys.exit(1)
    print(f"table: {arrivals}")

    results = [control(database, spefs, arrivals, os.path.join(work, "control"))]
    results += [run_window_case(name, database, spefs, arrivals, work) for name in args.cases or TABLE]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
