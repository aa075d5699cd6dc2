#!/usr/bin/env python3
# ============================================================================
# eco_port_priority_plan.py   cells of the port priority ECO
# ============================================================================

import argparse
import re
import sys

CHANGED   = {"u_matcher": "matcher", "u_config_registers": "config_registers"}
OUTPUTS   = {"Y", "QN", "Q", "CON", "SN"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


class PlanError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        cells = []
        for cell in re.finditer(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", match.group(3), re.S | re.M):
            kind, instance, body = cell.groups()
            if kind in ("wire", "input", "output", "assign", "reg", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", body)}
            cells.append((kind, instance.lstrip("\\").strip(), pins))
        modules[name] = cells
    return modules


def module_named(modules, short):
    found = [name for name in modules if name.split("$")[0] == short and name.endswith("." + INSTANCE[short])]
    if len(found) != 1:
        raise PlanError(f"{len(found)} modules for {short}")
    return modules[found[0]]


INSTANCE = {module: instance for instance, module in CHANGED.items()}


def bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text.strip("{} ").split(",")]
    return [text]


def flop_names(cells):
    return {instance for kind, instance, pins in cells if kind.startswith(("DFF", "SDF"))}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ============================================================================
# Plan
# ============================================================================

def plan(new_path, old_path):
    new = read_modules(new_path)
    old = read_modules(old_path)
    top = new["credit_scheduler"]

    # Port connections of the changed instances, bit by bit
    port_net = {}
    net_driver_port = {}
    for kind, instance, pins in top:
        if instance not in CHANGED:
            continue
        for pin, text in pins.items():
            for bit, net in enumerate(reversed(bus(text))):
                key = f"{pin}[{bit}]" if text.strip().startswith("{") else pin
                port_net[(instance, key)] = net
    top_drivers = {}
    for kind, instance, pins in top:
        cells = None
        for pin, text in pins.items():
            for bit, net in enumerate(reversed(bus(text))):
                key = f"{pin}[{bit}]" if text.strip().startswith("{") else pin
                top_drivers.setdefault(net, []).append((instance, kind, key))

    # Drivers and cells of each changed module
    drivers = {}
    cell_of = {}
    for instance, module in CHANGED.items():
        cells = module_named(new, module)
        for kind, name, pins in cells:
            cell_of[(instance, name)] = (kind, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    drivers[(instance, net)] = (name, pin)

    old_flops = {}
    new_flops = {}
    for instance, module in CHANGED.items():
        old_flops[instance] = flop_names(module_named(old, module))
        new_flops[instance] = flop_names(module_named(new, module))
    added = [(instance, name) for instance in CHANGED for name in sorted(new_flops[instance] - old_flops[instance])]
    removed = [(instance, name) for instance in CHANGED for name in sorted(old_flops[instance] - new_flops[instance])]
    if not added:
        raise PlanError("the new netlist adds no register")

    copied = {}
    order = []
    nets = {}

    def new_net(instance, net):
        key = (instance, net)
        if key not in nets:
            nets[key] = f"{instance}/port_priority_net_{len(nets)}"
        return ("new", nets[key])

    # Source of a net inside a changed module, as a plan key
    def source(instance, net):
        if net in ("1'h0", "1'h1", "1'b0", "1'b1"):
            raise PlanError(f"constant {net} in the cone of {instance}")
        if (instance, net) in drivers:
            name, pin = drivers[(instance, net)]
            kind, pins = cell_of[(instance, name)]
            if kind.startswith("DFF"):
                if name in old_flops[instance]:
                    return ("flop", f"{instance}/{escaped(name)}")
                return new_net(instance, net)
            if kind.startswith("BUF"):
                return source(instance, pins["A"])
            copy(instance, name)
            return new_net(instance, net)

        # A port of the module: follow the top net
        port = port_net.get((instance, net))
        if port is None:
            base, index = re.match(r"(\S+?)(\[\d+\])?$", net).groups()
            whole = port_net.get((instance, base))
            if whole is not None and index:
                port = whole + index
        if port is None:
            raise PlanError(f"{instance}: net {net} has no driver and is no port")
        for owner, kind, key in top_drivers.get(port, []):
            if owner in CHANGED and owner != instance and (owner, key) in drivers:
                return source(owner, key)
        return ("net", escaped(port.lstrip("\\").strip()))

    def copy(instance, name):
        if (instance, name) in copied:
            return
        kind, pins = cell_of[(instance, name)]
        copied[(instance, name)] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                connections.append((pin, new_net(instance, net)))
            else:
                connections.append((pin, source(instance, net)))
        cell_name = f"{instance}/port_priority_{len(order)}"
        copied[(instance, name)] = cell_name
        order.append((cell_name, kind, connections, instance, name))

    flops = []
    for instance, name in added:
        kind, pins = cell_of[(instance, name)]
        if not kind.startswith("DFFHQN"):
            raise PlanError(f"{name} is a {kind}, not a DFFHQN flop")
        flops.append((f"{instance}/{escaped(name)}", SCAN_FLOP,
                      [("D", source(instance, pins["D"])), ("QN", new_net(instance, pins["QN"]))], instance, name))

    # Request terms of each port: the net that the new flag's inverter drives
    terms = []
    for cell_name, kind, pins, instance, name in flops:
        match = re.match(r"priority_active\[(\d+)\]", name)
        if not match:
            continue
        port = int(match.group(1))
        qn = [net for pin, net in pins if pin == "QN"][0][1]
        inverters = [entry for entry in order if entry[1].startswith("INV")
                     and ("A", ("new", qn)) in entry[2]]
        if len(inverters) != 1:
            raise PlanError(f"{name}: {len(inverters)} inverters on its output, one expected")
        out = [net for pin, net in inverters[0][2] if pin == "Y"][0]
        terms.append((port, out[1], inverters[0][0]))
    if sorted(port for port, net, inverter in terms) != list(range(16)):
        raise PlanError("the request terms of every port must have a flag")
    return flops, order, removed, terms


def tcl_list(items):
    return "{" + " ".join(tcl_item(item) for item in items) + "}"


def tcl_item(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    return "{" + str(item) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        flops, cells, removed, terms = plan(args.new, args.old)
    except PlanError as error:
        print(f"eco_port_priority_plan: FAIL {error}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"# written by flow/scripts/eco_port_priority_plan.py from {args.new}\n")
        out.write("set plan_flops " + tcl_list([(name, kind, pins, instance) for name, kind, pins, instance, _ in flops]) + "\n")
        out.write("set plan_cells " + tcl_list([(name, kind, pins, instance) for name, kind, pins, instance, _ in cells]) + "\n")
        out.write("set plan_removed " + tcl_list([f"{instance}/{escaped(name)}" for instance, name in removed]) + "\n")
        out.write("set plan_terms " + tcl_list(terms) + "\n")
    print(f"eco_port_priority_plan: {len(flops)} flops, {len(cells)} gates, {len(removed)} flops removed")
    for name, kind, pins, instance, original in cells:
        print(f"  {name:40s} {kind:24s} {original}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
