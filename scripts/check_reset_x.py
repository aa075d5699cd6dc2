#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py   four-state reset simulation of the netlist
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist as common

NAME         = "check_reset_x"
RESET_CLOCKS = 32
RUN_CLOCKS   = 400

# Clock gates and the latch output inside the kit's gate model
GATE         = re.compile(r"^ICG")
GATE_LATCH   = "int_fwire_IQ"
FORCING      = re.compile(r"\bforce\b|\$deposit\b")

# Stimulus of the testbench, for the rules on grant words
CHIP_ID      = 0x15
SOURCES      = 8
PORTS        = (0, 5, 10, 15)
CREDITS      = 3
LANES        = 8
SHOWN        = 4

# Messages of Icarus on the RTL that change nothing in simulation: a wider
# sensitivity of always_comb, assertions in always_ff, and the kit models'
# specify paths
RTL_QUIET = re.compile(r"sorry: constant selects in always_\* processes"
                       r"|System task \(\$error\) cannot be synthesized in an always_ff process"
                       r"|sorry: ifnone with an edge-sensitive path")


# ============================================================================
# Simulations
# ============================================================================

def parameters():
    return [f"-Pcheck_reset_x_tb.RESET_CLOCKS={RESET_CLOCKS}",
            f"-Pcheck_reset_x_tb.RUN_CLOCKS={RUN_CLOCKS}"]


def simulate_netlist(netlist, netlist_path, out_dir, testbench):
    sim_netlist = os.path.join(out_dir, "netlist_sim.v")
    models = os.path.join(out_dir, "cells_sim.v")
    common.write_sim_netlist(netlist, netlist_path, sim_netlist, models)
    binary = common.compile_sim(out_dir, testbench, sim_netlist, models, "check_reset_x_tb",
                                os.path.join(out_dir, "compile.log"), parameters())
    return common.run_sim(binary, os.path.join(out_dir, "sim.log"))


# The clock gates' latches must power up unknown, as real latches do, so
# that the reset run shows the gated register files recover from any start.
# Each gate model in use is simulated alone with its latch closed and a
# known enable, where the latch can only show its power-up value, and no
# source of the netlist run may force or deposit a value. A gate whose
# inputs are unknown at time 0 turns its latch unknown whatever its initial
# value, so the netlist run itself cannot show it.
def clock_gates(netlist):
    return sorted(name for name, (master, _) in netlist.insts.items() if GATE.match(master))


def gate_latches(netlist, out_dir, sources):
    problems = []
    for path in sources:
        for number, line in enumerate(open(path), 1):
            if FORCING.search(line.split("//")[0]):
                problems.append(f"{path} line {number} forces a value: {line.strip()[:80]}")
                break

    masters = sorted({common.kit_name(netlist.insts[name][0]) for name in clock_gates(netlist)})
    probe_dir = os.path.join(out_dir, "gate_latches")
    os.makedirs(probe_dir, exist_ok=True)
    probe = os.path.join(probe_dir, "probe.sv")
    lines = ["`timescale 1ns/1ps", "", "module check_reset_x_latches;", ""]
    for index, master in enumerate(masters):
        for enable in (0, 1):
            lines.append(f"  {master} u_gate_{index}_{enable} (.CLK(1'b1), .ENA(1'b{enable}), .SE(1'b0), .GCLK());")
    lines += ["", "  initial begin", "    #1;"]
    for index, master in enumerate(masters):
        lines.append(f'    $display("LATCH {master} %b%b", u_gate_{index}_0.{GATE_LATCH}, '
                     f'u_gate_{index}_1.{GATE_LATCH});')
    lines += ['    $display("DONE");', "  end", "", "endmodule", ""]
    with open(probe, "w") as out:
        out.write("\n".join(lines))

    binary = os.path.join(probe_dir, "probe.vvp")
    common.run_tool(["iverilog", "-g2012", "-o", binary, "-s", "check_reset_x_latches", probe,
                     *[os.path.join(common.CELL_DIR, name) for name in common.CELL_FILES]],
                    os.path.join(probe_dir, "compile.log"), timeout=120)
    text = common.run_sim(binary, os.path.join(probe_dir, "sim.log"), timeout=60)
    values = dict(re.findall(r"^LATCH (\S+) ([01xz]{2})$", text, re.M))
    if "DONE" not in text.splitlines() or sorted(values) != masters:
        common.fail(f"gate latch probe printed unexpected lines, see {probe_dir}/sim.log")
    for master, value in sorted(values.items()):
        value = value.replace("x", "")[:1]
        if value:
            count = sum(1 for name in clock_gates(netlist) if common.kit_name(netlist.insts[name][0]) == master)
            problems.append(f"{count} clock gate latches of {master} power up at {value}, not unknown")
    return masters, problems


# The same testbench on the RTL gives the grant beats that the netlist must
# repeat clock for clock. The reference model does not compile in Icarus.
def simulate_rtl(out_dir, testbench):
    rtl_dir = os.path.join(out_dir, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    design = json.load(open(os.path.join(common.ROOT, "design.json")))
    sources = [os.path.join(common.ROOT, path) for path in design["files"]]
    kit_cells = os.path.join(common.CELL_DIR, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    binary = os.path.join(rtl_dir, "sim.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    log_path = os.path.join(rtl_dir, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "check_reset_x_tb", *parameters(),
               testbench, *sources, common.MACRO_FILE, kit_cells]
    text = common.run_tool(command, log_path, timeout=600)
    other = [line for line in text.splitlines() if line.strip() and not RTL_QUIET.search(line)]
    if any(re.search(r"error|warning|sorry", line, re.I) for line in other):
        common.fail(f"iverilog reported problems on the RTL, see {log_path}")
    if not os.path.isfile(binary):
        common.fail(f"iverilog wrote no RTL simulation, see {log_path}")
    log_path = os.path.join(rtl_dir, "sim.log")
    text = common.run_sim(binary, log_path)
    if re.search(r"error|fatal|assert", text, re.I):
        common.fail(f"the RTL run reported errors, see {log_path}")
    return text


def parse(text, log_path):
    result = {"figures": {}, "transfers": {}, "unknown": [], "beats": []}
    for line in text.splitlines():
        match = re.match(r"^([A-Z_]+) (-?\d+)$", line)
        if match:
            result["figures"][match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^(RECORDS|REPORTS) (\d+) (\d+)$", line)
        if match:
            result["transfers"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"^XZ (\S+) (\d+) ([\d.]+)$", line)
        if match:
            result["unknown"].append((match.group(1), int(match.group(2)), float(match.group(3))))
            continue
        match = re.match(r"^BEAT (\d+) ([0-9a-fxzXZ]{64})$", line)
        if match:
            result["beats"].append((int(match.group(1)), match.group(2).lower()))
    wanted = ["SAMPLES", "RELEASE_CLOCK", "REQ_READY_AT", "ARR_READY_AT", "GRANT_BEATS", "GRANT_WORDS",
              "GRANT_DATA_X"]
    figures = result["figures"]
    if ("DONE" not in text.splitlines() or any(key not in figures for key in wanted)
            or sorted(result["transfers"]) != ["RECORDS", "REPORTS"]
            or len(result["beats"]) != figures["GRANT_BEATS"]):
        common.fail(f"reset simulation ended early or printed unexpected lines, see {log_path}")
    return result


# ============================================================================
# Grant words
# ============================================================================

def lane_words(data):
    value = int(data, 16)
    return [(value >> (32 * lane)) & 0xffffffff for lane in range(LANES)]


def fields(word):
    return {"source": (word >> 26) & 0x1f, "port": (word >> 22) & 0xf, "class": (word >> 19) & 0x7,
            "chip": (word >> 14) & 0x1f, "sequence": word & 0x3fff}


def describe(word):
    if word == 0:
        return "empty"
    text = " ".join(f"{key} {value}" for key, value in fields(word).items())
    return f"{word:08x} ({text})"


def beat_words(data):
    if re.search(r"[xz]", data):
        return [data[64 - 8 * (lane + 1):64 - 8 * lane] for lane in range(LANES)]
    return lane_words(data)


# Beats are compared clock for clock, counted from the release of core_rst_n
def compare_rtl(netlist_run, rtl_run):
    problems = []
    ours = {clock - netlist_run["figures"]["RELEASE_CLOCK"]: data for clock, data in netlist_run["beats"]}
    theirs = {clock - rtl_run["figures"]["RELEASE_CLOCK"]: data for clock, data in rtl_run["beats"]}
    clocks = sorted(set(ours) | set(theirs))
    differing = [clock for clock in clocks if ours.get(clock) != theirs.get(clock)]
    if not differing:
        return problems

    problems.append(f"{len(differing)} of {len(clocks)} grant beats differ from the RTL run, "
                    f"first {differing[0]} clocks after release")
    for clock in differing[:SHOWN]:
        if clock not in ours or clock not in theirs:
            side, data = ("netlist", ours[clock]) if clock in ours else ("RTL", theirs[clock])
            first = beat_words(data)[0]
            shown = first if isinstance(first, str) else describe(first)
            problems.append(f"  clock {clock}: a beat in the {side} run only, lane 0 {shown}")
            continue
        netlist_words = beat_words(ours[clock])
        rtl_words = beat_words(theirs[clock])
        for lane in range(LANES):
            if netlist_words[lane] == rtl_words[lane]:
                continue
            shown = [word if isinstance(word, str) else describe(word)
                     for word in (netlist_words[lane], rtl_words[lane])]
            problems.append(f"  clock {clock} lane {lane}: netlist {shown[0]}, RTL {shown[1]}")
    return problems


# Rules of the interface on the words that this stimulus can produce, with
# clocks counted from the release as above
def word_rules(beats, release):
    broken = {}
    granted = Counter()
    cycles = defaultdict(list)

    def note(rule, text):
        count, first = broken.get(rule, (0, text))
        broken[rule] = (count + 1, first)

    for clock, data in beats:
        clock -= release
        if re.search(r"[xz]", data):
            continue
        words = lane_words(data)
        valid = [word >> 31 for word in words]
        if not valid[0] or any(valid[lane] and not valid[lane - 1] for lane in range(1, LANES)):
            note("valid words fill the lanes from lane 0", f"beat {data} at clock {clock}")
        for lane, word in enumerate(words):
            if not valid[lane]:
                if word:
                    note("an empty lane is all zeros", f"lane {lane} {word:08x} at clock {clock}")
                continue
            field = fields(word)
            if field["chip"] != CHIP_ID:
                note(f"the chip is {CHIP_ID}", f"{describe(word)} at clock {clock}")
            if field["source"] >= SOURCES or field["port"] not in PORTS:
                note("the pair was requested", f"{describe(word)} at clock {clock}")
            elif field["class"] != field["source"] % 8:
                note("the class is the one requested", f"{describe(word)} at clock {clock}")
            granted[(field["source"], field["port"])] += 1
            cycles[field["sequence"]].append((field["source"], field["port"], clock))

    for (source, port), count in sorted(granted.items()):
        if count > CREDITS:
            note(f"a pair gets at most the {CREDITS} credits requested",
                 f"source {source} port {port} granted {count} times")
    for sequence, matches in sorted(cycles.items()):
        for position, name in ((0, "source"), (1, "port")):
            seen = Counter(match[position] for match in matches)
            for value, count in sorted(seen.items()):
                if count > 1:
                    note(f"a cycle grants each {name} once",
                         f"{name} {value} {count} times in cycle {sequence}")
    by_pair = defaultdict(list)
    for sequence, matches in cycles.items():
        for source, port, clock in matches:
            by_pair[(source, port)].append((sequence, clock))
    for (source, port), entries in sorted(by_pair.items()):
        entries.sort()
        for (before, _), (after, clock) in zip(entries, entries[1:]):
            if after - before == 1:
                note("a matched pair sits out the next cycle",
                     f"source {source} port {port} in cycles {before} and {after}, clock {clock}")

    return [f"grant words break the rule that {rule} {count} times, first {first}"
            for rule, (count, first) in broken.items()]


# ============================================================================
# Check
# ============================================================================

def check(args):
    out_dir = os.path.abspath(args.out)
    database = os.path.abspath(args.db or common.default_database())
    copies, netlist_path = common.prepare(database, out_dir)
    netlist = common.Netlist(netlist_path, common.read_cell_pins())
    problems = []
    for net, drivers in sorted(netlist.multiple_drivers().items()):
        owners = ", ".join(f"{common.display(owner)}.{pin}" for owner, pin in drivers)
        problems.append(f"net {common.display(net)} has {len(drivers)} drivers ({owners})")

    testbench = os.path.join(common.ROOT, "scripts/check_reset_x_tb.sv")

    # Clock gate latches at power-up, before the runs that rely on them
    sources = [testbench, netlist_path, common.MACRO_FILE,
               *[os.path.join(common.CELL_DIR, name) for name in common.CELL_FILES]]
    gates = len(clock_gates(netlist))
    masters, latch_problems = gate_latches(netlist, out_dir, sources)
    if latch_problems:
        for line in latch_problems:
            print(f"  {line}")
        common.fail(f"{len(latch_problems)} clock gate latch problems, so the reset run would not "
                    f"start from unknown gates")
    print(f"clock gate latches: {gates} ({', '.join(masters)}), each model's latch powers up unknown, "
          f"and no source of the run forces or deposits a value")

    text = simulate_netlist(netlist, netlist_path, out_dir, testbench)
    run = parse(text, os.path.join(out_dir, "sim.log"))
    rtl_run = parse(simulate_rtl(out_dir, testbench), os.path.join(out_dir, "rtl/sim.log"))
    figures = run["figures"]
    transfers = run["transfers"]

    # Unknown values
    for signal, count, first in run["unknown"]:
        problems.append(f"{signal} is X or Z at {count} of {figures['SAMPLES']} samples, "
                        f"first at {first:.3f} ns")
    if figures["GRANT_DATA_X"]:
        problems.append(f"grant_data holds X or Z in {figures['GRANT_DATA_X']} of "
                        f"{figures['GRANT_BEATS']} beats with grant_valid high")
    # Without grant beats the grant_data rule above judged nothing
    if figures["GRANT_BEATS"] == 0:
        problems.append(f"no grant beat with grant_valid high in {RUN_CLOCKS} clocks after release")

    # Transfers and ready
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
        expected = rtl_run["figures"][signal] - rtl_run["figures"]["RELEASE_CLOCK"]
        if figures[signal] >= 0 and ready[signal] != expected:
            problems.append(f"{signal[:9].lower()} rose {ready[signal]} clocks after release, "
                            f"{expected} in the RTL run")

    # Grant words against the RTL run and the interface
    if rtl_run["figures"]["GRANT_BEATS"] == 0:
        problems.append("the RTL run sent no grant beat, so the words were compared with nothing")
    differences = compare_rtl(run, rtl_run)
    problems += differences
    problems += word_rules(run["beats"], release)

    for line in problems:
        print(f"  {line}")
    signals_unknown = len(run["unknown"])
    agreement = "as in the RTL run" if not differences else "unlike the RTL run"
    figure = (f"{gates} clock gate latches unknown at power-up, "
              f"{signals_unknown} of 20 control outputs ever X or Z in {figures['SAMPLES']} core clocks "
              f"sampled, req_ready up {ready.get('REQ_READY_AT', 'never')} and arr_ready up "
              f"{ready.get('ARR_READY_AT', 'never')} clocks after release, "
              f"{transfers['RECORDS'][0]} records and {transfers['REPORTS'][0]} reports sent, "
              f"{figures['GRANT_BEATS']} grant beats with {figures['GRANT_WORDS']} words {agreement} "
              f"({rtl_run['figures']['GRANT_BEATS']} beats, {rtl_run['figures']['GRANT_WORDS']} words), "
              f"{os.path.basename(database)}")
    # Lines indented further give the first differing words
    count = sum(1 for line in problems if not line.startswith(" "))
    if problems:
        return False, f"{NAME}: FAIL {count} problems; {figure}"
    return True, f"{NAME}: PASS {figure}"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist")
    parser.add_argument("--db", help="database, default the newer of 6_final.odb and 3_place.odb")
    parser.add_argument("--out", default=os.path.join(common.ROOT, "build/checks/reset_x"))
    args = parser.parse_args()
    common.main_guard(NAME, lambda: check(args))


if __name__ == "__main__":
    main()
