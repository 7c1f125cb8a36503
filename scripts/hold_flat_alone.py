#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_flat_alone.py
# Partition hold read flat against alone
# ----------------------------------------------------------------------------

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path} line {number}: '{line.strip()}'")
        mode, pin, slack = fields
        slacks[(mode, pin)] = float(slack)
    if not slacks:
        raise ValueError(f"{path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares each partition hold endpoint read flat with the same endpoint alone.")
    parser.add_argument("--alone", required=True)
    parser.add_argument("--flat", required=True)
    args = parser.parse_args()
    try:
        alone = read(args.alone)
        flat = read(args.flat)
    except (OSError, ValueError) as error:
        print(f"hold flat against alone  FAIL  input: {error}")
        return 1
    differences = {}
    for (mode, pin), slack in flat.items():
        instance, _, inner = pin.partition("/")
        if not inner or (mode, inner) not in alone:
            continue
        differences.setdefault(mode, []).append((slack - alone[(mode, inner)], pin, alone[(mode, inner)], slack))
    if not differences:
        print("hold flat against alone  FAIL  no endpoint read both ways")
        return 1
    print("mode    endpoints  flat-alone min  median    worst alone  worst flat   (ps)")
    for mode in sorted(differences):
        rows = sorted(differences[mode])
        values = [row[0] for row in rows]
        print(f"{mode:7} {len(rows):9d}  {values[0]:14.2f}  {statistics.median(values):6.2f}  "
              f"{min(row[2] for row in rows):11.2f}  {min(row[3] for row in rows):10.2f}")
        print(f"        largest loss at {rows[0][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
