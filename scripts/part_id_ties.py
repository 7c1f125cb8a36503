#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# part_id_ties.py
# Partition number pins tied to constants at the top
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PORT = "ctl_part_id"
WIDTH = 3


class InputError(Exception):
    pass


def rtl_numbers(path):
    """Instance name and number of every partition in the RTL."""
    text = open(path).read()
    numbers = {}
    for name, body in re.findall(r"\blane_pair\s+(\w+)\s*\((.*?)\);", text, re.S):
        found = re.search(rf"\.{PORT}\s*\(\s*{WIDTH}'d(\d+)\s*\)", body)
        if not found:
            raise InputError(f"{name}: {PORT} is not a {WIDTH}-bit decimal constant in {path}")
        numbers[name] = int(found.group(1))
    if not numbers:
        raise InputError(f"no lane_pair instance in {path}")
    return numbers


def statements(path):
    """Module body of the netlist as statements, comments removed."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def read_netlist(path):
    """Partition connections of the port, and the tie cells' output nets."""
    partitions = {}
    ties = {}
    drivers = {}
    assigns = {}
    for statement in statements(path):
        instance = re.match(r"(\\?\S+)\s+(\\?\S+)\s*\((.*)\)\s*$", statement, re.S)
        if statement.startswith("assign "):
            target, source = statement[len("assign "):].split("=", 1)
            assigns[net_name(target)] = source.strip()
            continue
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, pins = instance.groups()
        if master == "lane_pair":
            found = re.search(rf"\.{PORT}\s*\((.*?)\)\s*(,\s*\.|$)", pins, re.S)
            if not found:
                raise InputError(f"{name}: no {PORT} connection in {path}")
            value = found.group(1).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
            else:
                bits = [value]
            partitions[name] = bits
            continue
        tie = re.match(r"TIE(HI|LO)x\d+_ASAP7_75t_\w+$", master)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\?[^()\s]*(?:\s)?)\s*\)", pins):
            net = net_name(net)
            if tie and pin in ("H", "L"):
                ties[net] = 1 if tie.group(1) == "HI" else 0
            elif pin in ("Y", "Q", "QN", "CON", "SN", "GCLK"):
                drivers.setdefault(net, []).append(f"{name}/{pin}")
    return partitions, ties, drivers, assigns


def bit_value(net, ties, drivers, assigns):
    """Constant on a net, or the reason it is none."""
    literal = re.fullmatch(r"1'b([01])", net)
    if literal:
        return int(literal.group(1)), None
    if net in assigns:
        return bit_value(net_name(assigns[net]), ties, drivers, assigns)
    if net in drivers:
        return None, f"driven by {', '.join(drivers[net])}"
    if net not in ties:
        return None, "has no tie cell"
    return ties[net], None


def check(rtl, netlist):
    numbers = rtl_numbers(rtl)
    partitions, ties, drivers, assigns = read_netlist(netlist)
    failures = []
    lines = []
    if sorted(partitions) != sorted(numbers):
        failures.append(f"partitions in the netlist {sorted(partitions)} differ from the RTL's {sorted(numbers)}")
    for name in sorted(partitions):
        bits = partitions[name]
        if len(bits) != WIDTH:
            failures.append(f"{name}: {PORT} has {len(bits)} bits, not {WIDTH}")
            continue
        value = 0
        for net in bits:
            bit, reason = bit_value(net, ties, drivers, assigns)
            if bit is None:
                failures.append(f"{name}: {PORT} net {net} {reason}")
                value = None
                break
            value = value * 2 + bit
        if value is None:
            continue
        expected = numbers.get(name)
        verdict = "tied" if value == expected else "WRONG"
        if value != expected:
            failures.append(f"{name}: {PORT} is tied to {value}, the RTL gives {expected}")
        lines.append(f"{name:16} {PORT} = {value}  RTL {expected}  {verdict}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Shows that every partition's number pins are tied to the RTL's constants.")
    parser.add_argument("--rtl", required=True, help="top RTL")
    parser.add_argument("--netlist", required=True, help="top netlist, partitions as black boxes")
    args = parser.parse_args()
    try:
        lines, failures = check(args.rtl, args.netlist)
    except (OSError, InputError, ValueError) as error:
        print(f"part id ties  FAIL  input: {error}")
        return 1
    print("\n".join(lines))
    for failure in failures:
        print(f"part id ties: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"part id ties  {verdict}  {len(lines)} partitions read from {args.netlist}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
