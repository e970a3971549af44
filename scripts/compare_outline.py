#!/usr/bin/env python3
"""A configuration that keeps another's outline, compared with it DEF against DEF: the die and core rows,
every pin (name, layer, shape, position and orientation, which fixes the pin order too), the SRAMs' positions and
orientations, the routing blockages (the M7 reservation among them) and the supply wiring shape by shape.
Each part prints PASS or FAIL; the exit code is 1 if any part differs or is missing."""
import argparse
import re
import sys

from compare_supply import read_def as read_supply

SECTIONS = ("PINS", "COMPONENTS", "BLOCKAGES")


def read_outline(path, macro_pattern):
    """Die area, rows, pins, macro placements and blockages of one DEF, as normalized text."""
    parts = {"die": None, "rows": [], "pins": {}, "macros": {}, "blockages": []}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = " ".join(line.split())
            if text.startswith("DIEAREA"):
                parts["die"] = text
            elif text.startswith("ROW "):
                words = text.split()
                parts["rows"].append(" ".join(words[2:]))
            elif any(text.startswith(name + " ") for name in SECTIONS):
                section = text.split()[0]
                entry = []
            elif section and text.startswith("END " + section):
                section = None
            elif section:
                entry.append(text)
                if text.endswith(";"):
                    record = " ".join(entry)
                    entry = []
                    if section == "PINS" and record.startswith("- "):
                        parts["pins"][record.split()[1]] = record
                    elif section == "COMPONENTS" and record.startswith("- "):
                        words = record.split()
                        if re.fullmatch(macro_pattern, words[2]):
                            parts["macros"][words[1]] = record
                    elif section == "BLOCKAGES":
                        parts["blockages"].append(record)
    return parts


def compare(name, reference, candidate):
    if reference == candidate:
        count = len(reference) if isinstance(reference, (list, dict)) else 1
        print(f"PASS {name}: {count} equal")
        return 0
    if isinstance(reference, dict):
        missing = sorted(set(reference) - set(candidate))
        extra = sorted(set(candidate) - set(reference))
        moved = sorted(key for key in set(reference) & set(candidate) if reference[key] != candidate[key])
        print(f"FAIL {name}: {len(missing)} missing, {len(extra)} extra, {len(moved)} differ")
        for key in (missing + extra + moved)[:3]:
            print(f"  {key}: {reference.get(key)} | {candidate.get(key)}")
    elif isinstance(reference, list):
        print(f"FAIL {name}: {len(reference)} in the reference, {len(candidate)} here, "
              f"{len(set(reference) ^ set(candidate))} differ")
    else:
        print(f"FAIL {name}: {reference} | {candidate}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose outline stands")
    parser.add_argument("candidate", help="DEF that must keep it")
    parser.add_argument("--macros", default="fakeregfile_64x64", help="master names of the macros (regular expression)")
    args = parser.parse_args()
    reference = read_outline(args.reference, args.macros)
    candidate = read_outline(args.candidate, args.macros)
    failures = 0
    if reference["die"] is None or not reference["pins"] or not reference["macros"]:
        print(f"FAIL reference {args.reference}: no die area, pins or macros read")
        return 1
    failures += compare("die area", reference["die"], candidate["die"])
    failures += compare("rows", reference["rows"], candidate["rows"])
    failures += compare("pins", reference["pins"], candidate["pins"])
    failures += compare("macros", reference["macros"], candidate["macros"])
    failures += compare("blockages", reference["blockages"], candidate["blockages"])
    reference_nets, reference_vias = read_supply(args.reference)
    candidate_nets, candidate_vias = read_supply(args.candidate)
    for net in ("VDD", "VSS"):
        failures += compare(f"supply {net}", reference_nets.get(net), candidate_nets.get(net))
    failures += compare("supply via definitions", reference_vias, candidate_vias)
    print("outline compare: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
