#!/usr/bin/env python3
"""Writes the scan chain order of a flat gate netlist, traced from each scan_out[k] back to scan_in[k].

Each link is followed from a register's SI pin (or the scan_out port) back through buffers and
inverters to the QN pin of the register before it, or to the scan_in port. A register's clock is
followed back through buffers, inverters and clock gates to a clock port. The list is written in the
format of the flow's chain file (flow/scan_stitch.tcl). With --reference, the traced order must be the
reference's, register by register, and any difference fails."""

import argparse
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
# cells a chain link may pass through, by master name, with the input pin and whether they invert
LINK_CELLS = (
    (re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7"), "A", False),
    (re.compile(r"^INVx\w+_ASAP7"), "A", True),
)
CLOCK_CELLS = (
    (re.compile(r"^(BUFx\w+|HB\dx\w+|CKINVDCx\w+|INVx\w+)_ASAP7"), "A"),
    (re.compile(r"^ICGx\w+_ASAP7"), "CLK"),
)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_REGISTER = re.compile(r"^SDFH\w+_ASAP7")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as netlist_file:
        text = netlist_file.read()
    start = text.find(");", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        sys.exit(f"scan trace: no module in {path}")
    instances = {}
    drivers = {}
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"scan trace: assign statements are not read: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan trace: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    sys.exit(f"scan trace: net {net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers


def link_source(net, instances, drivers, cells=None):
    """Follows a net back through buffers and inverters: (register or port, inversions, cells passed).
    The names and masters of the cells passed are added to cells where it is given."""
    inversions = 0
    passed = 0
    while True:
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            return ("port", int(found.group(1))), inversions, passed
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SCAN_REGISTER.match(master) and pin == "QN":
            return ("register", name), inversions, passed
        for pattern, input_pin, inverts in LINK_CELLS:
            if pattern.match(master) and pin == "Y":
                net = pins.get(input_pin, "")
                inversions += inverts
                passed += 1
                if cells is not None:
                    cells.append(f"{name}:{master}")
                break
        else:
            raise ValueError(f"net {net} is driven by {name} ({master}, pin {pin}), not a buffer, inverter or scan register")


def clock_of(name, instances, drivers):
    net = instances[name][1].get("CLK", "")
    for _ in range(200):
        if net in ("clk_core", "clk_csr"):
            return net
        if net not in drivers:
            raise ValueError(f"clock net {net} of {name} has no driver")
        driver, pin = drivers[net]
        master, pins = instances[driver]
        for pattern, input_pin in CLOCK_CELLS:
            if pattern.match(master):
                net = pins.get(input_pin, "")
                break
        else:
            raise ValueError(f"clock of {name} passes {driver} ({master})")
    raise ValueError(f"clock of {name} does not reach a clock port")


def trace(instances, drivers):
    chains = {}
    problems = []
    buffered = [0, 0]
    links = []
    for chain in range(CHAINS):
        registers = []
        clocks = set()
        net = f"scan_out[{chain}]"
        sink = net
        if net not in drivers and not re.fullmatch(r"scan_in\[\d+\]", net):
            problems.append(f"chain {chain}: scan_out[{chain}] has no driver")
            continue
        seen = set()
        try:
            while True:
                cells = []
                (kind, value), inversions, passed = link_source(net, instances, drivers, cells)
                buffered[0] += passed > 0
                buffered[1] += passed
                source = value if kind == "register" else f"scan_in[{value}]"
                links.append(f"chain {chain} {source} -> {sink}: {' '.join(cells) or 'direct'}")
                if inversions % 2:
                    problems.append(f"chain {chain}: the link into position {len(registers)} from the end inverts")
                if kind == "port":
                    if value != chain:
                        problems.append(f"chain {chain}: scan_out[{chain}] leads back to scan_in[{value}]")
                    break
                if value in seen:
                    problems.append(f"chain {chain}: loop at {value}")
                    break
                seen.add(value)
                registers.append(value)
                clocks.add(clock_of(value, instances, drivers))
                net = instances[value][1].get("SI", "")
                sink = value
        except ValueError as error:
            problems.append(f"chain {chain}: {error}")
        registers.reverse()
        chains[chain] = (registers, sorted(clocks))
    return chains, problems, buffered, links


def read_reference(path):
    chains = {}
    chain = None
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = int(words[1])
                chains[chain] = (words[2], [])
            elif chain is None:
                sys.exit(f"scan trace: register before the first chain line in {path}")
            else:
                chains[chain][1].append(words[0].replace("\\", ""))
    return chains


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="chain file to write")
    parser.add_argument("--reference", help="chain file whose order the trace must give")
    parser.add_argument("--links", help="file to write each link with the cells it passes, for comparing netlists")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    chains, problems, buffered, links = trace(instances, drivers)
    scanned = sum(1 for master, _ in instances.values() if SCAN_REGISTER.match(master))
    listed = sum(len(registers) for registers, _ in chains.values())
    if listed != scanned:
        problems.append(f"{scanned} scan registers in the netlist, {listed} on the traced chains")
    for chain, (registers, clocks) in sorted(chains.items()):
        if len(clocks) > 1:
            problems.append(f"chain {chain}: registers on {', '.join(clocks)}")

    with open(args.out, "w") as out:
        out.write(f"# chain clock length, then the registers from scan_in to scan_out; each register inverts\n")
        out.write(f"# traced from scan_out to scan_in in {args.netlist} by scripts/scan_trace.py\n")
        for chain, (registers, clocks) in sorted(chains.items()):
            out.write(f"chain {chain} {clocks[0] if clocks else 'none'} {len(registers)}\n")
            for name in registers:
                out.write(escaped(name) + "\n")

    if args.links:
        with open(args.links, "w") as out:
            out.write(f"# each scan link with the buffers and inverters it passes, in {args.netlist}\n")
            out.write("\n".join(sorted(links)) + "\n")

    if args.reference:
        reference = read_reference(args.reference)
        if sorted(reference) != sorted(chains):
            problems.append(f"chains {sorted(chains)} traced, {sorted(reference)} in the reference")
        for chain in sorted(set(reference) & set(chains)):
            clock, expected = reference[chain]
            registers, clocks = chains[chain]
            if clocks != [clock]:
                problems.append(f"chain {chain}: clock {', '.join(clocks) or 'none'}, reference {clock}")
            if registers != expected:
                first = next((i for i, (a, b) in enumerate(zip(registers, expected)) if a != b),
                             min(len(registers), len(expected)))
                problems.append(f"chain {chain}: {len(registers)} registers traced, {len(expected)} in the reference, "
                                f"first difference at position {first}")
            else:
                print(f"scan trace: chain {chain} {clock} {len(registers)} registers, the reference's order")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"scan trace: PASS, {len(chains)} chains, {listed} registers"
          + (", the reference's order" if args.reference else "")
          + f"; {buffered[0]} links pass {buffered[1]} buffers")


if __name__ == "__main__":
    main()
