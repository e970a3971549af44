#!/usr/bin/env python3
"""Supply wiring of two DEFs compared shape by shape: every special-net segment and via, and the
definitions of the vias that they use, must be equal."""
import argparse
import re
import sys
from collections import Counter

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)")


def read_def(path):
    """Segments of each special net, and the via definitions, of one DEF."""
    nets = {}
    vias = {}
    section = None
    net = None
    via = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("VIAS "):
                section = "vias"
                continue
            if text.startswith("SPECIALNETS "):
                section = "specialnets"
                continue
            if text.startswith("END VIAS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "vias":
                if text.startswith("- "):
                    via = text.split()[1]
                    vias[via] = []
                if via is not None:
                    vias[via].append(text)
            elif section == "specialnets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = Counter()
                match = SEGMENT.search(text)
                if match and net is not None:
                    layer, width, rest = match.groups()
                    nets[net][(layer, int(width), " ".join(rest.split()).rstrip(" ;"))] += 1
    if not nets:
        sys.exit(f"supply compare: {path} has no special nets")
    return nets, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose supply wiring stands")
    parser.add_argument("candidate", help="DEF that must keep it")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    reference_nets, reference_vias = read_def(args.reference)
    candidate_nets, candidate_vias = read_def(args.candidate)

    failures = 0
    for name in args.nets:
        if name not in reference_nets or name not in candidate_nets:
            print(f"FAIL {name}: missing from {args.reference if name not in reference_nets else args.candidate}")
            failures += 1
            continue
        reference = reference_nets[name]
        candidate = candidate_nets[name]
        lost = reference - candidate
        added = candidate - reference
        used = {shape.split()[-1] for _, _, shape in reference if not shape.endswith(")")}
        changed_vias = sorted(via for via in used if reference_vias.get(via) != candidate_vias.get(via))
        if lost or added or changed_vias:
            failures += 1
            print(f"FAIL {name}: {sum(lost.values())} segments lost, {sum(added.values())} added, "
                  f"{len(changed_vias)} via definitions changed")
            for layer, width, shape in list(lost)[:3]:
                print(f"  lost  {layer} {width} {shape}")
            for layer, width, shape in list(added)[:3]:
                print(f"  added {layer} {width} {shape}")
        else:
            print(f"PASS {name}: {sum(reference.values())} segments and {len(used)} via definitions equal")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
