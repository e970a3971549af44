#!/usr/bin/env python3
"""Utilization of the core and of its free side rows, from a placed or routed DEF.

The free side rows are the core less the crossbar spine's partial blockage, the hard blockages over the
SRAMs and their halos, and the half-density strips in front of the SRAMs' pin edges. Those regions are read
from the blockages of a DEF written before detailed placement (the flow removes the partial ones there), and
the cells of the judged DEF are counted in the region that holds their centre. Taps count as cells; fill
and decap cells do not. A DEF without the blockages, or a region that is not found, fails.
"""
import argparse
import re
import sys

from utilization import core_box, read_def, read_lef_sizes


def blockages(design):
    spine, strips, hard = [], [], []
    units = design["units"]
    core = None
    for words in design["sections"].get("BLOCKAGES", []):
        if "PLACEMENT" not in words:
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        rect = tuple(numbers[-4:])
        if "PARTIAL" in words:
            density = float(words[words.index("PARTIAL") + 1])
            (spine if rect[2] - rect[0] > 10 * units else strips).append((rect, density))
        elif "SOFT" not in words:
            hard.append(rect)
    return spine, strips, hard


def area(rect, units):
    return (rect[2] - rect[0]) * (rect[3] - rect[1]) / units / units


def inside(rect, point):
    return rect[0] <= point[0] < rect[2] and rect[1] <= point[1] < rect[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--regions", required=True, help="DEF written before detailed placement, with the blockages")
    parser.add_argument("defs", nargs="+", help="DEFs whose cells are counted")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    regions = read_def(args.regions)
    units = regions["units"]
    spine, strips, hard = blockages(regions)
    if len(spine) != 1 or not strips or not hard:
        print(f"FAIL regions: {len(spine)} spine blockages, {len(strips)} half-density strips, {len(hard)} hard "
              f"blockages in {args.regions}")
        return 1
    core = core_box(regions, sizes)
    core_area = area(core, units)
    spine_rect = spine[0][0]
    strip_rects = [rect for rect, _ in strips]
    hard_rects = [tuple(max(a, b) if i < 2 else min(a, b) for i, (a, b) in enumerate(zip(rect, core)))
                  for rect in hard]
    spine_area = area(spine_rect, units)
    strip_area = sum(area(rect, units) for rect in strip_rects)
    hard_area = sum(area(rect, units) for rect in hard_rects)
    side_area = core_area - spine_area - strip_area - hard_area
    print(f"core {core_area:.1f} um2: spine {spine_area:.1f} at {spine[0][1]:.0f}%, {len(strip_rects)} pin-edge strips "
          f"{strip_area:.1f} at {strips[0][1]:.0f}%, SRAMs with halos {hard_area:.1f}, free side rows {side_area:.1f} um2")
    for path in args.defs:
        design = read_def(path)
        cells = {"core": 0.0, "spine": 0.0, "strips": 0.0, "side": 0.0}
        for component in design["components"]:
            size, kind = sizes[component["master"]]
            if kind.startswith("BLOCK") or "SPACER" in kind or component["location"] is None:
                continue
            if component["master"].startswith(("DECAP", "FILLER")):
                continue
            x, y = component["location"]
            centre = (x + size[0] * units / 2, y + size[1] * units / 2)
            cell_area = size[0] * size[1]
            cells["core"] += cell_area
            if inside(spine_rect, centre):
                cells["spine"] += cell_area
            elif any(inside(rect, centre) for rect in strip_rects):
                cells["strips"] += cell_area
            elif not any(inside(rect, centre) for rect in hard_rects):
                cells["side"] += cell_area
        macros = sum(sizes[c["master"]][0][0] * sizes[c["master"]][0][1] for c in design["components"]
                     if sizes[c["master"]][1].startswith("BLOCK"))
        print(f"{path}: core {100 * (cells['core'] + macros) / core_area:.2f}% (cells and SRAMs), "
              f"spine {100 * cells['spine'] / spine_area:.1f}%, strips {100 * cells['strips'] / strip_area:.1f}%, "
              f"free side rows {100 * cells['side'] / side_area:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
