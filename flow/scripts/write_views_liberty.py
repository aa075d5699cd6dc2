#!/usr/bin/env python3
# ============================================================================
# write_views_liberty.py   macro attributes of a written timing model
# ============================================================================

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"write_views_liberty: {message}")


def replace_once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        fail(f"no {what} in the model")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--generator", required=True)
args = parser.parse_args()

lef = open(args.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
supplies = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    use = re.search(r"USE\s+(POWER|GROUND)\s*;", body)
    if use:
        supplies[name] = use.group(1)
if sorted(supplies.values()) != ["GROUND", "POWER"]:
    fail(f"{args.lef} has supplies {supplies}, not one power and one ground")

model = open(args.model).read()

# Library named as its file, so that a mode's model is never filed as the other's
library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', model, re.M)
stem = os.path.basename(args.output).removesuffix(".lib")
if not library or library.group(1) != stem:
    fail(f"the model's library is {library.group(1) if library else 'missing'}, not {stem}")

voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", model, re.M)
if not voltage:
    fail("no nom_voltage in the model")

# Area of the footprint
# write_timing_model gives the sum of the cell areas, without a semicolon
width, height = float(size.group(1)), float(size.group(2))
model = replace_once(r"^(\s*)area\s*:\s*[\d.]+\s*;?\s*$", rf"\g<1>area : {width * height:.3f};", model, "area")

# Supplies as pg_pin
# The model lists the supplies as signal inputs, which a netlist of the chip
# leaves unconnected
maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if use == 'POWER' else '0'});\n"
               for name, use in sorted(supplies.items()))
model = replace_once(r"^(\s*nom_voltage\s*:.*\n)", rf"\g<1>{maps}", model, "nom_voltage")
for name, use in sorted(supplies.items()):
    kind = "primary_power" if use == "POWER" else "primary_ground"
    model = replace_once(rf'^(\s*)pin\("{name}"\)\s*\{{[^}}]*\}}',
                         rf'\g<1>pg_pin("{name}") {{\n\g<1>  pg_type : {kind};\n\g<1>  voltage_name : "{name}";\n\g<1>}}',
                         model, f"supply pin {name}")

with open(args.output, "w") as output:
    output.write(f"/* {args.generator} */\n")
    output.write(model)
