#!/usr/bin/env python3
"""Summary of a routed clock tree's sinks and of its hold buffers for the run record."""
import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read_rows(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"clock review: {path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        sys.exit(f"clock review: {path} lacks the columns {', '.join(missing)}")
    return rows


def sink_table(path):
    groups = defaultdict(list)
    for row in read_rows(path, ["class", "arrival_ps", "depth"]):
        groups[row["class"]].append(float(row["arrival_ps"]))
    everything = [value for values in groups.values() for value in values]
    registers = [value for name, values in groups.items() if name.endswith("register") for value in values]
    if not registers:
        sys.exit(f"clock review: {path} holds no register sinks")
    mean = statistics.fmean(registers)
    lines = [f"{'sinks':<16}{'count':>7}{'min ps':>9}{'mean ps':>9}{'max ps':>9}{'to register mean':>18}"]
    for name in sorted(groups, key=lambda key: statistics.fmean(groups[key])):
        values = groups[name]
        lines.append(f"{name:<16}{len(values):>7}{min(values):>9.1f}{statistics.fmean(values):>9.1f}"
                     f"{max(values):>9.1f}{statistics.fmean(values) - mean:>+18.1f}")
    lines.append(f"register spread {max(registers) - min(registers):.1f} ps, "
                 f"span over all sinks {max(everything) - min(everything):.1f} ps")
    return lines


def hold_table(path):
    chains = {}
    for row in read_rows(path, ["head", "buffers", "kind"]):
        kind = "sram_input" if row["kind"].startswith("sram_") else row["kind"]
        chains.setdefault(row["head"], (int(row["buffers"]), kind))
    totals = defaultdict(lambda: [0, 0])
    for buffers, kind in chains.values():
        totals[kind][0] += 1
        totals[kind][1] += buffers
    lines = [f"{'hold chains ending at':<22}{'chains':>8}{'buffers':>9}"]
    for kind, (count, buffers) in sorted(totals.items(), key=lambda item: -item[1][1]):
        lines.append(f"{kind:<22}{count:>8}{buffers:>9}")
    lines.append(f"{'total':<22}{len(chains):>8}{sum(item[1] for item in totals.values()):>9}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="sink table of the clock")
    parser.add_argument("--holds", required=True, help="hold-buffer chains")
    args = parser.parse_args()
    print("\n".join(sink_table(args.sinks) + [""] + hold_table(args.holds)))


if __name__ == "__main__":
    main()
