#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(REPO / "scripts"))

from utilization import read_lef_sizes  # noqa: E402

SOURCE_DEF = REPO / "build/eco/results/asap7/aldhibah_rtr/b0/6_final.def"
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef")
COLUMNS = 10
ROWS = 6
# each group sits on two rows, the lower holding the first six roles
LOWER = [("inv0", "INVx1"), ("inv1", "INVx1"), ("nand0", "NAND2x1"), ("nand1", "NAND2x1"),
         ("nor0", "NOR2x1"), ("nor1", "NOR2x1")]
UPPER = [("aoi", "AOI22x1"), ("oai", "OAI22x1"), ("buf", "BUFx2"), ("flop", "DFFHQNx1"), ("tie", "TIELOx1")]
SUFFIX = "_ASAP7_75t_L"


def read_header(path):
    """The DEF's lines up to its first section, without the tracks and the grid."""
    kept = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                break
            if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
                kept.append(line.rstrip("\n"))
    return kept


def read_pins(path):
    """The signal pins of every LEF macro, inputs and outputs apart."""
    pins = {}
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = {"INPUT": [], "OUTPUT": []}
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] in ("INPUT", "OUTPUT"):
                pins[name][words[1]].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF with B0's rows and a regular grid of spare groups.")
    parser.add_argument("--def", dest="source", default=SOURCE_DEF, help="DEF whose die and rows are copied")
    parser.add_argument("--lef", default=CELL_LEF, help="LEF of the LVT cells")
    parser.add_argument("--out", default=str(HERE / "spare_grid.def"))
    parser.add_argument("--connect", action="append", default=[], metavar="CELL.PIN",
                        help="put this pin on a net of its own (CELL is spare_NN_ROLE, or ROLE for every group)")
    args = parser.parse_args()

    header = read_header(args.source)
    rows = [line.split() for line in header if line.startswith("ROW")]
    sizes = read_lef_sizes([args.lef])
    units = next(int(line.split()[3]) for line in header if line.startswith("UNITS"))
    site_width = int(rows[0][11])
    site_height = round(sizes[rows[0][2]][0][1] * units)
    orientation = {int(row[4]): row[5] for row in rows}
    left = min(int(row[3]) for row in rows)
    right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
    bottom = min(int(row[4]) for row in rows)
    top = max(int(row[4]) for row in rows) + site_height

    # group centres at the middle of equal cells of the core
    components = []
    masters = {}
    for row in range(ROWS):
        for column in range(COLUMNS):
            number = f"{row * COLUMNS + column:02d}"
            x = left + (column + 0.5) * (right - left) / COLUMNS
            y = bottom + (row + 0.5) * (top - bottom) / ROWS
            boundary = bottom + round((y - bottom) / site_height) * site_height
            for cells, y_cell in ((LOWER, boundary - site_height), (UPPER, boundary)):
                widths = [round(sizes[master + SUFFIX][0][0] * units) for _, master in cells]
                x_cell = left + round((x - sum(widths) / 2 - left) / site_width) * site_width
                for (role, master), width in zip(cells, widths):
                    components.append(f"    - spare_{number}_{role} {master}{SUFFIX} + PLACED ( {x_cell} {y_cell} ) "
                                      f"{orientation[y_cell]} ;")
                    x_cell += width
                    masters[f"spare_{number}_{role}"] = master + SUFFIX

    # each group's inputs on its tie net, and the pins taken off it
    connected = set()
    for text in args.connect:
        cell, _, pin = text.partition(".")
        names = [name for name in masters if name == cell or name.endswith("_" + cell)]
        if not names or not pin:
            raise SystemExit(f"--connect {text} names no cell and pin of the grid")
        connected.update((name, pin) for name in names)
    pins = read_pins(args.lef)
    nets = []
    for number in sorted({name[6:8] for name in masters}):
        tied = [f"( spare_{number}_tie L )"]
        for role, master in LOWER + UPPER[:-1]:
            name = f"spare_{number}_{role}"
            tied.extend(f"( {name} {pin} )" for pin in pins[master + SUFFIX]["INPUT"] if (name, pin) not in connected)
        nets.append(f"    - spare_{number}_low " + " ".join(tied) + " + USE SIGNAL ;")
    for index, (name, pin) in enumerate(sorted(connected)):
        nets.append(f"    - eco_net_{index} ( {name} {pin} ) + USE SIGNAL ;")

    source = os.path.relpath(os.path.abspath(args.source), REPO)
    with open(args.out, "w") as target:
        target.write(f"# generated by tests/cases/gen_spare_grid.py from the die and rows of {source}\n")
        target.write("\n".join(header) + "\n")
        target.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        target.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
