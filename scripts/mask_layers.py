#!/usr/bin/env python3
"""Compares two GDS files of one top cell mask layer by mask layer, and cell by cell."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "platforms/asap7/KLayout/asap7.lyp"
SHOWN = 20
layouts = {}


def read_layer_map(path, extra_names):
    """(layer, datatype) to name, in the order of the layer properties."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name:
            names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(name.split()))
    for text in extra_names:
        found = re.fullmatch(r"(\d+)/(\d+)=(\S+)", text)
        if not found:
            raise ValueError(f"--name {text} is not LAYER/DATATYPE=NAME")
        names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    return names


def layer_index(layout, layer):
    return layout.find_layer(layer[0], layer[1])


def xor_area(layer):
    """The area of the XOR of both flattened layouts on one layer, in database units squared."""
    first, second = layouts["a"], layouts["b"]
    first_index, second_index = layer_index(first, layer), layer_index(second, layer)
    if first_index is None and second_index is None:
        return layer, 0
    store = db.DeepShapeStore()
    store.threads = 1
    regions = []
    for layout, index in ((first, first_index), (second, second_index)):
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    return layer, (regions[0] ^ regions[1]).area()


def cell_layers(layout):
    """The layers that each cell holds, its children's included."""
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                  for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    held = {}
    for index in layout.each_cell_bottom_up():
        layers = set(own[index])
        for child in layout.cell(index).each_child_cell():
            layers |= held[child]
        held[index] = layers
    return held


def cell_contents(layout, cell, texts_only=False):
    """The cell's shapes by layer and its instances, as sorted text."""
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        flags = db.Shapes.STexts if texts_only else db.Shapes.SAll
        shapes = sorted(str(shape) for shape in cell.shapes(index).each(flags))
        if shapes:
            contents[(info.layer, info.datatype)] = shapes
    return contents


ORIENTATIONS = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")


def instance_key(layout, instance):
    if instance.is_complex():
        orientation = str(instance.cplx_trans).rsplit(" ", 1)[0]
    else:
        orientation = ORIENTATIONS[instance.trans.rot]
    array = ""
    if instance.is_regular_array():
        array = f" array {instance.na} x {instance.nb} by {instance.a} {instance.b}"
    return (layout.cell(instance.cell_index).name, orientation, instance.trans.disp.x * layout.dbu,
            instance.trans.disp.y * layout.dbu, array)


def instance_text(key):
    name, orientation, x, y, array = key
    return f"instance {name} {orientation} at ({x:.4f}, {y:.4f}){array}"


def compare_instances(first, second, free_cells):
    """Differences of the top cells' instance lists, as (text, free) pairs."""
    counts = []
    for layout in (first, second):
        counts.append(collections.Counter(instance_key(layout, instance)
                                          for instance in layout.top_cell().each_inst()))
    removed = counts[0] - counts[1]
    added = counts[1] - counts[0]
    removed_list = sorted(removed.elements())
    added_list = sorted(added.elements())
    differences = []

    # a master changed in place
    by_place = collections.defaultdict(list)
    for key in added_list:
        by_place[key[1:]].append(key)
    left = []
    for key in removed_list:
        if by_place.get(key[1:]):
            other = by_place[key[1:]].pop(0)
            added_list.remove(other)
            differences.append((f"{instance_text(key)} is {other[0]} in the second file",
                                key[0] in free_cells and other[0] in free_cells))
        else:
            left.append(key)

    # an instance moved, paired only when its master lost one place and gained one
    by_master = collections.defaultdict(list)
    for key in added_list:
        by_master[key[0]].append(key)
    removed_masters = collections.Counter(key[0] for key in left)
    for key in left:
        if removed_masters[key[0]] == 1 and len(by_master.get(key[0], [])) == 1:
            other = by_master[key[0]][0]
            added_list.remove(other)
            differences.append((f"{instance_text(key)} moved to {instance_text(other).split(' ', 2)[2]}",
                                key[0] in free_cells))
        else:
            differences.append((f"{instance_text(key)} is only in the first file", key[0] in free_cells))
    differences.extend((f"{instance_text(key)} is only in the second file", key[0] in free_cells)
                       for key in added_list)
    return differences


def compare(args):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ValueError("FLOW_HOME is not set, so the layer properties cannot be found")
    names = read_layer_map(os.path.join(flow_home, LAYER_PROPERTIES), args.name)
    allowed = set()
    for word in args.allow:
        matches = {layer for layer, name in names.items() if name == word or name.split()[0] == word}
        if not matches:
            raise ValueError(f"--allow {word} names no layer of the layer map")
        allowed |= matches
    failures = []

    # layouts
    for key, path in (("a", args.first), ("b", args.second)):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise ValueError(f"cannot read {path}: {str(error).splitlines()[0]}") from None
        if len(layout.top_cells()) != 1:
            raise ValueError(f"{path} has {len(layout.top_cells())} top cells, not one")
        layouts[key] = layout
    first, second = layouts["a"], layouts["b"]
    print(f"first              {args.first}")
    print(f"second             {args.second}")
    print(f"top cell           {first.top_cell().name}, {first.cells()} and {second.cells()} cells")
    if first.top_cell().name != second.top_cell().name:
        failures.append(f"top cell {first.top_cell().name} of the first file is {second.top_cell().name} "
                        f"in the second")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise ValueError(f"database units differ: {first.dbu:g} and {second.dbu:g} um")

    # layers that the map does not name
    for layout, path in ((first, args.first), (second, args.second)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in names and not layout.top_cell().bbox_per_layer(index).empty():
                failures.append(f"layer {info.layer}/{info.datatype} of {path} is not in the layer map")

    # cell definitions
    held = [cell_layers(first), cell_layers(second)]
    free_cells = set()
    fixed_cells = set()
    for layout, layers in ((first, held[0]), (second, held[1])):
        for cell in layout.each_cell():
            if layers[cell.cell_index()] and layers[cell.cell_index()] <= allowed:
                free_cells.add(cell.name)
            else:
                fixed_cells.add(cell.name)
    free_cells -= fixed_cells
    first_cells = {cell.name: cell for cell in first.each_cell()}
    second_cells = {cell.name: cell for cell in second.each_cell()}
    cell_notes = []
    top_name = first.top_cell().name
    for name in sorted(set(first_cells) | set(second_cells)):
        if name == top_name:
            continue
        if name not in second_cells or name not in first_cells:
            where = "first" if name in first_cells else "second"
            cell_notes.append((f"cell {name} is only in the {where} file", name in free_cells))
            continue
        one, other = cell_contents(first, first_cells[name]), cell_contents(second, second_cells[name])
        children = [sorted(str(instance_key(layout, instance)) for instance in cell.each_inst())
                    for layout, cell in ((first, first_cells[name]), (second, second_cells[name]))]
        layers = sorted(layer for layer in set(one) | set(other) if one.get(layer) != other.get(layer))
        if layers or children[0] != children[1]:
            parts = [names.get(layer, f"{layer[0]}/{layer[1]}") for layer in layers]
            if children[0] != children[1]:
                parts.append("instances")
            cell_notes.append((f"cell {name} differs ({', '.join(parts)})", name in free_cells))

    # top cell texts and instances
    texts = [cell_contents(first, first.top_cell(), True), cell_contents(second, second.top_cell(), True)]
    text_layers = {layer for layer in set(texts[0]) | set(texts[1]) if texts[0].get(layer) != texts[1].get(layer)}
    instance_notes = compare_instances(first, second, free_cells)

    # layer XOR
    kit = list(names)
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        areas = dict(pool.map(xor_area, kit, chunksize=1))
    differing = []
    for layer in kit:
        label = f"{names[layer]} ({layer[0]}/{layer[1]})"
        area = areas[layer] * first.dbu ** 2
        if areas[layer] == 0 and layer not in text_layers:
            print(f"layer {label} identical")
            continue
        how = f"differs by {area:.4f} um2" + (", texts differ" if layer in text_layers else "")
        differing.append(names[layer])
        if layer in allowed:
            print(f"layer {label} {how}, allowed")
        else:
            print(f"layer {label} {how}")
            failures.append(f"layer {label} {how}")
    print(f"layers that differ {', '.join(differing) if differing else 'none'}")

    # cells and instances
    for title, notes in (("cells", cell_notes), ("instances", instance_notes)):
        free = [text for text, is_free in notes if is_free]
        fixed = [text for text, is_free in notes if not is_free]
        print(f"{title:<19}{len(fixed)} differ, {len(free)} more on allowed layers only")
        for text in free[:SHOWN]:
            print(f"  {text}")
        if len(free) > SHOWN:
            print(f"  and {len(free) - SHOWN} more on allowed layers only")
        failures.extend(fixed[:SHOWN])
        if len(fixed) > SHOWN:
            failures.append(f"and {len(fixed) - SHOWN} more {title} differ")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", metavar="GDS", help="the earlier layout")
    parser.add_argument("second", metavar="GDS", help="the later layout")
    parser.add_argument("--allow", nargs="+", default=[], metavar="LAYER",
                        help="layers that may differ, by name (M1) or by name and purpose (M1 pin)")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name a layer that the layer properties leave unnamed")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one thread each")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        failures = compare(args)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"run time           {time.monotonic() - start:.1f} s")
    print("mask layers: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
