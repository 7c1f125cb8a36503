#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partition_budgets.py
# Port budget table of the plan from the constraints
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MARKER = ".. Port budget table: written by scripts/partition_budgets.py"
DELAY = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*"
                   r"\[get_ports \{([^}]+)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
HEADER = ("Ports", "Direction", "Delay, max (ps)", "Delay, min (ps)", "Partition's share (ps)")


def read_constraints(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"partition_budgets: {path} cannot be read ({error})")
    period = uncertainty = None
    delays = {}
    references = set()
    for line in lines:
        clock = re.match(r"^create_clock -name clk -period ([\d.]+) ", line)
        if clock:
            period = float(clock.group(1))
        setup = re.match(r"^set_clock_uncertainty -setup ([\d.]+) clk$", line)
        if setup:
            uncertainty = float(setup.group(1))
        delay = DELAY.match(line)
        if delay:
            direction, value, _, side, port = delay.groups()
            delays.setdefault(port, {"direction": direction})[side] = float(value)
            reference = REFERENCE.search(line)
            references.add(reference.group(1) if reference else "the clock edge")
    if period is None or uncertainty is None or not delays:
        raise SystemExit(f"partition_budgets: {path} gives no clock, setup uncertainty or port delay")
    return period, uncertainty, delays, references


def group_ports(delays):
    buses = {}
    for port, data in delays.items():
        base = re.sub(r"\[\d+\]$", "", port)
        key = (data["direction"], data.get("max"), data.get("min"))
        if buses.setdefault(base, key) != key:
            raise SystemExit(f"partition_budgets: the bits of {base} have different delays")
    rows = {}
    for base, key in buses.items():
        rows.setdefault(key, []).append(base)

    # Three or more buses of one prefix and direction, all in one row, are shown as prefix*
    for key, names in rows.items():
        prefixes = {}
        for name in names:
            if "_" in name:
                prefixes.setdefault(name.split("_")[0] + "_", []).append(name)
        for prefix, members in prefixes.items():
            elsewhere = any(other != key and other[0] == key[0] and any(name.startswith(prefix) for name in others)
                            for other, others in rows.items())
            if len(members) >= 3 and not elsewhere:
                rows[key] = [name for name in rows[key] if name not in members] + [prefix + "*"]
    return rows


def wrap(names, width):
    lines = [""]
    for name in names:
        item = f"``{name}``"
        candidate = f"{lines[-1]}, {item}" if lines[-1] else item
        if len(candidate) + 1 > width and lines[-1]:
            lines[-1] += ","
            lines.append(item)
        else:
            lines[-1] = candidate
    return lines


def table(sources):
    """The plan's table from the port delays, which must be the same in every file given.

    The files of one mode at SS, TT and FF may name different reference registers, since each
    corner has its own mean clock arrival, but the delays counted from them are the budgets
    and do not depend on the corner."""
    constraints = [read_constraints(path)[:3] for path in sources]
    first_period, uncertainty, first = None, None, None
    for path, (period, setup, delays) in zip(sources, constraints):
        if first is None:
            first_period, uncertainty, first = period, setup, delays
            reference = path
        elif delays != first:
            changed = sorted(port for port in set(delays) | set(first) if delays.get(port) != first.get(port))
            raise SystemExit(f"partition_budgets: port delays of {path} differ from {reference}, "
                             f"for example at {', '.join(changed[:3])}")
    # The share is taken at the functional period, the first file given
    rows = group_ports(first)
    width = 44
    body = []
    for (direction, high, low), names in sorted(rows.items(), key=lambda item: (item[0][0], -(item[0][1] or 0),
                                                                                  sorted(item[1]))):
        share = first_period - uncertainty - high
        cells = wrap(sorted(names), width)
        body.append((cells[0], "in" if direction == "input" else "out", f"{high:.0f}", f"{low:.0f}", f"{share:.0f}"))
        body.extend((cell, "", "", "", "") for cell in cells[1:])
    widths = [max(len(HEADER[column]), *(len(row[column]) for row in body)) for column in range(len(HEADER))]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(f"{cell:{size}s}" for cell, size in zip(HEADER, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:{size}s}" for cell, size in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def table_span(lines, document):
    """Line numbers of the table that follows the marker: first and one past the last."""
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == MARKER)
    except StopIteration:
        raise SystemExit(f"partition_budgets: {document} has no line '{MARKER}'")
    index = start + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    first = index
    rules = 0
    while index < len(lines) and rules < 3:
        if re.fullmatch(r"=+( +=+)*", lines[index].strip()):
            rules += 1
        elif not lines[index].strip():
            break
        index += 1
    if rules != 3:
        return first, first
    return first, index


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the partition budget table of the plan")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", metavar="DOCUMENT")
    action.add_argument("--write", metavar="DOCUMENT")
    parser.add_argument("constraints", nargs="+",
                        help="resolved constraints of each mode and corner, a functional one first")
    args = parser.parse_args()

    document = args.check or args.write
    try:
        lines = open(document).read().split("\n")
    except OSError as error:
        raise SystemExit(f"partition_budgets: {document} cannot be read ({error})")
    expected = table(args.constraints)
    first, last = table_span(lines, document)

    if args.write:
        if last == first:
            expected = expected + [""]
        lines[first:last] = expected
        with open(document, "w") as handle:
            handle.write("\n".join(lines))
        print(f"partition_budgets: {document} written")
        return

    found = lines[first:last]
    if found != expected:
        print(f"FAIL  the budget table of {document} differs from the constraints ({', '.join(args.constraints)})")
        for line in expected:
            print(f"  expected  {line}")
        for line in found:
            print(f"  found     {line}")
        sys.exit(1)
    print(f"PASS  the budget table of {document} matches {len(args.constraints)} resolved constraint files")
    for path in args.constraints:
        references = sorted(read_constraints(path)[3])
        print(f"  {path}  port delays count from {', '.join(references)}")


if __name__ == "__main__":
    main()
