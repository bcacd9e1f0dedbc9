#!/usr/bin/env python3
"""Bump map of the top for the static IR analysis"""

import argparse
import re
import sys

# One bump array of 50 um pitch whose sites alternate between VDD and VSS
PITCH = 50.0
PAD = 16.0
FIRST_SITE = (13.33, 27.0)
FEED_STEP = 4.0
FEED_POINTS = 5

# M9 strap centres of the top's grid
STRAP_PITCH = 12.5
STRAP_FIRST = {"VDD": 13.33, "VSS": 7.08}


def sites(die, shift):
    # Yield each whole pad's centre and rail, with the array moved by shift pitches in x and y
    x0 = FIRST_SITE[0] + shift[0] * PITCH
    y0 = FIRST_SITE[1] + shift[1] * PITCH
    while x0 - PITCH - PAD / 2 >= 0:
        x0 -= PITCH
    while y0 - PITCH - PAD / 2 >= 0:
        y0 -= PITCH
    j = 0
    y = y0
    while y + PAD / 2 <= die[1]:
        i = 0
        x = x0
        while x + PAD / 2 <= die[0]:
            if x - PAD / 2 >= 0 and y - PAD / 2 >= 0:
                yield x, y, "VDD" if (i + j) % 2 == 0 else "VSS"
            i += 1
            x += PITCH
        j += 1
        y += PITCH


def feed_points(die, shift):
    # Return the feed points of each rail: every strap of the rail under the pad, five points along it
    points = {"VDD": [], "VSS": []}
    for x, y, rail in sites(die, shift):
        first = STRAP_FIRST[rail]
        k = int((x - PAD / 2 - first) // STRAP_PITCH)
        straps = []
        while first + k * STRAP_PITCH <= x + PAD / 2:
            centre = first + k * STRAP_PITCH
            if abs(centre - x) + 1.0 <= PAD / 2:
                straps.append(round(centre, 2))
            k += 1
        if not straps:
            raise SystemExit(f"bump_map: no {rail} strap under the pad at ({x:.2f}, {y:.2f})")
        for centre in straps:
            for n in range(FEED_POINTS):
                offset = (n - (FEED_POINTS - 1) / 2) * FEED_STEP
                points[rail].append(["M9", centre, round(y + offset, 2)])
    return points


def toml_lines(points):
    lines = []
    for rail in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--shift", type=float, default=0.0, help="move the array by this many pitches in x and y")
    parser.add_argument("--shift-x", type=float, help="move it by this many pitches in x instead")
    parser.add_argument("--shift-y", type=float, help="move it by this many pitches in y instead")
    parser.add_argument("--toml", help="sign-off configuration whose sources lines are replaced")
    parser.add_argument("--out", help="where to write that configuration (default: in place)")
    args = parser.parse_args()
    shift = (args.shift if args.shift_x is None else args.shift_x, args.shift if args.shift_y is None else args.shift_y)

    points = feed_points(args.die, shift)
    sites_count = {rail: len(points[rail]) // FEED_POINTS for rail in points}
    print(f"bump_map: {len(list(sites(args.die, shift)))} sites, feed points VDD {len(points['VDD'])}, "
          f"VSS {len(points['VSS'])}", file=sys.stderr)
    if not points["VDD"] or not points["VSS"]:
        raise SystemExit("bump_map: a rail has no bump on the die")
    lines = toml_lines(points)
    if not args.toml:
        print("\n".join(lines))
        return

    text = open(args.toml).read()
    for rail, line in zip(("VDD", "VSS"), lines):
        text, count = re.subn(rf"^sources\.{rail} = .*$", lambda _: line, text, flags=re.M)
        if count != 1:
            raise SystemExit(f"bump_map: {args.toml} has {count} sources.{rail} lines, not one")
    open(args.out or args.toml, "w").write(text)
    print(f"bump_map: wrote {args.out or args.toml}", file=sys.stderr)


if __name__ == "__main__":
    main()
