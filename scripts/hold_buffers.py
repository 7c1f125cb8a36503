#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py
# Hold buffers of both levels by class and stage
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

import netlist_units
from netlist_units import InputError

HOLD = re.compile(r"^(hold|eco_scan_delay_)\d+$")
VERILOG_HOLD = re.compile(r"^\s*\S+\s+((?:hold|eco_scan_delay_)\d+)\s*\(", re.M)
DEF_HOLD = re.compile(r"^\s*-\s+((?:hold|eco_scan_delay_)\d+)\s+\S+", re.M)
EXCHANGE = re.compile(r"^pm_in_[ab]\[")
# Modes whose worst slack lies this close (ps) share the repair
MODE_TIE = 0.05
CLASSES = ("exchange inputs", "macro inputs", "scan shift", "other", "unclassified")


# ----------------------------------------------------------------------------
# Chains and their paths
# ----------------------------------------------------------------------------

def hold_trees(level):
    """Chains of hold cells: each head with the cells that it drives through hold cells alone."""
    cells = [name for name in level.module.instances if HOLD.match(name)]
    children = defaultdict(list)
    heads = []
    for name in cells:
        nets = list(level.input_nets(name))
        driver = level.driver.get(nets[0]) if nets else None
        if driver and driver[0] and HOLD.match(driver[0]):
            children[driver[0]].append(name)
        else:
            heads.append(name)
    members = {}
    for head in heads:
        found = [head]
        for name in found:
            found.extend(children[name])
        members[head] = found
    return cells, members


def read_paths(path):
    """Worst hold path through each chain head in each mode, with the arrivals at hold cells."""
    paths = defaultdict(dict)
    total = None
    current = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "holds":
                    total = int(words[1])
                elif words[0] == "path" and len(words) == 4 and words[3] == "none":
                    paths[words[1]][words[2]] = None
                    current = None
                elif words[0] == "path" and len(words) == 6:
                    current = {"slack": float(words[3]), "start": words[4], "end": words[5], "points": {}}
                    paths[words[1]][words[2]] = current
                elif words[0] == "point" and len(words) == 3 and current is not None:
                    current["points"][words[1]] = float(words[2])
                else:
                    raise InputError(f"{path} line {number} cannot be read: {line.strip()}")
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}") from error
    except ValueError as error:
        raise InputError(f"{path}: {error}") from error
    if total is None:
        raise InputError(f"{path} has no holds line")
    return total, paths


def endpoint_parts(level, endpoint):
    """Instance and pin of an endpoint, or (None, port) for a port."""
    if "/" in endpoint:
        instance, pin = endpoint.rsplit("/", 1)
        if instance in level.module.instances:
            return instance, pin
    return None, endpoint


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def start_kind(level, start):
    instance, pin = endpoint_parts(level, start)
    if instance is None:
        return f"port {bus(pin)}"
    if level.is_block(instance):
        return f"{level.module.instances[instance].master} pin {bus(pin)}"
    if level.is_register(instance):
        return "register"
    return level.module.instances[instance].master


def classify(level, macros, start, end):
    """Class, endpoint kind and endpoint group of one worst hold path."""
    cls, kind, group = classify_end(level, macros, start, end)
    return cls, f"{kind} from {start_kind(level, start)}", group


def classify_end(level, macros, start, end):
    instance, pin = endpoint_parts(level, end)
    if instance is None:
        kind = f"output port {bus(pin)}"
        group = f"port {bus(pin)}"
        if pin.startswith("scan_out"):
            return "scan shift", kind, group
        return "other", kind, group
    master = level.module.instances[instance].master
    if level.is_block(instance):
        kind = f"{master} pin {bus(pin)}"
        group = f"{master}/{bus(pin)}"
        if EXCHANGE.match(pin):
            return "exchange inputs", kind, group
        if pin.startswith("scan_in"):
            return "scan shift", kind, group
        return "other", kind, group
    if EXCHANGE.match(start):
        return "exchange inputs", f"register {pin}", f"{bus(instance.split('$', 1)[0])}/{pin}"
    if master in macros:
        return "macro inputs", "macro input pin", f"{master}/{bus(pin)}"
    register = bus(instance.split("$", 1)[0])
    if level.is_register(instance):
        if pin == "SI":
            return "scan shift", "register SI", f"{register}/SI"
        return "other", f"register {pin}", f"{register}/{pin}"
    if level.is_clock_gate(instance):
        return "other", f"clock gate {pin}", f"{register}/{pin}"
    return "other", f"{master} {pin}", f"{register}/{pin}"


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

def stage_files(directory):
    """Saved stages of a level in flow order, the netlist of each where there is one, else its DEF."""
    found = {}
    for path in glob.glob(os.path.join(directory, "[0-9]*_*.v")) + glob.glob(os.path.join(directory, "[0-9]*_*.def")):
        stem, extension = os.path.splitext(os.path.basename(path))
        if not re.match(r"^\d+_[a-z_]+$", stem):
            continue
        if stem not in found or extension == ".v":
            found[stem] = path
    if not found:
        raise InputError(f"{directory} holds no stage netlist or DEF")
    return sorted(found.items(), key=lambda item: (int(item[0].split("_", 1)[0]), item[0]))


def hold_names(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}") from error
    pattern = VERILOG_HOLD if path.endswith(".v") else DEF_HOLD
    return set(pattern.findall(text))


def first_stages(directory, cells):
    """Stage from which each cell stays in every later stage."""
    stages = stage_files(directory)
    present = [(stage, hold_names(path)) for stage, path in stages]
    placed = {}
    for name in cells:
        placed[name] = "final only"
        for stage, names in reversed(present):
            if name not in names:
                break
            placed[name] = stage
    return [stage for stage, _path in stages], placed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def median(values):
    return statistics.median(values) if values else float("nan")


def figure(value, digits=1):
    return "-" if value != value else f"{value:.{digits}f}"


def analyse(level, macros, paths_file, stages_dir):
    cells, members = hold_trees(level)
    total, paths = read_paths(paths_file)
    if total != len(cells):
        raise InputError(f"{paths_file} counts {total} hold cells, the netlist holds {len(cells)}")
    missing = sorted(set(members) - set(paths))
    if missing:
        raise InputError(f"{paths_file} has no path of the chain at {missing[0]} and {len(missing) - 1} more")
    stage_names, placed = first_stages(stages_dir, cells)
    chains = []
    for head, names in members.items():
        timed = {mode: path for mode, path in paths[head].items() if path is not None}
        chain = {"head": head, "cells": names}
        if not timed:
            chain.update(cls="unclassified", kind="no timed hold path", group="-", mode="-")
            chains.append(chain)
            continue
        mode, path = min(timed.items(), key=lambda item: item[1]["slack"])
        tied = [name for name, other in timed.items() if other["slack"] <= path["slack"] + MODE_TIE]
        mode = "all" if len(tied) == len(paths[head]) and len(tied) > 1 else "+".join(tied)
        own = set(names)
        delay = 0.0
        on_path = 0
        others = 0
        for name in {pin.rsplit("/", 1)[0] for pin in path["points"]}:
            arrivals = [arrival for pin, arrival in path["points"].items() if pin.rsplit("/", 1)[0] == name]
            if len(arrivals) < 2:
                continue
            if name in own:
                delay += max(arrivals) - min(arrivals)
                on_path += 1
            else:
                others += 1
        cls, kind, group = classify(level, macros, path["start"], path["end"])
        chain.update(cls=cls, kind=kind, group=group, mode=mode, slack=path["slack"], delay=delay,
                     without=path["slack"] - delay, length=on_path, others=others)
        chains.append(chain)
    return cells, chains, stage_names, placed


def level_lines(title, cells, chains, stage_names, placed):
    lines = [title, ""]
    lines.append(f"{len(cells)} hold cells in {len(chains)} chains. Slack is the worst hold slack at FF through the")
    lines.append("chain in the mode where it is worst, now; the delay is that of the chain's own cells on that")
    lines.append("path, and the slack without them is the difference.")
    lines.append("")
    header = (f"  {'class':16s} {'chains':>6s} {'cells':>6s} {'length':>6s} {'max':>4s} {'delay':>7s} {'max':>7s} "
              f"{'slack':>7s} {'without':>8s} {'median':>8s} {'>= 0':>5s}")
    lines += [header, "  " + "-" * (len(header) - 2)]
    for cls in CLASSES:
        chosen = [chain for chain in chains if chain["cls"] == cls]
        if not chosen:
            continue
        timed = [chain for chain in chosen if "slack" in chain]
        count = sum(len(chain["cells"]) for chain in chosen)
        lengths = [chain["length"] for chain in timed]
        delays = [chain["delay"] for chain in timed]
        without = [chain["without"] for chain in timed]
        lines.append(f"  {cls:16s} {len(chosen):6d} {count:6d} {figure(statistics.mean(lengths) if lengths else float('nan')):>6s} "
                     f"{max(lengths, default=0):4d} {figure(median(delays)):>7s} {figure(max(delays, default=float('nan'))):>7s} "
                     f"{figure(min((c['slack'] for c in timed), default=float('nan'))):>7s} "
                     f"{figure(min(without, default=float('nan'))):>8s} {figure(median(without)):>8s} "
                     f"{sum(1 for value in without if value >= 0):5d}")
    lines.append("")
    lines.append("  Length is the chain's cells on the worst path, delay and slack are in ps, and '>= 0' counts")
    lines.append("  the chains whose slack stays met without their cells.")
    lines.append("")

    lines.append("  Cells by the stage that placed them")
    used = [stage for stage in stage_names + ["final only"] if any(placed[c] == stage for c in cells)]
    lines.append("  " + f"{'class':16s}" + "".join(f" {stage:>16s}" for stage in used))
    for cls in CLASSES:
        chosen = [name for chain in chains if chain["cls"] == cls for name in chain["cells"]]
        if not chosen:
            continue
        counts = Counter(placed[name] for name in chosen)
        lines.append("  " + f"{cls:16s}" + "".join(f" {counts[stage]:16d}" for stage in used))
    lines.append("")

    lines.append("  Endpoint kinds and modes")
    kinds = Counter((chain["cls"], chain["kind"], chain["mode"]) for chain in chains)
    ranked = sorted(kinds.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1]))
    shown = [item for item in ranked if item[0][0] != "other" or item[1] >= 3]
    for (cls, kind, mode), count in shown:
        cell_count = sum(len(chain["cells"]) for chain in chains
                         if (chain["cls"], chain["kind"], chain["mode"]) == (cls, kind, mode))
        lines.append(f"  {cls:16s} {kind[:46]:46s} {mode:10s} {count:6d} chains {cell_count:6d} cells")
    if len(shown) < len(ranked):
        rest = ranked[len(shown):]
        lines.append(f"  and {len(rest)} other kinds of fewer than 3 chains, {sum(count for _key, count in rest)} chains in all")
    lines.append("")

    lines.append("  Endpoint groups with the most cells")
    lines.append(f"  {'group':48s} {'class':16s} {'chains':>6s} {'cells':>6s} {'without':>8s} {'median':>8s}")
    groups = defaultdict(list)
    for chain in chains:
        groups[(chain["group"], chain["cls"])].append(chain)
    ranked = sorted(groups.items(), key=lambda item: -sum(len(chain["cells"]) for chain in item[1]))
    for (group, cls), chosen in ranked[:20]:
        without = [chain["without"] for chain in chosen if "without" in chain]
        lines.append(f"  {group[:48]:48s} {cls:16s} {len(chosen):6d} {sum(len(c['cells']) for c in chosen):6d} "
                     f"{figure(min(without, default=float('nan'))):>8s} {figure(median(without)):>8s}")
    if len(ranked) > 20:
        lines.append(f"  and {len(ranked) - 20} more groups")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Hold buffers of the partition and the top by class, the stage that placed them and the "
                    "slack that called for them, and a table of every buffer for the hold budget check. "
                    "Exit status 2 when an input cannot be read.")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition-paths", required=True, help="hold paths of scripts/level_timing.tcl")
    parser.add_argument("--top-paths", required=True)
    parser.add_argument("--partition-stages", required=True, help="build folder with the partition's stages")
    parser.add_argument("--top-stages", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="every hold cell with its class")
    args = parser.parse_args()

    try:
        partition, top = netlist_units.read_levels(args.partition_netlist, args.top_netlist, args.liberty)
        macros = {instance.master for level in (partition, top) for instance in level.module.instances.values()
                  if not instance.master.endswith(("_R", "_L", "_SL")) and instance.master not in top.blocks}
        results = {
            "lane_pair": analyse(partition, macros, args.partition_paths, args.partition_stages),
            "vector_engine": analyse(top, macros, args.top_paths, args.top_stages),
        }
    except InputError as error:
        print(f"hold buffers  FAIL  input: {error}")
        return 2

    lines = [f"Hold buffers by class ({args.stage})", ""]
    rows = ["level\tcell\thead\tclass\tkind\tmode\tstage"]
    for design, (cells, chains, stage_names, placed) in results.items():
        title = "Partition lane_pair (one instance)" if design == "lane_pair" else "Top vector_engine"
        lines += level_lines(title, cells, chains, stage_names, placed)
        for chain in chains:
            for name in chain["cells"]:
                rows.append("\t".join([design, name, chain["head"], chain["cls"], chain["kind"], chain["mode"],
                                       placed[name]]))
    text = "\n".join(lines)
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
        with open(args.table, "w") as handle:
            handle.write("# Written by scripts/hold_buffers.py\n" + "\n".join(rows) + "\n")
    except OSError as error:
        print(f"hold buffers  FAIL  input: {error}")
        return 2
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
