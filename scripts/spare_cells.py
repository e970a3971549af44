#!/usr/bin/env python3
"""Maps the spare-cell groups of a DEF and checks that every point of the standard-cell rows is near a group.

A group is the cells named spare_<group>_<role>, and its position is the centre of their bounding box. The
largest distance from the rows to the nearest group is computed exactly: the distance to the nearest group
is convex inside each cell of the groups' Voronoi diagram, so over a rectangle of rows it peaks at a corner,
where a bisector of two groups crosses an edge, or at a point equidistant from three groups.
"""

import argparse
import itertools
import math
import re
import sys

from cell_report import classify
from utilization import read_def, read_lef_sizes

LIMIT_UM = 15.0
SPARE_NAME = re.compile(r"spare_(\d{2})_(\w+)")
MASTER_NAME = re.compile(r"([A-Z0-9]+?)x(\d*)(?:p(\d+))?f?_ASAP7_75t_L")
# role, function of its master and the smallest drive allowed
ROLES = {
    "inv0": ("INV", 1.0),
    "inv1": ("INV", 1.0),
    "nand0": ("NAND2", 1.0),
    "nand1": ("NAND2", 1.0),
    "nor0": ("NOR2", 1.0),
    "nor1": ("NOR2", 1.0),
    "aoi": ("AOI22", 1.0),
    "oai": ("OAI22", 1.0),
    "buf": ("BUF", 2.0),
    "flop": ("DFFHQN", 1.0),
    "tie": ("TIELO", 1.0),
}
SCRIPT = "scripts/spare_cells.py"


def master_problem(role, master):
    """Why the master cannot serve the role, or None."""
    function, smallest = ROLES[role]
    found = MASTER_NAME.fullmatch(master)
    if not found or found.group(1) != function:
        return f"{role} is {master}, not an LVT {function}"
    if not found.group(2):
        return f"{role} is {master}, an xp size"
    drive = float(found.group(2) + ("." + found.group(3) if found.group(3) else ""))
    if drive < smallest:
        return f"{role} is {master}, below {function}x{smallest:g}"
    return None


def type_order(master):
    functions = [function for function, _ in ROLES.values()]
    found = MASTER_NAME.fullmatch(master)
    function = found.group(1) if found else master
    return (functions.index(function) if function in functions else len(functions), master)


def cell_centre(component, sizes, units):
    (width, height), _ = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x + width / 2, y + height / 2)


def row_rectangles(design, sizes):
    """The rows as rectangles in database units, with abutting rows merged."""
    units = design["units"]
    spans = {}
    for words in design["rows"]:
        site = sizes.get(words[2])
        if site is None:
            raise ValueError(f"site {words[2]} of row {words[1]} is not in the LEF files")
        x, y = int(words[3]), int(words[4])
        count_x = count_y = 1
        step_x = step_y = 0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(words[at + 1]), int(words[at + 2])
        width = round(site[0][0] * units) + (count_x - 1) * step_x
        height = round(site[0][1] * units) + (count_y - 1) * step_y
        spans.setdefault((y, y + height), []).append((x, x + width))

    # rows side by side, then equal spans stacked
    pieces = []
    for (bottom, top), intervals in spans.items():
        intervals.sort()
        merged = [list(intervals[0])]
        for left, right in intervals[1:]:
            if left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        pieces.extend((left, bottom, right, top) for left, right in merged)
    pieces.sort(key=lambda piece: (piece[0], piece[2], piece[1]))
    rectangles = []
    for piece in pieces:
        last = rectangles[-1] if rectangles else None
        if last and last[0] == piece[0] and last[2] == piece[2] and piece[1] <= last[3]:
            last[3] = max(last[3], piece[3])
        else:
            rectangles.append(list(piece))
    return [tuple(rectangle) for rectangle in rectangles]


def farthest_point(rectangles, centres):
    """The point of the rectangles farthest from its nearest centre, and that distance."""
    best = -1.0
    best_point = None

    def consider(x, y):
        nonlocal best, best_point
        nearest = math.inf
        for cx, cy in centres:
            distance = (x - cx) ** 2 + (y - cy) ** 2
            if distance <= best:
                return
            nearest = min(nearest, distance)
        best, best_point = nearest, (x, y)

    # corners and bisectors crossing edges
    for left, bottom, right, top in rectangles:
        for x in (left, right):
            for y in (bottom, top):
                consider(x, y)
        for (ax, ay), (bx, by) in itertools.combinations(centres, 2):
            dx, dy = bx - ax, by - ay
            middle = (dx * (ax + bx) + dy * (ay + by)) / 2
            if dy:
                for x in (left, right):
                    y = (middle - dx * x) / dy
                    if bottom <= y <= top:
                        consider(x, y)
            if dx:
                for y in (bottom, top):
                    x = (middle - dy * y) / dx
                    if left <= x <= right:
                        consider(x, y)

    # points equidistant from three centres
    for (ax, ay), (bx, by), (cx, cy) in itertools.combinations(centres, 3):
        determinant = 2 * ((bx - ax) * (cy - ay) - (by - ay) * (cx - ax))
        if abs(determinant) < 1e-12:
            continue
        b_square = (bx - ax) ** 2 + (by - ay) ** 2
        c_square = (cx - ax) ** 2 + (cy - ay) ** 2
        x = ax + ((cy - ay) * b_square - (by - ay) * c_square) / determinant
        y = ay + ((bx - ax) * c_square - (cx - ax) * b_square) / determinant
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in rectangles):
            consider(x, y)
    return best_point, math.sqrt(best)


def short_name(master):
    return master.removesuffix("_ASAP7_75t_L")


def cells_text(cells, used=frozenset()):
    words = []
    for role in ROLES:
        if role in cells:
            mark = "*" if cells[role]["name"] in used else ""
            words.append(short_name(cells[role]["master"]) + mark)
        else:
            words.append(f"(no {role})")
    return " ".join(words)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines.extend("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:])
    lines.append(rule)
    return lines


def write_map(path, def_path, dropped, groups, centres, origin, usage=None):
    rows = [("group", "x (um)", "y (um)", "cells")]
    used = usage["used"] if usage else frozenset()
    for number in sorted(groups):
        if number not in centres:
            continue
        x, y = centres[number]
        rows.append((number, f"{x - origin[0]:.3f}", f"{y - origin[1]:.3f}", cells_text(groups[number], used)))
    left_out = f", with group {', '.join(dropped)} left out" if dropped else ""
    lines = [f".. generated by {SCRIPT} from {def_path}{left_out}", ""]
    if usage:
        lines.extend(["A cell marked * has a pin on a net other than its group's tie net, so it is used.", ""])
    lines.extend(table(rows))
    if usage:
        type_rows = [("type", "used", "unused", "largest distance to an unused cell (um)")]
        for master, (used_count, unused_count, distance) in usage["types"].items():
            type_rows.append((short_name(master), str(used_count), str(unused_count),
                              "none left" if distance is None else f"{distance:.3f}"))
        lines.extend([""] + table(type_rows))
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def net_pins(design):
    """The component pins of every net, as a set of (component, pin)."""
    nets = {}
    for words in design["sections"].get("NETS", []):
        if words[0] != "-":
            continue
        pins = set()
        for index in range(2, len(words) - 3):
            if words[index] == "+" or words[index] == ";":
                break
            if words[index] == "(" and words[index + 3] == ")":
                pins.add((words[index + 1], words[index + 2]))
        nets[words[1]] = pins
    return nets


def find_used(design, groups):
    """The spare cells with a pin on a net other than their own group's tie net."""
    members = {component["name"]: number for number, cells in groups.items() for component in cells.values()}
    used = set()
    for net, pins in net_pins(design).items():
        tie_group = net[6:8] if re.fullmatch(r"spare_\d{2}_low", net) else None
        outsiders = [name for name, _ in pins if members.get(name) != tie_group]
        for name, _ in pins:
            if name in members and members[name] != tie_group:
                used.add(name)
        # a tie whose net also feeds other cells serves as a constant
        if tie_group and outsiders and tie_group in groups and "tie" in groups[tie_group]:
            used.add(groups[tie_group]["tie"]["name"])
    return used


def check(args):
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    if design["die"] is None:
        raise ValueError("no DIEAREA")
    origin = (design["die"][0] / units, design["die"][1] / units)
    failures = []

    # spare cells by group and role
    groups = {}
    strays = []
    cell_area = spare_area = 0.0
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            raise ValueError(f"master {master} of {component['name']} is not in the LEF files")
        (width, height), kind = sizes[master]
        if not kind.startswith("BLOCK") and classify(master) not in ("macros", "physical"):
            cell_area += width * height
        found = SPARE_NAME.fullmatch(component["name"])
        if not found:
            if component["name"].startswith("spare_"):
                strays.append(component["name"])
            continue
        number, role = found.groups()
        if role not in ROLES:
            strays.append(component["name"])
            continue
        groups.setdefault(number, {})[role] = component
        spare_area += width * height
    for name in strays:
        failures.append(f"{name} is named as a spare cell but has no known group and role")
    for number in args.drop_group:
        if number not in groups:
            failures.append(f"group {number} is not in the DEF, so it cannot be left out")
    for number in args.drop_group:
        for component in groups.pop(number, {}).values():
            spare_area -= sizes[component["master"]][0][0] * sizes[component["master"]][0][1]

    # completeness and centres
    # an incomplete group still counts in the distance, so that each fault fails its own check only
    centres = {}
    incomplete = set()
    extent = (0.0, 0.0)
    for number, cells in sorted(groups.items()):
        missing = [role for role in ROLES if role not in cells]
        problems = [f"no {', '.join(missing)}"] if missing else []
        problems.extend(text for role, component in cells.items()
                        if (text := master_problem(role, component["master"])))
        boxes = []
        for role, component in cells.items():
            if component["location"] is None:
                problems.append(f"{role} is not placed")
                continue
            (width, height), _ = sizes[component["master"]]
            x, y = (value / units for value in component["location"])
            if component["orientation"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
        if problems:
            incomplete.add(number)
            failures.append(f"group {number} is incomplete: {'; '.join(problems)}")
        if boxes:
            left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
            right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
            centres[number] = ((left + right) / 2, (bottom + top) / 2)
            extent = max(extent, (right - left, top - bottom), key=lambda size: size[0] * size[1])

    rectangles = [tuple(value / units for value in rectangle) for rectangle in row_rectangles(design, sizes)]
    rows_area = sum((right - left) * (top - bottom) for left, bottom, right, top in rectangles)
    cells = sum(len(group) for group in groups.values())
    complete = len(groups) - len(incomplete)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0

    print(args.def_file)
    names = f" ({min(groups)} to {max(groups)})" if groups else ""
    left_out = f", group {', '.join(args.drop_group)} left out" if args.drop_group else ""
    print(f"groups             {len(groups)}{names}, {complete} complete{left_out}")
    print(f"cells              {cells}")
    print(f"spare-cell area    {spare_area:.2f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells "
          f"(taps, fill and decaps excluded)")
    if centres:
        print(f"largest group box  {extent[0]:.3f} x {extent[1]:.3f} um")
    print(f"rows               {len(design['rows'])} rows in {len(rectangles)} rectangles, {rows_area:.1f} um2")

    if not rectangles:
        failures.append("no rows in the DEF")
    if not centres:
        failures.append("no spare group found")
    if rectangles and centres:
        (x, y), distance = farthest_point(rectangles, list(centres.values()))
        nearest = [number for number, (cx, cy) in sorted(centres.items())
                   if math.hypot(x - cx, y - cy) <= distance + 1e-6]
        print(f"largest distance   {distance:.3f} um at ({x - origin[0]:.3f}, {y - origin[1]:.3f}) um, "
              f"from group {', '.join(nearest)}")
        if distance > args.limit:
            failures.append(f"largest distance {distance:.3f} um is above {args.limit:g} um")

    # used cells and what is left of each type
    usage = None
    if args.usage:
        used = find_used(design, groups)
        usage = {"used": used, "types": {}}
        by_type = {}
        for _, cells in sorted(groups.items()):
            for role, component in cells.items():
                if role != "tie" and component["location"] is not None:
                    by_type.setdefault(component["master"], []).append(component)
        print(f"used cells         {len(used)}: {' '.join(sorted(used)) if used else 'none'}")
        for master, components in sorted(by_type.items(), key=lambda item: type_order(item[0])):
            left = [cell_centre(component, sizes, units) for component in components if component["name"] not in used]
            distance = None
            text = "none left"
            if rectangles and left:
                (x, y), distance = farthest_point(rectangles, left)
                text = f"{distance:.3f} um at ({x - origin[0]:.3f}, {y - origin[1]:.3f}) um"
            usage["types"][master] = (len(components) - len(left), len(left), distance)
            print(f"{short_name(master):<19}{len(components) - len(left)} used, {len(left)} unused, "
                  f"largest distance {text}")
            if not left:
                failures.append(f"no unused {short_name(master)} left")
            elif args.type_limit is not None and distance > args.type_limit:
                failures.append(f"largest distance to an unused {short_name(master)} {distance:.3f} um "
                                f"is above {args.type_limit:g} um")

    if args.map:
        write_map(args.map, args.def_file, args.drop_group, groups, centres, origin, usage)
    for failure in failures:
        print(f"FAIL {failure}")
    print("spare cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance allowed, in um")
    parser.add_argument("--map", help="write the groups to this reStructuredText table")
    parser.add_argument("--drop-group", action="append", default=[], metavar="NN", help="leave this group out")
    parser.add_argument("--usage", action="store_true",
                        help="find the used cells from the nets and report what is left of each type")
    parser.add_argument("--type-limit", type=float, metavar="UM",
                        help="largest distance allowed to an unused cell of each type, in um (implies --usage)")
    args = parser.parse_args()
    args.usage = args.usage or args.type_limit is not None
    try:
        return check(args)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the layout: {error}")
        print("spare cells: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
