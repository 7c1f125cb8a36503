#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py
# Register and clock gate activity of the busy and idle windows
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

WINDOWS = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
TIMESCALES = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
BENCH_SCOPE = "vector_engine_tb.dut"
LEVELS = ("top", "partition")


class InputError(Exception):
    pass


def read_windows(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    windows = {}
    for name, (start, end) in WINDOWS.items():
        for key in (start, end):
            if key not in figures:
                raise InputError(f"{path} has no FIGURE {key} line")
        if figures[end] <= figures[start]:
            raise InputError(f"the {name} window ends before it starts")
        windows[name] = (figures[start], figures[end])
    return windows


def read_sequential(path, prefix):
    """Register outputs and clock gate outputs of a flat netlist: {rtl name: (pin, inverted)}.
    Spare cells carry no RTL name and are not counted."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(", re.M)
    with open(path) as handle:
        text = handle.read()
    for master, name in pattern.findall(text):
        if master.startswith("ICG"):
            rtl = name.rsplit(".u_icg", 1)[0] + ".gclk" if name.endswith(".u_icg") else None
            if rtl:
                cells[prefix + rtl] = (f"{prefix}{name}/GCLK", False)
        elif "$_" in name and re.match(r"^(SDFH|DFF|DHL|DLL)", master):
            rtl = name.split("$_", 1)[0]
            output = "QN" if "DFFHQN" in master or master.startswith("SDFH") else "Q"
            cells[prefix + rtl] = (f"{prefix}{name}/{output}", output == "QN")
    return cells


def split_name(name):
    """RTL name 'a.g[1].b.reg[3]' into the scope path, the variable and its bit."""
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    base, indexes = match.group(1), re.findall(r"\[(\d+)\]", match.group(2))
    parts = re.findall(r"[^.\[]+(?:\[\d+\])?", base)
    if indexes:
        return ".".join(parts[:-1]), parts[-1], [int(i) for i in indexes]
    return ".".join(parts[:-1]), parts[-1], []


def read_header(handle):
    scale = None
    scopes = []
    variables = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(handle).strip()
            match = re.match(r"(\d+)\s*(\w+)", text.replace("$end", "").strip())
            scale = int(match.group(1)) * TIMESCALES[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                low = int(bounds.group(2)) if bounds.group(2) else int(bounds.group(1))
            variables[(".".join(scopes), name)] = (code, width, low)
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        raise InputError("the dump has no $timescale")
    return scale, variables


def find_bit(variables, rtl, arrays):
    """Dump variable and bit of an RTL register bit: (code, width, bit), or None.

    An element of an unpacked array is dumped as a variable of its own, named with
    its leading indexes (sum_i[1][4]), and the last index, if any, is its bit."""
    scope, var, indexes = split_name(rtl)
    scope = f"{BENCH_SCOPE}.{scope}".rstrip(".")
    for depth in range(len(indexes) + 1 if arrays else 1):
        name = var + "".join(f"[{index}]" for index in indexes[:depth])
        entry = variables.get((scope, name))
        rest = indexes[depth:]
        if entry is None or len(rest) > 1:
            continue
        code, width, low = entry
        bit = (rest[0] - low) if rest else 0
        if 0 <= bit < width:
            return code, width, bit
    return None


def measure(path, cells, windows, arrays):
    """Toggles, high time and unknown time of each tracked bit in each window."""
    with open(path) as handle:
        scale, variables = read_header(handle)
        tracked = defaultdict(list)
        widths = {code: width for code, width, _low in variables.values()}
        for rtl, (pin, _inverted, _level) in cells.items():
            found = find_bit(variables, rtl, arrays)
            if found is None:
                continue
            code, width, bit = found
            tracked[code].append((width - 1 - bit, pin))

        limits = {name: (start / scale, end / scale) for name, (start, end) in windows.items()}
        value = {}
        since = {}
        result = {name: {} for name in windows}
        for code, bits in tracked.items():
            for _position, pin in bits:
                for name in windows:
                    result[name][pin] = [0, 0.0, 0.0]

        def settle(code, old, new, time):
            held_from = since.get(code, 0)
            overlap = [(name, start, end) for name, (start, end) in limits.items() if held_from < end and time > start]
            if not overlap:
                return
            for position, pin in tracked[code]:
                before = old[position] if position < len(old) else "x"
                after = new[position] if position < len(new) else "x"
                for name, start, end in overlap:
                    counts = result[name][pin]
                    low_edge = max(held_from, start)
                    high_edge = min(time, end)
                    if high_edge > low_edge and before == "1":
                        counts[1] += high_edge - low_edge
                    elif high_edge > low_edge and before not in "01":
                        counts[2] += high_edge - low_edge
                    if before != after and start < time <= end and before in "01" and after in "01":
                        counts[0] += 1

        time = 0
        last = max(end for _start, end in limits.values())
        for line in handle:
            if not line or line[0] in "$\n":
                continue
            if line[0] == "#":
                time = int(line[1:])
                if time > last:
                    break
                continue
            if line[0] in "bB":
                bits, code = line[1:].split()
            else:
                bits, code = line[0], line[1:].strip()
            if code not in tracked:
                continue
            width = widths[code]
            bits = bits.lower().rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
            old = value.get(code, "x" * width)
            settle(code, old, bits, time)
            value[code] = bits
            since[code] = time
        for code in tracked:
            old = value.get(code, "x")
            settle(code, old, old, last)
    return scale, result, len(tracked)


def main():
    parser = argparse.ArgumentParser(
        description="Activity of every register and clock gate output of the flat netlist in the busy and idle "
                    "windows of the workload run, written as pin activities for the power analysis, with the "
                    "number of outputs of each level found in the dump. Exit status 2 when an input cannot be read.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines")
    parser.add_argument("--top", required=True, help="flat netlist of the top")
    parser.add_argument("--partition", required=True, help="flat netlist of the partition")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--without-arrays", action="store_true",
                        help="find plain variables of the dump alone, as when register arrays were not dumped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        windows = read_windows(args.log)
        cells = {rtl: (pin, inverted, "top") for rtl, (pin, inverted) in read_sequential(args.top, "").items()}
        partition = read_sequential(args.partition, "")
        for index in range(args.partitions):
            for rtl, (pin, inverted) in partition.items():
                cells[f"u_lane_pair_{index}.{rtl}"] = (f"u_lane_pair_{index}/{pin}", inverted, "partition")
        totals = {level: sum(1 for *_rest, owner in cells.values() if owner == level) for level in LEVELS}
        for level, total in totals.items():
            if total == 0:
                raise InputError(f"the {level} netlist holds no registers")
        scale, result, _codes = measure(args.vcd, cells, windows, not args.without_arrays)
    except (InputError, OSError, ValueError) as error:
        print(f"idle power  FAIL  input: {error}")
        return 2

    pins = {pin: (inverted, level) for pin, inverted, level in cells.values()}
    for name, (start, end) in windows.items():
        span = (end - start) / scale

        # A bit without a value for all or part of the window was not loaded in that time,
        # so it holds. It is annotated without transitions there and counted apart.
        annotated = result[name]
        found = {level: sum(1 for pin in annotated if pins[pin][1] == level) for level in LEVELS}
        unknown = {level: sum(1 for pin, counts in annotated.items() if counts[2] > 0 and pins[pin][1] == level)
                   for level in LEVELS}

        path = f"{args.out}/{name}_activity.tcl"
        with open(path, "w") as handle:
            handle.write(f"set window_ns {{{start} {end}}}\n")
            handle.write("# level, register and clock gate outputs found in the dump, all in the netlist,\n"
                         "# and those found without a value for some of the window\n")
            handle.write("set dump_share {" + " ".join(f"{level} {found[level]} {totals[level]} {unknown[level]}"
                                                       for level in LEVELS) + "}\n")
            handle.write("# pin, transitions per ns, share of time high\n")
            for pin, (toggles, high, _unknown) in sorted(annotated.items()):
                density = toggles / (end - start)
                duty = min(1.0, high / span)
                if pins[pin][0]:
                    duty = 1.0 - duty
                handle.write(f"pin_activity {{{pin}}} {density:.6g} {duty:.4f}\n")
        shares = ", ".join(f"{level} {found[level]} of {totals[level]} ({unknown[level]} without a value)"
                           for level in LEVELS)
        print(f"idle power: {name} window {start:.1f} to {end:.1f} ns, outputs found {shares}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
