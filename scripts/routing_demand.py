#!/usr/bin/env python3
"""Vertical routing demand across the core of a routed DEF, in strips of equal width.

For each strip the wire length of signal nets on the vertical layers M3, M5 and M7 is divided by what the
strip's tracks could carry over the core's height (M7 counts only the two thirds that are not reserved for
the level above), and the strip's cell density is given beside it. The crossbar spine shows as the band of
strips around the middle whose demand stands above that of the side rows; its width and the density that
its cells may take follow from that band (doc/plan.rst, section on the compact derivative).
"""
import argparse
import re
import sys

PITCH_UM = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
USABLE = {"M3": 1.0, "M5": 1.0, "M7": 2.0 / 3.0}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M[357]) (?:TAPER |TAPERRULE \S+ )?(?:\d+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) "
                     r"\( (\*|-?\d+) (\*|-?\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the cells' sizes")
    parser.add_argument("--strip", type=float, default=4.0, help="strip width in um")
    parser.add_argument("--spine", type=float, nargs=2, metavar=("WIDTH", "DENSITY"),
                        help="the spine blockage's width (um) and density (%%), to sum the strips within it")
    args = parser.parse_args()

    sizes = {}
    macro = None
    for path in args.lef:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] in (["SITE"], ["END"]) and len(words) > 1 and words[1] != macro:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

    units = 1000
    core = None
    section = None
    lengths = {}
    cells = {}
    components = []
    rows = []
    with open(args.def_file) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                if "PLACED" in words or "FIXED" in words:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    components.append((words[2], int(words[index + 2]), int(words[index + 3])))
            elif section == "NETS":
                match = SEGMENT.search(line)
                if match:
                    layer, x, y, x2, y2 = match.groups()
                    if x2 == "*" and y2 != "*":
                        lengths.setdefault(layer, []).append((int(x), abs(int(y2) - int(y))))
    if not rows:
        sys.exit("no rows in the DEF")
    x0 = min(row[0] for row in rows)
    x1 = max(row[0] + row[2] for row in rows)
    y0 = min(row[1] for row in rows)
    y1 = max(row[1] for row in rows) + 270
    width_um = (x1 - x0) / units
    height_um = (y1 - y0) / units
    strips = int(round(width_um / args.strip))
    step = (x1 - x0) / strips

    used = {layer: [0.0] * strips for layer in PITCH_UM}
    for layer, segments in lengths.items():
        for x, length in segments:
            index = int((x - x0) // step)
            if 0 <= index < strips:
                used[layer][index] += length / units
    area = [0.0] * strips
    for master, x, y in components:
        if master not in sizes or sizes[master][1] > 1.0 or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        index = int((x + w * units / 2 - x0) // step)
        if 0 <= index < strips:
            area[index] += w * h
    strip_um = step / units
    print(f"core {width_um:.3f} x {height_um:.3f} um, {strips} strips of {strip_um:.3f} um; demand is the share "
          "of the strip's vertical tracks that signal wires take over the core's height")
    print(f"{'x from':>8} {'x to':>8} {'M3 %':>6} {'M5 %':>6} {'M7 %':>6} {'M3-M7 %':>8} {'cells %':>8}")
    middle = width_um / 2
    spine = [0.0, 0.0, 0.0]
    for index in range(strips):
        capacity = {layer: strip_um / PITCH_UM[layer] * USABLE[layer] * height_um for layer in PITCH_UM}
        shares = {layer: 100.0 * used[layer][index] / capacity[layer] for layer in PITCH_UM}
        total = 100.0 * sum(used[layer][index] for layer in PITCH_UM) / sum(capacity.values())
        density = 100.0 * area[index] / (strip_um * height_um)
        start = index * strip_um
        print(f"{start:8.1f} {start + strip_um:8.1f} {shares['M3']:6.1f} {shares['M5']:6.1f} {shares['M7']:6.1f} "
              f"{total:8.1f} {density:8.1f}")
        if args.spine and abs(start + strip_um / 2 - middle) < args.spine[0] / 2:
            spine[0] += sum(used[layer][index] for layer in PITCH_UM)
            spine[1] += sum(capacity.values())
            spine[2] += area[index]
    if args.spine:
        count = sum(1 for index in range(strips) if abs(index * strip_um + strip_um / 2 - middle) < args.spine[0] / 2)
        if count == 0:
            print(f"FAIL spine: no strip centre lies within {args.spine[0] / 2} um of the middle")
            return 1
        print(f"spine: {count} strips centred within {args.spine[0] / 2} um of the middle, "
              f"demand {100 * spine[0] / spine[1]:.1f}%, "
              f"cells {100 * spine[2] / (count * strip_um * height_um):.1f}% (blockage density {args.spine[1]}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
