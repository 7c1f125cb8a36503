#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_floorplan.py
# Floorplan rules check on damaged copies of a DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")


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


# Runs

def run_checker(def_path, args):
    command = [sys.executable, CHECKER, "--rules", args.rules, "--level", args.level, "--def", def_path]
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
    args = parser.parse_args()

    original = open(args.def_path).read()
    cases = [
        ("clean copy", original, 0, "FLOORPLAN PASS"),
        ("macro unmirrored", unmirror_macro(original, args.macro), 1, "FAIL macro."),
        ("pin on the far edge", pin_to_north(original, args.pin), 1, "FAIL pins.edges"),
        ("chain cut", cut_chain(original, 100), 1, "FAIL scan.all_stitched"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text, expected, message in cases:
            path = os.path.join(folder, "damaged.def")
            with open(path, "w") as handle:
                handle.write(text)
            status, output = run_checker(path, args)
            ok = status == expected and message in output
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, expected {expected} with '{message}'")
            if not ok:
                failures += 1
                print(output)

    print("TEST PASS" if failures == 0 else f"TEST FAIL ({failures} cases)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
