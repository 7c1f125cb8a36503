#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Standard-cell power by cell class and unit
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import netlist_units
from netlist_units import InputError

WINDOWS = ("busy", "idle")
COMPONENTS = ("internal", "switching", "leakage", "total")
FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}

HOLD = re.compile(r"^(hold|eco_scan_delay_)\d+$")
REPAIR = re.compile(r"(^|_)(rebuffer|remap|split|clone|gate_clone|input|output|load_slew|max_cap|max_length|"
                    r"wire|fanout|buffer)\d+$")
SPARE = re.compile(r"^spare_")
TREE_BUFFER = re.compile(r"^clkbuf_")

SECTIONS = ("Clock network", "Registers", "Hold buffers", "Other repair cells", "Logic by unit", "Spare cells",
            "Other cells")


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def nearest_gate(level, name, clock_cells):
    """First clock gate up the clock pin's tree of a register, or None when it reaches
    the level's clock port ungated."""
    cell = level.liberty(name)
    instance = level.module.instances[name]
    nets = [net for pin in cell.clock_pins for net in instance.pins.get(pin, ())]
    seen = set()
    while nets:
        driver = level.driver.get(nets[0])
        if driver is None or driver[0] is None:
            return None
        source = driver[0]
        if source in seen:
            return None
        seen.add(source)
        if level.is_clock_gate(source):
            return source
        if source not in clock_cells:
            return None
        nets = list(level.input_nets(source))
    return None


def classify(level, clock_cells, macros):
    """Section and row of every instance of a level, with the name classes seen in each row."""
    skipped = clock_cells | {name for name in level.module.instances if SPARE.match(name)}
    units = netlist_units.attribute_units(level, skipped=skipped)
    rows = {}
    gates = {}
    for name, instance in level.module.instances.items():
        if level.is_block(name):
            continue
        if instance.master in macros:
            rows[name] = ("Macros", instance.master)
        elif SPARE.match(name):
            rows[name] = ("Spare cells", "spare cells")
        elif name in clock_cells:
            if level.is_clock_gate(name):
                rows[name] = ("Clock network", "clock gates")
            elif TREE_BUFFER.match(name):
                rows[name] = ("Clock network", "tree buffers and inverters")
            else:
                rows[name] = ("Clock network", "own clock buffers")
        elif level.is_register(name):
            gate = nearest_gate(level, name, clock_cells)
            gates[name] = gate
            rows[name] = ("Registers", "behind a clock gate" if gate else "ungated")
        elif HOLD.match(name):
            rows[name] = ("Hold buffers", netlist_units.name_class(name))
        elif REPAIR.search(name):
            rows[name] = ("Other repair cells", netlist_units.name_class(name))
        elif netlist_units.SYNTHESIZED.match(name) or len(netlist_units.split_hierarchy(name)) > 1 \
                or units.get(name) not in (None, "unattributed"):
            rows[name] = ("Logic by unit", units.get(name, "unattributed"))
        else:
            rows[name] = ("Other cells", netlist_units.name_class(name))
    return rows, gates


def name_classes(rows, section, row):
    return Counter(netlist_units.name_class(name) for name, place in rows.items() if place == (section, row))


# ----------------------------------------------------------------------------
# Power of the session
# ----------------------------------------------------------------------------

def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read: {error}") from error


def read_power(directory, window):
    groups = read_json(f"{directory}/{window}_groups.json")
    for group in ("Macro", "Clock", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise InputError(f"{directory}/{window}_groups.json has no total of {group} power")
    instances = read_json(f"{directory}/{window}_instances.json")
    if not isinstance(instances, list) or not instances:
        raise InputError(f"{directory}/{window}_instances.json lists no instances")
    for entry in instances:
        if not all(key in entry for key in ("name",) + COMPONENTS):
            raise InputError(f"{directory}/{window}_instances.json has an incomplete entry: {entry}")
        entry["name"] = entry["name"].replace("\\", "")
    return groups, instances


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}") from error


def script_figures(path):
    """Standard-cell power of both windows as the idle power target printed it (mW)."""
    figures = {}
    for line in read_lines(path):
        match = re.match(r"power\s+(busy|idle)\s+standard cells\s+([0-9.]+) mW", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for window in WINDOWS:
        if window not in figures:
            raise InputError(f"{path} gives no standard-cell power of the {window} window")
    return figures


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return "other"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def milliwatts(value):
    return f"{1e3 * value:9.3f}"


def level_table(title, rows, sums, counts, partitions):
    lines = [title, ""]
    header = f"{'':44s} {'cells':>8s} {'busy':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'idle':>9s}"
    lines += [header, "-" * len(header)]
    total = defaultdict(float)
    cells = 0
    for section in SECTIONS:
        names = sorted({row for place_section, row in rows if place_section == section},
                       key=lambda row: -sums["busy"][(section, row)]["total"])
        if not names:
            continue
        lines.append(section)
        for row in names:
            busy = sums["busy"][(section, row)]
            idle = sums["idle"][(section, row)]
            count = counts[(section, row)]
            cells += count
            for key in COMPONENTS:
                total["busy_" + key] += busy[key]
            total["idle_total"] += idle["total"]
            lines.append(f"  {row[:42]:42s} {count:8d} {milliwatts(busy['total'])} {milliwatts(busy['internal'])} "
                         f"{milliwatts(busy['switching'])} {milliwatts(busy['leakage'])} {milliwatts(idle['total'])}")
    lines.append("-" * len(header))
    lines.append(f"{'Standard cells':44s} {cells:8d} {milliwatts(total['busy_total'])} "
                 f"{milliwatts(total['busy_internal'])} {milliwatts(total['busy_switching'])} "
                 f"{milliwatts(total['busy_leakage'])} {milliwatts(total['idle_total'])}")
    if partitions:
        lines.append(f"(cells of one partition; power summed over its {partitions} instances)")
    return lines, total


def main():
    parser = argparse.ArgumentParser(
        description="Split the flat standard-cell power of the busy and idle windows into cell classes and units "
                    "at each level, and check that the classes add up to the analysis total. Exit status 1 when "
                    "they do not, 2 when an input cannot be read.")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power-dir", required=True, help="outputs of scripts/power_breakdown.tcl")
    parser.add_argument("--summary", required=True, help="summary of the idle power target")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference of the sums (%%)")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        partition, top = netlist_units.read_levels(args.partition_netlist, args.top_netlist, args.liberty)
        macros = {master for level in (partition, top) for master in
                  (instance.master for instance in level.module.instances.values())
                  if not master.endswith(tuple(FLAVOURS)) and master not in top.blocks}
        instances_of = sorted(name for name in top.module.instances if top.is_block(name))
        prefix = re.compile(r"^(?:%s)/" % "|".join(re.escape(name) for name in instances_of))
        clock_flat = set(read_lines(f"{args.power_dir}/clock_cells.txt"))
        clock = {"partition": set(), "top": set()}
        for name in clock_flat:
            match = prefix.match(name)
            if match:
                clock["partition"].add(name[match.end():])
            else:
                clock["top"].add(name)
        levels = {"partition": partition, "top": top}
        placed = {}
        gates = {}
        for key, level in levels.items():
            placed[key], gates[key] = classify(level, clock[key], macros)
        power = {window: read_power(args.power_dir, window) for window in WINDOWS}
        figures = script_figures(args.summary)
    except InputError as error:
        print(f"power breakdown  FAIL  input: {error}")
        return 2

    # Sums by level and row
    sums = {key: {window: defaultdict(lambda: dict.fromkeys(COMPONENTS, 0.0)) for window in WINDOWS} for key in levels}
    leakage = {key: {window: defaultdict(float) for window in WINDOWS} for key in levels}
    gate_power = {key: {window: defaultdict(float) for window in WINDOWS} for key in levels}
    unknown = []
    for window in WINDOWS:
        _groups, instances = power[window]
        for entry in instances:
            match = prefix.match(entry["name"])
            key, name = ("partition", entry["name"][match.end():]) if match else ("top", entry["name"])
            place = placed[key].get(name)
            if place is None:
                unknown.append(entry["name"])
                continue
            row = sums[key][window][place]
            for component in COMPONENTS:
                row[component] += entry[component]
            if place[0] != "Macros":
                leakage[key][window][flavour(levels[key].module.instances[name].master)] += entry["leakage"]
            if place[0] == "Registers":
                gate_power[key][window][gates[key][name] or "(ungated)"] += entry["total"]
    if unknown:
        print(f"power breakdown  FAIL  input: {len(unknown)} instances of the analysis are not in the netlists, "
              f"first {unknown[0]}")
        return 2

    counts = {key: Counter(placed[key].values()) for key in levels}
    lines = [f"Standard-cell power at SS by cell class, mW ({args.stage})", ""]
    totals = {}
    for key, title in (("partition", f"Partition lane_pair, {len(instances_of)} instances"),
                       ("top", "Top vector_engine")):
        rows = {place for place in placed[key].values() if place[0] != "Macros"}
        table, totals[key] = level_table(title, rows, sums[key], counts[key],
                                         len(instances_of) if key == "partition" else 0)
        lines += table + [""]

    # Name classes behind the rows that group several
    lines.append("The hold and repair rows are the name classes that the layout tool gives its cells, and")
    lines.append("remap* cells are logic gates that its repair remapped. Logic is given to the unit whose")
    lines.append("registers, clock gates or macros it feeds within the fewest cell stages, or failing that to")
    lines.append("the unit that feeds it, so the split of logic by unit is an estimate. At the top, logic")
    lines.append("that feeds the partitions' pins first is counted as 'partition pins'. Register rows hold")
    lines.append("the registers' own power, whose internal part is mostly their clock pins.")
    lines.append("")
    lines.append("Name classes of the clock network rows")
    lines.append("")
    for key in levels:
        for section in ("Clock network", "Other cells"):
            rows = sorted({place[1] for place in placed[key].values() if place[0] == section})
            for row in rows:
                found = name_classes(placed[key], section, row)
                text = ", ".join(f"{name} {count}" for name, count in found.most_common(3))
                more = "" if len(found) <= 3 else f", and {len(found) - 3} more"
                lines.append(f"  {key:9s} {row[:30]:30s} {text}{more}")
    lines.append("")

    lines.append("Registers by their nearest clock gate. A register is behind a clock gate when the tree")
    lines.append("from its clock pin up to the level's clock port passes an integrated clock gate cell.")
    lines.append("")
    lines.append(f"  {'level':9s} {'gate':58s} {'registers':>9s} {'busy mW':>9s} {'idle mW':>9s}")
    for key in levels:
        by_gate = Counter(gates[key][name] or "(ungated)" for name in gates[key])
        for gate, count in sorted(by_gate.items(), key=lambda item: -gate_power[key]["busy"][item[0]]):
            lines.append(f"  {key:9s} {gate[:58]:58s} {count:9d} {milliwatts(gate_power[key]['busy'][gate])} "
                         f"{milliwatts(gate_power[key]['idle'][gate])}")
    lines.append("")

    lines.append("Leakage by threshold flavour (mW)")
    lines.append("")
    lines.append(f"  {'level':9s} {'flavour':8s} {'cells':>8s} {'busy':>9s} {'idle':>9s}")
    for key in levels:
        cells = Counter(flavour(levels[key].module.instances[name].master) for name, place in placed[key].items()
                        if place[0] != "Macros")
        for name in ("RVT", "LVT", "SLVT", "other"):
            if cells[name] == 0 and leakage[key]["busy"][name] == 0:
                continue
            lines.append(f"  {key:9s} {name:8s} {cells[name]:8d} {milliwatts(leakage[key]['busy'][name])} "
                         f"{milliwatts(leakage[key]['idle'][name])}")
    lines.append("")

    # Sums against the analysis and the idle power target
    lines.append("Sums against the analysis and the idle power target's figures (mW)")
    lines.append("")
    lines.append(f"  {'window':7s} {'classes':>10s} {'analysis':>10s} {'target':>10s} {'clock row':>10s} "
                 f"{'clock group':>11s}  verdict")
    failed = False
    for window in WINDOWS:
        groups, _instances = power[window]
        analysis = groups["Total"]["total"] - groups["Macro"]["total"]
        classes = totals["partition"][window + "_total"] + totals["top"][window + "_total"]
        clock_rows = sum(value["total"] for key in levels for place, value in sums[key][window].items()
                         if place[0] == "Clock network")
        worst = max(abs(classes - analysis) / analysis, abs(1e3 * classes - figures[window]) / figures[window])
        verdict = "PASS" if 100.0 * worst <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"  {window:7s} {1e3 * classes:10.3f} {1e3 * analysis:10.3f} {figures[window]:10.3f} "
                     f"{1e3 * clock_rows:10.3f} {1e3 * groups['Clock']['total']:11.3f}  {verdict} "
                     f"(within {args.tolerance}%)")

    text = "\n".join(lines) + "\n"
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"power breakdown  FAIL  input: {error}")
        return 2
    print(text, end="")
    if failed:
        print("power breakdown  FAIL  the classes do not add up to the analysis total")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
