#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in each level and overall
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

SLVT_SUFFIX = "_ASAP7_75t_SL"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|TIE)", re.IGNORECASE)


class InputError(Exception):
    pass


def verilog_masters(text):
    """Master of every instance in a flat structural Verilog module."""
    masters = Counter()
    body = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters[master] += 1
    return masters


def def_masters(text):
    """Master of every component of a DEF."""
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("the DEF has no COMPONENTS section")
    masters = Counter()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
    return masters


def read_masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error)) from error
    masters = def_masters(text) if path.endswith(".def") else verilog_masters(text)
    if not masters:
        raise InputError(f"{path} holds no instances")
    return masters


def count_cells(masters):
    """Logic cells and SLVT cells among them; macros and partitions are left out."""
    cells = 0
    slvt = 0
    for master, number in masters.items():
        if not STANDARD_CELL.search(master) or PHYSICAL.match(master):
            continue
        cells += number
        if master.endswith(SLVT_SUFFIX):
            slvt += number
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells in the partition, the top and the whole engine. "
                    "Exit status 1 when a share is over the limit, 2 when an input cannot be read.")
    parser.add_argument("--top", required=True, help="netlist (.v) or DEF of the top")
    parser.add_argument("--partition", required=True, help="netlist (.v) or DEF of the partition")
    parser.add_argument("--partition-master", default="lane_pair")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    parser.add_argument("--stage", default="final", help="name of the stage, for the summary")
    args = parser.parse_args()

    try:
        top = read_masters(args.top)
        partition = read_masters(args.partition)
    except InputError as error:
        print(f"slvt  FAIL  input: {error}")
        return 2

    copies = top.get(args.partition_master, 0)
    if copies == 0:
        print(f"slvt  FAIL  input: the top holds no instance of {args.partition_master}")
        return 2

    top_cells, top_slvt = count_cells(top)
    part_cells, part_slvt = count_cells(partition)
    if top_cells == 0 or part_cells == 0:
        print("slvt  FAIL  input: a level holds no standard cells")
        return 2

    levels = [
        ("partition", part_cells, part_slvt),
        ("top", top_cells, top_slvt),
        (f"engine ({copies} partitions)", top_cells + copies * part_cells, top_slvt + copies * part_slvt),
    ]
    failed = 0
    for name, cells, slvt in levels:
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"slvt  {name:24s} {slvt:7d} of {cells:7d} cells  {share:5.1f} %  "
              f"limit {args.limit:.0f} %  {verdict}  ({args.stage})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
