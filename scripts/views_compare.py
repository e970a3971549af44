#!/usr/bin/env python3
"""Compares the port-pair figures of each mode's and corner's timing model with the routed database's own."""

import argparse
import re
import sys

CHECKS = {
    "setup": "setup of the input",
    "hold": "hold of the input",
    "late": "latest clock to output",
    "early": "earliest clock to output",
}
EDGES = ("rise", "fall")
LINE = re.compile(r"^ports (\w+) (\S+) (rise|fall) (\S+) (\S+)$")


def read_figures(path):
    figures = {}
    problems = []
    with open(path) as log:
        for line in log:
            if not line.startswith("ports "):
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match:
                problems.append(f"{path}: unparsed line: {line.strip()}")
                continue
            check, port, edge, value, _ = match.groups()
            try:
                figures[(check, edge)] = (port, float(value))
            except ValueError:
                problems.append(f"{path}: unparsed value {value!r} for {check} {edge}")
    for check in CHECKS:
        for edge in EDGES:
            if (check, edge) not in figures:
                problems.append(f"{path}: no {check} figure for a {edge} edge")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "MODEL_LOG", "ROUTED_LOG"),
                        help="a mode and corner, the log of its model timed in a wrapper, and the log of the routed database")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    for mode, corner, model_log, routed_log in args.case:
        model, model_problems = read_figures(model_log)
        routed, routed_problems = read_figures(routed_log)
        problems += model_problems + routed_problems
        for check in CHECKS:
            for edge in EDGES:
                if (check, edge) not in model or (check, edge) not in routed:
                    continue
                port, view_value = model[(check, edge)]
                routed_port, routed_value = routed[(check, edge)]
                if port != routed_port:
                    problems.append(f"{corner} {mode} {check} {edge}: the model was timed at {port}, "
                                    f"the database at {routed_port}")
                difference = view_value - routed_value
                if abs(difference) > args.tolerance:
                    problems.append(f"{corner} {mode} {check} {edge} at {port}: the view gives {view_value:.2f} ps "
                                    f"and the database {routed_value:.2f} ps, {difference:+.2f} ps apart")
                rows.append((mode, corner, CHECKS[check], port, edge, view_value, routed_value, difference))

    lines = [f"{'mode':5} {'corner':6} {'figure':24} {'port':18} {'edge':4} {'view ps':>9} {'routed ps':>9} {'diff ps':>8}"]
    for mode, corner, figure, port, edge, view_value, routed_value, difference in rows:
        lines.append(f"{mode:5} {corner:6} {figure:24} {port:18} {edge:4} {view_value:9.2f} {routed_value:9.2f} "
                     f"{difference:+8.2f}")
    for mode in dict.fromkeys(row[0] for row in rows):
        worst = max(abs(row[7]) for row in rows if row[0] == mode)
        count = sum(1 for row in rows if row[0] == mode)
        lines.append(f"{mode}: largest difference {worst:.2f} ps over {count} figures, allowed {args.tolerance:g} ps")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("views compare: " + ("FAIL" if problems or not rows else "PASS"))
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
