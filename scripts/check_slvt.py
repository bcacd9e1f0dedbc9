#!/usr/bin/env python3
# SLVT share

import argparse
import re
import sys
from pathlib import Path

LIMIT = 32.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    # Return the placed standard cells of a DEF by flavor, and the blocks by master
    flavors = {"R": 0, "L": 0, "SL": 0}
    blocks = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return flavors, blocks
        if not inside:
            continue
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        found = CELL.search(master)
        if found and not PHYSICAL.match(master):
            flavors[found.group(1)] += 1
        elif not found:
            blocks[master] = blocks.get(master, 0) + 1
    raise ValueError(f"{path} has no whole COMPONENTS section")


def share(flavors):
    total = sum(flavors.values())
    return 100.0 * flavors["SL"] / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells, per level and in all")
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--block", nargs=2, action="append", metavar=("MASTER", "DEF"), required=True,
                        help="a hardened block and its DEF")
    args = parser.parse_args()

    print("check_slvt: counting the cells of every level", flush=True)
    try:
        top, instances = count_cells(args.top)
        levels = [("top", top, 1)]
        for master, path in args.block:
            flavors, _ = count_cells(path)
            levels.append((master, flavors, instances.get(master, 0)))
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("check_slvt: 0 passed, 1 failed")
        return 1

    total = {"R": 0, "L": 0, "SL": 0}
    for name, flavors, copies in levels:
        cells = sum(flavors.values())
        print(f"  {name}: {cells} cells, {flavors['SL']} SLVT ({share(flavors):.1f}%), {flavors['L']} LVT, "
              f"{copies} in the design")
        for flavor in total:
            total[flavor] += copies * flavors[flavor]
    missing = [name for name, flavors, copies in levels if not copies or not sum(flavors.values())]
    figure = share(total)
    good = not missing and figure <= LIMIT
    print(f"{'PASS' if good else 'FAIL'} SLVT share: {figure:.1f}% of {sum(total.values())} cells in all levels "
          f"(limit {LIMIT:.0f}%)" + (f"; no cells or no instance of {', '.join(missing)}" if missing else ""))
    print(f"check_slvt: {int(good)} passed, {int(not good)} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
