#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_port_arcs.py
# Partition view output arcs held to the flat top
# ----------------------------------------------------------------------------

import argparse
import re
import sys

EDGES = ("rise", "fall")
SIDES = ("late", "early")

# Offsets below this are left alone, as in the view's own port arcs
SMALLEST_OFFSET = 0.05


class ArcError(Exception):
    pass


def read_arrivals(path, kind, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ArcError(f"{path} cannot be read: {error.strerror}")
    header = {}
    arrivals = {}
    untimed = None
    for count, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{count}"
        if not fields:
            continue
        if fields[0] in ("kind", "mode", "corner") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "untimed" and len(fields) == 2 and fields[1].isdigit():
            untimed = int(fields[1])
        elif fields[0] == "arrival" and len(fields) == 7 and fields[2] in EDGES and fields[3] in SIDES:
            try:
                value = float(fields[6])
            except ValueError:
                raise ArcError(f"{where}: line '{line}' cannot be read")
            arrivals[(fields[1], fields[2], fields[3], fields[4])] = value
        else:
            raise ArcError(f"{where}: line '{line}' cannot be read")
    expected = {"kind": kind, "mode": mode, "corner": corner}
    if header != expected:
        raise ArcError(f"{path}: header {header} is not {expected}")
    if untimed is None:
        raise ArcError(f"{path}: no untimed count, so the session did not finish")
    if not arrivals:
        raise ArcError(f"{path}: no arrival")
    return arrivals


def port_offsets(flat, view):
    """Late offsets raise, early offsets lower, each by the worst instance and load."""
    missing = sorted(set(flat) ^ set(view))
    if missing:
        shown = ", ".join(" ".join(key) for key in missing[:5])
        raise ArcError(f"{len(missing)} arrivals are missing from one session, such as {shown}")
    offsets = {}
    worst = {}
    for key, flat_arrival in flat.items():
        output_pin, edge, side, load = key
        port = output_pin.split("/", 1)[1]
        difference = flat_arrival - view[key]
        slot = (port, side, edge)
        if side == "late":
            if difference > offsets.get(slot, 0.0):
                offsets[slot] = difference
                worst[slot] = (output_pin, load)
        elif difference < offsets.get(slot, 0.0):
            offsets[slot] = difference
            worst[slot] = (output_pin, load)
    held = {slot: value for slot, value in offsets.items() if abs(value) > SMALLEST_OFFSET}
    return held, worst


def shifted_values(rows, offset):
    values = re.findall(r'"([^"]*)"', " ".join(rows))
    if not values:
        raise ArcError("a table without values")
    shifted = []
    for row in values:
        shifted.append(",".join(f"{float(value) + offset:.2f}" for value in row.split(",")))
    quoted = [f'"{row}"' for row in shifted]
    return " values(" + ",\\\n ".join(quoted) + ");"


def rewrite(text, offsets):
    """Clock-to-output tables of the held ports, shifted; the first rising_edge group of a
    pin with sdf_cond is the early one, as the view script writes them."""
    output = []
    pin = None
    side = None
    table = None
    rows = []
    changed = set()
    for line in text.split("\n"):
        pin_match = re.match(r'^\s*pin\("?([^")]+)"?\) \{', line)
        if pin_match:
            pin = pin_match.group(1)
        elif re.match(r"^\s*timing\(\) \{", line):
            side = None
        elif re.search(r"timing_type : rising_edge;", line):
            side = "late"
        elif side == "late" and re.search(r"sdf_cond :", line):
            side = "early"
        elif re.search(r"timing_type : ", line):
            side = None
        table_match = re.match(r"^\s*cell_(rise|fall)\(\w+\) \{", line)
        if table_match and side is not None:
            table = table_match.group(1)
            rows = []
            output.append(line)
            continue
        if table is None:
            output.append(line)
            continue
        if not re.match(r"^\s*\}", line):
            rows.append(line)
            continue
        offset = offsets.get((pin, side, table))
        if offset is None:
            output.extend(rows)
        else:
            output.append(shifted_values(rows, offset))
            changed.add((pin, side, table))
        output.append(line)
        table = None
    unmatched = sorted(set(offsets) - changed)
    if unmatched:
        shown = ", ".join(" ".join(slot) for slot in unmatched[:5])
        raise ArcError(f"{len(unmatched)} held arcs have no table in the view, such as {shown}")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="timing view as the view script wrote it")
    parser.add_argument("--flat-arrivals", required=True)
    parser.add_argument("--view-arrivals", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        flat = read_arrivals(arguments.flat_arrivals, "flat", arguments.mode, arguments.corner)
        view = read_arrivals(arguments.view_arrivals, "view", arguments.mode, arguments.corner)
        offsets, worst = port_offsets(flat, view)
        try:
            text = open(arguments.view).read()
        except OSError as error:
            raise ArcError(f"{arguments.view} cannot be read: {error.strerror}")
        text = rewrite(text, offsets)
    except ArcError as error:
        print(f"port arcs: FAIL {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)

    print(f"port arcs: {len(flat)} arrivals compared, {len(offsets)} clock-to-output tables held")
    for side in SIDES:
        moved = {slot: value for slot, value in offsets.items() if slot[1] == side}
        if not moved:
            print(f"port arcs: no {side} table moved")
            continue
        slot = max(moved, key=lambda key: abs(moved[key]))
        output_pin, load = worst[slot]
        print(f"port arcs: {len(moved)} {side} tables moved, at most {moved[slot]:+.2f} ps "
              f"({slot[0]} {slot[2]}, {output_pin} to {load})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
