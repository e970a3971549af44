#!/usr/bin/env python3
"""Holds the floorplan, the placement and the flow settings to the tile's floorplan and scan targets."""

import argparse
import pathlib
import re
import sys
import tomllib

from utilization import core_box, read_def, read_lef_sizes, utilization

TARGET_UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.3
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
PINS_PER_PORT = 148
INTERFACE_ORDER = ["cell_in", "credit_out", "cell_out", "credit_in"]
FIELD_WIDTHS = {"valid": 1, "group": 4, "data": 64}
SRAM = "fakeregfile_64x64"
SRAM_PIN_KEEPOUT_UM = 10.0
# the end SRAMs are snapped to the M4 track grid, so flush means within one M4 pitch of the core edge
M4_PITCH_UM = 0.048
SPINE_WIDTH_UM = 24.0
SPINE_DENSITY_PCT = 50.0
M7_RESERVED_SHARE = 1.0 / 3.0
M7_SHARE_TOLERANCE = 0.01
SCAN_CHAINS = {"clk_core": 7, "clk_csr": 1}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        print(f"  {message}")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pins(design):
    """Each pin's layer and centre, in database units."""
    pins = {}
    for words in design["sections"].get("PINS", []):
        if words[0] != "-":
            continue
        name = words[1]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        layer = None
        box = None
        location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
        if location and box:
            centre = (location[0] + (box[0] + box[2]) // 2, location[1] + (box[1] + box[3]) // 2)
            pins[name] = {"layer": layer, "centre": centre}
        else:
            pins[name] = {"layer": layer, "centre": None}
    return pins


def edge_of(centre, die):
    x, y = centre
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, design, complete):
    print("pins")
    die = design["die"]
    pins = read_pins(design)
    band = (die[3] - die[1]) / 5.0
    groups = {}
    for name, pin in pins.items():
        if not check.expect(pin["centre"] is not None, f"pin {name} is not placed"):
            continue
        edge = edge_of(pin["centre"], die)
        check.expect(edge != "north", f"pin {name} is on the north edge, which has no pins")
        match = re.match(r"^(cell_in|credit_out|cell_out|credit_in)_(valid|group|data)\[(\d+)\]$", name)
        if not match:
            check.expect(edge == "south", f"pin {name} is on the {edge} edge, expected south")
            check.expect(pin["layer"] == "M5", f"pin {name} is on {pin['layer']}, expected M5")
            middle = (die[0] + die[2]) / 2.0
            check.expect(abs(pin["centre"][0] - middle) <= (die[2] - die[0]) / 6.0,
                         f"pin {name} is {abs(pin['centre'][0] - middle) / design['units']:.1f} um from the "
                         "middle of the south edge, beyond the middle third")
            continue
        interface, field, bit = match.group(1), match.group(2), int(match.group(3))
        port = bit // FIELD_WIDTHS[field]
        expected_edge = "west" if port < 5 else "east"
        check.expect(edge == expected_edge, f"pin {name} of port {port} is on the {edge} edge, expected {expected_edge}")
        check.expect(pin["layer"] in ("M4", "M6"), f"pin {name} is on {pin['layer']}, expected M4 or M6")
        top = die[3] - (port % 5) * band
        y = pin["centre"][1]
        check.expect(top - band <= y <= top,
                     f"pin {name} of port {port} at y {y / design['units']:.3f} um lies outside its band "
                     f"{(top - band) / design['units']:.3f} to {top / design['units']:.3f} um")
        groups.setdefault((port, INTERFACE_ORDER.index(interface)), []).append(y)
    ports = sorted({port for port, _ in groups})
    for port in ports:
        order = [groups.get((port, index)) for index in range(len(INTERFACE_ORDER))]
        present = [(index, ys) for index, ys in enumerate(order) if ys]
        for (above, upper), (below, lower) in zip(present, present[1:]):
            check.expect(min(upper) > max(lower),
                         f"port {port}: {INTERFACE_ORDER[above]} pins are not all north of {INTERFACE_ORDER[below]} pins")
        if complete:
            count = sum(len(ys) for ys in order if ys)
            check.expect(count == PINS_PER_PORT, f"port {port} has {count} pins, expected {PINS_PER_PORT}")
    if complete:
        check.expect(ports == list(range(10)), f"edge pins found for ports {ports}, expected 0 to 9")
    check.note(f"{len(pins)} pins, band {band / design['units']:.3f} um, ports {ports}")


def sram_port(name):
    match = re.search(r"(\d+)[^0-9]*ingress", name) or re.search(r"ingress[^0-9./]*(\d+)", name)
    return int(match.group(1)) if match else None


def check_macros(check, design, sizes, settings, sram=SRAM):
    print("macros")
    units = design["units"]
    core = core_box(design, sizes)
    die = design["die"]
    band = (die[3] - die[1]) / 5.0
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * units)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * units)
    srams = {}
    for component in design["components"]:
        if component["master"] != sram:
            continue
        port = sram_port(component["name"])
        check.expect(port is not None, f"SRAM {component['name']} has no port in its name")
        (width, height), _ = sizes[sram]
        x, y = component["location"]
        box = (x, y, x + round(width * units), y + round(height * units))
        srams[port] = {"name": component["name"], "box": box, "orientation": component["orientation"]}
    check.expect(sorted(srams) == list(range(10)), f"SRAMs found for ports {sorted(srams)}, expected 0 to 9")
    for port, sram in sorted(srams.items()):
        box = sram["box"]
        expected = "FN" if port < 5 else "N"
        check.expect(sram["orientation"] == expected,
                     f"SRAM of port {port} is {sram['orientation']}, expected {expected} (pins toward the middle)")
        check.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"SRAM of port {port} is not inside the core")
        centre = (box[1] + box[3]) / 2.0
        top = die[3] - (port % 5) * band
        in_band = top - band <= centre <= top
        flush = 0 <= box[1] - core[1] < round(M4_PITCH_UM * units) or 0 <= core[3] - box[3] < round(M4_PITCH_UM * units)
        check.expect(in_band or flush, f"SRAM of port {port} is centred outside its band and not flush with the core edge")
        pitch = round(M4_PITCH_UM * units)
        if port % 5 == 0:
            check.expect(0 <= core[3] - box[3] < pitch, f"SRAM of port {port} is not flush with the north core edge")
        if port % 5 == 4:
            check.expect(0 <= box[1] - core[1] < pitch, f"SRAM of port {port} is not flush with the south core edge")
        pin_x = box[2] if port < 5 else box[0]
        reach = round(SRAM_PIN_KEEPOUT_UM * units)
        front = (pin_x, pin_x + reach) if port < 5 else (pin_x - reach, pin_x)
        for other, other_sram in srams.items():
            if other == port:
                continue
            other_box = other_sram["box"]
            overlap_y = other_box[1] < box[3] and other_box[3] > box[1]
            check.expect(not (overlap_y and other_box[0] < box[2] and other_box[2] > box[0]),
                         f"SRAMs of ports {port} and {other} overlap")
            check.expect(not (overlap_y and other_box[0] < front[1] and other_box[2] > front[0]),
                         f"SRAM of port {other} lies within {SRAM_PIN_KEEPOUT_UM} um of the pin edge of port {port}")
        check.note(f"port {port}: ({box[0] / units:.3f}, {box[1] / units:.3f}) {sram['orientation']}")
    # keep-outs: a hard blockage over each SRAM and its halo, no row within it, and the half-density
    # strip in front of its pins; cells are only legal after detailed placement, so overlaps are noted
    hard, partial = placement_blockages(design)
    for port, sram in sorted(srams.items()):
        box = sram["box"]
        halo_box = (max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y),
                    min(core[2], box[2] + halo_x), min(core[3], box[3] + halo_y))
        check.expect(any(covers(rect, halo_box) for rect in hard),
                     f"no hard placement blockage covers the SRAM of port {port} and its halo")
        rows = [row for row in row_boxes(design, sizes) if overlaps(row, halo_box)]
        check.expect(not rows, f"{len(rows)} rows reach into the halo of the SRAM of port {port}")
        pin_x = box[2] + halo_x if port < 5 else box[0] - halo_x
        check.expect(any(abs(density - 50.0) < 0.5 and (rect[0] == pin_x or rect[2] == pin_x) and rect[1] <= box[1]
                         and rect[3] >= box[3] for rect, density in partial),
                     f"no half-density strip in front of the pins of the SRAM of port {port}")
    over = 0
    for component in design["components"]:
        if component["master"] == sram or component["location"] is None:
            continue
        (width, height), _ = sizes[component["master"]]
        x, y = component["location"]
        centre = (x + width * units / 2, y + height * units / 2)
        over += any(box[0] < centre[0] < box[2] and box[1] < centre[1] < box[3]
                    for box in (sram["box"] for sram in srams.values()))
    check.note(f"{over} cells centred over an SRAM (removed by legalization)")


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def row_boxes(design, sizes):
    boxes = []
    for row in design["rows"]:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        height = round(sizes[row[2]][0][1] * design["units"])
        boxes.append((x, y, x + count * step, y + height))
    return boxes


def placement_blockages(design):
    hard = []
    partial = []
    for words in design["sections"].get("BLOCKAGES", []):
        if "PLACEMENT" not in words:
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        rect = tuple(numbers[-4:])
        if "PARTIAL" in words:
            partial.append((rect, float(words[words.index("PARTIAL") + 1])))
        elif "SOFT" not in words:
            hard.append(rect)
    return hard, partial


def reserved_share(design, core, rects):
    """Share of the vertical M7 tracks over the core whose centre lies under an obstruction."""
    tracks = []
    for words in design.get("tracks", []):
        if words[1] == "X" and "M7" in words:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            tracks = [start + index * step for index in range(count) if core[0] <= start + index * step <= core[2]]
    if not tracks:
        return 0.0
    blocked = sum(1 for x in tracks if any(x0 <= x <= x1 for x0, x1 in rects))
    return blocked / len(tracks)


def check_blockages(check, design, sizes, spine_width=SPINE_WIDTH_UM, spine_density=SPINE_DENSITY_PCT):
    print("blockages")
    units = design["units"]
    core = core_box(design, sizes)
    middle = (core[0] + core[2]) / 2.0
    spine = False
    m7_rects = []
    for words in design["sections"].get("BLOCKAGES", []):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) < 4:
            continue
        x0, y0, x1, y1 = numbers[-4:]
        if "PLACEMENT" in words and "PARTIAL" in words:
            density = float(words[words.index("PARTIAL") + 1])
            width = (x1 - x0) / units
            if (abs((x0 + x1) / 2.0 - middle) <= units and abs(width - spine_width) <= 1.0
                    and abs(density - spine_density) < 0.5 and y0 <= core[1] and y1 >= core[3]):
                spine = True
        if "LAYER" in words and words[words.index("LAYER") + 1] == "M7":
            if y0 <= core[1] and y1 >= core[3]:
                m7_rects.append((x0, x1))
    check.expect(spine, f"no partial blockage of {spine_density:.0f}% and {spine_width} um over the middle of the core")
    clashes = 0
    for words in design["sections"].get("SPECIALNETS", []):
        for index, word in enumerate(words[:-6]):
            if word == "M7" and words[index + 2] == "+" and words[index + 3] == "SHAPE" and words[index + 5] == "(":
                width, x = int(words[index + 1]), int(words[index + 6])
                clashes += any(x0 < x + width / 2 and x - width / 2 < x1 for x0, x1 in m7_rects)
    check.expect(clashes == 0, f"{clashes} M7 supply straps lie on reserved tracks")
    share = reserved_share(design, core, m7_rects)
    check.expect(abs(share - M7_RESERVED_SHARE) <= M7_SHARE_TOLERANCE,
                 f"M7 obstructions cover {100 * share:.1f}% of the tracks over the core, expected a third")
    check.note(f"spine blockage {'found' if spine else 'missing'}, M7 obstructions over {100 * share:.1f}% of the tracks")


def check_settings(check, settings):
    print("settings")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, expected M2")
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    for name in ("PDN_TCL", "MACRO_PLACEMENT_TCL", "FOOTPRINT_TCL", "POST_PDN_TCL", "POST_GLOBAL_PLACE_TCL"):
        check.expect(name in settings, f"{name} is not set")
    check.note(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def check_outline(check, figures, stage):
    print(f"outline and utilization, {stage}")
    aspect = figures["core_width"] / figures["core_height"]
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core is {aspect:.4f}:1, expected 3:2")
    check.note(f"core {figures['core_width']:.3f} x {figures['core_height']:.3f} um ({figures['core_area']:.1f} um2), "
               f"aspect {aspect:.4f}")
    check.note(f"cells {figures['cells']:.1f}, taps {figures['taps']:.1f}, macros {figures['macros']:.1f} um2, "
               f"utilization {figures['utilization_pct']:.2f}% ({figures['utilization_without_taps_pct']:.2f}% without taps)")


def limits_window(check, limits_path):
    """The bounds of the limits' die_area_um2 goal, or None."""
    goals = [goal for goal in tomllib.loads(pathlib.Path(limits_path).read_text()).get("goal", [])
             if goal.get("figure") == "die_area_um2"]
    if not check.expect(len(goals) == 1, f"{limits_path} has {len(goals)} die_area_um2 goals, expected one"):
        return None
    low, high = goals[0].get("min"), goals[0].get("max")
    if not check.expect(low is not None and high is not None, f"{limits_path}: the die_area_um2 goal lacks a bound"):
        return None
    return low, high


def check_die_window(check, design, figures, window, source):
    """The die's area within the window, and the starting utilization that the outline gives."""
    low, high = window
    die = design["die"]
    units = design["units"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    area = width * height
    check.expect(low <= area <= high, f"die {width:.3f} x {height:.3f} um = {area:.1f} um2, outside {low} to {high} um2")
    check.note(f"die {width:.3f} x {height:.3f} um = {area:.1f} um2, window {low} to {high} um2 ({source})")
    check.note(f"starting utilization {figures['utilization_without_taps_pct']:.2f}% without taps "
               f"({figures['utilization_pct']:.2f}% with taps) of {figures['cells'] + figures['macros']:.1f} um2 "
               f"of cells and SRAMs")


def synchronizer_instances(rtl):
    """Instance names of the two synchronizer modules, from the RTL's instantiations."""
    pattern = re.compile(r"\b(rtr_sync|rtr_reset_sync)\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    return sorted({match.group(2) for source in pathlib.Path(rtl).glob("*.sv")
                   for match in pattern.finditer(source.read_text())})


def check_chains(check, path, design, rtl):
    print("scan chains")
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "registers": []})
            else:
                chains[-1]["registers"].append(words[0])
    clocks = {}
    for chain in chains:
        clocks[chain["clock"]] = clocks.get(chain["clock"], 0) + 1
        check.expect(chain["length"] == len(chain["registers"]), f"chain {chain['index']} lists a wrong length")
    check.expect(clocks == SCAN_CHAINS, f"chains by clock {clocks}, expected {SCAN_CHAINS}")
    check.expect(sorted(chain["index"] for chain in chains) == list(range(8)), "chains are not numbered 0 to 7")
    masters = {component["name"]: component["master"] for component in design["components"]}
    scan_registers = {name for name, master in masters.items() if master.startswith("SDF")}
    listed = [name for chain in chains for name in chain["registers"]]
    check.expect(len(listed) == len(set(listed)), "a register stands in two chains")
    check.expect(set(listed) == scan_registers,
                 f"{len(scan_registers - set(listed))} scan registers in no chain, "
                 f"{len(set(listed) - scan_registers)} chain entries that are no scan register")
    nets = {}
    for words in design["sections"].get("NETS", []):
        if words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words):
                nets[(words[index + 1], words[index + 2])] = words[1]
    broken = 0
    for chain in chains:
        for previous, register in zip(chain["registers"], chain["registers"][1:]):
            if nets.get((register, "SI")) is None or nets.get((register, "SI")) != nets.get((previous, "QN")):
                broken += 1
    check.expect(broken == 0, f"{broken} chain links where SI is not on the QN net of the register before")
    unconnected = sum(1 for name in scan_registers if (name, "SE") not in nets)
    check.expect(unconnected == 0, f"{unconnected} scan registers without a scan enable")
    instances = synchronizer_instances(rtl)
    inside = re.compile(r"(^|\.)(" + "|".join(map(re.escape, instances)) + r")\.")
    synchronizers = [name for name, master in masters.items()
                     if instances and inside.search(name) and re.match(r"(DFF|SDF)", master)]
    check.expect(instances and synchronizers, f"no synchronizer registers found for the instances {instances}")
    chained = [name for name in synchronizers if name in set(listed) or masters[name].startswith("SDF")]
    check.expect(not chained, f"synchronizer registers in chains or swapped: {chained[:4]}")
    check.note(f"{len(synchronizers)} synchronizer registers of {', '.join(instances)} stay out of the chains")
    lengths = ", ".join(str(len(chain["registers"])) for chain in chains)
    check.note(f"{len(chains)} chains, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", help="DEF after global placement")
    parser.add_argument("--config", required=True, help="the flow's design configuration")
    parser.add_argument("--chains", help="scan chain order written by the stitch")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--rtl", default=str(pathlib.Path(__file__).resolve().parent.parent / "rtl"),
                        help="folder of the RTL, for the synchronizer instances")
    parser.add_argument("--only", choices=["pins", "settings"], help="judge one part of a fragment")
    parser.add_argument("--spine", type=float, nargs=2, metavar=("WIDTH", "DENSITY"),
                        default=[SPINE_WIDTH_UM, SPINE_DENSITY_PCT],
                        help="width (um) and density (%%) of the spine's partial blockage; default A0's")
    parser.add_argument("--limits", metavar="TOML",
                        help="limits whose die_area_um2 goal bounds the die; the starting utilization is then "
                             "reported, not bounded")
    parser.add_argument("--outline-of", metavar="DEF",
                        help="floorplan whose core and die this one keeps; its utilization is then reported, not bounded")
    parser.add_argument("--die-window", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="bounds of the die's area in um2, for an outline fixed from its first synthesis; the "
                             "starting utilization is then reported, not bounded")
    parser.add_argument("--sram", default=SRAM, help="master of the SRAMs; default A0's")
    args = parser.parse_args()
    if sum(bool(option) for option in (args.limits, args.outline_of, args.die_window)) > 1:
        parser.error("--limits, --outline-of and --die-window are three ways of judging the outline: give one")

    check = Check()
    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.config)
    if args.only != "settings" and not args.floorplan:
        parser.error("--floorplan is needed unless --only settings")
    floorplan = read_def(args.floorplan) if args.floorplan else None

    if args.only in (None, "settings"):
        check_settings(check, settings)
    if args.only in (None, "pins"):
        check_pins(check, floorplan, complete=args.only is None)
    if args.only is None:
        figures = utilization(floorplan, sizes)
        check_outline(check, figures, "floorplan")
        if args.limits:
            window = limits_window(check, args.limits)
            if window:
                check_die_window(check, floorplan, figures, window, args.limits)
        elif args.die_window:
            check_die_window(check, floorplan, figures, args.die_window, "--die-window")
        elif args.outline_of:
            reference = utilization(read_def(args.outline_of), sizes)
            for key in ("core_width", "core_height", "core_area"):
                check.expect(abs(figures[key] - reference[key]) < 1e-6,
                             f"{key} {figures[key]:.3f}, expected {reference[key]:.3f} as in {args.outline_of}")
            check.note(f"starting utilization {figures['utilization_without_taps_pct']:.2f}% without taps, "
                       f"reported only, since the outline is that of {args.outline_of}")
        else:
            check.expect(abs(figures["utilization_without_taps_pct"] - TARGET_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                         f"floorplan utilization {figures['utilization_without_taps_pct']:.2f}% without taps, "
                         f"expected {TARGET_UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT}")
        check_macros(check, floorplan, sizes, settings, args.sram)
    if args.placed:
        placed = read_def(args.placed)
        check_outline(check, utilization(placed, sizes), "placed")
        check_macros(check, placed, sizes, settings, args.sram)
        check_blockages(check, placed, sizes, *args.spine)
        if args.chains:
            check_chains(check, args.chains, placed, args.rtl)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
