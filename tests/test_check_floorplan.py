#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_floorplan.py
# Floorplan rules check on damaged copies of a DEF
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import heapq
import os
import re
import subprocess
import sys
import tempfile
import tomllib

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
CHECKER = os.path.join(SCRIPTS, "check_floorplan.py")
sys.path.insert(0, SCRIPTS)
import check_floorplan


# Damage

def unmirror_macro(text, instance):
    pattern = re.compile(r"(^\s*-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)", re.M)
    match = pattern.search(text)
    if not match:
        raise LookupError(f"no component {instance}")
    turned = "N" if match.group(2) != "N" else "FN"
    return text[:match.start(2)] + turned + text[match.end(2):]


def pin_to_north(text, pin):
    die = re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text)
    start = re.search(r"^\s*-\s+" + re.escape(pin) + r"\s+\+\s+NET", text, re.M)
    if not die or not start:
        raise LookupError(f"no pin {pin}")
    place = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)").search(text, start.end())
    return text[:place.start(2)] + die.group(1) + text[place.end(2):]


def cut_chain(text, skip):
    nets = text.index("\nNETS ")
    scan_inputs = list(re.finditer(r"\(\s*\S+\s+SI\s*\)", text[nets:]))
    if len(scan_inputs) <= skip:
        raise LookupError("too few scan inputs on nets")
    hit = scan_inputs[skip]
    return text[:nets + hit.start()] + text[nets + hit.end():]


def remove_cells(text, names):
    pattern = "|".join(re.escape(name) for name in sorted(names))
    start = text.index("\nCOMPONENTS ") + 1
    end = text.index("\nEND COMPONENTS") + 1
    section, removed = re.subn(r"^\s*-\s+(?:" + pattern + r")\s+\S+[^;]*;[ \t]*\n", "", text[start:end], flags=re.M)
    if removed != len(names):
        raise LookupError(f"{removed} of {len(names)} components found")
    section = re.sub(r"^COMPONENTS\s+(\d+)", lambda m: f"COMPONENTS {int(m.group(1)) - removed}", section)
    nets = text.index("\nNETS ", end)
    connections = re.sub(r"\(\s*(?:" + pattern + r")\s+\S+\s*\)\s?", "", text[nets:])
    return text[:start] + section + text[end:nets] + connections


# A name as the DEF may write it, with a backslash before any mark
def def_name(name):
    return "".join(re.escape(c) if c.isalnum() or c == "_" else r"\\?" + re.escape(c) for c in name)


def connection(inst, pin):
    return re.compile(r"\(\s*(" + def_name(inst) + r")\s+" + re.escape(pin) + r"\s*\)\s?")


def move_pin(text, inst, pin, net):
    nets = text.index("\nNETS ")
    body, count = connection(inst, pin).subn("", text[nets:])
    if count != 1:
        raise LookupError(f"{inst} {pin} found {count} times on nets")
    entry = re.search(r"^(\s*-\s+" + def_name(net) + r")\s", body, re.M)
    if not entry:
        raise LookupError(f"no net {net}")
    raw = connection(inst, pin).search(text, nets).group(1)
    return text[:nets] + body[:entry.end(1)] + f" ( {raw} {pin} )" + body[entry.end(1):]


def rename_cell(text, old, new):
    renamed, count = re.subn(r"(?<![\w.\\])" + re.escape(old) + r"(?![\w\\])", new, text)
    if count < 2:
        raise LookupError(f"{old} found {count} times")
    return renamed


def change_master(text, inst, master):
    pattern = re.compile(r"(^\s*-\s+" + re.escape(inst) + r"\s+)(\S+)", re.M)
    match = pattern.search(text)
    if not match:
        raise LookupError(f"no component {inst}")
    return text[:match.start(2)] + master + text[match.end(2):]


def add_net(text, net, connections):
    nets = text.index("\nNETS ") + 1
    header = re.compile(r"NETS\s+(\d+)\s*;").match(text, nets)
    body = text[header.end():]
    entry = []
    for inst, pin in connections:
        found = connection(inst, pin).search(body)
        entry.append(f"( {found.group(1) if found else inst} {pin} )")
        body = connection(inst, pin).sub("", body)
    return text[:nets] + f"NETS {int(header.group(1)) + 1} ;\n    - {net} {' '.join(entry)} + USE SIGNAL ;" + body


def list_text(cells, pins):
    lines = ["# spare pins of a damaged copy"]
    lines += [f"cell {name} {master} {function}" for name, (master, function) in cells.items()]
    lines += [f"pin {name} {pin} {net}" for (name, pin), net in pins.items()]
    return "\n".join(lines) + "\n"


def drop_spare_rules(rules_text, level):
    header = re.escape(f"[{level}.spares")
    return re.sub(r"^" + header + r"(\.\w+)?\]\n(?:(?!\[).*\n?)*", "", rules_text, flags=re.M)


# Spare cells of the undamaged DEF, found by name, master and place

class Spares:
    def __init__(self, def_path, args):
        self.rules = tomllib.load(open(args.rules, "rb"))[args.level]
        self.spares = self.rules["spares"]
        self.sizes, self.classes, self.terminals = check_floorplan.read_lef(args.lef)
        self.design = check_floorplan.read_def(def_path)
        self.boxes = check_floorplan.component_boxes(self.design, self.sizes)
        self.groups, _, self.functional = check_floorplan.spare_groups(self.spares, self.design, self.classes)
        if len(self.groups) < 2:
            raise LookupError(f"{len(self.groups)} spare groups in the DEF")
        self.net_of = check_floorplan.net_maps(self.design)[0]

    def names(self, group=None):
        groups = [group] if group else sorted(self.groups)
        return [name for g in groups for name, _ in self.groups[g]]

    def of_kind(self, group, kind):
        master = self.spares["mix"][kind]["master"]
        return [n for n in self.names(group) if fnmatch.fnmatchcase(self.design["components"][n][0], master)]

    def centre(self, names):
        points = [check_floorplan.box_centre(self.boxes[n]) for n in names]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    # The group without which some functional cell lies farthest from every other group
    def group_to_remove(self):
        centres = {group: self.centre(self.names(group)) for group in self.groups}
        farthest = {}
        for name in self.functional:
            x, y = check_floorplan.box_centre(self.boxes[name])
            (_, nearest), (second, _) = heapq.nsmallest(
                2, ((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items()))
            farthest[nearest] = max(farthest.get(nearest, 0.0), second)
        group = max(farthest, key=farthest.get)
        if farthest[group] <= self.spares["max_distance_um"]:
            raise LookupError(f"no group whose loss leaves a cell beyond {self.spares['max_distance_um']} um")
        return group

    def tie_net(self, group):
        for name, kind in self.groups[group]:
            if kind in self.spares["tie_kinds"]:
                for pin, info in self.terminals[self.design["components"][name][0]].items():
                    if info["direction"] == "OUTPUT" and (name, pin) in self.net_of:
                        return self.net_of[(name, pin)]
        raise LookupError(f"no tie net in {group}")

    def tied_input(self, group):
        for name, kind in self.groups[group]:
            if kind in self.spares["tie_kinds"]:
                continue
            for pin, info in self.terminals[self.design["components"][name][0]].items():
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and pin != self.spares["clock_pin"]:
                    return name, pin
        raise LookupError(f"no spare input in {group}")

    def flop(self):
        plain = self.rules["scan"]["plain_flop_masters"]
        for name in self.names():
            master = self.design["components"][name][0]
            if any(fnmatch.fnmatchcase(master, p) for p in plain):
                return name, master
        raise LookupError("no spare flop")

    # Another plain flop of the kit with the same pins as the spare flop
    def other_flop_master(self, master):
        plain = self.rules["scan"]["plain_flop_masters"]
        pins = set(self.terminals[master])
        others = sorted(m for m in self.terminals
                        if m != master and set(self.terminals[m]) == pins and any(fnmatch.fnmatchcase(m, p) for p in plain))
        if not others:
            raise LookupError(f"no other flop with the pins of {master}")
        return others[0]

    def data_net(self):
        scan_master = self.rules["scan"]["flop_master"]
        for name, component in sorted(self.design["components"].items()):
            if fnmatch.fnmatchcase(component[0], scan_master) and (name, "D") in self.net_of:
                return self.net_of[(name, "D")]
        raise LookupError("no scan flop with a D net")

    # The D pin of a scan flop and its net
    def functional_load(self, skip=0):
        scan_master = self.rules["scan"]["flop_master"]
        found = []
        for name, component in sorted(self.design["components"].items()):
            net = self.net_of.get((name, "D"))
            if fnmatch.fnmatchcase(component[0], scan_master) and net and len(self.design["nets"][net]) >= 2:
                found.append((name, "D", net))
                if len(found) > skip:
                    return found[skip]
        raise LookupError("no scan flop with a D net")

    # A spare buffer put into a flop's D net, as a metal-only change would: the buffer's
    # input leaves its tie for the net, and the flop's D moves to the buffer's output
    def buffer_change(self, group):
        buffer = self.of_kind(group, "buf")[0]
        master = self.design["components"][buffer][0]
        flop, pin, net = self.functional_load()
        inputs = [p for p, i in self.terminals[master].items() if i["direction"] == "INPUT" and i["use"] == "SIGNAL"]
        outputs = [p for p, i in self.terminals[master].items() if i["direction"] == "OUTPUT"]
        new_net = "eco_spare_buffer"
        cells = {buffer: (master, f"buffer from {net} to {flop} {pin}")}
        pins = {(buffer, inputs[0]): net, (buffer, outputs[0]): new_net}

        def change(text):
            return add_net(move_pin(text, buffer, inputs[0], net), new_net, [(buffer, outputs[0]), (flop, pin)])
        return change, cells, pins


# Runs

def run_checker(def_path, args, rules=None, connected=None):
    command = [sys.executable, CHECKER, "--rules", rules or args.rules, "--level", args.level, "--def", def_path]
    command += [word for lef in args.lef for word in ("--lef", lef)]
    command += [word for path in args.settings for word in ("--settings", path)]
    if args.global_placement:
        command.append("--global-placement")
    if args.routed:
        command.append("--routed")
    if connected:
        command += ["--connected-spares", connected]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


# Damaged copies of a DEF before any metal-only change, the spares' own change included
def unchanged_cases(original, spares, args):
    first, second = sorted(spares.groups)[:2]
    lost_group = spares.group_to_remove()
    loose_cell, loose_pin = spares.tied_input(first)
    spare_flop, spare_flop_master = spares.flop()
    change, cells, pins = spares.buffer_change(first)
    buffer, buffer_input = next(key for key in pins if pins[key] != "eco_spare_buffer")
    inverter = spares.of_kind(first, "inv")[0]
    listed = list_text(cells, pins)
    other_net = spares.functional_load(skip=1)[2]
    print(f"groups {len(spares.groups)}, removed {lost_group}, kind {args.spare_kind} from {first}, "
          f"{loose_cell} {loose_pin} onto the tie of {second}, flop {spare_flop}, "
          f"{buffer} put into {pins[(buffer, buffer_input)]}")

    return [
        ("clean copy", lambda: original, 0, "FLOORPLAN PASS", None, None),
        ("macro unmirrored", lambda: unmirror_macro(original, args.macro), 1, "FAIL macro.", None, None),
        ("pin on the far edge", lambda: pin_to_north(original, args.pin), 1, "FAIL pins.edges", None, None),
        ("chain cut", lambda: cut_chain(original, 100), 1, "FAIL scan.all_stitched", None, None),
        ("spare group removed", lambda: remove_cells(original, spares.names(lost_group)), 1,
         "FAIL spares.distance", None, None),
        ("spare kind removed", lambda: remove_cells(original, spares.of_kind(first, args.spare_kind)), 1,
         "FAIL spares.mix", None, None),
        ("spare input on another group's tie", lambda: move_pin(original, loose_cell, loose_pin, spares.tie_net(second)),
         1, "FAIL spares.ties", None, None),
        ("spare clock on a data net",
         lambda: move_pin(original, spare_flop, spares.spares["clock_pin"], spares.data_net()), 1,
         "FAIL spares.clock", None, None),
        ("plain flop outside the spares", lambda: rename_cell(original, spare_flop, "u_unscanned_flop"), 1,
         "FAIL scan.all_flops_scan", None, None),
        ("spare name on another flop", lambda: change_master(original, spare_flop,
                                                             spares.other_flop_master(spare_flop_master)), 1,
         "FAIL scan.all_flops_scan", None, None),
        ("no spares", lambda: remove_cells(original, spares.names()), 1, "FAIL spares.count", None, None),
        ("no spare rules", lambda: original, 1, "FAIL spares:", drop_spare_rules(open(args.rules).read(), args.level),
         None),
        ("spare buffer put in, with its list", lambda: change(original), 0, "PASS spares.connected", None, listed),
        ("spare buffer put in, without a list", lambda: change(original), 1, "FAIL spares.ties", None, None),
        ("connected spare not on the list",
         lambda: move_pin(change(original), inverter, "A", pins[(buffer, buffer_input)]), 1, "FAIL spares.ties",
         None, listed),
        ("listed pins still on their ties", lambda: original, 1, "FAIL spares.connected", None, listed),
        ("listed input on another net", lambda: move_pin(change(original), buffer, buffer_input, other_net), 1,
         "FAIL spares.connected", None, listed),
        ("used spare listed as another cell", lambda: change(original), 1, "FAIL spares.connected", None,
         listed.replace(f"cell {buffer} {cells[buffer][0]} ", f"cell {buffer} {cells[buffer][0]}_resized ")),
        ("list without records", lambda: change(original), 1, "FAIL spares.connected", None,
         "# no spare pin connected\n"),
        ("list line not understood", lambda: change(original), 2, "FAIL input", None,
         listed + f"net {pins[(buffer, buffer_input)]} {buffer}\n"),
    ]


# Damaged copies of a DEF after a metal-only change, with the change's own list
def changed_cases(original, spares, args):
    connected = check_floorplan.read_connected_spares(args.connected_spares)
    cells, pins = connected["cells"], connected["pins"]
    listed = open(args.connected_spares).read()
    spare_names = set(spares.names())
    used = sorted(name for name in cells if name in spare_names)
    if not used:
        raise LookupError("the list names no spare of the DEF")

    # A used spare taken off the list, with every record of it
    dropped = used[0]
    shortened = {name: record for name, record in cells.items() if name != dropped}
    short_list = list_text(shortened, {key: net for key, net in pins.items() if key[0] != dropped})

    # A listed input put back on a tie of its group
    def group_of(name):
        return next(group for group in spares.groups if any(cell == name for cell, _ in spares.groups[group]))

    def is_input(name, pin):
        info = spares.terminals[spares.design["components"][name][0]].get(pin, {})
        return info.get("direction") == "INPUT"
    retied, retied_pin = next(key for key in sorted(pins) if key[0] in spare_names and is_input(*key))

    # An input of a spare group that the change left whole, put on a listed net
    whole = next(group for group in sorted(spares.groups)
                 if not any(name in cells for name, _ in spares.groups[group]))
    loose_cell, loose_pin = spares.tied_input(whole)
    listed_net = pins[(retied, retied_pin)]
    print(f"{len(used)} spares in use, {dropped} left off the list, {retied} {retied_pin} back on a tie, "
          f"{loose_cell} {loose_pin} of {whole} onto {listed_net}")

    return [
        ("changed design with its list", lambda: original, 0, "FLOORPLAN PASS", None, listed),
        ("changed design without its list", lambda: original, 1, "FAIL spares.ties", None, None),
        ("used spare left off the list", lambda: original, 1, "FAIL spares.ties", None, short_list),
        ("listed input back on its tie",
         lambda: move_pin(original, retied, retied_pin, spares.tie_net(group_of(retied))), 1,
         "FAIL spares.connected", None, listed),
        ("connected spare not on the list", lambda: move_pin(original, loose_cell, loose_pin, listed_net), 1,
         "FAIL spares.ties", None, listed),
        ("list line not understood", lambda: original, 2, "FAIL input", None, listed + f"net {listed_net}\n"),
    ]


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan check fails on a damaged DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", default="scripts/floorplan_rules.toml")
    parser.add_argument("--level", default="lane_pair")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--global-placement", action="store_true")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--connected-spares", metavar="LIST",
                        help="the DEF is of a metal-only change that connected these spare pins")
    parser.add_argument("--macro", default="u_register_bank.g_bank\\[0\\].u_bank.u_macro")
    parser.add_argument("--pin", default="scan_in[0]")
    parser.add_argument("--spare-kind", default="xor2")
    parser.add_argument("--jobs", type=int, default=1, help="cases checked side by side")
    args = parser.parse_args()

    original = open(args.def_path).read()
    spares = Spares(args.def_path, args)
    if args.connected_spares:
        cases = changed_cases(original, spares, args)
    else:
        cases = unchanged_cases(original, spares, args)

    # Each case in a folder of its own, so that cases can run side by side
    def run_case(folder, case):
        name, damage, expected, message, rules_text, connected_text = case
        path = os.path.join(folder, "damaged.def")
        with open(path, "w") as handle:
            handle.write(damage())
        rules = None
        if rules_text is not None:
            rules = os.path.join(folder, "rules.toml")
            with open(rules, "w") as handle:
                handle.write(rules_text)
        connected = None
        if connected_text is not None:
            connected = os.path.join(folder, "spare_pins.txt")
            with open(connected, "w") as handle:
                handle.write(connected_text)
        return run_checker(path, args, rules, connected)

    with tempfile.TemporaryDirectory() as folder:
        folders = [os.path.join(folder, str(index)) for index in range(len(cases))]
        for path in folders:
            os.mkdir(path)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(run_case, folders, cases))

    failures = 0
    for (name, _, expected, message, _, _), (status, output) in zip(cases, results):
        ok = status == expected and message in output and (status != 0 or "FLOORPLAN PASS" in output)
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, expected {expected} with '{message}'")
        seen = next((line for line in output.splitlines() if line.startswith(message)), None)
        if ok and seen and status != 0:
            print(f"    {seen[:200]}")
        if not ok:
            failures += 1
            print(output)

    print("TEST PASS" if failures == 0 else f"TEST FAIL ({failures} cases)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
