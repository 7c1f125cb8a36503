#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py
# Pin edges, closed layers and supply straps of an abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise SystemExit(f"check_abstract: layer range {text} is not of the form M1-M6")
    return [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"check_abstract: {path} cannot be read ({error})")

    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check_abstract: {path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise SystemExit(f"check_abstract: {path} gives no SIZE")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    obstructions = {}
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                obstructions.setdefault(layer, []).append(tuple(map(float, rect.groups())))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, obstructions


def edges_of(shape, width, height, tolerance=1e-3):
    _, x0, y0, x1, y1 = shape
    found = set()
    if abs(y0) < tolerance:
        found.add("south")
    if abs(y1 - height) < tolerance:
        found.add("north")
    if abs(x0) < tolerance:
        found.add("west")
    if abs(x1 - width) < tolerance:
        found.add("east")
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks the pins, obstructions and supplies of a LEF abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-edges", nargs="+", required=True, choices=["north", "south", "east", "west"])
    parser.add_argument("--closed", required=True, help="layers closed over the whole die, as M1-M6")
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    name, width, height, pins, obstructions = read_lef(args.lef)
    results = []

    # Signal pins on the allowed edges only
    signals = {pin: data for pin, data in pins.items() if data["use"] not in SUPPLY_USES}
    counts = {}
    misplaced = []
    for pin, data in sorted(signals.items()):
        edges = set()
        for shape in data["shapes"]:
            edges |= edges_of(shape, width, height)
        if not edges or not edges <= set(args.pin_edges):
            misplaced.append(f"{pin} ({', '.join(sorted(edges)) or 'inside'})")
        for edge in edges:
            counts[edge] = counts.get(edge, 0) + 1
    spread = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    if not signals:
        results.append(("FAIL", "signal pins", "the abstract has none"))
    elif misplaced:
        results.append(("FAIL", "signal pins", f"{len(misplaced)} off the edges {' '.join(args.pin_edges)}, "
                                               f"for example {', '.join(misplaced[:3])}"))
    else:
        results.append(("PASS", "signal pins", f"{len(signals)} on {' '.join(args.pin_edges)} ({spread})"))

    # Layers closed over the whole die
    for layer in layer_range(args.closed):
        whole = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height
                    for x0, y0, x1, y1 in obstructions.get(layer, []))
        results.append(("PASS" if whole else "FAIL", f"obstruction {layer}",
                        "covers the die" if whole else "does not cover the die"))

    # Supply pins on full straps of the supply layer
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin, data in pins.items() if data["use"] == use]
        if len(supplies) != 1:
            results.append(("FAIL", f"{use.lower()} pin", f"{len(supplies)} pins, expected one"))
            continue
        pin = supplies[0]
        shapes = pins[pin]["shapes"]
        other = sorted({shape[0] for shape in shapes} - {args.supply_layer})
        straps = [shape for shape in shapes
                  if shape[0] == args.supply_layer
                  and (shape[3] - shape[1] >= 0.9 * width or shape[4] - shape[2] >= 0.9 * height)]
        outside = sorted(set().union(*(edges_of(shape, width, height) for shape in shapes)) - set(args.pin_edges))
        if other:
            results.append(("FAIL", f"supply {pin}", f"shapes on {', '.join(other)}"))
        elif outside:
            results.append(("FAIL", f"supply {pin}", f"shapes on the {', '.join(outside)} edge"))
        elif not straps:
            results.append(("FAIL", f"supply {pin}", f"no strap across the die on {args.supply_layer}"))
        else:
            results.append(("PASS", f"supply {pin}", f"{len(straps)} straps across the die on {args.supply_layer}"))

    for verdict, item, detail in results:
        print(f"{verdict}  {name:14s} {item:18s} {detail}")
    if any(verdict == "FAIL" for verdict, _, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
