#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py   scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist as common

NAME         = "check_scan_shift"
CHAINS       = 17
CORE_CHAINS  = 16
EXTRA_CYCLES = 100
SEED         = 20261

# Flip-flops of the reset synchronizers, which are reset asynchronously and
# stay off the chains
ASYNC_STAGE  = re.compile(r"^u_(core|port|ref)_reset/")


# ============================================================================
# Chain map
# ============================================================================

def read_chain_map(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 4:
            current = int(fields[1])
            chains[current] = {"length": int(fields[2]), "inversions": int(fields[3]), "flops": []}
        elif current is not None and len(fields) == 3 and fields[0].isdigit():
            if int(fields[0]) != len(chains[current]["flops"]):
                common.fail(f"chain map line {number}: position {fields[0]} out of order")
            chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", fields[2]))
        else:
            common.fail(f"chain map line {number} not understood: {line.strip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            common.fail(f"chain map lists {len(chain['flops'])} flip-flops for chain {index} "
                        f"of length {chain['length']}")
    return chains


# ============================================================================
# Netlist trace
# ============================================================================

def from_port(netlist, net, port):
    """True if a net is driven by a port, straight or through buffers."""
    for _ in range(32):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        owner, pin = drivers[0]
        if owner == "port":
            return pin == port
        base = netlist.base(owner)
        if not common.BUFFERS.match(base) or base.startswith(("INV", "CKINV")):
            return False
        net = netlist.net_of(owner, "A")
    return False


def scan_sinks(netlist, net, parity):
    """Scan inputs and scan outputs reached from a net through buffers and
    inverters, and through the AND gates with test_mode ahead of scan_out."""
    found = []
    queue = [(net, parity)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in netlist.loads.get(net, []):
            if owner == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
                continue
            base = netlist.base(owner)
            if pin == "SI" and base.startswith("SDF"):
                found.append(("flop", owner, parity))
            elif pin == "A" and common.BUFFERS.match(base):
                inverting = base.startswith(("INV", "CKINV"))
                output = netlist.net_of(owner, "Y")
                if output is not None:
                    queue.append((output, parity ^ inverting))
            elif pin in ("A", "B") and base.startswith("AND2"):
                other = netlist.net_of(owner, "B" if pin == "A" else "A")
                output = netlist.net_of(owner, "Y")
                if output is not None and from_port(netlist, other, "test_mode"):
                    queue.append((output, parity))
    return found


def trace_chain(netlist, index, problems):
    """Flip-flops from scan_in[index] to scan_out[index], and the polarity."""
    flops = []
    on_chain = set()
    net = netlist.find(f"scan_in[{index}]")
    sinks = scan_sinks(netlist, net, 0)
    while True:
        where = f"after {common.display(flops[-1])}" if flops else "at scan_in"
        if len(sinks) != 1:
            targets = ", ".join(common.display(target) for _, target, _ in sinks[:4]) or "nothing"
            problems.append(f"chain {index} {where} position {len(flops)} reaches {len(sinks)} scan "
                            f"inputs or outputs ({targets})")
            return flops, None
        kind, target, parity = sinks[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                problems.append(f"chain {index} ends at {target}")
                return flops, None
            return flops, parity
        if target in on_chain:
            problems.append(f"chain {index} loops back to {common.display(target)}")
            return flops, None
        flops.append(target)
        on_chain.add(target)
        qn = netlist.net_of(target, "QN")
        if qn is None:
            problems.append(f"chain {index}: {common.display(target)} has no QN net")
            return flops, None
        sinks = scan_sinks(netlist, qn, parity ^ 1)


def source_port(netlist, net, gates=False):
    """Input port behind a net, through buffers and inverters, and the parity.

    With gates set, a clock gate is passed from GCLK to CLK.
    """
    parity = 0
    for depth in range(100):
        drivers = netlist.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1:
            return None, parity
        owner, pin = drivers[0]
        if owner == "port":
            return pin, parity
        base = netlist.base(owner)
        if gates and base.startswith("ICG"):
            net = netlist.net_of(owner, "CLK")
        elif common.BUFFERS.match(base):
            parity ^= base.startswith(("INV", "CKINV"))
            net = netlist.net_of(owner, "A")
        else:
            return None, parity
    return None, parity


def clock_root(netlist, name):
    port, parity = source_port(netlist, netlist.net_of(name, "CLK"), gates=True)
    return port if parity == 0 else f"inverted {port}"


# ============================================================================
# Shift simulation
# ============================================================================

def simulate(netlist, netlist_path, out_dir, chains, problems):
    lengths = [len(flops) for flops, _ in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(SEED)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern = os.path.join(out_dir, "pattern.txt")
    with open(pattern, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    sim_netlist = os.path.join(out_dir, "netlist_sim.v")
    models = os.path.join(out_dir, "cells_sim.v")
    common.write_sim_netlist(netlist, netlist_path, sim_netlist, models)
    testbench = os.path.join(common.ROOT, "scripts/check_scan_shift_tb.sv")
    binary = common.compile_sim(out_dir, testbench, sim_netlist, models, "check_scan_shift_tb",
                                os.path.join(out_dir, "compile.log"),
                                [f"-Pcheck_scan_shift_tb.CYCLES={cycles}"])
    text = common.run_sim(binary, os.path.join(out_dir, "sim.log"), [f"+pattern={pattern}"])

    samples = {}
    for line in text.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]{17})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
    if "DONE" not in text.splitlines() or sorted(samples) != list(range(1, cycles + 1)):
        common.fail(f"shift simulation ended early or printed unexpected lines, see {out_dir}/sim.log")

    compared = 0
    mismatches = 0
    for chain, (flops, polarity) in enumerate(chains):
        if polarity is None:
            continue
        length = len(flops)
        first = None
        for cycle in range(1, cycles + 1):
            seen = samples[cycle][chain]
            if cycle < length:
                expected = "x"
            else:
                expected = str(streams[chain][cycle - length] ^ polarity)
                compared += 1
            if seen != expected and not (expected == "x" and seen in "xz"):
                mismatches += 1
                first = first or (cycle, seen, expected)
        if first:
            problems.append(f"chain {chain} scan_out at shift {first[0]} is {first[1]}, "
                            f"expected {first[2]}")
    return cycles, compared, mismatches


# ============================================================================
# Check
# ============================================================================

def check(args):
    out_dir = os.path.abspath(args.out)
    database = os.path.abspath(args.db or common.default_database())
    chain_map = os.path.abspath(args.chains)
    copies, netlist_path = common.prepare(database, out_dir, [chain_map])
    problems = []

    if copies[chain_map][1].st_mtime > copies[database][1].st_mtime:
        problems.append("chain map is newer than the database, so they are not from one flow run")
    expected = read_chain_map(copies[chain_map][0])
    if sorted(expected) != list(range(CHAINS)):
        problems.append(f"chain map lists chains {sorted(expected)}")

    netlist = common.Netlist(netlist_path, common.read_cell_pins())
    for net, drivers in sorted(netlist.multiple_drivers().items()):
        owners = ", ".join(f"{common.display(owner)}.{pin}" for owner, pin in drivers)
        problems.append(f"net {common.display(net)} has {len(drivers)} drivers ({owners})")

    chains = [trace_chain(netlist, index, problems) for index in range(CHAINS)]
    lengths = [len(flops) for flops, _ in chains]

    # Chain map
    for index, (flops, polarity) in enumerate(chains):
        entry = expected.get(index)
        if entry is None or polarity is None:
            continue
        if entry["length"] != len(flops):
            problems.append(f"chain {index} holds {len(flops)} flip-flops, the map {entry['length']}")
        if entry["inversions"] != polarity:
            problems.append(f"chain {index} polarity {polarity}, the map {entry['inversions']}")
        names = [common.display(name) for name in flops]
        for position, (name, listed) in enumerate(zip(names, entry["flops"])):
            if name != listed:
                problems.append(f"chain {index} position {position} is {name}, the map {listed}")
                break

    # Balance and domains
    core = lengths[:CORE_CHAINS]
    if max(core) - min(core) > 1:
        problems.append(f"core chains hold {min(core)} to {max(core)} flip-flops")
    for index, (flops, _) in enumerate(chains):
        domain = "ref_clk" if index == CORE_CHAINS else "core_clk"
        wrong = [name for name in flops if clock_root(netlist, name) != domain]
        if wrong:
            problems.append(f"chain {index} holds {len(wrong)} flip-flops not clocked by {domain}, "
                            f"e.g. {common.display(wrong[0])} ({clock_root(netlist, wrong[0])})")

    # Test enables of scan flip-flops and clock gates
    enables = [name for name, (master, _) in netlist.insts.items() if re.match(r"^(SDF|ICG)", master)]
    detached = [name for name in enables
                if source_port(netlist, netlist.net_of(name, "SE")) != ("scan_en", 0)]
    if detached:
        problems.append(f"{len(detached)} of {len(enables)} SE pins are not driven from scan_en, "
                        f"e.g. {common.display(detached[0])}")

    # Clock gates that drive register file clock pins, counted among the
    # SE pins above
    regfile_gates = set()
    for name, (master, _) in netlist.insts.items():
        if master != "fakeregfile_64x64":
            continue
        for pin in ("rclk", "wclk"):
            for owner, _ in netlist.drivers.get(netlist.net_of(name, pin), []):
                if owner in netlist.insts and netlist.base(owner).startswith("ICG"):
                    regfile_gates.add(owner)

    # Coverage
    on_chain = {name for flops, _ in chains for name in flops}
    storage = netlist.storage()
    exempt = [name for name in storage if name not in on_chain
              and ASYNC_STAGE.match(common.display(name)) and netlist.base(name).startswith("DFFASR")]
    missing = [name for name in storage if name not in on_chain and name not in exempt]
    if missing:
        problems.append(f"{len(missing)} flip-flops are on no chain, e.g. {common.display(missing[0])}")
    if len(exempt) != 6:
        problems.append(f"{len(exempt)} reset synchronizer stages off the chains, expected 6")

    cycles, compared, mismatches = simulate(netlist, netlist_path, out_dir, chains, problems)

    for line in problems:
        print(f"  {line}")
    figure = (f"{len(on_chain)} flip-flops in {CHAINS} chains, core {min(core)} to {max(core)}, "
              f"reference {lengths[CORE_CHAINS]}, {len(exempt)} off-chain reset stages, "
              f"{len(enables) - len(detached)} of {len(enables)} SE pins on scan_en "
              f"({len(regfile_gates)} register file clock gates), "
              f"{cycles} shifts, {compared} bits compared, {mismatches} mismatched, "
              f"{os.path.basename(database)}")
    if problems:
        return False, f"{NAME}: FAIL {len(problems)} problems; {figure}"
    return True, f"{NAME}: PASS {figure}"


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--db", help="database, default the newer of 6_final.odb and 3_place.odb")
    parser.add_argument("--chains", default=os.path.join(common.ROOT, "build/flow/scan_chains.txt"))
    parser.add_argument("--out", default=os.path.join(common.ROOT, "build/checks/scan_shift"))
    args = parser.parse_args()
    common.main_guard(NAME, lambda: check(args))


if __name__ == "__main__":
    main()
