#!/usr/bin/env python3
"""Supply current of each SRAM from the drop analysis, against the sizing of its straps.

For each SRAM and rail the current into its M4 supply stripes is the sum over the M4-M5 vias inside its outline,
and the largest current on one M5 strap segment inside the outline is the strap's load. Both are compared with
the sizing of the power plan: 11.9 mA a rail for each SRAM (7.5 mW at 0.63 V) and 3 mA for each M5 strap.
A missing SRAM, a rail without a via or an unparsed line fails."""
import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_macros(def_path, master, size):
    """Outline of each instance of the master, in um."""
    width, height = size
    units = None
    macros = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                name, _, x, y, orient = match.groups()
                x0, y0 = int(x) / units, int(y) / units
                w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
                macros[name.replace("\\", "")] = (x0, y0, x0 + w, y0 + h)
    return macros


def read_currents(path):
    segments = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"sram straps: {path} has an unexpected header: {header}")
        for row in reader:
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (ValueError, IndexError):
                sys.exit(f"sram straps: {path}: unparsed line {row}")
    return segments


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the drop analysis")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--master", default="fakeregfile_64x64")
    parser.add_argument("--size", nargs=2, type=float, default=[8.36, 28.0], help="width and height in um")
    parser.add_argument("--sram-limit-ma", type=float, default=11.9)
    parser.add_argument("--strap-limit-ma", type=float, default=3.0)
    args = parser.parse_args()

    macros = read_macros(args.def_path, args.master, args.size)
    if not macros:
        sys.exit(f"sram straps: no {args.master} in {args.def_path}")
    failures = 0
    print(f"{'sram':<44}{'rail':<6}{'into pins mA':>14}{'worst strap mA':>16}  result")
    for net in args.nets:
        segments = read_currents(f"{args.ir}/{net}.current.csv")
        for name, box in sorted(macros.items()):
            vias = [s[6] for s in segments if s[0] == "M4" and s[3] == "M5" and inside(box, s[1], s[2])]
            straps = [s[6] for s in segments if s[0] == "M5" and s[3] == "M5" and inside(box, s[1], s[2])
                      and inside(box, s[4], s[5])]
            if not vias or not straps:
                print(f"FAIL {name} {net}: no M4-M5 via or M5 strap inside the outline")
                failures += 1
                continue
            total = 1000.0 * sum(vias)
            worst = 1000.0 * max(straps)
            over = total > args.sram_limit_ma or worst > args.strap_limit_ma
            failures += over
            print(f"{name:<44}{net:<6}{total:>14.3f}{worst:>16.3f}  {'FAIL' if over else 'pass'}")
    print(f"sizing: {args.sram_limit_ma} mA a rail for each SRAM, {args.strap_limit_ma} mA for each M5 strap")
    print("sram straps: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
