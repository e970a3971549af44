#!/usr/bin/env python3
"""Lays a wire on every reserved M7 track across the tile's abstract in a test top, and checks the wires'
spacing to the abstract's M7 obstructions and pins, and that the abstract covers the tile's own M7 shapes."""

import argparse
import bisect
import sys

from measure_layout import layer_shapes, read_def_vias, read_layer_rules
from utilization import read_def

LAYER = "M7"


def read_spacing_table(paths, layer):
    """The layer's spacing by the wider shape's width, as (least width, spacing) pairs in microns."""
    table = []
    plain = None
    for path in paths:
        inside = False
        words = []
        with open(path) as lef:
            for line in lef:
                line = line.split("#")[0]
                tokens = line.split()
                if tokens[:2] == ["LAYER", layer]:
                    inside = True
                    continue
                if inside and tokens[:2] == ["END", layer]:
                    break
                if inside:
                    words += tokens
        for index, word in enumerate(words):
            if word == "SPACING" and plain is None and index + 1 < len(words):
                try:
                    plain = float(words[index + 1])
                except ValueError:
                    pass
            # every wire here runs alongside the shapes over their whole length, so the longest run's column holds
            if word == "SPACINGTABLE" and words[index + 1] == "PARALLELRUNLENGTH":
                statement = words[index + 2:words.index(";", index)]
                columns = statement.index("WIDTH")
                rows = " ".join(statement[columns:]).split("WIDTH")[1:]
                for row in rows:
                    values = [float(value) for value in row.split()]
                    if len(values) != columns + 1:
                        sys.exit(f"m7 check: unread spacing table row of {layer}: WIDTH {row.strip()}")
                    table.append((values[0], values[-1]))
    if not table and plain is None:
        sys.exit(f"m7 check: no spacing of {layer} in the LEF files")
    return sorted(table) if table else [(0.0, plain)]


def read_abstract(path, layer):
    """Macro name, size, and the layer's obstruction and pin rectangles, in microns about the macro origin."""
    name = size = None
    obstructions, pins = [], []
    section = None
    shape_layer = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                shape_layer = words[1]
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] in ("RECT", "POLYGON") and section and shape_layer == layer:
                if words[0] == "POLYGON":
                    sys.exit(f"m7 check: {path} has a {layer} polygon, which this check does not read")
                numbers = [float(word) for word in words[1:] if word.replace(".", "", 1).lstrip("-").isdigit()]
                rect = tuple(numbers[-4:])
                (obstructions if section == "obs" else pins).append((pin, rect) if section == "pin" else rect)
    if name is None or size is None:
        sys.exit(f"m7 check: no macro or size in {path}")
    return name, size, obstructions, pins


def read_tracks(path):
    figures = {"tracks": []}
    with open(path) as tracks:
        for line in tracks:
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                figures["units"] = int(words[1])
            elif words[0] in ("die", "core"):
                figures[words[0]] = tuple(int(word) for word in words[1:5])
            elif words[0] == "grid":
                figures["grid"] = tuple(int(word) for word in words[1:4])
            elif words[0] == "track":
                figures["tracks"].append(int(words[1]))
    for key in ("units", "die", "core", "grid"):
        if key not in figures:
            sys.exit(f"m7 check: no {key} in {path}")
    if not figures["tracks"]:
        sys.exit(f"m7 check: no reserved track in {path}")
    return figures


def write_test_top(path, macro, size, tracks, margin, wire_width):
    """A die a margin larger than the tile all round, the tile at the margin, and one wire a reserved track
    from the die's lower edge to its upper one."""
    units = tracks["units"]
    width, height = (round(value * units) for value in size)
    origin, count, step = tracks["grid"]
    die_x, die_y = width + 2 * margin, height + 2 * margin
    # the router's checker wants a gcell grid, whose size does not matter to a check
    gcell = 64 * step
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN m7_bus_test ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;",
             f"GCELLGRID X 0 DO {die_x // gcell + 1} STEP {gcell} ;", f"GCELLGRID Y 0 DO {die_y // gcell + 1} STEP {gcell} ;",
             f"TRACKS X {margin + origin} DO {count} STEP {step} LAYER {LAYER} ;",
             "COMPONENTS 1 ;", f"    - tile {macro} + FIXED ( {margin} {margin} ) N ;", "END COMPONENTS",
             f"NETS {len(tracks['tracks'])} ;"]
    for index, x in enumerate(tracks["tracks"]):
        lines.append(f"    - bus[{index}] + ROUTED {LAYER} ( {margin + x} {wire_width // 2} ) ( * {die_y - wire_width // 2} ) ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as top:
        top.write("\n".join(lines) + "\n")


def needed_spacing(table, width):
    spacing = table[0][1]
    for least, value in table:
        if width >= least - 1e-9:
            spacing = value
    return spacing


def covered(box, rects):
    """Whether the union of the rectangles covers the box, by the grid of all their edges."""
    xs = sorted({box[0], box[2], *(r[0] for r in rects), *(r[2] for r in rects)})
    ys = sorted({box[1], box[3], *(r[1] for r in rects), *(r[3] for r in rects)})
    xs = [x for x in xs if box[0] <= x <= box[2]]
    ys = [y for y in ys if box[1] <= y <= box[3]]
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                return False
    return True


def square_ends(box):
    x0, y0, x1, y1 = box
    if y1 - y0 >= x1 - x0:
        half = (x1 - x0) / 2
        return (x0, y0 + half, x1, y1 - half)
    half = (y1 - y0) / 2
    return (x0 + half, y0, x1 - half, y1)


def group_tracks(tracks, step):
    groups = []
    for x in tracks:
        if groups and x - groups[-1][-1] == step:
            groups[-1].append(x)
        else:
            groups.append([x])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the tile's LEF abstract")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--tracks", required=True, help="reserved tracks of the routed database")
    parser.add_argument("--test-def", required=True, help="test top written here")
    parser.add_argument("--tile-def", help="the routed tile, whose own M7 shapes the abstract must cover")
    parser.add_argument("--margin", type=float, default=2.048, help="test top margin around the tile, in microns")
    parser.add_argument("--show", type=int, default=12, help="clashes listed")
    args = parser.parse_args()

    failures = []
    width_um, _, lef_vias = read_layer_rules(args.lef, LAYER)
    table = read_spacing_table(args.lef, LAYER)
    tracks = read_tracks(args.tracks)
    units = tracks["units"]
    macro, size, obstruction_rects, pin_rects = read_abstract(args.abstract, LAYER)
    shapes = [tuple(round(value * units) for value in rect)
              for rect in obstruction_rects + [rect for _, rect in pin_rects]]

    # test top
    margin = round(args.margin * units / tracks["grid"][2]) * tracks["grid"][2]
    write_test_top(args.test_def, macro, size, tracks, margin, round(width_um * units))
    top = read_def(args.test_def)
    tile = next((component for component in top["components"] if component["master"] == macro), None)
    wires = layer_shapes(top["sections"].get("NETS", []), LAYER, round(width_um * units), {})
    if tile is None or len(wires) != len(tracks["tracks"]):
        failures.append(f"the test top holds {len(wires)} wires for {len(tracks['tracks'])} tracks")
    tile_x, tile_y = tile["location"] if tile else (0, 0)

    # spacing of each wire to the abstract's shapes, which all run alongside the wires from end to end
    placed = sorted((x0 + tile_x, y0 + tile_y, x1 + tile_x, y1 + tile_y) for x0, y0, x1, y1 in shapes)
    starts = [box[0] for box in placed]
    reach = max(round(spacing * units) for _, spacing in table) + max((box[2] - box[0] for box in placed), default=0)
    core = tracks["core"]
    clashes = []
    for wire in wires:
        wire_width = wire[2] - wire[0]
        first = bisect.bisect_left(starts, wire[0] - reach)
        last = bisect.bisect_right(starts, wire[2] + reach)
        for box in placed[first:last]:
            if box[3] <= wire[1] or box[1] >= wire[3]:
                continue
            gap = max(box[0] - wire[2], wire[0] - box[2])
            shape_width = min(box[2] - box[0], box[3] - box[1])
            needed = round(needed_spacing(table, max(wire_width, shape_width) / units) * units)
            if gap < needed:
                over_core = box[3] - tile_y > core[1] and box[1] - tile_y < core[3]
                clashes.append((wire, box, gap, needed, over_core))
    blocked = {clash[0] for clash in clashes}

    # coverage of the tile's own shapes
    uncovered = []
    tile_shapes = []
    if args.tile_def:
        routed = read_def(args.tile_def)
        via_shapes = {name: [tuple(round(value * units) for value in rect) for rect in rects]
                      for name, rects in lef_vias.items()}
        via_shapes.update(read_def_vias(args.tile_def, LAYER))
        default_width = round(width_um * units)
        tile_shapes = layer_shapes(routed["sections"].get("NETS", []), LAYER, default_width, via_shapes)
        # supply wires end at their points, where the shared reader extends every wire by half its width
        special = routed["sections"].get("SPECIALNETS", [])
        straps = layer_shapes(special, LAYER, default_width, {})
        with_vias = layer_shapes(special, LAYER, default_width, via_shapes)
        for strap in straps:
            with_vias.remove(strap)
        tile_shapes += with_vias + [square_ends(strap) for strap in straps]
        die = routed["die"]
        local = sorted(shapes)
        local_starts = [box[0] for box in local]
        widest = max((box[2] - box[0] for box in local), default=0)
        for shape in tile_shapes:
            box = (shape[0] - die[0], shape[1] - die[1], shape[2] - die[0], shape[3] - die[1])
            candidates = [other for other in local[bisect.bisect_left(local_starts, box[0] - widest):
                                                    bisect.bisect_right(local_starts, box[2])]
                          if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]]
            if not covered(box, candidates):
                uncovered.append(box)
        if not tile_shapes:
            failures.append(f"no {LAYER} shape found in {args.tile_def}")

    # report
    def to_um(value):
        return value / units

    groups = group_tracks(tracks["tracks"], tracks["grid"][2])
    sizes = sorted({len(group) for group in groups})
    wide = sum(1 for box in shapes[:len(obstruction_rects)] if min(box[2] - box[0], box[3] - box[1]) > round(width_um * units))
    print(f"abstract {args.abstract}: {len(obstruction_rects)} {LAYER} obstructions ({wide} wider than a wire), "
          f"{len(pin_rects)} {LAYER} pin shapes")
    print(f"reserved tracks: {len(tracks['tracks'])} in {len(groups)} groups of {'/'.join(str(size) for size in sizes)}, "
          f"first {to_um(groups[0][0]):.3f} to {to_um(groups[0][-1]):.3f} um, last {to_um(groups[-1][0]):.3f} to "
          f"{to_um(groups[-1][-1]):.3f} um, groups every {to_um(groups[1][0] - groups[0][0]) if len(groups) > 1 else 0:.3f} um")
    print(f"test top {args.test_def}: {len(wires)} wires of {width_um:.3f} um across the tile, "
          f"spacing {', '.join(f'{spacing:.3f} um from a width of {least:.3f}' for least, spacing in table)}")
    print(f"clashes: {len(clashes)} ({sum(1 for clash in clashes if clash[4])} over the core, "
          f"{sum(1 for clash in clashes if not clash[4])} outside it) on {len(blocked)} reserved tracks")
    for wire, box, gap, needed, over_core in clashes[:args.show]:
        x = (wire[0] + wire[2]) / 2 - tile_x
        print(f"  track x {to_um(x):.3f} um: shape {to_um(box[0] - tile_x):.3f} {to_um(box[1] - tile_y):.3f} "
              f"{to_um(box[2] - tile_x):.3f} {to_um(box[3] - tile_y):.3f} um, "
              f"{'overlaps' if gap < 0 else f'{to_um(gap):.3f} um away'}, {to_um(needed):.3f} um needed"
              f"{'' if over_core else ', outside the core'}")
    if args.tile_def:
        print(f"tile shapes: {len(tile_shapes)} {LAYER} shapes of {args.tile_def}, {len(uncovered)} not covered by the abstract")
        for box in uncovered[:args.show]:
            print(f"  uncovered {' '.join(f'{to_um(value):.3f}' for value in box)} um")
    if clashes:
        failures.append(f"reserved {LAYER} tracks blocked: {len(blocked)} of {len(tracks['tracks'])}")
    if uncovered:
        failures.append(f"{len(uncovered)} {LAYER} shapes of the tile are not in the abstract")
    for failure in failures:
        print(f"FAIL {failure}")
    print("m7 check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
