#!/usr/bin/env python3
"""Writes simulation models of the LVT and SLVT cells that wrap the kit's RVT models of the same function."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(match.group(3)):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                sys.exit(f"{path}: {match.group(1)} declares no direction for {' '.join(missing)}")
            cells[match.group(1)] = [(port, directions[port]) for port in ports]
    return cells


def wrapper(base, suffix, ports, delay):
    name = f"{base}_ASAP7_75t_{suffix}"
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    delayed = delay and STORAGE.match(base)
    connections = []
    for port, direction in ports:
        if delayed and direction == "output":
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #{delay} {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffixes", nargs="+", default=["L", "SL"])
    parser.add_argument("--storage-delay", default="0.02",
                        help="delay on flop and latch outputs, in ns; 0 for none")
    args = parser.parse_args()

    cells = read_cells(args.models)
    if not cells:
        sys.exit("no RVT cell model found")
    delay = "" if float(args.storage_delay) == 0 else args.storage_delay

    # the netlists carry no wire or cell delays, so every clock buffer and gate adds only delta cycles;
    # a small delay on each register output keeps a register behind a deeper branch of the clock
    # from sampling its neighbour's new value, while clock gates stay without delay
    with open(args.out, "w") as target:
        target.write("`timescale 1ns/1ps\n")
        for base in sorted(cells):
            for suffix in args.suffixes:
                target.write(wrapper(base, suffix, cells[base], delay))
    print(f"{len(cells)} cells, {len(cells) * len(args.suffixes)} models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
