#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_floorplan.py
# Floorplan rules check on damaged copies of a DEF
# ----------------------------------------------------------------------------

import argparse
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


def move_pin(text, inst, pin, net):
    nets = text.index("\nNETS ")
    connection = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
    body, count = connection.subn("", text[nets:])
    if count != 1:
        raise LookupError(f"{inst} {pin} found {count} times on nets")
    entry = re.search(r"^(\s*-\s+" + re.escape(net) + r")\s", body, re.M)
    if not entry:
        raise LookupError(f"no net {net}")
    return text[:nets] + body[:entry.end(1)] + f" ( {inst} {pin} )" + body[entry.end(1):]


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


# Runs

def run_checker(def_path, args, rules=None):
    command = [sys.executable, CHECKER, "--rules", rules or args.rules, "--level", args.level, "--def", def_path]
    command += [word for lef in args.lef for word in ("--lef", lef)]
    command += [word for path in args.settings for word in ("--settings", path)]
    if args.global_placement:
        command.append("--global-placement")
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan check fails on a damaged DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", default="scripts/floorplan_rules.toml")
    parser.add_argument("--level", default="lane_pair")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--global-placement", action="store_true")
    parser.add_argument("--macro", default="u_register_bank.g_bank\\[0\\].u_bank.u_macro")
    parser.add_argument("--pin", default="scan_in[0]")
    parser.add_argument("--spare-kind", default="xor2")
    args = parser.parse_args()

    original = open(args.def_path).read()
    spares = Spares(args.def_path, args)
    first, second = sorted(spares.groups)[:2]
    lost_group = spares.group_to_remove()
    loose_cell, loose_pin = spares.tied_input(first)
    spare_flop, spare_flop_master = spares.flop()
    print(f"groups {len(spares.groups)}, removed {lost_group}, kind {args.spare_kind} from {first}, "
          f"{loose_cell} {loose_pin} onto the tie of {second}, flop {spare_flop}")

    cases = [
        ("clean copy", lambda: original, 0, "FLOORPLAN PASS", None),
        ("macro unmirrored", lambda: unmirror_macro(original, args.macro), 1, "FAIL macro.", None),
        ("pin on the far edge", lambda: pin_to_north(original, args.pin), 1, "FAIL pins.edges", None),
        ("chain cut", lambda: cut_chain(original, 100), 1, "FAIL scan.all_stitched", None),
        ("spare group removed", lambda: remove_cells(original, spares.names(lost_group)), 1,
         "FAIL spares.distance", None),
        ("spare kind removed", lambda: remove_cells(original, spares.of_kind(first, args.spare_kind)), 1,
         "FAIL spares.mix", None),
        ("spare input on another group's tie", lambda: move_pin(original, loose_cell, loose_pin, spares.tie_net(second)),
         1, "FAIL spares.ties", None),
        ("spare clock on a data net",
         lambda: move_pin(original, spare_flop, spares.spares["clock_pin"], spares.data_net()), 1,
         "FAIL spares.clock", None),
        ("plain flop outside the spares", lambda: rename_cell(original, spare_flop, "u_unscanned_flop"), 1,
         "FAIL scan.all_flops_scan", None),
        ("spare name on another flop", lambda: change_master(original, spare_flop,
                                                             spares.other_flop_master(spare_flop_master)), 1,
         "FAIL scan.all_flops_scan", None),
        ("no spares", lambda: remove_cells(original, spares.names()), 1, "FAIL spares.count", None),
        ("no spare rules", lambda: original, 1, "FAIL spares:", drop_spare_rules(open(args.rules).read(), args.level)),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected, message, rules_text in cases:
            path = os.path.join(folder, "damaged.def")
            with open(path, "w") as handle:
                handle.write(damage())
            rules = None
            if rules_text is not None:
                rules = os.path.join(folder, "rules.toml")
                with open(rules, "w") as handle:
                    handle.write(rules_text)
            status, output = run_checker(path, args, rules)
            ok = status == expected and message in output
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
