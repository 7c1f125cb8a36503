#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds_layers.py
# Layer by layer difference of two streams
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree

import klayout.db as db


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------

# The technology's LEF/DEF map names the routing layers, their pins and labels, and the
# layer properties name the rest, such as the wells, fins and implants
def layer_names(technology):
    names = {}
    tree = xml.etree.ElementTree.parse(technology)
    for entry in tree.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise InputError(f"no layer map in {technology}")
    properties = tree.findtext(".//layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(technology), properties)
        for entry in xml.etree.ElementTree.parse(path).iter("properties"):
            label = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*", entry.findtext("name") or "")
            if label:
                key = (int(label.group(1)), int(label.group(2)))
                purpose = label.group(4).upper()
                names.setdefault(key, label.group(3) if purpose == "DRAWING" else f"{label.group(3)}.{purpose}")
    return names


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def read_stream(path, top):
    if not os.path.isfile(path):
        raise InputError(f"no stream {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path} cannot be read: {error}")
    if not layout.has_cell(top):
        raise InputError(f"{path} has no cell {top}")
    return layout


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


# ----------------------------------------------------------------------------
# Screen of the hierarchy
# ----------------------------------------------------------------------------

# Layers on which the flat drawing of a cell may differ, with windows that hold every such
# difference: where a cell of its tree has other shapes or texts of its own, and around
# instances that only one side has. Outside these windows both flat drawings are equal, so
# the flat comparison reads only the shapes inside them.
class Screen:
    def __init__(self, reference, revised, keys):
        self.reference = reference
        self.revised = revised
        self.keys = keys
        self.cells = {}
        self.counts = {}

    def tree(self, layout, top):
        cell = layout.cell(top)
        indexes = list(cell.called_cells()) + [cell.cell_index()]
        return {layout.cell(index).name: layout.cell(index) for index in indexes}

    def tree_layers(self, layout, cell):
        return {key for key in self.keys if not cell.bbox(layout.layer(*key)).empty()}

    def instances(self, layout, cell):
        names = {}
        found = collections.Counter()
        examples = {}
        for instance in cell.each_inst():
            index = instance.cell_index
            if index not in names:
                names[index] = layout.cell(index).name
            place = instance.cplx_trans if instance.is_complex() else instance.trans
            array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else None
            key = (names[index], place, array)
            found[key] += 1
            examples.setdefault(key, instance)
        return found, examples

    def texts(self, shapes):
        return collections.Counter((shape.text_string, shape.text_trans) for shape in shapes.each(db.Shapes.STexts))

    # Windows of one cell in its own coordinates, by layer, and its own texts that differ
    def cell_layers(self, name, before, after):
        if name in self.cells:
            return self.cells[name]
        old, new = before[name], after[name]
        windows = collections.defaultdict(db.Region)
        texts = {}
        for key in self.keys:
            old_shapes, new_shapes = old.shapes(self.reference.layer(*key)), new.shapes(self.revised.layer(*key))
            if old_shapes.is_empty() and new_shapes.is_empty():
                continue
            difference = db.Region(old_shapes) ^ db.Region(new_shapes)
            if not difference.is_empty():
                windows[key] += difference
            old_texts, new_texts = self.texts(old_shapes), self.texts(new_shapes)
            if old_texts != new_texts:
                texts[key] = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        old_instances, old_examples = self.instances(self.reference, old)
        new_instances, new_examples = self.instances(self.revised, new)
        for layout, cells, extra, examples in ((self.reference, before, old_instances - new_instances, old_examples),
                                               (self.revised, after, new_instances - old_instances, new_examples)):
            for instance_key in extra:
                instance = examples[instance_key]
                for key in self.tree_layers(layout, cells[instance_key[0]]):
                    windows[key].insert(instance.bbox(layout.layer(*key)))
        self.cells[name] = (dict(windows), texts)
        return self.cells[name]

    # Transformations of every flat placement of a cell within the top
    def placements(self, layout, top_index, index):
        key = (id(layout), top_index, index)
        if key not in self.counts:
            found = []
            if index == top_index:
                found.append(db.ICplxTrans())
            for parent in layout.cell(index).each_parent_inst() if index != top_index else []:
                above = self.placements(layout, top_index, parent.parent_cell_index())
                if above:
                    for element in parent.child_inst().cell_inst.each_cplx_trans():
                        found += [outer * element for outer in above]
            self.counts[key] = found
        return self.counts[key]

    # Windows of a top cell, by layer in its coordinates, and its texts that differ
    def layers(self, top):
        before, after = self.tree(self.reference, top), self.tree(self.revised, top)
        windows = collections.defaultdict(db.Region)
        texts = collections.Counter()
        for name in sorted(set(before) & set(after)):
            cell_windows, cell_texts = self.cell_layers(name, before, after)
            if not cell_windows and not cell_texts:
                continue
            places = self.placements(self.reference, before[top].cell_index(), before[name].cell_index())
            others = self.placements(self.revised, after[top].cell_index(), after[name].cell_index())
            for key, region in cell_windows.items():
                for place in places + others:
                    windows[key] += region.transformed(place)
            for key, count in cell_texts.items():
                texts[key] += count * len(places)
        return dict(windows), texts


# ----------------------------------------------------------------------------
# Flat difference
# ----------------------------------------------------------------------------

def window_region(layout, top, key, window):
    shapes = db.RecursiveShapeIterator(layout, layout.cell(top), layout.layer(*key), window, True)
    return db.Region(shapes) & window


# Differing polygons and area of each layer within its windows
def flat_difference(reference, revised, top, windows, texts):
    result = {}
    for key in sorted(set(windows) | set(texts)):
        polygons, area = 0, 0.0
        if key in windows:
            window = windows[key].merged()
            difference = window_region(reference, top, key, window) ^ window_region(revised, top, key, window)
            polygons = difference.count()
            area = difference.area() * reference.dbu * reference.dbu
        if polygons or texts.get(key):
            result[key] = (polygons, area, texts.get(key, 0))
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Compare two streams layer by layer over the flat drawing of a top cell. Exit status 1 when "
                    "a layer outside the allowed ones differs or a cell that must stay identical differs, "
                    "2 when an input cannot be read.")
    parser.add_argument("--reference", required=True, help="stream before the change")
    parser.add_argument("--revised", required=True, help="stream after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's technology file, with its layer map")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER", help="layers that may differ, by name")
    parser.add_argument("--identical", nargs="*", default=[], metavar="CELL",
                        help="cells whose flat drawing must not change on any layer")
    parser.add_argument("--table", help="file for the table of differing layers")
    args = parser.parse_args()

    try:
        names = layer_names(args.technology)
        by_name = {name: key for key, name in names.items()}
        unknown = [name for name in args.allow if name not in by_name]
        if unknown:
            raise InputError(f"layers {', '.join(unknown)} are not in the layer map")
        allowed = {by_name[name] for name in args.allow}
        reference = read_stream(args.reference, args.top)
        revised = read_stream(args.revised, args.top)
        if abs(reference.dbu - revised.dbu) > 1e-12:
            raise InputError(f"database units differ, {reference.dbu} and {revised.dbu} um")
        keys = layer_keys(reference) | layer_keys(revised)

        hierarchy = Screen(reference, revised, keys)
        windows, texts = hierarchy.layers(args.top)
        differing = flat_difference(reference, revised, args.top, windows, texts)

        partitions = {}
        for cell in args.identical:
            for layout, path in ((reference, args.reference), (revised, args.revised)):
                if not layout.has_cell(cell):
                    raise InputError(f"{path} has no cell {cell}")
            partition_windows, partition_texts = hierarchy.layers(cell)
            partitions[cell] = flat_difference(reference, revised, cell, partition_windows, partition_texts)
    except (InputError, OSError, xml.etree.ElementTree.ParseError) as error:
        print(f"FAIL input: {error}")
        return 2

    # Table of the layers that differ
    order = sorted(differing, key=lambda key: (key not in allowed, key))
    lines = [f"{args.top}: {args.revised} against {args.reference}, {len(keys)} layers compared", ""]
    lines.append(f"{'Layer':<12} {'GDS':>8} {'Polygons':>10} {'Area (um2)':>12} {'Texts':>7}  Allowed")
    for key in order:
        polygons, area, text_count = differing[key]
        lines.append(f"{layer_label(names, key):<12} {f'{key[0]}/{key[1]}':>8} {polygons:>10} {area:>12.4f} "
                     f"{text_count:>7}  {'yes' if key in allowed else 'no'}")
    if not order:
        lines.append("(no layer differs)")
    lines.append("")
    for cell, cell_differing in partitions.items():
        if cell_differing:
            changed = ", ".join(layer_label(names, key) for key in sorted(cell_differing))
            lines.append(f"FAIL {cell}: differs on {changed}")
        else:
            lines.append(f"PASS {cell}: identical on every layer")
    refused = [layer_label(names, key) for key in order if key not in allowed]
    if refused:
        lines.append(f"FAIL layers: {len(refused)} of {len(order)} differing layers not allowed ({', '.join(refused)})")
    else:
        lines.append(f"PASS layers: {len(order)} differing layers, all allowed")
    failed = bool(refused) or any(partitions.values())
    lines.append("GDS COMPARE FAIL" if failed else "GDS COMPARE PASS")

    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
