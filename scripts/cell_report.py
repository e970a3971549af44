#!/usr/bin/env python3
"""Count the cells of a gate netlist by class and threshold voltage."""

import argparse
import collections
import gzip
import json
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")

# ASAP7 cell names end in the threshold voltage of their library
THRESHOLDS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT", "_SRAM": "SRAM"}
CLASSES = [
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("clock gates", re.compile(r"^ICG")),
    ("scan flops", re.compile(r"^SDF")),
    ("flops", re.compile(r"^(DFF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("buffers", re.compile(r"^(BUF|HB\d)")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("ties", re.compile(r"^TIE")),
]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        header_end = body.find(";")
        cells = collections.Counter()
        for instance in INSTANCE.finditer(body, header_end + 1):
            if instance.group(1) not in KEYWORDS:
                cells[instance.group(1)] += 1
        modules[match.group(1).lstrip("\\")] = cells
    return modules


def flatten(modules, top, memo=None):
    memo = {} if memo is None else memo
    if top in memo:
        return memo[top]
    flat = collections.Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, leaf_count in flatten(modules, cell, memo).items():
                flat[leaf] += count * leaf_count
        else:
            flat[cell] += count
    memo[top] = flat
    return flat


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            for line in source:
                if "cell" not in line and "area" not in line:
                    continue
                found = LIBERTY_CELL.search(line)
                if found:
                    cell = found.group(1)
                    continue
                found = LIBERTY_AREA.search(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def threshold(cell):
    for suffix, name in THRESHOLDS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def classify(cell):
    if threshold(cell) is None:
        return "macros"
    for name, pattern in CLASSES:
        if pattern.match(cell):
            return name
    return "logic"


def summarize(cells, areas):
    classes = collections.Counter()
    class_areas = collections.Counter()
    thresholds = collections.Counter()
    unknown = set()
    for cell, count in cells.items():
        kind = classify(cell)
        classes[kind] += count
        if cell in areas:
            class_areas[kind] += count * areas[cell]
        elif areas:
            unknown.add(cell)
        if kind not in ("macros", "physical"):
            thresholds[threshold(cell)] += count
    standard = sum(thresholds.values())
    return {
        "cells": standard + classes["macros"],
        "standard_cells": standard,
        "classes": dict(classes),
        "areas_um2": {kind: round(area, 3) for kind, area in class_areas.items()},
        "area_um2": round(sum(area for kind, area in class_areas.items() if kind != "physical"), 3),
        "thresholds": dict(thresholds),
        "slvt_share_pct": round(100.0 * thresholds["SLVT"] / standard, 2) if standard else 0.0,
        "cells_without_area": sorted(unknown),
    }


def print_table(summary, title):
    print(title)
    print(f"{'class':<14}{'cells':>9}{'area um2':>12}")
    for kind in ["logic", "flops", "scan flops", "latches", "clock gates", "buffers", "inverters", "ties", "macros", "physical"]:
        count = summary["classes"].get(kind, 0)
        if count:
            area = summary["areas_um2"].get(kind)
            print(f"{kind:<14}{count:>9}{area if area is not None else '':>12}")
    print(f"{'total':<14}{summary['cells']:>9}{summary['area_um2'] or '':>12}")
    print()
    print(f"{'threshold':<14}{'cells':>9}{'share':>12}")
    for name in ["LVT", "SLVT", "RVT", "SRAM"]:
        count = summary["thresholds"].get(name, 0)
        if count:
            print(f"{name:<14}{count:>9}{100.0 * count / summary['standard_cells']:>11.2f}%")
    if summary["cells_without_area"]:
        print()
        print("no area in the given Liberty: " + " ".join(summary["cells_without_area"]))


def print_modules(modules, top, areas):
    """Each module below the top: its copies, and the cells and flip-flops of one copy and of all of them."""
    flat_memo = {}
    copies = collections.Counter()

    def count(module, times):
        for cell, number in modules[module].items():
            if cell in modules:
                copies[cell] += times * number
                count(cell, times * number)

    count(top, 1)
    print(f"{'module':<36}{'copies':>7}{'cells':>9}{'flops':>8}{'cells, all':>12}{'flops, all':>12}")
    for module in sorted(copies, key=lambda name: -copies[name] * sum(flatten(modules, name, flat_memo).values())):
        summary = summarize(flatten(modules, module, flat_memo), areas)
        flops = summary["classes"].get("flops", 0) + summary["classes"].get("scan flops", 0)
        print(f"{module:<36}{copies[module]:>7}{summary['cells']:>9}{flops:>8}"
              f"{copies[module] * summary['cells']:>12}{copies[module] * flops:>12}")
    own = summarize(collections.Counter({cell: number for cell, number in modules[top].items() if cell not in modules}),
                    areas)
    print(f"{top + ' (own cells)':<36}{1:>7}{own['cells']:>9}{own['classes'].get('flops', 0):>8}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="the top module; by default the one that no other instantiates")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files that give the cell areas")
    parser.add_argument("--json", help="also write the figures to this file")
    parser.add_argument("--slvt-limit", type=float, help="fail if SLVT cells exceed this percentage of the standard cells")
    parser.add_argument("--by-module", action="store_true", help="also count the cells of each module below the top")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if not modules:
        sys.exit(f"no module in {args.netlist}")
    top = args.top
    if top is None:
        used = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit("name the top module with --top: " + " ".join(tops))
        top = tops[0]
    summary = summarize(flatten(modules, top), read_areas(args.liberty))
    summary["top"] = top
    print_table(summary, f"{top}: {args.netlist}")
    if args.by_module:
        print()
        print_modules(modules, top, read_areas(args.liberty))

    if args.json:
        with open(args.json, "w") as target:
            json.dump(summary, target, indent=2)
            target.write("\n")
    if args.slvt_limit is not None and summary["slvt_share_pct"] > args.slvt_limit:
        print(f"SLVT share {summary['slvt_share_pct']}% is over the limit of {args.slvt_limit}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
