#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_room.py
# SLVT cells with setup room for a slower flavour
# ----------------------------------------------------------------------------

import argparse
import math
import statistics
import sys
from collections import Counter, defaultdict

import netlist_units
from netlist_units import InputError

SLVT = "_ASAP7_75t_SL"
TWINS = {"LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R"}
LAUNCH = {"rising_edge", "falling_edge"}
SETUP = {"setup_rising", "setup_falling"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


# ----------------------------------------------------------------------------
# Session figures
# ----------------------------------------------------------------------------

def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.inf
    return value if abs(value) < 1e29 else math.inf


def read_cells(paths):
    """SLVT cells of one level over one or more sessions: the worst slack and slew of each pin."""
    cells = {}
    for path in paths:
        current = None
        try:
            with open(path) as handle:
                for line_number, line in enumerate(handle, 1):
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "cell" and len(words) == 4:
                        current = cells.setdefault(words[1], {"master": words[2], "clock": False, "pins": {},
                                                              "sessions": 0})
                        current["clock"] |= words[3] == "1"
                        current["sessions"] += 1
                    elif words[0] == "pin" and len(words) == 7 and current is not None:
                        _pin, name, direction, slack, rise, fall, load = words
                        old = current["pins"].get(name)
                        figures = [direction, number(slack), number(rise), number(fall),
                                   None if load == "-" else float(load)]
                        if old:
                            figures[1] = min(old[1], figures[1])
                            figures[2] = max(old[2], figures[2])
                            figures[3] = max(old[3], figures[3])
                        current["pins"][name] = figures
                    else:
                        raise InputError(f"{path} line {line_number} cannot be read: {line.strip()}")
        except OSError as error:
            raise InputError(f"{path} cannot be read: {error}") from error
    for name, cell in cells.items():
        if cell["sessions"] != len(paths):
            raise InputError(f"{name} is in {cell['sessions']} of {len(paths)} sessions")
    return cells


# ----------------------------------------------------------------------------
# Delay of a flavour at the cell's own slew and load
# ----------------------------------------------------------------------------

def input_slew(pins, pin, sense, output_edge):
    _direction, _slack, rise, fall, _load = pins[pin]
    rise = 0.0 if math.isinf(rise) else rise
    fall = 0.0 if math.isinf(fall) else fall
    if sense == "positive_unate":
        return rise if output_edge == "cell_rise" else fall
    if sense == "negative_unate":
        return fall if output_edge == "cell_rise" else rise
    return max(rise, fall)


def arc_figures(liberty_cell, pins):
    """Largest delay or constraint of each arc of the cell at the pins' slews and loads:
    {(pin, related, kind): value}, with kind 'delay' or 'setup'."""
    figures = {}
    for arc in liberty_cell.arcs:
        if arc.pin not in pins or (arc.related and arc.related not in pins):
            continue
        if arc.timing_type in SETUP:
            constrained = max(pins[arc.pin][2], pins[arc.pin][3])
            related = max(pins[arc.related][2], pins[arc.related][3])
            values = [table.lookup(constrained_pin_transition=constrained, related_pin_transition=related)
                      for kind, table in arc.tables.items() if kind in CONSTRAINT_TABLES]
            key = (arc.pin, arc.related, "setup")
        elif arc.timing_type in LAUNCH or arc.timing_type == "combinational":
            load = pins[arc.pin][4] or 0.0
            values = [table.lookup(input_net_transition=input_slew(pins, arc.related, arc.sense, kind),
                                   total_output_net_capacitance=load)
                      for kind, table in arc.tables.items() if kind in DELAY_TABLES]
            key = (arc.pin, arc.related, "delay")
        else:
            continue
        if values:
            figures[key] = max(figures.get(key, -math.inf), max(values))
    return figures


def judge(cell, cells, derate, guard):
    """Delay gained as each slower flavour and whether the slack through the cell covers it."""
    master = cell["master"]
    own = arc_figures(cells[master], cell["pins"])
    if not own:
        return {"untimed": True}
    verdict = {}
    for flavour, suffix in TWINS.items():
        twin = master[: -len(SLVT)] + suffix
        if twin not in cells:
            verdict[flavour] = None
            continue
        slower = arc_figures(cells[twin], cell["pins"])
        gains = defaultdict(float)
        for key, value in own.items():
            if key not in slower:
                continue
            gains[key[0]] = max(gains[key[0]], derate * (slower[key] - value))
        room = all(cell["pins"][pin][1] > gain + guard for pin, gain in gains.items())
        verdict[flavour] = (max(gains.values(), default=0.0), room)
    slacks = [figures[1] for figures in cell["pins"].values()]
    verdict["slack"] = min(slacks) if slacks else math.inf
    verdict["untimed"] = math.isinf(verdict["slack"])
    return verdict


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def level_lines(title, level, verdicts, units):
    lines = [title, ""]
    header = (f"  {'unit':24s} {'cells':>7s} {'SLVT':>6s} {'share':>6s} {'clock':>6s} {'judged':>6s} "
              f"{'LVT ok':>7s} {'RVT ok':>7s} {'LVT ps':>7s} {'RVT ps':>7s}")
    lines += [header, "  " + "-" * (len(header) - 2)]
    logic = Counter(units[name] for name, instance in level.module.instances.items()
                    if instance.master.endswith(("_R", "_L", "_SL")) and name in units)
    rows = defaultdict(lambda: Counter())
    gains = defaultdict(lambda: defaultdict(list))
    for name, verdict in verdicts.items():
        unit = units.get(name, "unattributed")
        for row in (unit, "total"):
            rows[row]["slvt"] += 1
            if verdict == "clock":
                rows[row]["clock"] += 1
                continue
            rows[row]["judged"] += 1
            if verdict.get("untimed"):
                rows[row]["untimed"] += 1
            for flavour in TWINS:
                found = verdict.get(flavour)
                if found is None:
                    rows[row][f"{flavour} no twin"] += 1
                    continue
                gain, room = found
                gains[row][flavour].append(gain)
                rows[row][flavour] += room
    ordered = sorted((row for row in rows if row != "total"), key=lambda row: -rows[row]["slvt"])
    for row in ordered + ["total"]:
        counts = rows[row]
        cells_here = sum(logic.values()) if row == "total" else logic[row]
        share = 100.0 * counts["slvt"] / cells_here if cells_here else 0.0
        median = {flavour: statistics.median(gains[row][flavour]) if gains[row][flavour] else float("nan")
                  for flavour in TWINS}
        if row == "total":
            lines.append("  " + "-" * (len(header) - 2))
        shown = {flavour: "-" if value != value else f"{value:.1f}" for flavour, value in median.items()}
        lines.append(f"  {row[:24]:24s} {cells_here:7d} {counts['slvt']:6d} {share:5.1f}% {counts['clock']:6d} "
                     f"{counts['judged']:6d} {counts['LVT']:7d} {counts['RVT']:7d} "
                     f"{shown['LVT']:>7s} {shown['RVT']:>7s}")
    total = rows["total"]
    lines.append("")
    lines.append(f"  {total['untimed']} judged cells lie on no timed path; cells whose flavour has no twin: "
                 f"LVT {total['LVT no twin']}, RVT {total['RVT no twin']}.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="SLVT cells of each level by unit, and those whose worst setup slack over the modes covers "
                    "the delay that the LVT or RVT twin adds at the cell's own slew and load, plus a guard. "
                    "Exit status 2 when an input cannot be read.")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--partition-cells", nargs="+", required=True, help="SLVT cells of scripts/level_timing.tcl")
    parser.add_argument("--top-cells", nargs="+", required=True, help="one file for each mode of the top")
    parser.add_argument("--guard", type=float, default=10.0, help="slack kept beyond the gain (ps)")
    parser.add_argument("--derate", type=float, default=1.05, help="late cell derate of the constraints")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def twins(masters):
        return [master[: -len(SLVT)] + suffix for master in masters if master.endswith(SLVT)
                for suffix in TWINS.values()]

    try:
        partition, top = netlist_units.read_levels(args.partition_netlist, args.top_netlist, args.liberty,
                                                   tables=True, extra_cells=twins)
        sessions = {"lane_pair": (partition, read_cells(args.partition_cells)),
                    "vector_engine": (top, read_cells(args.top_cells))}
        for design, (level, cells) in sessions.items():
            listed = {name for name, instance in level.module.instances.items() if instance.master.endswith(SLVT)}
            if listed != set(cells):
                stray = sorted(listed ^ set(cells))
                raise InputError(f"the {design} sessions and netlist differ in {len(stray)} SLVT cells, "
                                 f"first {stray[0]}")
    except InputError as error:
        print(f"slvt room  FAIL  input: {error}")
        return 2

    lines = [f"SLVT cells and their room for a slower flavour at SS ({args.stage})", ""]
    lines.append("A cell has room for a flavour when the worst setup slack at each of its output and data")
    lines.append("pins, over the modes func, bist and shift and read at both corners, which can only lower")
    lines.append("it, exceeds the delay or setup time that the twin adds there, times the late derate of")
    lines.append(f"{args.derate}, plus a guard of {args.guard:.0f} ps. Both flavours' tables are read at the cell's own")
    lines.append("input slews and its output net's whole capacitance. Clock network cells are not judged,")
    lines.append("because a slower one moves the clock of every register behind it. 'LVT ps' and 'RVT ps'")
    lines.append("are the median gains. Each cell is judged alone, so the counts do not add up where several")
    lines.append("cells share a path.")
    lines.append("")
    for design, (level, cells) in sessions.items():
        clock_cells = {name for name, cell in cells.items() if cell["clock"]}
        skipped = clock_cells | {name for name in level.module.instances
                                 if name.startswith(("clkbuf_", "spare_")) or level.is_clock_gate(name)}
        units = netlist_units.attribute_units(level, skipped=skipped)
        for name in skipped & set(level.module.instances):
            units[name] = "spare cells" if name.startswith("spare_") else "clock network"
        verdicts = {}
        for name, cell in cells.items():
            verdicts[name] = "clock" if cell["clock"] else judge(cell, level.cells, args.derate, args.guard)
        title = "Partition lane_pair (one instance)" if design == "lane_pair" else "Top vector_engine"
        lines += level_lines(title, level, verdicts, units)

    text = "\n".join(lines)
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"slvt room  FAIL  input: {error}")
        return 2
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
