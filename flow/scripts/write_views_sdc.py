#!/usr/bin/env python3
# ============================================================================
# write_views_sdc.py   delivered SDC with port budgets as numbers
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"write_views_sdc: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("budgets")
parser.add_argument("output")
parser.add_argument("--corner", required=True)
parser.add_argument("--generator", required=True)
args = parser.parse_args()

# ============================================================================
# Reference arrivals
# ============================================================================

references = {}
for line in open(args.budgets):
    fields = line.split()
    if len(fields) != 4:
        fail(f"unparsed line in {args.budgets}: {line.rstrip()}")
    clock, pin, early, late = fields
    references[clock] = (pin, float(early), float(late))
if not references:
    fail(f"no reference arrival in {args.budgets}")

# ============================================================================
# Rewrite
# ============================================================================

# An input delay against the reference pin starts at that pin's clock
# arrival, early for -min and late for -max, and an output delay's required
# time counts from the same arrival. Against the clock itself, with the
# clock propagated, both count from the edge at the clock port.
sides = {"-max": 2, "-min": 1}
text = open(args.sdc).read()
banner = re.match(r"(# =+\n)# .*\n# =+\n", text)
if not banner:
    fail(f"no banner in {args.sdc}")
lines = text[banner.end():].split("\n")
written = []
clock = None
last_clock = None
for line in lines:
    if re.fullmatch(r"\s*source\s+/opt/signoff/sdc\.tcl\s*", line):
        continue
    if re.match(r"\s*source\b", line):
        fail(f"{args.sdc} sources another file: {line.strip()}")

    mean = re.fullmatch(r"\s*set\s+outside\s+\[at_mean_arrival\s+(\w+)\]\s*", line)
    if mean:
        clock = mean.group(1)
        if clock not in references:
            fail(f"no reference arrival of {clock} in {args.budgets}")
        pin, early, late = references[clock]
        if written and written[-1].strip():
            written.append("")
        written.append(f"# {clock} budgets count from its rising arrival at {args.corner} at the reference pin")
        written.append(f"# {pin}, {early:.2f} ps early and {late:.2f} ps late")
        continue

    delay = re.fullmatch(r"(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$outside\s+"
                         r"(?:(-max|-min)\s+)?(-?\d+(?:\.\d+)?)\s+(\S.*?)\s*", line)
    if delay:
        indent, command, space, side, value, target = delay.groups()
        if clock is None:
            fail(f"{line.strip()} comes before any at_mean_arrival")
        sign = 1 if command == "set_input_delay" else -1
        for this_side in ([side] if side else ["-max", "-min"]):
            shift = references[clock][sides[this_side]]
            number = float(value) + sign * shift
            written.append(f"{indent}{command}{space}-clock {clock} {this_side} {number:.2f} {target}")
        continue

    if re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|\$outside", line):
        fail(f"unresolved line in {args.sdc}: {line.strip()}")
    if line.strip() or (written and written[-1].strip()):
        written.append(line)

    if re.match(r"\s*create_clock\b", line):
        last_clock = len(written)

# Clocks propagated after the last one
if last_clock is None:
    fail(f"no create_clock in {args.sdc}")
written[last_clock:last_clock] = ["", "# The budgets count from the block's own clock tree",
                                  "set_propagated_clock [all_clocks]"]

rule = banner.group(1)
with open(args.output, "w") as output:
    output.write(f"{rule}# {args.generator}\n{rule}\n")
    output.write("\n".join(written))
