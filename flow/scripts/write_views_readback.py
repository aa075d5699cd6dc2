#!/usr/bin/env python3
# ============================================================================
# write_views_readback.py   hand-off views read back and summarized
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from read_views_sdc import read_back


def fail(message):
    sys.exit(f"write_views_readback: FAIL {message}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return open(path).read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--threads", default="2")
args = parser.parse_args()
stem = os.path.join(args.out, args.name)

# ============================================================================
# Ports of the final netlist
# ============================================================================

netlist = read(f"{stem}_final.v")
module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
if not module:
    fail(f"no module in {stem}_final.v")
cell = module.group(1)
ports = {}
declarations = []
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                            module.group(3), re.M):
    declarations.append((direction, msb, lsb, name))
    for bit in bits(name, msb or None, lsb or None):
        ports[bit] = direction
if not ports:
    fail(f"no ports of {cell} in {stem}_final.v")

# ============================================================================
# Abstract
# ============================================================================

lef = read(f"{stem}.lef")
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
if not macro or macro.group(1) != cell:
    fail(f"{stem}.lef holds no macro {cell}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
lef_pins = {}
supplies = []
for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
        supplies.append(name)
        continue
    direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
    lef_pins[name] = direction.group(1).lower() if direction else "missing"
if not size:
    fail(f"no SIZE in {stem}.lef")
if lef_pins != ports:
    fail(f"{stem}.lef and the final netlist differ in pins: "
         f"{sorted(set(lef_pins.items()) ^ set(ports.items()))[:10]}")

# ============================================================================
# Timing models
# ============================================================================

# The functional model of a corner is NAME_SS.lib, the shift model
# NAME_shift_SS.lib, each with a library of its file's name
def model_name(mode, corner):
    return f"{args.name}_{corner}" if mode == "func" else f"{args.name}_{mode}_{corner}"


models = {}
for mode, corner in [(mode, corner) for mode in args.modes for corner in args.corners]:
    model = model_name(mode, corner)
    path = os.path.join(args.out, f"{model}.lib")
    library = read(path)
    if re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', library, re.M) != [model]:
        fail(f"{path} holds no library {model}")
    if re.findall(r'^\s*cell\s*\("([^"]+)"\)', library, re.M) != [cell]:
        fail(f"{path} holds no cell {cell} alone")
    pins = {}
    worst = {"setup": (None, ""), "hold": (None, "")}
    clock_capacitance = None
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^ {4}\}', library, re.M | re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else "missing"
        if name == args.clock:
            clock_capacitance = float(re.search(r"capacitance\s*:\s*([-\d.]+)", body).group(1))
        for kind, constraints in re.findall(r"timing_type\s*:\s*(setup|hold)_rising;(.*?)\n {6}\}", body, re.S):
            value = max(float(value) for value in re.findall(r'values\("([-\d.]+)"\)', constraints))
            if worst[kind][0] is None or value > worst[kind][0]:
                worst[kind] = (value, name)
    if pins != ports:
        fail(f"{path} and the final netlist differ in pins: "
             f"{sorted(set(pins.items()) ^ set(ports.items()))[:10]}")
    if None in (worst["setup"][0], worst["hold"][0], clock_capacitance):
        fail(f"{path} has no setup, hold or {args.clock} capacitance")
    models[mode, corner] = {"setup": worst["setup"], "hold": worst["hold"], "clock": clock_capacitance}

# ============================================================================
# Read back in OpenROAD and OpenSTA
# ============================================================================

# A chip netlist of one instance, with the block's own port names
top = os.path.join(args.logs, "views_top.v")
with open(top, "w") as verilog:
    names = [name for _, _, _, name in declarations]
    verilog.write(f"module views_top ({', '.join(names)});\n")
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb else ""
        verilog.write(f"  {direction} {width}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    verilog.write(f"  {cell} u_block (\n    {connections}\n  );\nendmodule\n")

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_views_readback.tcl")
for mode, corner in models:
    model = model_name(mode, corner)
    log = os.path.join(args.logs, f"readback_{mode}_{corner}.log")
    environment = dict(os.environ, VIEWS_NAME=args.name, VIEWS_OUT=args.out, VIEWS_MODEL=model, VIEWS_MODE=mode,
                       VIEWS_CELL=cell, VIEWS_TOP=top)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    lef_line = re.search(r"^readback lef ([\d.]+) ([\d.]+) (\d+)$", text, re.M)
    arrival = re.search(r"^readback clock_to_output ([-\d.]+)$", text, re.M)
    if status or not lef_line or not arrival or re.search(r"^\[?(ERROR|Error)", text, re.M):
        fail(f"read back of {model} failed, see {log}")
    if abs(float(lef_line.group(1)) - float(size.group(1))) > 1e-3 or \
       abs(float(lef_line.group(2)) - float(size.group(2))) > 1e-3 or \
       int(lef_line.group(3)) != len(lef_pins) + len(supplies):
        fail(f"OpenROAD reads {lef_line.group(0)} from {stem}.lef")
    models[mode, corner]["output"] = float(arrival.group(1))

# Corners are given slowest first. A model that was written with another
# corner loaded carries that corner's clock-to-output.
for mode in args.modes:
    outputs = [models[mode, corner]["output"] for corner in args.corners]
    if any(slower <= faster for slower, faster in zip(outputs, outputs[1:])):
        fail(f"{mode} clock-to-output {outputs} does not fall from {args.corners[0]} to {args.corners[-1]}")

# ============================================================================
# Delivered SDCs
# ============================================================================

# Each mode's SDC of each corner in a fresh session on the final netlist,
# with no sign-off helper and no other file to source
sdcs = {}
for mode, corner in models:
    sdc = f"{stem}_{mode}_{corner}.sdc"
    first = read(sdc).splitlines()[1]
    if f"{os.path.basename(sdc)}   written by make views" not in first:
        fail(f"{sdc} has no generator line")
    clocks, reason = read_back(sdc, f"{stem}_final.v", cell, corner,
                               os.path.join(args.logs, f"readback_sdc_{mode}_{corner}.log"), args.threads)
    if reason:
        fail(reason)
    sdcs[mode, corner] = clocks

# ============================================================================
# Summary
# ============================================================================

lines = [f"Views of {args.name} in {args.out}", ""]
lines.append(f"{'Mode':<7}{'Corner':<8}{'Setup (ps)':<26}{'Hold (ps)':<22}{'Clock to output at 5 fF (ps)':>30}"
             f"{'Clock pin (fF)':>16}{'SDC clocks':>12}")
for mode, corner in models:
    model = models[mode, corner]
    setup = f"{model['setup'][0]:.1f} ({model['setup'][1]})"
    hold = f"{model['hold'][0]:.1f} ({model['hold'][1]})"
    lines.append(f"{mode:<7}{corner:<8}{setup:<26}{hold:<22}{model['output']:>30.1f}{model['clock']:>16.2f}"
                 f"{sdcs[mode, corner]:>12}")
lines.append("")
lines.append(f"Abstract {float(size.group(1)):.3f} x {float(size.group(2)):.3f} um, "
             f"{len(lef_pins)} signal pins and {len(supplies)} supply pins")
lines.append("")
lines.append(f"{'File':<40}{'Bytes':>14}")
for file in sorted(os.listdir(args.out)):
    path = os.path.join(args.out, file)
    if os.path.isfile(path):
        lines.append(f"{file:<40}{os.path.getsize(path):>14,}")
summary = "\n".join(lines) + "\n"
open(os.path.join(args.logs, "readback.txt"), "w").write(summary)
print(summary, end="")
