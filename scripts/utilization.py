#!/usr/bin/env python3
"""Utilization of a placed or floorplanned DEF: cells, taps and macros over the core area."""

import argparse
import re
import sys


def read_lef_sizes(paths):
    """Size and class of every LEF macro, in microns."""
    sizes = {}
    for path in paths:
        name = None
        size = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name, size, kind = words[1], None, None
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and kind is None:
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    sizes[name] = (size, kind or "")
                    name = None
    return sizes


def read_def(path):
    """Units, die, rows, components and the text of the sections that the checks read."""
    design = {"units": 1000, "die": None, "rows": [], "tracks": [], "components": [], "sections": {}}
    section = None
    lines = []
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    design["sections"][section] = lines
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    lines.append(statement)
                    statement = []
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                lines = []
                statement = []
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "TRACKS":
                design["tracks"].append(words)
    for words in design["sections"].get("COMPONENTS", []):
        if words[0] != "-":
            continue
        placed = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        design["components"].append({"name": words[1], "master": words[2],
                                     "location": placed, "orientation": orientation})
    return design


def core_box(design, sizes):
    """The core as the bounding box of the rows."""
    boxes = []
    for row in design["rows"]:
        site_size = sizes.get(row[2])
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11])
        site_height = round(site_size[0][1] * design["units"]) if site_size else 270
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + step_x, y + count_y * site_height))
    if not boxes:
        raise ValueError("no rows in the DEF")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def utilization(design, sizes):
    """Areas in square microns and the utilization in percent."""
    units = design["units"]
    x0, y0, x1, y1 = core_box(design, sizes)
    core_area = (x1 - x0) * (y1 - y0) / units / units
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for component in design["components"]:
        size, kind = sizes[component["master"]]
        area = size[0] * size[1]
        if kind.startswith("BLOCK"):
            areas["macros"] += area
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            areas["taps"] += area
        elif "SPACER" in kind:
            areas["fill"] += area
        else:
            areas["cells"] += area
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return {"core_area": core_area, "core_width": (x1 - x0) / units, "core_height": (y1 - y0) / units,
            **areas, "utilization_pct": 100.0 * used / core_area,
            "utilization_without_taps_pct": 100.0 * (areas["cells"] + areas["macros"]) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF files, such as the floorplan and the placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    print(f"{'DEF':40} {'core um2':>10} {'cells':>9} {'taps':>7} {'macros':>8} {'util %':>7} {'no taps %':>9}")
    for path in args.defs:
        figures = utilization(read_def(path), sizes)
        print(f"{path[-40:]:40} {figures['core_area']:10.1f} {figures['cells']:9.1f} {figures['taps']:7.1f} "
              f"{figures['macros']:8.1f} {figures['utilization_pct']:7.2f} {figures['utilization_without_taps_pct']:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
