#!/usr/bin/env python3
"""Copy a flat gate netlist with output ports of its top turned into inner wires and physical cells left out."""

import argparse
import fnmatch
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\)\s*;[ \t]*\n?", re.M | re.S)


def strip_ports(text, top, names):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    ports = [port.strip() for port in match.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    end = text.find("endmodule", match.start())
    body = text[match.start():end]
    for name in names:
        declaration = re.compile(r"^(\s*)output\b([^;]*?)\b" + re.escape(name) + r"\s*;", re.M)
        found = declaration.search(body)
        if not found:
            sys.exit(f"no output declaration of {name}")
        wired = re.search(r"^\s*wire\b[^;]*\b" + re.escape(name) + r"\s*;", body, re.M)
        replacement = "" if wired else f"{found.group(1)}wire{found.group(2)}{name};"
        body = body[:found.start()] + replacement + body[found.end():]
    return text[:match.start()] + body + text[end:]


def drop_cells(text, patterns):
    dropped = 0

    def keep(match):
        nonlocal dropped
        cell = match.group(1)
        if cell in KEYWORDS or not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            return match.group(0)
        dropped += 1
        return ""

    return INSTANCE.sub(keep, text), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port of the top, without its range")
    parser.add_argument("--drop-cell", action="append", default=[], help="a pattern of cells without logic, such as taps and fill")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = strip_ports(text, args.top, args.port)
    if args.drop_cell:
        text, dropped = drop_cells(text, args.drop_cell)
        print(f"{dropped} physical cells left out")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
