# ============================================================================
# worst_paths.py   worst setup and hold paths of sign-off's reports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PATH = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.S)


def worst(report, count):
    paths = [(float(slack) * 1000, start, end) for start, end, slack, _ in PATH.findall(report.read_text())]
    if not paths:
        sys.exit(f"FAIL no path in {report}")
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()

    root = Path(arguments.timing)
    for mode, corner, kind in [(mode, corner, kind) for mode in ("func", "shift")
                               for corner in ("SS", "FF") for kind in ("setup", "hold")]:
        report = root / mode / corner / f"{kind}.rpt"
        if not report.is_file():
            sys.exit(f"FAIL no report {report}")
        print(f"{mode} {corner} {kind}")
        for slack, start, end in worst(report, arguments.count):
            print(f"  {slack:8.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
