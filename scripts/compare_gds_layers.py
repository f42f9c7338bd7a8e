#!/usr/bin/env python3
# GDS layers compared between two releases

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layers a metal-only change may touch, bottom up
# Every purpose of these layers counts: drawing, pin, text, filler, slit and the rest. Any
# other layer, named or not, is a base layer and must stay as it was.
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# Purposes that are drawn on a mask; the others are markers, pins and text
MASK_PURPOSES = {"drawing", "filler", "slit", "mask"}
MAX_LISTED = 10


class CompareError(Exception):
    pass


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}") from None
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def layer_family(name):
    return name.split(".")[0] if name else ""


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
    return layout, tops[0]


# Count each cell's placements under the top, arrays included
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return {index: count for index, count in counts.items() if count}


def shape_key(shape):
    if shape.is_text():
        return ("text", text_key(shape.text))
    return ("polygon", str(shape.polygon))


def text_key(text):
    return f"{text} {text.size}"


def instance_key(instance):
    key = [instance.cell.name, str(instance.cplx_trans)]
    if instance.is_regular_array():
        key += [str(instance.a), str(instance.b), instance.na, instance.nb]
    return tuple(key)


class Side:
    """One layout, with its layers by GDS number and a cache of each cell's flat content."""

    def __init__(self, path):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.counts = placements(self.layout, self.top)
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in self.counts}
        self.flat = {}
        self.own = {}
        self.flat_counts = {}
        self.placed = {}

    def instances(self, cell_name):
        """Placements of a cell's children by key, and their count."""
        if cell_name not in self.placed:
            by_key = {}
            counts = collections.Counter()
            for instance in self.layout.cell(cell_name).each_inst():
                key = instance_key(instance)
                by_key.setdefault(key, instance)
                counts[key] += 1
            self.placed[cell_name] = (by_key, counts)
        return self.placed[cell_name]

    def own_shapes(self, cell_name, key):
        if (cell_name, key) not in self.own:
            index = self.layers.get(key)
            shapes = self.layout.cell(cell_name).shapes(index).each() if index is not None else []
            self.own[(cell_name, key)] = collections.Counter(shape_key(shape) for shape in shapes)
        return self.own[(cell_name, key)]

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(count * self.layout.cell(cell).shapes(index).size() for cell, count in self.counts.items())

    def content(self, cell_name, key):
        """Flat polygons and texts of one cell on one layer."""
        if (cell_name, key) not in self.flat:
            index = self.layers.get(key)
            cell = self.layout.cell(cell_name)
            if index is None or cell is None:
                self.flat[(cell_name, key)] = (kdb.Region(), [])
            else:
                region = kdb.Region(cell.begin_shapes_rec(index))
                texts = []
                iterator = cell.begin_shapes_rec(index)
                iterator.shape_flags = kdb.Shapes.STexts
                while not iterator.at_end():
                    texts.append(iterator.shape().text.transformed(iterator.trans()))
                    iterator.next()
                self.flat[(cell_name, key)] = (region, texts)
        return self.flat[(cell_name, key)]

    def differing_part(self, cell, key, shapes_only, placed_only):
        """Flat polygons, texts and shape count of a cell's own shapes and placements off the other side."""
        region = kdb.Region()
        texts = []
        count = 0
        for (kind, text), number in shapes_only.items():
            count += number
            if kind == "polygon":
                for _ in range(number):
                    region.insert(kdb.Polygon.from_s(text))
            else:
                texts += [text] * number
        placed = self.instances(cell.name)[0]
        for instance_id, number in placed_only.items():
            instance = placed[instance_id]
            child_region, child_texts = self.content(instance.cell.name, key)
            child_count = self.flat_count_in(instance.cell, key)
            for _ in range(number):
                for transformation in instance.cell_inst.each_cplx_trans():
                    region.insert(child_region.transformed(transformation))
                    texts += [text_key(text.transformed(transformation)) for text in child_texts]
                    count += child_count
        return region, texts, count

    def flat_count_in(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        if (cell.name, key) not in self.flat_counts:
            total = cell.shapes(index).size()
            for instance in cell.each_inst():
                total += instance.size() * self.flat_count_in(instance.cell, key)
            self.flat_counts[(cell.name, key)] = total
        return self.flat_counts[(cell.name, key)]

    def local(self, cell_name, key, area):
        """Flat polygons of a cell on a layer, from the shapes that touch an area."""
        index = self.layers.get(key)
        if index is None:
            return kdb.Region()
        return kdb.Region(kdb.RecursiveShapeIterator(self.layout, self.layout.cell(cell_name), index, area, False))


def compare_cell(base, changed, name, key, threads):
    """Return the area of difference in um2 and whether the count or texts differ, for one cell."""
    base_cell = base.cells[name]
    changed_cell = changed.cells[name]
    base_shapes = base.own_shapes(name, key)
    changed_shapes = changed.own_shapes(name, key)
    base_placed = base.instances(name)[1]
    changed_placed = changed.instances(name)[1]
    base_region, base_texts, base_count = base.differing_part(
        base_cell, key, base_shapes - changed_shapes, base_placed - changed_placed)
    changed_region, changed_texts, changed_count = changed.differing_part(
        changed_cell, key, changed_shapes - base_shapes, changed_placed - base_placed)
    if base_count == 0 and changed_count == 0:
        return 0.0, False, False

    # Shapes common to both sides cancel, so the difference lies inside the differing parts'
    # XOR, and only the shapes that touch it are needed to find it
    base_region.threads = threads
    candidate = base_region ^ changed_region
    area = 0.0
    if not candidate.is_empty():
        local_base = base.local(name, key, candidate)
        local_changed = changed.local(name, key, candidate)
        local_base.threads = threads
        difference = (local_base ^ local_changed) & candidate
        area = difference.area() * base.layout.dbu ** 2
    texts_differ = sorted(base_texts) != sorted(changed_texts)
    return area, base_count != changed_count, texts_differ


def structure_differs(base, changed, name):
    """Name the layers on which a cell's own shapes or placements differ."""
    layers = set()
    for key in set(base.layers) | set(changed.layers):
        if base.own_shapes(name, key) != changed.own_shapes(name, key):
            layers.add(key)
    base_placed = base.instances(name)[1]
    changed_placed = changed.instances(name)[1]
    if base_placed != changed_placed:
        children = {instance_id[0] for instance_id in (base_placed - changed_placed) + (changed_placed - base_placed)}
        for side in (base, changed):
            for child in children:
                cell = side.layout.cell(child)
                if cell is None:
                    continue
                for key, index in side.layers.items():
                    if not cell.bbox_per_layer(index).empty():
                        layers.add(key)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the earlier release")
    parser.add_argument("changed", help="GDS of the changed release")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()
    try:
        names = read_layer_names(args.layers)
        print(f"Reading {args.base} and {args.changed}")
        base = Side(args.base)
        changed = Side(args.changed)
    except CompareError as error:
        print(f"LAYERS ERROR: {error}")
        return 1
    if base.top.name != changed.top.name:
        print(f"LAYERS ERROR: top cells differ: {base.top.name} and {changed.top.name}")
        return 1
    if base.layout.dbu != changed.layout.dbu:
        print(f"LAYERS ERROR: database units differ: {base.layout.dbu} and {changed.layout.dbu} um")
        return 1
    print(f"Top cell {base.top.name}: {len(base.cells)} and {len(changed.cells)} cells in its hierarchy")
    times = [f"read {time.time() - started:.1f} s"]

    # Find the cells whose own shapes or placements differ, by name
    stage = time.time()
    common = sorted(set(base.cells) & set(changed.cells))
    only = sorted(set(base.cells) ^ set(changed.cells))
    candidates = {}
    for name in common:
        layers = structure_differs(base, changed, name)
        if layers:
            candidates[name] = layers
    print(f"Cells in both: {len(common)}, in one only: {len(only)}, differing in their own shapes or"
          f" placements: {len(candidates)}")
    times.append(f"cells {time.time() - stage:.1f} s")
    for name in only[:MAX_LISTED]:
        print(f"  only in {'the base' if name in base.cells else 'the change'}: {name}")
    for name, layers in sorted(candidates.items()):
        print(f"  {name}: {len(layers)} layers to compare")

    # Compare each differing cell's flat content on those layers
    stage = time.time()
    results = collections.defaultdict(list)
    for name, layers in sorted(candidates.items()):
        for key in sorted(layers):
            area, count_differs, texts_differ = compare_cell(base, changed, name, key, args.threads)
            if area > 0 or count_differs or texts_differ:
                reasons = []
                if area > 0:
                    reasons.append(f"XOR {area:.4f} um2")
                if count_differs:
                    reasons.append("shape count")
                if texts_differ:
                    reasons.append("texts")
                results[key].append(f"{name} ({', '.join(reasons)})")
    times.append(f"layers {time.time() - stage:.1f} s")

    # Report every layer
    keys = sorted(set(base.layers) | set(changed.layers))
    print("")
    print("Layers (shapes in the top cell's hierarchy, flat)")
    print(f"  {'gds':>7}  {'name':<22} {'class':<6} {'base':>10} {'change':>10}  result")
    failures = []
    differing = []
    for key in keys:
        name = names.get(key, "")
        metal = layer_family(name) in METAL_STACK
        base_count = base.flat_count(key)
        changed_count = changed.flat_count(key)
        differs = bool(results[key]) or base_count != changed_count
        result = "differs" if differs else "equal"
        if differs and not results[key]:
            result += " (shape count)"
        print(f"  {key[0]:>3}/{key[1]:<3}  {name or 'unnamed':<22} {'metal' if metal else 'base':<6}"
              f" {base_count:>10} {changed_count:>10}  {result}")
        for where in results[key][:MAX_LISTED]:
            print(f"      in {where}")
        if differs:
            differing.append((key, name))
            if not metal:
                failures.append(f"{name or 'unnamed'} {key[0]}/{key[1]} differs, a base layer")

    # List the layers and masks that differ
    stack = {family: position for position, family in enumerate(METAL_STACK)}
    order = sorted(differing, key=lambda item: (stack.get(layer_family(item[1]), len(stack)), item[0]))
    masks = []
    for key, name in order:
        family = layer_family(name)
        if family in METAL_STACK and name.split(".")[-1] in MASK_PURPOSES and family not in masks:
            masks.append(family)
    base_layers = [f"{name or 'unnamed'} {key[0]}/{key[1]}" for key, name in order if layer_family(name) not in METAL_STACK]
    print("")
    listed = ", ".join(f"{name or 'unnamed'} {key[0]}/{key[1]}" for key, name in order)
    print(f"Differing layers: {len(differing)} of {len(keys)}: {listed or 'none'}")
    print(f"Metal masks the change needs: {', '.join(masks) or 'none'}")
    print(f"Base layers that differ: {', '.join(base_layers) or 'none'}")

    # Time the comparison apart from its result, which a hand-off keeps
    print(f"Time: {', '.join(times)}, {time.time() - started:.1f} s in all", file=sys.stderr)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("GDS LAYERS FAIL")
        return 1
    print("PASS every base layer is equal")
    print("GDS LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
