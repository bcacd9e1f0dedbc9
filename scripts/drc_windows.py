#!/usr/bin/env python3
# DRC windows and SRAM edges

import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

import layout_text

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# V1 to V9 of the kit's GDS map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)

# Tile edges fall between database units, so allow for the rounding of each window's box.
TOLERANCE = 0.002


class Failure(Exception):
    pass


def read_def(path, macro):
    units = 1000
    die = None
    placed = []
    component = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(macro)
                           + r"\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            else:
                match = component.match(line)
                if match:
                    name, x, y, orient = match.groups()
                    placed.append((name, int(x) / units, int(y) / units, orient))
    if die is None:
        raise Failure(f"{path} has no DIEAREA")
    if not placed:
        raise Failure(f"{path} places no {macro}")
    return die, placed


def west_edges(placed, width, height):
    # A DEF location is the lower-left corner of the placed box, whatever the orientation.
    edges = []
    for name, x, y, orient in sorted(placed, key=lambda item: item[1]):
        length = width if orient in ("E", "W", "FE", "FW") else height
        edges.append({"name": name, "x": x, "y0": y, "y1": y + length})
    return edges


def read_report(folder):
    path = folder.parent / "report.json"
    if not path.exists():
        print(f"  no report.json beside {folder}", flush=True)
        return None
    try:
        report = json.loads(path.read_text())
        drc = report["checks"]["drc"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: cannot read its drc check ({error})")
    count = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            count = (int(match.group(1)), int(match.group(2)))
    return {"verdict": report.get("verdict"), "status": drc.get("status"),
            "seconds": drc.get("seconds"), "count": count}


def read_window(gds):
    match = re.fullmatch(r"window(\d+)\.gds", gds.name)
    if not match:
        raise Failure(f"{gds}: not a window file")
    number = int(match.group(1))
    log = gds.with_suffix(".log")
    database = gds.with_suffix(".lyrdb")

    # Check the deck's log and marker database
    if not log.exists() or "DECK FINISHED" not in log.read_text():
        raise Failure(f"{log}: missing, or the deck did not finish")
    try:
        markers = len(ElementTree.parse(database).getroot().findall("./items/item"))
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{database}: {error}")

    # Bound the vias, because the window takes them shape by shape but takes cells whole
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise Failure(f"{gds}: {error}")
    if len(layout.top_cells()) != 1:
        raise Failure(f"{gds}: {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    low_right = low_top = math.inf
    high_left = high_bottom = -math.inf
    vias = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            low_right = min(low_right, box.right)
            high_left = max(high_left, box.left)
            low_top = min(low_top, box.top)
            high_bottom = max(high_bottom, box.bottom)
            vias += 1
    if not vias:
        raise Failure(f"{gds}: no via shapes, so the window cannot be placed")
    return {"number": number, "markers": markers, "vias": vias,
            "x": (low_right, high_left), "y": (low_top, high_bottom)}


def fit(span, pitch, count, halo):
    # List the tiles whose area grown by the halo touches every via
    low, high = span
    tiles = [k for k in range(count)
             if k * pitch - halo - TOLERANCE <= low and high <= (k + 1) * pitch + halo + TOLERANCE]
    return tiles


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description="Drawn DRC windows and the SRAM west edges in them")
    parser.add_argument("folder", help="the drc folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", default="build/pjc_top/6_final.def")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--lef", default=None, help="the macro's LEF (default: the platform's)")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size, um")
    parser.add_argument("--halo", type=float, default=0.6, help="context around each window, um")
    parser.add_argument("--clearance", type=float, default=0.192, help="gap west of each edge, um")
    args = parser.parse_args()
    folder = Path(args.folder)
    lef = args.lef or f"{FLOW_HOME}/platforms/asap7/lef/{args.macro}.lef"

    try:
        # Read the SRAM placements
        print(f"drc_windows: reading {args.def_path}", flush=True)
        die, placed = read_def(args.def_path, args.macro)
        library = layout_text.read_lef([lef])
        if args.macro not in library.macros:
            raise Failure(f"{lef} defines no {args.macro}")
        macro = library.macros[args.macro]
        edges = west_edges(placed, macro.width, macro.height)
        die_width, die_height = die[2] - die[0], die[3] - die[1]

        # Lay the die's tiles
        columns = math.ceil(die_width / args.window - 1e-9)
        rows = math.ceil(die_height / args.window - 1e-9)
        pitch_x, pitch_y = die_width / columns, die_height / rows
        print(f"drc_windows: die {die_width:.3f} x {die_height:.3f} um, {columns} x {rows} = "
              f"{columns * rows} tiles of {pitch_x:.3f} x {pitch_y:.3f} um, halo {args.halo} um",
              flush=True)

        # Read the run's verdict
        if not folder.is_dir():
            raise Failure(f"{folder} is not a folder")
        report = read_report(folder)
        if report:
            print(f"drc_windows: run verdict {report['verdict']}, drc {report['status']}, "
                  f"{report['seconds']} s", flush=True)

        # Place each drawn window on its tile
        files = sorted(folder.glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem) or -1))
        if not files:
            raise Failure(f"{folder} holds no window*.gds")
        if report and report["count"] and report["count"][0] != len(files):
            raise Failure(f"{folder} holds {len(files)} windows, its report says {report['count'][0]}")
        windows = []
        for index, gds in enumerate(files):
            window = read_window(gds)
            column = fit(window["x"], pitch_x, columns, args.halo)
            row = fit(window["y"], pitch_y, rows, args.halo)
            if len(column) != 1 or len(row) != 1:
                raise Failure(f"{gds}: vias over x {window['x']} y {window['y']} fit columns {column} "
                              f"and rows {row}")
            window["column"], window["row"] = column[0], row[0]
            window["box"] = (column[0] * pitch_x, row[0] * pitch_y,
                             (column[0] + 1) * pitch_x, (row[0] + 1) * pitch_y)
            windows.append(window)
            if (index + 1) % 20 == 0:
                print(f"drc_windows: read {index + 1} of {len(files)} windows", flush=True)
        tiles = {(w["column"], w["row"]) for w in windows}
        if len(tiles) != len(windows):
            raise Failure(f"{len(windows)} windows on {len(tiles)} tiles")

        # List the windows
        print(f"{'window':>10} {'column':>6} {'row':>3} {'x (um)':>17} {'y (um)':>17} {'markers':>7}")
        for w in sorted(windows, key=lambda w: w["number"]):
            x0, y0, x1, y1 = w["box"]
            print(f"{'window' + str(w['number']):>10} {w['column']:>6} {w['row']:>3} "
                  f"{x0:8.3f}-{x1:8.3f} {y0:8.3f}-{y1:8.3f} {w['markers']:>7}")

        # Match the west edges to the windows
        judged = 0
        print("SRAM west edges")
        for edge in edges:
            held = []
            halo_only = []
            for w in sorted(windows, key=lambda w: w["row"]):
                x0, y0, x1, y1 = w["box"]
                length = overlap(y0, y1, edge["y0"], edge["y1"])
                if length <= 0:
                    continue
                if x0 <= edge["x"] <= x1:
                    gap = overlap(x0, x1, edge["x"] - args.clearance, edge["x"])
                    held.append(f"window{w['number']} (column {w['column']}, row {w['row']}, "
                                f"{length:.3f} um, gap {gap:.3f} of {args.clearance} um)")
                elif x0 - args.halo <= edge["x"] <= x1 + args.halo:
                    halo_only.append(f"window{w['number']}")
            judged += bool(held)
            state = "judged" if held else "NOT JUDGED"
            print(f"{state} {edge['name']} x {edge['x']:.3f} y {edge['y0']:.3f}-{edge['y1']:.3f}: "
                  + ("; ".join(held) if held else "no drawn window holds it"), flush=True)
            if halo_only:
                print(f"  in the halo only: {', '.join(halo_only)}")
        print(f"drc_windows: {len(windows)} windows, {judged} of {len(edges)} west edges judged")
    except Failure as error:
        print(f"FAIL drc_windows: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
