#!/usr/bin/env python3
"""Map of a global-route congestion report over the die, as text: tracks of overflow in each tile.

Each violation's box is counted in the tile that holds its centre, by the congestion that the report gives it. A report
with a box that cannot be read, or a box without its capacity line, fails.
"""
import argparse
import re
import sys

COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \( *([0-9.]+), *([0-9.]+) *\) - \( *([0-9.]+), *([0-9.]+) *\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the layout, for its die")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    args = parser.parse_args()
    die = None
    units = None
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if die is None or units is None:
        sys.exit(f"congestion map: no DIEAREA or UNITS in {args.def_file}")
    args.die = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    columns = int(args.die[0] // args.tile) + 1
    rows = int(args.die[1] // args.tile) + 1
    grid = [[0] * columns for _ in range(rows)]
    excess = None
    cells = tracks = 0
    for line in open(args.report):
        comment = COMMENT.search(line)
        if comment:
            excess = int(comment.group(3))
            continue
        if "bbox" in line:
            box = BOX.search(line)
            if not box or excess is None:
                sys.exit(f"congestion map: cannot read {line.strip()}")
            x0, y0, x1, y1 = map(float, box.groups())
            column = min(columns - 1, int((x0 + x1) / 2 // args.tile))
            row = min(rows - 1, int((y0 + y1) / 2 // args.tile))
            grid[row][column] += max(excess, 0)
            cells += 1
            tracks += max(excess, 0)
            excess = None
    print(f"{cells} congested global-route cells, {tracks} tracks of overflow; tiles of {args.tile:g} um, "
          "north at the top, '.' for none")
    for row in reversed(range(rows)):
        print(f"{row * args.tile:6.0f} " + "".join("." if value == 0 else str(min(value, 9)) for value in grid[row]))
    print("       " + "".join(str(column % 10) for column in range(columns)) + f"  (x in tiles of {args.tile:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
