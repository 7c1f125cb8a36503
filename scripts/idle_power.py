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
    """Register outputs and clock gate outputs of a flat netlist: {rtl name: (pin, inverted)}."""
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


def measure(path, cells, windows):
    """Toggles and high time of each tracked bit in each window."""
    with open(path) as handle:
        scale, variables = read_header(handle)
        tracked = defaultdict(list)
        widths = {code: width for code, width, _low in variables.values()}
        for rtl, (pin, inverted) in cells.items():
            scope, var, indexes = split_name(rtl)
            entry = variables.get((f"{BENCH_SCOPE}.{scope}".rstrip("."), var))
            if entry is None and indexes:
                entry = variables.get((f"{BENCH_SCOPE}.{scope}".rstrip("."), f"{var}[{indexes[0]}]"))
                indexes = indexes[1:]
            if entry is None or len(indexes) > 1:
                continue
            code, width, low = entry
            bit = (indexes[0] - low) if indexes else 0
            if not 0 <= bit < width:
                continue
            tracked[code].append((width - 1 - bit, pin))

        limits = {name: (start / scale, end / scale) for name, (start, end) in windows.items()}
        value = {}
        since = {}
        result = {name: {} for name in windows}
        for code, bits in tracked.items():
            for _position, pin in bits:
                for name in windows:
                    result[name][pin] = [0, 0.0]

        def settle(code, old, new, time):
            for position, pin in tracked[code]:
                before = old[position] if position < len(old) else "x"
                after = new[position] if position < len(new) else "x"
                for name, (start, end) in limits.items():
                    counts = result[name][pin]
                    if before == "1":
                        low_edge = max(since.get(code, 0), start)
                        high_edge = min(time, end)
                        if high_edge > low_edge:
                            counts[1] += high_edge - low_edge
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
                    "windows of the workload run, written as pin activities for the power analysis. "
                    "Exit status 2 when an input cannot be read.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines")
    parser.add_argument("--top", required=True, help="flat netlist of the top")
    parser.add_argument("--partition", required=True, help="flat netlist of the partition")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        windows = read_windows(args.log)
        cells = read_sequential(args.top, "")
        partition = read_sequential(args.partition, "")
        for index in range(args.partitions):
            for rtl, (pin, inverted) in partition.items():
                cells[f"u_lane_pair_{index}.{rtl}"] = (f"u_lane_pair_{index}/{pin}", inverted)
        if not cells:
            raise InputError("the netlists hold no registers")
        _scale, result, _codes = measure(args.vcd, cells, windows)
    except (InputError, OSError, ValueError) as error:
        print(f"idle power  FAIL  input: {error}")
        return 2

    inverted_pins = {pin: inverted for pin, inverted in cells.values()}
    matched = len(result["busy"])
    print(f"idle power: {matched} of {len(cells)} register and clock gate outputs found in the dump")
    if matched < 0.5 * len(cells):
        print("idle power  FAIL  input: fewer than half of the registers are found in the dump")
        return 2
    for name, (start, end) in windows.items():
        span = (end - start) / _scale
        path = f"{args.out}/{name}_activity.tcl"
        with open(path, "w") as handle:
            handle.write(f"set window_ns {{{start} {end}}}\n")
            handle.write("# pin, transitions per ns, share of time high\n")
            for pin, (toggles, high) in sorted(result[name].items()):
                density = toggles / (end - start)
                duty = min(1.0, high / span)
                if inverted_pins.get(pin):
                    duty = 1.0 - duty
                handle.write(f"pin_activity {{{pin}}} {density:.6g} {duty:.4f}\n")
        print(f"idle power: {name} window {start:.1f} to {end:.1f} ns written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
