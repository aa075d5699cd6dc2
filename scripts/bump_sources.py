# ============================================================================
# bump_sources.py   supply feed points of the bump map for sign-off
# ============================================================================

import argparse
import math

# Bump map and M9 straps
DIE_WIDTH = 182.25
DIE_HEIGHT = 121.5
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
STRAP_PITCH = 5.6
STRAP_WIDTH = 1.8
RAILS = {
    "VSS": {"bump_origin": (0.0, 0.0), "strap_first": 2.66},
    "VDD": {"bump_origin": (25.0, 25.0), "strap_first": 5.46},
}


def frange(start, stop, step):
    value = start
    while value < stop + 1e-9:
        yield value
        value += step


def bumps(origin):
    x0, y0 = origin
    half = PAD_SIZE / 2
    x = x0
    while x - half < DIE_WIDTH:
        y = y0
        while y - half < DIE_HEIGHT:
            yield x, y
            y += BUMP_PITCH
        x += BUMP_PITCH


# Each pad feeds every strap of its rail whose centre line it covers, along
# the length of strap under the pad inside the die. Points are at most one
# strap width apart, so their squares cover that length.
def feed_points(rail):
    setting = RAILS[rail]
    half = PAD_SIZE / 2
    points = []
    for bump_x, bump_y in bumps(setting["bump_origin"]):
        low = max(bump_y - half, 0.0) + STRAP_WIDTH / 2
        high = min(bump_y + half, DIE_HEIGHT) - STRAP_WIDTH / 2
        if high < low:
            continue
        count = math.ceil((high - low) / STRAP_WIDTH) + 1
        step = (high - low) / (count - 1) if count > 1 else 0.0
        for strap_x in frange(setting["strap_first"], DIE_WIDTH - STRAP_WIDTH / 2, STRAP_PITCH):
            if abs(strap_x - bump_x) > half:
                continue
            for index in range(count):
                points.append((round(strap_x, 3), round(low + index * step, 3)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()

    if arguments.summary:
        for rail in RAILS:
            print(f"{rail}: {len(feed_points(rail))} points")
        return

    print("# " + "=" * 76)
    print("# credit_scheduler_power.toml   supply bumps of both revisions")
    print("# " + "=" * 76)
    print()
    print("# Written by scripts/bump_sources.py. Supply bumps of each rail are on a")
    print("# 50 um pitch, in a checkerboard with the other rail's (VSS at x, y =")
    print("# 50i, 50j, VDD offset by 25 um in both), and each 16 um pad feeds the")
    print("# rail's M9 straps under it.")
    print("[power]")
    print('mode = "func"')
    for rail in RAILS:
        print(f"sources.{rail} = [")
        points = feed_points(rail)
        for start in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x}, {y}]' for x, y in points[start:start + 4])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
