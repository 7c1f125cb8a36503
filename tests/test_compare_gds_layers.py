#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_compare_gds_layers.py
# Layer comparison on damaged copies of a stream
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
CHECKER = os.path.join(SCRIPTS, "compare_gds_layers.py")
sys.path.insert(0, SCRIPTS)
import compare_gds_layers


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

# Off the manufacturing grid of the routes, so that a moved shape cannot land on another
SHIFT_DBU = 44


def first_shape(cell, index):
    for shape in cell.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
        if shape.bbox().area() > 0:
            return shape
    raise LookupError(f"cell {cell.name} has no shape of its own on layer {index}")


def move_shape(layout, cell_name, key):
    shape = first_shape(layout.cell(cell_name), layout.layer(*key))
    place = shape.bbox()
    shape.transform(db.Trans(SHIFT_DBU, SHIFT_DBU))
    return f"{cell_name} {key[0]}/{key[1]} at {place.to_dtype(layout.dbu)}"


# One placement of the kit cell with the most shapes on the layer, placed at the top, takes
# a copy of that cell with one shape moved, so the other placements keep their drawing
def move_shape_in_one_instance(layout, top, key):
    index = layout.layer(*key)
    top_index = layout.cell(top).cell_index()
    leaves = [cell for cell in layout.each_cell() if cell.child_instances() == 0 and
              any(parent.parent_cell_index() == top_index for parent in cell.each_parent_inst())]
    if not leaves:
        raise LookupError(f"no leaf cell placed in {top}")
    cell = max(leaves, key=lambda leaf: (leaf.shapes(index).size(), leaf.name))
    if cell.shapes(index).is_empty():
        raise LookupError(f"no leaf cell of {top} with shapes on {key[0]}/{key[1]}")
    instance = next(parent.child_inst() for parent in cell.each_parent_inst()
                    if parent.parent_cell_index() == top_index)
    copy = layout.create_cell(f"{cell.name}_MOVED")
    copy.copy_shapes(cell)
    shape = first_shape(copy, index)
    shape.transform(db.Trans(SHIFT_DBU, SHIFT_DBU))
    instance.cell_index = copy.cell_index()
    return f"one {cell.name} at {instance.dcplx_trans.disp} on {key[0]}/{key[1]}"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checker(revised, args):
    command = [sys.executable, CHECKER, "--reference", args.reference, "--revised", revised, "--top", args.top,
               "--technology", args.technology, "--allow", *args.allow, "--identical", *args.identical]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Show that the layer comparison fails on a damaged stream.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--identical", nargs="*", default=[])
    parser.add_argument("--routing-layer", default="M3", help="an allowed layer to move a top shape on")
    parser.add_argument("--base-layer", default="M1", help="a layer below the change to move a top shape on")
    parser.add_argument("--device-layer", default="GATE", help="a layer of the kit cells to move a shape on")
    parser.add_argument("--work", help="folder for the damaged streams")
    parser.add_argument("--jobs", type=int, default=1, help="comparisons run side by side")
    args = parser.parse_args()

    names = compare_gds_layers.layer_names(args.technology)
    by_name = {name: key for key, name in names.items()}
    if not args.identical:
        raise SystemExit("test: no cell named to stay identical")
    partition = args.identical[0]

    source = db.Layout()
    source.read(args.revised)

    def damaged(damage):
        def write(path):
            layout = source.dup()
            print(f"    moved {damage(layout)}")
            layout.write(path)
        return write

    def row(layer):
        return r"^" + re.escape(layer) + r"\s+\d+/\d+\s+[1-9]"

    routing, base, device = (by_name[name] for name in (args.routing_layer, args.base_layer, args.device_layer))
    cases = [
        ("revised stream as given", None, 0, [r"^GDS COMPARE PASS$"]),
        (f"one {args.routing_layer} shape moved at the top",
         damaged(lambda layout: move_shape(layout, args.top, routing)),
         0, [row(args.routing_layer), r"^GDS COMPARE PASS$"]),
        (f"one {args.base_layer} shape moved at the top",
         damaged(lambda layout: move_shape(layout, args.top, base)),
         1, [row(args.base_layer), r"^FAIL layers: .*\b" + re.escape(args.base_layer) + r"\b"]),
        (f"one {args.device_layer} shape moved in one cell",
         damaged(lambda layout: move_shape_in_one_instance(layout, args.top, device)),
         1, [row(args.device_layer), r"^FAIL layers: .*\b" + re.escape(args.device_layer) + r"\b"]),
        (f"one {args.routing_layer} shape moved in {partition}",
         damaged(lambda layout: move_shape(layout, partition, routing)),
         1, [r"^FAIL " + re.escape(partition) + r": differs on " + re.escape(args.routing_layer)]),
        ("revised stream missing", "missing", 2, [r"^FAIL input: no stream"]),
    ]

    # Damaged streams are written one by one, then checked side by side
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        paths = []
        for index, (name, damage, _, _) in enumerate(cases):
            if damage is None:
                paths.append(args.revised)
                continue
            paths.append(os.path.join(folder, f"case_{index}.gds"))
            if damage != "missing":
                print(f"case {name}")
                damage(paths[-1])
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda path: run_checker(path, args), paths))

    failures = 0
    for (name, _, expected, patterns), (status, output) in zip(cases, results):
        missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
        ok = status == expected and not missing
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, expected {expected}")
        table = [line for line in output.splitlines()
                 if re.match(r"(\S+\s+\d+/\d+\s+\d+|FAIL |PASS \w+:|GDS COMPARE)", line)]
        for line in table:
            print(f"    {line}")
        if not ok:
            failures += 1
            print(f"    not seen: {missing}")
            print(output)

    print("TEST PASS" if failures == 0 else f"TEST FAIL ({failures} cases)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
