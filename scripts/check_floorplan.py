#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, scan and spare cell rules on a DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import re
import sys
import tomllib


class InputError(Exception):
    pass


# LEF sizes, classes and pins

def read_lef(paths):
    sizes = {}
    classes = {}
    terminals = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    terminals[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    terminals[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    terminals[macro][pin][words[0].lower()] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        raise InputError("no MACRO sizes in the LEF files")
    return sizes, classes, terminals


# DEF reader

def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError("DEF has no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise InputError("DEF has no DIEAREA")
    design["die"] = tuple(float(v) / scale for v in die.groups())
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [(float(x) / scale, float(y) / scale, int(nx), int(ny), float(sx) / scale, float(sy) / scale)
                      for x, y, nx, ny, sx, sy in rows]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("DEF has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match:
            status = match.group(1)
            x = float(match.group(2)) / scale
            y = float(match.group(3)) / scale
            orient = match.group(4)
        components[name.replace("\\", "")] = (master, status, x, y, orient)
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "xy": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            }
    design["pins"] = pins

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            body = entry.split("+")[0]
            nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets
    return design


# Rules

# Orientation names as DEF writes them
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
ROTATED = {"E", "W", "FE", "FW"}


def def_orient(name):
    return ORIENTATIONS.get(name, name)


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def matching(names, pattern):
    return sorted(n for n in names if fnmatch.fnmatchcase(n, pattern))


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def component_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        if x is None:
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise InputError("DEF has no ROW statements")
    left = min(r[0] for r in rows)
    right = max(r[0] + r[2] * r[4] for r in rows)
    bottom = min(r[1] for r in rows)
    top = max(r[1] for r in rows) + design["row_height"]
    return left, bottom, right, top


def edge_of(point, die, tolerance=0.5):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def check_outline(rules, design, report):
    outline = rules.get("outline")
    if not outline:
        return
    x0, y0, x1, y1 = design["die"]
    for key, size in (("width_um", x1 - x0), ("height_um", y1 - y0)):
        low, high = outline[key]
        report.rule(f"outline.{key}", low <= size <= high, f"{size:.2f} um, allowed {low} to {high}")


def check_utilization(rules, design, sizes, classes, report):
    limits = rules.get("utilization")
    if not limits:
        return
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom)
    area = 0.0
    for name, (master, status, x, y, orient) in design["components"].items():
        kind = classes.get(master, "")
        if kind.startswith("CORE SPACER") or "FILL" in master.upper() or "DECAP" in master.upper():
            continue
        width, height = sizes[master]
        area += width * height
    percent = 100.0 * area / core
    low, high = limits["percent"]
    detail = f"{percent:.1f}% of {core:.0f} um2 (cells, taps and macros), allowed {low} to {high}"
    if design["routed"]:
        print(f"note utilization: {detail} at placement; routed figure not judged")
        return
    report.rule("utilization", low <= percent <= high, detail)


def check_macros(rules, design, boxes, report):
    x0, y0, x1, y1 = design["die"]
    middle_x = (x0 + x1) / 2.0
    middle_y = (y0 + y1) / 2.0
    for entry in rules.get("macro", []):
        names = matching(design["components"], entry["instance"])
        count = entry.get("count", 1)
        if len(names) != count:
            report.rule(f"macro.{entry['instance']}", False, f"{len(names)} instances match, expected {count}")
            continue
        want = def_orient(entry["orient"])
        for name in names:
            master, status, x, y, orient = design["components"][name]
            report.rule(f"macro.{name}.orient", status in ("PLACED", "FIXED") and orient == want,
                        f"{status} {orient}, expected {want}")
            corner = entry.get("corner")
            if not corner:
                continue
            box = boxes[name]
            halves = {"west": box[2] <= middle_x, "east": box[0] >= middle_x,
                      "south": box[3] <= middle_y, "north": box[1] >= middle_y}
            ok = all(halves[side] for side in corner.split("_"))
            detail = f"box ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f}), expected {corner}"
            reach = entry.get("edge_um")
            if reach is not None and ok:
                left, bottom, right, top = core_box(design)
                gaps = {"west": box[0] - left, "east": right - box[2], "south": box[1] - bottom, "north": top - box[3]}
                far = [f"{side} {gaps[side]:.2f} um" for side in corner.split("_") if gaps[side] > reach]
                ok = not far
                detail += f" within {reach} um of the core edges" + (f", but {', '.join(far)} away" if far else "")
            report.rule(f"macro.{name}.corner", ok, detail)


def check_keepout(rules, design, boxes, report):
    keepout = rules.get("keepout")
    if not keepout:
        return
    halo = keepout["halo_um"]
    pin_halo = keepout.get("pin_side_um", halo)
    pins_east_in_frame = keepout.get("pin_edge", "west") == "east"
    allowed = keepout.get("allowed", [])
    macros = {n for entry in rules.get("macro", []) for n in matching(design["components"], entry["instance"])}
    regions = []
    for macro in sorted(macros):
        west = south = east = north = halo
        # A mirror about the y axis, alone or in a half turn, moves the pins to the other side
        if pins_east_in_frame != (design["components"][macro][4] in ("FN", "S")):
            east = pin_halo
        else:
            west = pin_halo
        box = boxes[macro]
        regions.append((macro, (box[0] - west, box[1] - south, box[2] + east, box[3] + north)))
    crossed = []
    for x, y, count, _rows, step, _step_y in design["rows"]:
        row = (x, y, x + count * step, y + design["row_height"])
        crossed += [f"row at ({x:.2f} {y:.2f}) by {macro}" for macro, region in regions if overlaps(row, region)]
    report.rule("keepout.rows", not crossed,
                f"{len(crossed)} rows reach into a halo of {halo} um ({pin_halo} um on the pin side)" +
                (f", e.g. {crossed[:3]}" if crossed else ""))

    # A global placement may still overlap the halos, which legalization clears
    if not design["legal"]:
        return
    intruders = []
    for name, box in boxes.items():
        if name in macros:
            continue
        master = design["components"][name][0]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in allowed):
            continue
        for macro, region in regions:
            if overlaps(box, region):
                intruders.append(f"{name} by {macro}")
                break
    report.rule("keepout.cells", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro ({pin_halo} um on its pin side)" +
                (f", e.g. {intruders[:3]}" if intruders else ""))


def check_channels(rules, design, boxes, report):
    channel = rules.get("channels")
    if not channel:
        return
    blocks = sorted((boxes[n] for n in matching(design["components"], channel["instance"])), key=lambda b: (b[1], b[0]))
    rows = []
    for box in blocks:
        row = next((r for r in rows if box[1] < r[0][3] and r[0][1] < box[3]), None)
        if row is None:
            rows.append([box])
        else:
            row.append(box)
    gaps = []
    spaces = []
    for row in rows:
        row.sort()
        for left, right in zip(row, row[1:]):
            gaps.append(right[0] - left[2])
            spaces.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    if not gaps:
        report.rule("channels.width", False, f"no two blocks of {channel['instance']} share a row")
        return
    ok = min(gaps) > 0 and max(gaps) <= channel["max_um"]
    report.rule("channels.width", ok,
                f"{len(gaps)} channels in {len(rows)} rows, {min(gaps):.2f} to {max(gaps):.2f} um wide, limit {channel['max_um']}")
    block_names = set(matching(design["components"], channel["instance"]))
    inside = [n for n, box in boxes.items() if n not in block_names and any(overlaps(box, s) for s in spaces)]
    report.rule("channels.empty", not inside,
                f"{len(inside)} cells in the channels" + (f", e.g. {inside[:3]}" if inside else ""))


def check_pins(rules, design, report):
    pin_rules = rules.get("pins")
    if not pin_rules:
        return
    wrong = []
    unplaced = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            unplaced.append(name)
            continue
        side = edge_of(pin["xy"], design["die"])
        layers.add(pin["layer"])
        base = re.sub(r"\[\d+\]$", "", name)
        want = next((edge for pattern, edge in pin_rules["edges"].items() if fnmatch.fnmatchcase(base, pattern)),
                    pin_rules.get("default"))
        allowed = want if isinstance(want, list) else [want]
        if side not in allowed:
            wrong.append(f"{name} on {side}, expected {'/'.join(str(a) for a in allowed)}")
    report.rule("pins.placed", not unplaced, f"{len(unplaced)} signal pins unplaced" +
                (f", e.g. {unplaced[:3]}" if unplaced else ""))
    report.rule("pins.edges", not wrong, f"{len(wrong)} pins on a wrong edge" + (f", e.g. {wrong[:3]}" if wrong else ""))
    allowed_layers = set(pin_rules.get("layers", []))
    if allowed_layers:
        report.rule("pins.layers", layers <= allowed_layers,
                    f"pin layers {sorted(str(l) for l in layers)}, allowed {sorted(allowed_layers)}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"{name} is not a metal layer")
    return int(match.group(1))


def check_settings(rules, settings_paths, report):
    wanted = rules.get("settings", {})
    if not wanted:
        return
    if not settings_paths:
        raise InputError("rules name settings, but no --settings file is given")
    text = "\n".join(open(path).read() for path in settings_paths)
    for key, rule in wanted.items():
        match = re.search(rf"^\s*set\s+{re.escape(key)}\s+(\{{[^}}]*\}}|\"[^\"]*\"|\S+)", text, re.M)
        if not match:
            report.rule(f"settings.{key}", False, "not set")
            continue
        found = match.group(1).strip('{}"').strip()
        if not isinstance(rule, dict):
            try:
                ok = float(found) == float(rule)
            except ValueError:
                ok = found == str(rule)
            report.rule(f"settings.{key}", ok, f"{found}, expected {rule}")
        elif "top_layer" in rule:
            used = [int(n) for n in re.findall(r"M(\d+)", found)]
            top = max(used) if used else None
            ok = top is not None and top <= layer_number(rule["top_layer"])
            report.rule(f"settings.{key}", ok, f"{found}, highest allowed {rule['top_layer']}")
        else:
            value = float(found)
            ok = value <= rule.get("max", value) and value >= rule.get("min", value)
            report.rule(f"settings.{key}", ok, f"{found}, allowed {rule.get('min', '-')} to {rule.get('max', '-')}")


def net_maps(design):
    net_of = {}
    port_net = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net
    return net_of, port_net


# The port that a clock pin traces back to through buffers and gates, else the last net
def clock_root(design, net_of, inst, clock_pin, clock_through):
    components = design["components"]
    nets = design["nets"]
    net = net_of.get((inst, clock_pin))
    for _ in range(64):
        if net is None:
            return None
        port = next((p for i, p in nets[net] if i == "PIN"), None)
        if port is not None:
            return port
        step = None
        for driver, pin in nets[net]:
            for pattern, (pin_in, pin_out) in clock_through.items():
                if pin == pin_out and fnmatch.fnmatchcase(components[driver][0], pattern):
                    step = net_of.get((driver, pin_in))
        if step is None:
            return net
        net = step
    return net


def spare_masters(rules):
    return [entry["master"] for entry in rules.get("spares", {}).get("mix", {}).values()]


def check_chains(rules, design, report):
    scan = rules.get("scan")
    if not scan:
        return
    components = design["components"]
    nets = design["nets"]
    net_of, port_net = net_maps(design)

    def master_in(inst, patterns):
        return any(fnmatch.fnmatchcase(components[inst][0], p) for p in patterns)

    # Spare flops stay off the chains, so only a spare name on a spare master is let through
    spare_prefix = rules.get("spares", {}).get("prefix")
    scan_flops = {n for n, c in components.items() if fnmatch.fnmatchcase(c[0], scan["flop_master"])}
    plain_flops = sorted(n for n in components if master_in(n, scan.get("plain_flop_masters", [])))
    spare_flops = [n for n in plain_flops
                   if spare_prefix and n.startswith(spare_prefix) and master_in(n, spare_masters(rules))]
    plain_flops = [n for n in plain_flops if n not in spare_flops]
    report.rule("scan.all_flops_scan", not plain_flops,
                f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, {len(spare_flops)} spare flops" +
                (f", e.g. {plain_flops[:3]}" if plain_flops else ""))

    clock_through = scan.get("clock_through", {})

    # The next flop's scan input, directly or behind buffers that repair may have added
    pass_through = scan.get("pass_through", {})

    def next_flop(net):
        frontier = [net]
        for _ in range(16):
            later = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN":
                        continue
                    if pin == scan["si_pin"] and inst in scan_flops:
                        return inst
                    for pattern, (pin_in, pin_out) in pass_through.items():
                        if pin == pin_in and fnmatch.fnmatchcase(components[inst][0], pattern):
                            out = net_of.get((inst, pin_out))
                            if out is not None:
                                later.append(out)
            frontier = later
        return None

    def reaches_port(net, port):
        frontier = [net]
        for _ in range(16):
            later = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin == port:
                        return True
                    for pattern, (pin_in, pin_out) in pass_through.items():
                        if inst != "PIN" and pin == pin_in and fnmatch.fnmatchcase(components[inst][0], pattern):
                            out = net_of.get((inst, pin_out))
                            if out is not None:
                                later.append(out)
            frontier = later
        return False

    # Ports below first_port belong to chains of blocks inside this level
    ports = sorted(int(m.group(1)) for name in design["pins"]
                   for m in [re.fullmatch(re.escape(scan["in_port"]) + r"\[(\d+)\]", name)] if m)
    ports = [index for index in ports if index >= scan.get("first_port", 0)]
    report.rule("scan.chain_count", len(ports) == scan["chains"],
                f"{len(ports)} {scan['in_port']} ports, expected {scan['chains']}")

    visited = set()
    lengths = []
    problems = []
    for index in ports:
        in_name = f"{scan['in_port']}[{index}]"
        out_name = f"{scan['out_port']}[{index}]"
        net = port_net.get(in_name)
        count = 0
        roots = set()
        while net is not None:
            flop = next_flop(net)
            if flop is None:
                break
            if flop in visited:
                problems.append(f"{flop} is reached twice")
                net = None
                break
            visited.add(flop)
            count += 1
            roots.add(clock_root(design, net_of, flop, scan["clock_pin"], clock_through))
            net = net_of.get((flop, scan["q_pin"]))
        lengths.append(count)
        if count == 0:
            problems.append(f"chain {index} holds no flop")
        elif net is None or not reaches_port(net, out_name):
            problems.append(f"chain {index} does not end on {out_name}")
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(r) for r in roots)}")
    longest = max(lengths, default=0)
    report.rule("scan.chain_length", bool(lengths) and longest <= scan["max_flops"],
                f"{len(lengths)} chains, {min(lengths, default=0)} to {longest} flops, limit {scan['max_flops']}")
    report.rule("scan.all_stitched", scan_flops <= visited,
                f"{len(visited & scan_flops)} of {len(scan_flops)} scan flops on chains")
    report.rule("scan.chains", not problems,
                "; ".join(problems[:3]) if problems else "each chain runs from its input to its output on one clock")


# Spare cells

# Spare groups by name, with the kind that each name gives, and functional cells by class and master
def spare_groups(spares, design, classes):
    components = design["components"]
    name_pattern = re.compile(spares["name"])
    groups = collections.defaultdict(list)
    strays = []
    functional = []
    for name, (master, status, x, y, orient) in components.items():
        if master not in classes:
            raise InputError(f"no LEF class for {master}")
        if name.startswith(spares["prefix"]):
            match = name_pattern.fullmatch(name)
            if match:
                groups[match.group(1)].append((name, match.group(2)))
            else:
                strays.append(name)
            continue
        cell_class = classes[master]
        if not cell_class.startswith("CORE"):
            continue
        if any(fnmatch.fnmatchcase(cell_class, p) for p in spares["physical_classes"]):
            continue
        if any(fnmatch.fnmatchcase(master, p) for p in spares["physical_masters"]):
            continue
        functional.append(name)
    return groups, strays, functional


def box_centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


# Spare pins that a metal-only change connected, and the spares it used
def read_connected_spares(path):
    pins = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if words[0] == "pin" and len(words) == 4:
                key = (words[1].replace("\\", ""), words[2])
                if key in pins:
                    raise InputError(f"{where}: {key[0]} {key[1]} is listed twice")
                pins[key] = words[3].replace("\\", "")
            elif words[0] == "cell" and len(words) >= 4:
                name = words[1].replace("\\", "")
                if name in cells:
                    raise InputError(f"{where}: cell {name} is listed twice")
                cells[name] = (words[2], " ".join(words[3:]))
            else:
                raise InputError(f"{where}: neither a pin nor a cell record: {line.strip()}")
    return {"pins": pins, "cells": cells}


def check_spares(rules, design, boxes, classes, terminals, report, connected=None):
    spares = rules.get("spares")
    if not spares:
        report.rule("spares", False, "no spare cell rules for this level")
        return
    components = design["components"]
    mix = spares["mix"]

    def kind_of(master):
        return next((kind for kind, entry in mix.items() if fnmatch.fnmatchcase(master, entry["master"])), None)

    groups, strays, functional = spare_groups(spares, design, classes)
    spare_names = {name for cells in groups.values() for name, _ in cells}
    used = set(connected["cells"]) & spare_names if connected else set()

    # Count
    total = sum(len(cells) for cells in groups.values()) + len(strays)
    unused = total - len(used)
    percent = 100.0 * unused / (len(functional) + len(used)) if functional else 0.0
    low, high = spares["percent"]
    report.rule("spares.count", unused > 0 and low <= percent <= high,
                (f"{unused} unused cells ({len(used)} in use)" if connected else f"{total} cells") +
                f" in {len(groups)} groups, {percent:.2f}% of {len(functional) + len(used):,} functional cells, "
                f"allowed {low} to {high}%")

    # Mix, with the cells in use still counted toward their group's place
    totals = collections.Counter()
    in_use = collections.Counter()
    complete = []
    placed = []
    faults = [f"{name} has no group" for name in strays]
    for group, cells in sorted(groups.items()):
        found = collections.Counter()
        problems = []
        for name, named_kind in cells:
            master = components[name][0]
            kind = kind_of(master)
            if kind is None or kind != named_kind:
                problems.append(f"{name} is a {master}")
            elif name not in boxes or components[name][1] not in ("PLACED", "FIXED"):
                problems.append(f"{name} is not placed")
            else:
                found[kind] += 1
                if name in used:
                    in_use[kind] += 1
                else:
                    totals[kind] += 1
        problems += [f"{found[kind]} {kind}, expected {entry['count']}"
                     for kind, entry in mix.items() if found[kind] != entry["count"]]
        if problems:
            faults.append(f"{group}: {', '.join(problems[:3])}")
            continue
        placed.append(group)
        if not any(name in used for name, _ in cells):
            complete.append(group)
    detail = f"{len(complete)} of {len(groups)} groups complete"
    if connected:
        detail += f" and unused, {len(placed) - len(complete)} with cells in use"
    detail += (f", {'; '.join(faults[:3])}" if faults else "") + \
        f"; {'unused ' if connected else ''}per kind " + ", ".join(f"{kind} {totals[kind]}" for kind in mix)
    if connected:
        detail += "; in use " + (", ".join(f"{kind} {count}" for kind, count in sorted(in_use.items())) or "none")
    report.rule("spares.mix", bool(groups) and not faults, detail)

    # Distance from every functional cell to the nearest group
    def centre_of(group):
        points = [box_centre(boxes[name]) for name, _ in groups[group]]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    limit = spares["max_distance_um"]
    centres = {group: centre_of(group) for group in placed}
    unplaced = [name for name in functional if name not in boxes]
    reached = [name for name in functional if name in boxes] + sorted(used & set(boxes))
    nearest = []
    for name in reached:
        x, y = box_centre(boxes[name])
        nearest.append((name, sorted((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())))

    def reach(groups_held):
        worst, worst_cell = 0.0, None
        for name, order in nearest:
            distance = next((d for d, group in order if group in groups_held), None)
            if distance is None:
                return None, None
            if distance > worst:
                worst, worst_cell = distance, name
        return worst, worst_cell

    # A metal-only change moves no cell, so on the changed design the grid is still judged
    # with the cells in use, and the reach of the unused spares is reported beside it
    worst, worst_cell = reach(set(centres))
    if centres:
        detail = (f"largest distance {worst:.2f} um (cell {worst_cell}) against {limit} um, to {len(centres)} "
                  f"complete groups" + (", cells in use included" if connected else ""))
    else:
        detail = "no complete group to measure from"
    report.rule("spares.distance", bool(centres) and not unplaced and worst <= limit,
                detail + (f", {len(unplaced)} cells unplaced" if unplaced else ""))
    if connected and centres:
        unused_worst, unused_cell = reach(set(complete))
        kinds = []
        for kind in mix:
            holding = {group for group in placed
                       if any(k == kind and name not in used for name, k in groups[group])}
            kind_worst, _ = reach(holding)
            kinds.append(f"{kind} {kind_worst:.1f}" if kind_worst is not None else f"{kind} none left")
        unused_detail = (f"{unused_worst:.2f} um (cell {unused_cell}) to {len(complete)} complete unused groups"
                         if unused_worst is not None else "no complete unused group")
        print(f"note spares.reach: largest distance {unused_detail}; to the nearest group with an unused spare "
              f"of each kind, in um: {', '.join(kinds)}; not judged, since a metal-only change places no spare")

    # Listed pins on their listed nets
    net_of = net_maps(design)[0]
    nets = design["nets"]
    tie_kinds = set(spares["tie_kinds"])
    clock_pin = spares["clock_pin"]
    clock_through = rules["scan"]["clock_through"]

    def pins_of(name, direction):
        master = components[name][0]
        if master not in terminals or not terminals[master]:
            raise InputError(f"no LEF pins for {master}")
        return [pin for pin, info in terminals[master].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def is_tie(inst):
        return inst != "PIN" and classes.get(components[inst][0], "").startswith("CORE TIE")

    listed = connected["pins"] if connected else {}
    if connected:
        wrong = []
        for name, (master, function) in sorted(connected["cells"].items()):
            if name not in spare_names:
                wrong.append(f"{name} is not a spare of the design")
            elif components[name][0] != master:
                wrong.append(f"{name} is a {components[name][0]}, listed as {master}")
            elif not any((name, pin) in listed for pin in pins_of(name, "OUTPUT")):
                wrong.append(f"{name} has no connected output")
        on_net = 0
        for (name, pin), net in sorted(listed.items()):
            if name not in connected["cells"]:
                wrong.append(f"{name} {pin} has no cell record")
                continue
            if name not in spare_names:
                continue
            if pin not in pins_of(name, "INPUT") + pins_of(name, "OUTPUT"):
                wrong.append(f"{name} has no signal pin {pin}")
                continue
            if pin == clock_pin:
                wrong.append(f"{name} {pin} is listed, but a spare flop keeps its clock leaf")
                continue
            found = net_of.get((name, pin))
            if found is None:
                wrong.append(f"{name} {pin} is open, listed on {net}")
            elif found != net:
                tied = any(is_tie(inst) for inst, _ in nets[found])
                wrong.append(f"{name} {pin} is on {found}" + (", its tie," if tied else "") + f" listed on {net}")
            elif any(is_tie(inst) for inst, _ in nets[found]):
                wrong.append(f"{name} {pin} is listed on the tie net {net}")
            elif len(nets[found]) < 2:
                wrong.append(f"{name} {pin} is alone on {net}")
            else:
                on_net += 1
        if not listed:
            wrong.append("the list holds no pin")
        report.rule("spares.connected", not wrong,
                    f"{on_net} of {len(listed)} listed pins of {len(connected['cells'])} spares on their listed nets" +
                    (f"; {len(wrong)} {'fault' if len(wrong) == 1 else 'faults'}, e.g. {'; '.join(wrong[:3])}"
                     if wrong else ""))

    # Ties, open outputs and clocks of every pin not listed
    tied = opened = clocked = 0
    misses = []
    clock_misses = []
    for group, cells in sorted(groups.items()):
        ties = {(name, pin) for name, kind in cells if kind in tie_kinds for pin in pins_of(name, "OUTPUT")}
        for name, kind in cells:
            if kind in tie_kinds:
                continue
            for pin in pins_of(name, "INPUT"):
                net = net_of.get((name, pin))
                if pin == clock_pin:
                    if net is None or any(is_tie(inst) for inst, _ in nets[net]):
                        misses.append(f"{name} {pin} is tied or open")
                        continue
                    root = clock_root(design, net_of, name, clock_pin, clock_through)
                    if root == spares["clock_port"]:
                        clocked += 1
                    else:
                        clock_misses.append(f"{name} {pin} from {root}")
                elif (name, pin) in listed:
                    continue
                elif net is not None and ties & set(nets[net]):
                    tied += 1
                else:
                    misses.append(f"{name} {pin} on {net}, not on a tie of {group}" +
                                  (", and not listed" if connected else ""))
            for pin in pins_of(name, "OUTPUT"):
                net = net_of.get((name, pin))
                if (name, pin) in listed:
                    continue
                if net is not None and len(nets[net]) > 1:
                    opened += 1
                    misses.append(f"{name} {pin} drives {net}" + (", not listed" if connected else ""))
    report.rule("spares.ties", tied > 0 and not misses,
                f"{tied} inputs on their own group's ties, {opened} outputs connected" +
                (f" outside the {len(listed)} listed pins" if connected else "") +
                (f"; {'; '.join(misses[:3])}" if misses else ""))
    report.rule("spares.clock", clocked > 0 and not clock_misses,
                f"{clocked} spare clock pins reach {spares['clock_port']}" +
                (f"; {len(clock_misses)} do not, e.g. {'; '.join(clock_misses[:3])}" if clock_misses else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed or routed DEF and the flow settings to the floorplan, scan and spare cell rules. "
                    "Exit status 1 when a rule fails, 2 when an input cannot be read.")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so keep-outs are judged by the rows alone")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: the utilization rule, which holds at placement, is only reported")
    parser.add_argument("--connected-spares", metavar="LIST",
                        help="spare pins that a metal-only change connected ('pin INSTANCE PIN NET' and "
                             "'cell INSTANCE MASTER FUNCTION' lines): those pins must be on their nets, and the "
                             "count, mix and reach are of the unused spares")
    args = parser.parse_args()
    try:
        with open(args.rules, "rb") as handle:
            rules = tomllib.load(handle)[args.level]
        sizes, classes, terminals = read_lef(args.lef)
        design = read_def(args.def_path)
        design["row_height"] = rules.get("row_height_um", 0.27)
        design["legal"] = not args.global_placement
        design["routed"] = args.routed
        boxes = component_boxes(design, sizes)
        connected = read_connected_spares(args.connected_spares) if args.connected_spares else None
        report = Report()
        check_outline(rules, design, report)
        check_utilization(rules, design, sizes, classes, report)
        check_macros(rules, design, boxes, report)
        check_keepout(rules, design, boxes, report)
        check_channels(rules, design, boxes, report)
        check_pins(rules, design, report)
        check_settings(rules, args.settings, report)
        check_chains(rules, design, report)
        check_spares(rules, design, boxes, classes, terminals, report, connected)
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"{'FLOORPLAN PASS' if report.failed == 0 else 'FLOORPLAN FAIL'} ({report.failed} rules failed)")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
