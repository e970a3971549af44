#!/usr/bin/env python3
"""Copies a flat gate netlist with one planted fault: two pins swap their nets, or a pin is cut."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    chain = None
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = chains.setdefault(int(words[1]), [])
            else:
                chain.append(words[0].replace("\\", ""))
    return chains


def resolve(reference, chains):
    """An instance name, or chain:K:I for the I-th register of chain K."""
    if reference.startswith("chain:"):
        _, chain, index = reference.split(":")
        if chains is None:
            sys.exit("give --chains to name a register by its place in a chain")
        registers = chains.get(int(chain))
        if registers is None or not 0 <= int(index) < len(registers):
            sys.exit(f"no register {index} in chain {chain}")
        return registers[int(index)]
    return reference


def connection(text, instance, pin):
    """Span of the net that the pin of the instance is connected to."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        head = re.compile(r"\b" + re.escape(instance) + r"\s*\(")
    else:
        head = re.compile(r"\\" + re.escape(instance) + r"\s+\(")
    found = head.search(text)
    if not found:
        sys.exit(f"no instance {instance}")
    end = text.find(");", found.end())
    port = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)")
    match = port.search(text, found.end(), end + 1)
    if not match:
        sys.exit(f"instance {instance} has no connection on pin {pin}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", help="scan chain order, to name registers as chain:K:I")
    parser.add_argument("--swap", nargs=4, metavar=("INSTANCE", "PIN", "OTHER", "OTHER_PIN"))
    parser.add_argument("--cut", nargs=2, metavar=("INSTANCE", "PIN"))
    args = parser.parse_args()
    if bool(args.swap) == bool(args.cut):
        parser.error("give exactly one of --swap and --cut")

    chains = read_chains(args.chains) if args.chains else None
    with open(args.netlist) as source:
        text = source.read()

    if args.swap:
        first = (resolve(args.swap[0], chains), args.swap[1])
        second = (resolve(args.swap[2], chains), args.swap[3])
        spans = sorted([connection(text, *first), connection(text, *second)])
        nets = [text[start:end] for start, end in spans]
        (start0, end0), (start1, end1) = spans
        text = text[:start0] + nets[1] + text[end0:start1] + nets[0] + text[end1:]
        print(f"swapped {first[0]}.{first[1]} and {second[0]}.{second[1]} ({nets[0]}, {nets[1]})")
    else:
        instance, pin = resolve(args.cut[0], chains), args.cut[1]
        start, end = connection(text, instance, pin)
        print(f"cut {instance}.{pin} from {text[start:end]}")
        text = text[:start] + text[end:]

    with open(args.out, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
