#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_budget.py
# Hold cells of each level against their budgets
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib
from collections import Counter, defaultdict

CLASSES = {"exchange inputs": "exchange_inputs", "macro inputs": "macro_inputs", "scan shift": "scan_shift",
           "other": "other"}


class InputError(Exception):
    pass


def read_table(path):
    """Class of every hold cell, from the table of scripts/hold_buffers.py."""
    cells = defaultdict(dict)
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}") from error
    if not lines or lines[0].split("\t")[:4] != ["level", "cell", "head", "class"]:
        raise InputError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise InputError(f"{path} line {number} cannot be read: {line}")
        level, cell, _head, cls, kind = fields[:5]
        cells[level][cell] = (cls, kind)
    if not cells:
        raise InputError(f"{path} lists no hold cell")
    return cells


def read_budgets(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path} cannot be read: {error}") from error


def check_level(level, cells, budget, lines):
    failed = False
    counts = Counter(cls for cls, _kind in cells.values())
    named = budget.get("exchange_named", [])
    if not isinstance(named, list):
        raise InputError(f"{level}.exchange_named is not a list")
    excused = set()
    for entry in named:
        cell = entry.get("cell", "")
        cause = str(entry.get("cause", "")).strip()
        if not cause:
            lines.append(f"hold budget  {level:13s}  named exchange cell {cell or '?'} gives no cause  FAIL")
            failed = True
        elif cells.get(cell, ("",))[0] != "exchange inputs":
            lines.append(f"hold budget  {level:13s}  named exchange cell {cell} is no exchange input hold cell  FAIL")
            failed = True
        else:
            excused.add(cell)

    for cls, key in CLASSES.items():
        entry = budget.get(key)
        if not isinstance(entry, dict) or "limit" not in entry:
            raise InputError(f"{level}.{key} has no limit")
        limit = entry["limit"]
        count = counts[cls] - (len(excused) if cls == "exchange inputs" else 0)
        note = f"{len(excused)} named, " if cls == "exchange inputs" and excused else ""
        if limit == "unset":
            verdict, shown = "FAIL", "unset"
        elif isinstance(limit, int) and not isinstance(limit, bool):
            verdict, shown = ("PASS" if count <= limit else "FAIL"), str(limit)
        else:
            raise InputError(f"{level}.{key} has a limit that is no whole number: {limit!r}")
        failed |= verdict == "FAIL"
        lines.append(f"hold budget  {level:13s}  {cls:16s} {count:6d} of {shown:>6s}  {verdict}  "
                     f"({note}{entry.get('reason', 'no reason given')})")

    unknown = Counter(cls for cls, _kind in cells.values() if cls not in CLASSES)
    for cls, count in unknown.items():
        kinds = sorted({kind for other, kind in cells.values() if other == cls})
        lines.append(f"hold budget  {level:13s}  {count} cells are {cls} ({', '.join(kinds)})  FAIL")
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(
        description="Count the hold cells of each level by class against the budgets. Exit status 1 when a "
                    "class is over its budget, a budget is unset or a cell has no class, 2 when an input "
                    "cannot be read.")
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--table", required=True, help="table of scripts/hold_buffers.py")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        budgets = read_budgets(args.budgets)
        cells = read_table(args.table)
        failed = False
        for level in sorted(set(budgets) | set(cells)):
            if level not in budgets:
                raise InputError(f"{args.budgets} has no budget of {level}")
            if level not in cells:
                raise InputError(f"{args.table} lists no hold cell of {level}")
            failed |= check_level(level, cells[level], budgets[level], lines)
    except InputError as error:
        print(f"hold budget  FAIL  input: {error}")
        return 2

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"hold budget  {verdict}  ({args.stage})")
    text = "\n".join(lines) + "\n"
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"hold budget  FAIL  input: {error}")
        return 2
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
