#!/usr/bin/env python3
# ============================================================================
# eco_port_priority_image.py   layout picture with the ECO's cells marked
# ============================================================================

# Arguments: the final database's shape list, the ECO's cell list and the
# PNG. Each added cell is drawn as a white square of 3.5 um, above the units.

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_image  # noqa: E402

MARK_UM = 3.5


def main():
    shapes_path, boxes_path, png_path = sys.argv[1:4]
    marks = []
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "added":
                x0, y0, x1, y1 = (float(value) for value in fields[1:])
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                marks.append(f"new {cx - MARK_UM / 2:.3f} {cy - MARK_UM / 2:.3f} "
                             f"{cx + MARK_UM / 2:.3f} {cy + MARK_UM / 2:.3f}\n")
    if not marks:
        print("eco_port_priority_image: FAIL no added cell in " + boxes_path)
        return 1
    layout_image.COLOURS = {"new": 0xffffff, **layout_image.COLOURS}
    with tempfile.NamedTemporaryFile("w", suffix=".shapes", delete=False) as merged:
        merged.write(open(shapes_path).read())
        merged.writelines(marks)
    sys.argv = [sys.argv[0], merged.name, png_path]
    layout_image.main()
    os.unlink(merged.name)
    print(f"eco_port_priority_image: {len(marks)} added cells marked in {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
