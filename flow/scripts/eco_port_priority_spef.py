#!/usr/bin/env python3
# ============================================================================
# eco_port_priority_spef.py   start parasitics without the nets an ECO changed
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins changed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.nets) if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    skipping = False
    with open(args.spef) as spef, open(args.out, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = names.get(net, net) in changed
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(changed) - dropped
    print(f"eco_port_priority_spef: {dropped} nets dropped, {kept} kept, {missing} changed nets not in the file")
    if kept == 0:
        print("eco_port_priority_spef: FAIL no net kept")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
