#!/usr/bin/env python3
# GDS against the database

import argparse
import collections
import re
import sys

import klayout.db as kdb

# Database orientation to KLayout's rotation code (M0 mirrors at the x axis)
ROTATION = {"R0": 0, "R90": 1, "R180": 2, "R270": 3, "MX": 4, "MXR90": 5, "MY": 6, "MYR90": 7}
MAX_LISTED = 10


class CheckError(Exception):
    pass


def read_facts(path):
    facts = {"instances": [], "boxes": [], "pins": set(), "keepouts": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the facts: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "DESIGN":
                facts["design"] = words[1]
            elif words[0] == "DBU":
                facts["dbu"] = int(words[1])
            elif words[0] == "INST":
                facts["instances"].append((words[2], int(words[3]), int(words[4]), ROTATION[words[5]]))
            elif words[0] == "PIN":
                facts["pins"].add(words[1])
            elif words[0] == "BOX":
                facts["boxes"].append((words[1], words[2], *(int(word) for word in words[3:7])))
            elif words[0] == "KEEPOUT":
                facts["keepouts"].append(tuple(int(word) for word in words[1:5]))
            elif words[0] not in ("DIE", "BBOX", "LAYER"):
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'") from None
    if "design" not in facts or "dbu" not in facts:
        raise CheckError(f"{path} gives no DESIGN or DBU")
    return facts


def read_layer_map(path):
    """GDS layer and datatype of each metal's pin shapes and pin labels, and the cut layers."""
    pins = {}
    labels = {}
    cuts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the layer map: {error}") from None
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words
        if name == "NAME":
            labels[purposes.split("/")[0]] = (int(layer), int(datatype))
        elif purposes == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
        elif purposes == "VIA":
            cuts[name] = (int(layer), int(datatype))
    if not pins or not labels:
        raise CheckError(f"{path} maps no pin shapes or pin labels")
    return pins, labels, cuts


def check_instances(facts, top, problems):
    placed = collections.Counter()
    arrays = 0
    empty = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if instance.is_regular_array():
            arrays += 1
            continue
        if instance.cell.is_empty():
            empty.add(name)
        trans = instance.trans
        placed[(name, trans.disp.x, trans.disp.y, trans.rot)] += 1
    expected = collections.Counter(facts["instances"])
    if arrays:
        problems.append(f"{arrays} cell arrays in the top cell, which the database has none of")
    for name in sorted(empty):
        problems.append(f"cell {name} is placed but has no layout")
    missing = expected - placed
    extra = placed - expected
    for label, difference in (("in the database only", missing), ("in the GDS only", extra)):
        for key in sorted(difference)[:MAX_LISTED]:
            problems.append(f"{key[0]} at ({key[1]}, {key[2]}) rotation {key[3]} is {label}")
        if sum(difference.values()) > MAX_LISTED:
            problems.append(f"{sum(difference.values())} placements are {label}, the first {MAX_LISTED} listed")
    masters = len({key[0] for key in expected})
    print(f"Instances: {sum(placed.values())} in the GDS, {len(facts['instances'])} in the database, "
          f"{masters} masters")


def check_pins(facts, layout, top, pin_layers, label_layers, problems):
    expected = collections.Counter()
    for name, layer, *rect in facts["boxes"]:
        if layer not in pin_layers:
            problems.append(f"pin {name} is on {layer}, which the layer map gives no pin datatype")
            continue
        expected[(layer, *rect)] += 1
    found = collections.Counter()
    texts = []
    for layer, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box():
                    box = shape.box
                    found[(layer, box.left, box.bottom, box.right, box.top)] += 1
        number, datatype = label_layers[layer]
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                texts.append((shape.text_string, layer, shape.text_pos.x, shape.text_pos.y))
    for label, difference in (("in the database only", expected - found), ("in the GDS only", found - expected)):
        for key in sorted(difference)[:MAX_LISTED]:
            problems.append(f"pin shape {key[0]} {key[1:]} is {label}")

    # Find each pin's label inside one of its shapes
    shapes = collections.defaultdict(list)
    for name, layer, *rect in facts["boxes"]:
        shapes[name].append((layer, *rect))
    labelled = set()
    for text, layer, x, y in texts:
        if text not in facts["pins"]:
            problems.append(f"label {text} on {layer} names no pin of the database")
            continue
        if not any(layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in shapes[text]):
            problems.append(f"label {text} at ({x}, {y}) lies outside its pin's shapes")
            continue
        labelled.add(text)
    unlabelled = sorted(facts["pins"] - labelled)
    for name in unlabelled[:MAX_LISTED]:
        problems.append(f"pin {name} has no label")
    if len(unlabelled) > MAX_LISTED:
        problems.append(f"{len(unlabelled)} pins have no label, the first {MAX_LISTED} listed")
    print(f"Pins: {sum(found.values())} pin shapes and {len(texts)} labels in the GDS, "
          f"{len(facts['pins'])} pins with {len(facts['boxes'])} shapes in the database")


def check_keepouts(facts, layout, top, pin_layers, cut_layers, problems):
    """Nothing of the wiring lies in a keep-out, and other layers only reach into it."""
    wiring = {(number, 0) for number, _ in pin_layers.values()} | set(cut_layers.values())
    for keepout in facts["keepouts"]:
        area = kdb.Box(*keepout)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            is_wiring = (info.layer, info.datatype) in wiring
            shapes = top.begin_shapes_rec_overlapping(index, area)
            count = 0
            depth = 0
            while not shapes.at_end():
                inside = shapes.shape().bbox().transformed(shapes.trans()) & area
                shapes.next()
                # Skip the outline, which covers the keep-out with the rest of the die
                if inside == area and not is_wiring:
                    continue
                count += 1
                depth = max(depth, min(inside.width(), inside.height()))
            if count and is_wiring:
                problems.append(f"{count} shapes on {info.layer}/{info.datatype} lie in the keep-out {keepout}")
            elif count:
                print(f"  {count} shapes on {info.layer}/{info.datatype} reach up to "
                      f"{depth / facts['dbu']:.3f} um into the keep-out")
    print(f"Keep-outs: {len(facts['keepouts'])} checked on {len(wiring)} wiring layers")


def check_cell(layout, name, path, problems):
    """The named cell's tree equals the top cell of another GDS."""
    other = kdb.Layout()
    try:
        other.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    if len(other.top_cells()) != 1 or other.top_cells()[0].name != name:
        raise CheckError(f"{path} does not hold exactly one top cell {name}")
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"the GDS has no cell {name}")
        return
    # Layers that only one layout defines count only where this tree has shapes on them
    differences = []
    diff = kdb.LayoutDiff()
    # Without the verbose flag the comparison reports each cell's differing kinds of object,
    # not each object
    for event in ("cell_in_a_only", "cell_in_b_only", "bbox_differs", "cell_name_differs",
                  "begin_inst_differences", "begin_polygon_differences", "begin_box_differences",
                  "begin_path_differences", "begin_text_differences", "begin_edge_differences"):
        kind = event.replace("begin_inst", "instance").replace("begin_", "").replace("_differences", "s differ")
        kind = kind.replace("_", " ")
        setattr(diff, f"on_{event}", lambda *details, kind=kind: differences.append(kind))
    for side, source in (("a", layout), ("b", other)):
        def layer_only(layer, source=source, side=side):
            index = source.find_layer(layer)
            root = cell if side == "a" else other.top_cell()
            if index is not None and not root.begin_shapes_rec(index).at_end():
                differences.append(f"layer {layer} in one layout only")
        setattr(diff, f"on_layer_in_{side}_only", layer_only)
    diff.compare(cell, other.top_cell(), kdb.LayoutDiff.SmartCellMapping)
    if differences:
        summary = ", ".join(f"{kind} in {count} cells" if kind.endswith("differ") else f"{count} {kind}"
                            for kind, count in collections.Counter(differences).most_common())
        problems.append(f"cell {name} differs from the top cell of {path}: {summary}")
    print(f"Cell {name} {'differs from' if differences else 'equals'} {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map for DEF")
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=GDS",
                        help="a cell whose tree must equal another GDS")
    arguments = parser.parse_args()
    print(f"Checking {arguments.gds} against {arguments.facts}")
    problems = []
    try:
        facts = read_facts(arguments.facts)
        pin_layers, label_layers, cut_layers = read_layer_map(arguments.map)
        layout = kdb.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise CheckError(f"cannot read {arguments.gds}: {error}") from None
        if round(layout.dbu * facts["dbu"], 9) != 1:
            raise CheckError(f"the GDS unit {layout.dbu} um is not the database's 1/{facts['dbu']} um")

        # Compare the top cell
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [facts["design"]]:
            problems.append(f"the top cells are {tops}, not {facts['design']} alone")
        top = layout.cell(facts["design"])
        if top is None:
            raise CheckError(f"the GDS has no cell {facts['design']}")
        print(f"Top cell {top.name}, {layout.cells()} cells")

        check_instances(facts, top, problems)
        check_pins(facts, layout, top, pin_layers, label_layers, problems)
        if facts["keepouts"]:
            check_keepouts(facts, layout, top, pin_layers, cut_layers, problems)
        for item in arguments.cell:
            if not re.fullmatch(r"[^=]+=.+", item):
                raise CheckError(f"--cell {item} is not NAME=GDS")
            check_cell(layout, *item.split("=", 1), problems)
    except CheckError as error:
        print(f"GDS ERROR: {error}")
        return 1
    for problem in problems:
        print(f"  {problem}")
    print(f"GDS {'FAIL' if problems else 'PASS'} {arguments.gds}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
