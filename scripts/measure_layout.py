#!/usr/bin/env python3
"""Measures a placed or routed DEF against the tile's layout targets that sign-off does not judge."""

import argparse
import json
import math
import re
import sys

from cell_report import classify, threshold
from utilization import core_box, read_def, read_lef_sizes, utilization

SLVT_LIMIT_PCT = 28.0
M7_FREE_MIN_PCT = 100.0 / 3.0
HOLD_LIMIT_PCT = 8.0
HOLD_PATTERN = r"(^|[./])hold\d+$"
LAYER = "M7"
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_layer_rules(paths, layer):
    """Width and spacing of the layer, and the layer's shapes in each fixed LEF via, in microns."""
    width = spacing = None
    vias = {}
    named = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    unnamed = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    for path in paths:
        block = None
        via_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in named and len(words) > 1:
                        block = (words[0], words[1])
                        if words[0] == "VIA":
                            vias[words[1]] = []
                    elif words[0] in unnamed:
                        block = (words[0], words[0])
                    continue
                kind, name = block
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = via_layer = None
                elif kind == "LAYER" and name == layer and words[0] == "WIDTH" and width is None:
                    width = float(words[1])
                elif kind == "LAYER" and name == layer and words[0] == "SPACING" and spacing is None:
                    spacing = float(words[1])
                elif kind == "VIA" and words[0] == "LAYER":
                    via_layer = words[1]
                elif kind == "VIA" and via_layer == layer and words[0] == "RECT":
                    vias[name].append(tuple(float(word) for word in words[1:5]))
    if width is None or spacing is None:
        sys.exit(f"no width or spacing of {layer} in the LEF files")
    return width, spacing, {name: rects for name, rects in vias.items() if rects}


def read_def_vias(path, layer):
    """The layer's shapes in the vias that the DEF defines, in database units about the via origin."""
    vias = {}
    inside = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIAS":
                inside = True
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                break
            if not inside:
                continue
            if words[0] == "END":
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name = statement[1]
            fields = {}
            key = None
            for word in statement[2:-1]:
                if word == "+":
                    key = None
                elif key is None:
                    key = word
                    fields.setdefault(key, [])
                else:
                    fields[key].append(word)
            if "VIARULE" in fields:
                bottom, _, top = fields["LAYERS"]
                if layer in (bottom, top):
                    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                    space_x, space_y = (int(value) for value in fields.get("CUTSPACING", ["0", "0"]))
                    enclosure = [int(value) for value in fields.get("ENCLOSURE", ["0"] * 4)]
                    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                    enclose_x, enclose_y = enclosure[0:2] if layer == bottom else enclosure[2:4]
                    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclose_x
                    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclose_y
                    vias[name] = [(-half_x, -half_y, half_x, half_y)]
            else:
                rects = []
                for index, word in enumerate(statement):
                    if word == "RECT" and statement[index + 1] == layer:
                        numbers = [int(value) for value in statement[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                        rects.append(tuple(numbers[:4]))
                if rects:
                    vias[name] = rects
            statement = []
    return vias


def point(tokens, index, last):
    """A DEF point ( x y [extension] ) at index, with * taking the last value; returns it and the next index."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def layer_shapes(statements, layer, default_width, via_shapes):
    """Boxes on the layer from the wiring of NETS or SPECIALNETS statements, in database units."""
    boxes = []
    for tokens in statements:
        if tokens[0] != "-":
            continue
        index = 2
        current = None
        width = default_width
        last = None
        while index < len(tokens):
            word = tokens[index]
            if word == "+":
                following = tokens[index + 1] if index + 1 < len(tokens) else ""
                if following in WIRE_KEYWORDS:
                    current, width, last = tokens[index + 2], default_width, None
                    index += 3
                    if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                        width = int(tokens[index])
                        index += 1
                elif following in ("SHAPE", "STYLE", "MASK") and current:
                    index += 3
                elif following in ("RECT", "POLYGON"):
                    shape_layer = tokens[index + 2]
                    index += 3
                    corners = []
                    while index < len(tokens) and tokens[index] == "(":
                        corner, index = point(tokens, index, (0, 0))
                        corners.append(corner)
                    if shape_layer == layer and corners:
                        xs = [corner[0] for corner in corners]
                        ys = [corner[1] for corner in corners]
                        boxes.append((min(xs), min(ys), max(xs), max(ys)))
                else:
                    current = None
                    index += 2
                continue
            if current is None:
                index += 1
                continue
            if word == "NEW":
                current = tokens[index + 1]
                width, last = default_width, None
                index += 2
                if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index])
                    index += 1
            elif word == "(":
                start = last
                last, index = point(tokens, index, last or (0, 0))
                if start is not None and current == layer:
                    half = width / 2
                    boxes.append((min(start[0], last[0]) - half, min(start[1], last[1]) - half,
                                  max(start[0], last[0]) + half, max(start[1], last[1]) + half))
            elif word == "RECT":
                offsets, index = tokens[index + 2:index + 6], index + 7
                if current == layer and last is not None:
                    dx0, dy0, dx1, dy1 = (int(value) for value in offsets)
                    boxes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            elif word == "VIRTUAL":
                last, index = point(tokens, index + 1, last or (0, 0))
            elif word == "MASK" or word == "TAPERRULE":
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == ";":
                index += 1
            else:
                # a via at the last point
                if last is not None:
                    for x0, y0, x1, y1 in via_shapes.get(word, []):
                        boxes.append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                index += 1
    return boxes


def pin_shapes(statements, layer):
    """Boxes of the pins on the layer, turned by each pin's orientation."""
    boxes = []
    for tokens in statements:
        if tokens[0] != "-" or "LAYER" not in tokens:
            continue
        rects = []
        location = None
        orientation = "N"
        for index, word in enumerate(tokens):
            if word == "LAYER" and tokens[index + 1] == layer:
                numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                rects.append(numbers[:4])
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                orientation = tokens[index + 5]
        if location is None:
            continue
        for x0, y0, x1, y1 in rects:
            turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1),
                      "FS": (x0, -y1, x1, -y0), "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
                      "FW": (-y1, -x1, -y0, -x0), "FE": (y0, x0, y1, x1)}[orientation]
            boxes.append((location[0] + turned[0], location[1] + turned[1],
                          location[0] + turned[2], location[1] + turned[3]))
    return boxes


def layer_tracks(design, layer, core):
    positions = set()
    for words in design["tracks"]:
        if words[1] == "X" and words[-2] == layer:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            positions.update(start + index * step for index in range(count))
    return sorted(x for x in positions if core[0] <= x <= core[2])


def free_tracks(tracks, boxes, clearance):
    """Tracks that a wire of the layer's width could run along over the core without coming too near a box."""
    if not tracks:
        return 0, 0
    blocked = bytearray(len(tracks))
    start = tracks[0]
    step = tracks[1] - tracks[0] if len(tracks) > 1 else 1
    regular = all(tracks[index] - tracks[index - 1] == step for index in range(1, len(tracks)))
    for x0, _, x1, _ in boxes:
        low, high = x0 - clearance, x1 + clearance
        if regular:
            first = max(0, math.floor((low - start) / step) + 1)
            last = min(len(tracks) - 1, math.ceil((high - start) / step) - 1)
            for index in range(first, last + 1):
                blocked[index] = 1
        else:
            for index, x in enumerate(tracks):
                if low < x < high:
                    blocked[index] = 1
    return len(tracks) - sum(blocked), len(tracks)


def cell_figures(design, sizes, hold_pattern):
    standard = slvt = holds = 0
    cell_area = hold_area = 0.0
    pattern = re.compile(hold_pattern)
    for component in design["components"]:
        master = component["master"]
        kind = classify(master)
        if kind in ("macros", "physical"):
            continue
        (width, height), _ = sizes[master]
        standard += 1
        cell_area += width * height
        if threshold(master) == "SLVT":
            slvt += 1
        if pattern.search(component["name"]):
            holds += 1
            hold_area += width * height
    return {"standard_cells": standard, "slvt_cells": slvt,
            "slvt_share_pct": 100.0 * slvt / standard if standard else 0.0,
            "cell_area_um2": cell_area, "hold_buffers": holds, "hold_area_um2": hold_area,
            "hold_share_pct": 100.0 * hold_area / cell_area if cell_area else 0.0}


def read_clock_report(path):
    """Insertion delay and skew of each clock from the output of scripts/clock_report.tcl."""
    clocks = {"_notes": []}
    clock = None
    edges = None
    terms = {}
    number = r"(-?\d+(?:\.\d+)?)"
    with open(path) as report:
        for line in report:
            if line.startswith("clock report:"):
                clocks["_notes"].append(line.strip())
                continue
            found = re.match(r"^Clock (\S+)\s*$", line)
            if found:
                clock = clocks.setdefault(found.group(1), {})
                terms = {}
                edges = None
                continue
            if clock is None:
                continue
            found = re.match(r"^(rise|fall) -> (rise|fall)\s*$", line)
            if found:
                edges = found.groups()
                continue
            found = re.match(r"^\s*" + number + r"\s+" + number + r"\s+latency\s*$", line)
            if found and edges == ("rise", "rise"):
                early, late = float(found.group(1)), float(found.group(2))
                clock["latency_min"] = min(clock.get("latency_min", early), early)
                clock["latency_max"] = max(clock.get("latency_max", late), late)
                continue
            found = re.match(r"^\s*" + number + r"\s+(source latency|target latency|clock uncertainty|CRPR)\b", line)
            if found:
                terms[found.group(2)] = float(found.group(1))
                continue
            found = re.match(r"^\s*" + number + r"\s+(setup|hold) skew\s*$", line)
            if found:
                # the timer adds the clock uncertainty into its skew; the figure here is without it
                clock[f"{found.group(2)}_skew"] = float(found.group(1)) - terms.get("clock uncertainty", 0.0)
                terms = {}
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--clock-report", help="output of scripts/clock_report.tcl on the routed design")
    parser.add_argument("--hold-pattern", default=HOLD_PATTERN, help="instance names of hold buffers (regular expression)")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT)
    parser.add_argument("--m7-free-min", type=float, default=M7_FREE_MIN_PCT)
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT)
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    width, spacing, lef_vias = read_layer_rules(args.lef, LAYER)
    design = read_def(args.def_file)
    units = design["units"]
    core = core_box(design, sizes)
    rows = []
    figures = {}
    failures = []

    def judge(name, value, text, limit_text, passed):
        rows.append((name, text, limit_text, "-" if passed is None else ("pass" if passed else "FAIL")))
        figures[name] = value
        if passed is False:
            failures.append(f"{name}: {text}, limit {limit_text}")

    if args.floorplan:
        start = utilization(read_def(args.floorplan), sizes)
        judge("starting utilization", start["utilization_without_taps_pct"],
              f"{start['utilization_without_taps_pct']:.2f}%", "", None)
    now = utilization(design, sizes)
    judge("utilization of this DEF", now["utilization_without_taps_pct"],
          f"{now['utilization_without_taps_pct']:.2f}% ({now['utilization_pct']:.2f}% with taps)", "", None)

    # hold buffers are found by name, since the router calls those of its hold repair hold1, hold2 and so
    # on, and their share is taken of the standard cell area without taps, fill and macros
    cells = cell_figures(design, sizes, args.hold_pattern)
    judge("SLVT share of cells", cells["slvt_share_pct"],
          f"{cells['slvt_share_pct']:.2f}% ({cells['slvt_cells']} of {cells['standard_cells']})",
          f"at most {args.slvt_limit:g}%", cells["slvt_share_pct"] <= args.slvt_limit)

    # a track is free where a wire of the layer's width on it keeps the layer's spacing to every shape of
    # the tile on that layer (signal wires, vias, supply straps and pins). Obstructions do not count, and
    # non-default rules are not read, so a wider clock wire counts at the layer's width.
    via_shapes = {name: [tuple(value * units for value in rect) for rect in rects] for name, rects in lef_vias.items()}
    via_shapes.update(read_def_vias(args.def_file, LAYER))
    wire_width = round(width * units)
    signal = layer_shapes(design["sections"].get("NETS", []), LAYER, wire_width, via_shapes)
    supply = layer_shapes(design["sections"].get("SPECIALNETS", []), LAYER, wire_width, via_shapes)
    pins = pin_shapes(design["sections"].get("PINS", []), LAYER)
    tracks = layer_tracks(design, LAYER, core)
    clearance = (width / 2 + spacing) * units
    free, total = free_tracks(tracks, signal + supply + pins, clearance)
    free_signal, _ = free_tracks(tracks, signal, clearance)
    if total == 0:
        failures.append(f"no {LAYER} tracks over the core")
    free_pct = 100.0 * free / total if total else 0.0
    judge(f"{LAYER} tracks left free", free_pct,
          f"{free_pct:.2f}% ({free} of {total}; {len(signal)} signal and {len(supply)} supply shapes)",
          f"at least {args.m7_free_min:.2f}%", total > 0 and free_pct >= args.m7_free_min)
    judge(f"{LAYER} tracks free of signal wires", 100.0 * free_signal / total if total else 0.0,
          f"{100.0 * free_signal / total if total else 0.0:.2f}%", "", None)

    judge("hold buffers", cells["hold_share_pct"],
          f"{cells['hold_buffers']} cells, {cells['hold_area_um2']:.2f} um2, "
          f"{cells['hold_share_pct']:.2f}% of {cells['cell_area_um2']:.1f} um2",
          f"under {args.hold_limit:g}%", cells["hold_share_pct"] < args.hold_limit)

    if args.clock_report:
        clocks = read_clock_report(args.clock_report)
        for note in clocks.pop("_notes", []):
            print(note)
        for name in ("clk_core", "clk_csr"):
            entry = clocks.get(name)
            if not entry or "latency_max" not in entry or "setup_skew" not in entry:
                failures.append(f"{name}: no insertion delay or skew in {args.clock_report}")
                continue
            judge(f"{name} insertion delay", entry["latency_max"],
                  f"{entry['latency_min']:.1f} to {entry['latency_max']:.1f} ps", "", None)
            judge(f"{name} skew", entry["setup_skew"],
                  f"{entry['setup_skew']:.1f} ps at setup, {entry.get('hold_skew', float('nan')):.1f} ps at hold", "", None)

    print(f"{args.def_file}")
    print(f"{'measure':34} {'value':58} {'limit':16} result")
    for name, text, limit_text, result in rows:
        print(f"{name:34} {text:58} {limit_text:16} {result}")
    if args.json:
        with open(args.json, "w") as target:
            json.dump({"def": args.def_file, "figures": figures, "failures": failures}, target, indent=2)
            target.write("\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print("layout measures: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
