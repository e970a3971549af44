#!/usr/bin/env python3
"""Compare a design's RTL files with the hashes listed at its freeze."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="hash list: '# ' comment lines, then 'HASH  PATH' lines")
    parser.add_argument("--root", required=True, help="folder that the listed paths are relative to")
    parser.add_argument("files", nargs="+", help="the design's RTL files, all under --root")
    args = parser.parse_args()

    frozen = {}
    with open(args.list) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("  ", 1)
            if len(fields) != 2 or len(fields[0]) != 64:
                print(f"FAIL {args.list}:{number}: unparsed line")
                return 1
            frozen[fields[1]] = fields[0]
    if not frozen:
        print(f"FAIL {args.list}: no files listed")
        return 1

    failures = 0
    given = set()
    for path in args.files:
        name = os.path.relpath(path, args.root)
        given.add(name)
        if name not in frozen:
            print(f"FAIL {name}: not in the freeze list")
            failures += 1
            continue
        with open(path, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
        if digest != frozen[name]:
            print(f"FAIL {name}: changed since the freeze")
            failures += 1
    for name in sorted(set(frozen) - given):
        print(f"FAIL {name}: listed at the freeze but no longer a design file")
        failures += 1

    if failures:
        return 1
    print(f"PASS {len(given)} RTL files as at the freeze")
    return 0


if __name__ == "__main__":
    sys.exit(main())
