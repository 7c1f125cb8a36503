#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup_flat_alone.py
# Partition setup read flat against alone
# ----------------------------------------------------------------------------

import argparse
import math
import sys

VERDICT = "setup flat against alone"


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5 or not fields[1].isdigit():
            raise ValueError(f"{path} line {number}: '{line.strip()}'")
        mode, part, endpoint, startpoint, slack = fields
        try:
            value = float(slack)
        except ValueError:
            raise ValueError(f"{path} line {number}: slack '{slack}'") from None
        if not math.isfinite(value):
            raise ValueError(f"{path} line {number}: slack '{slack}'")
        key = (mode, int(part), endpoint)
        if key in slacks:
            raise ValueError(f"{path} line {number}: {endpoint} given twice")
        slacks[key] = (startpoint, value)
    if not slacks:
        raise ValueError(f"{path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares each partition setup endpoint read flat in every "
                                     "instance with the same endpoint alone.")
    parser.add_argument("--alone", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--instances", type=int, required=True, help="instances of the partition in the top")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    args = parser.parse_args()
    try:
        alone = read(args.alone)
        flat = read(args.flat)
    except (OSError, ValueError) as error:
        print(f"{VERDICT}  FAIL  input: {error}")
        return 1

    # Flat endpoints by instance, each against the same endpoint alone with the instance's
    # part number
    by_instance = {}
    parts = {}
    for (mode, part, pin), reading in flat.items():
        instance, _, inner = pin.partition("/")
        if not inner:
            print(f"{VERDICT}  FAIL  input: flat endpoint {pin} is in no instance")
            return 1
        parts.setdefault(instance, set()).add(part)
        by_instance.setdefault(instance, {})[(mode, part, inner)] = reading
    if len(by_instance) != args.instances:
        print(f"{VERDICT}  FAIL  {len(by_instance)} instances read flat, expected {args.instances}")
        return 1
    for instance, numbers in parts.items():
        if len(numbers) != 1:
            print(f"{VERDICT}  FAIL  input: {instance} has part numbers {sorted(numbers)}")
            return 1
    alone_parts = {part for _, part, _ in alone}

    missing = []
    rows = []
    print("instance          part  endpoints  flat-alone min     max   (ps)")
    for instance in sorted(by_instance):
        readings = by_instance[instance]
        part = next(iter(parts[instance]))
        if part not in alone_parts:
            print(f"{VERDICT}  FAIL  input: part {part} of {instance} was not timed alone")
            return 1
        expected = {key for key in alone if key[1] == part}
        missing += [f"{instance}/{pin} ({mode}) flat" for mode, _, pin in sorted(expected - set(readings))]
        missing += [f"{instance}/{pin} ({mode}) alone" for mode, _, pin in sorted(set(readings) - expected)]
        differences = []
        for key in sorted(set(readings) & set(alone)):
            startpoint, slack = readings[key]
            differences.append((slack - alone[key][1], f"{instance}/{key[2]}", startpoint, alone[key][1], slack))
        if not differences:
            continue
        low = min(differences)
        high = max(differences)
        print(f"{instance:16}  {part:4d}  {len(differences):9d}  {low[0]:14.2f}  {high[0]:6.2f}")
        rows += differences

    if not rows:
        print(f"{VERDICT}  FAIL  no endpoint read both ways")
        return 1
    worst = max(rows, key=lambda row: abs(row[0]))
    print(f"worst difference {worst[0]:+.2f} ps at {worst[1]}")
    print(f"  from {worst[2]}, slack {worst[3]:.2f} alone, {worst[4]:.2f} flat")
    if missing:
        print(f"{VERDICT}  FAIL  {len(missing)} endpoints missing, first {missing[0]}")
        return 1
    if abs(worst[0]) > args.tolerance:
        print(f"{VERDICT}  FAIL  worst {worst[0]:+.2f} ps at {worst[1]}, tolerance {args.tolerance} ps")
        return 1
    print(f"{VERDICT}  PASS  {len(rows)} endpoints within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
