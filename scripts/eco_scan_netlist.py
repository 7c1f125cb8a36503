#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_scan_netlist.py
# Scan chains of a routed netlist carried into a new one
# ----------------------------------------------------------------------------
"""Give a newly synthesized netlist the scan flops and chains of the stitched one.

Every register of the stitched netlist that is a scan flop becomes the same scan flop in
the new netlist, with its scan input taken from the register (or port) that fed it there
and its enable from the same port. Top-level scan outputs that the new netlist ties low
take the register that ends the chain. A register, port or cell that cannot be matched
stops the script.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in KEYWORDS:
            continue
        yield match, master, name, dict(PIN.findall(body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stitched", required=True, help="netlist with the scan chains")
    parser.add_argument("--netlist", required=True, help="new netlist without scan")
    parser.add_argument("--scan-prefix", default="SDF", help="master name prefix of scan flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stitched = open(args.stitched).read()
    new = open(args.netlist).read()

    # Scan flops of the stitched netlist and the driver of each net
    drivers = {}
    scan = {}
    for _, master, name, pins in instances(stitched):
        for pin in ("QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
        if master.startswith(args.scan_prefix):
            scan[name] = (master, pins["SI"], pins["SE"])
    stitched_assigns = dict(ASSIGN.findall(stitched))

    # Output nets of the registers in the new netlist
    new_outputs = {}
    for _, master, name, pins in instances(new):
        for pin in ("QN", "Q"):
            if pin in pins:
                new_outputs[(name, pin)] = pins[pin]

    def carried(net):
        if net in drivers:
            key = drivers[net]
            if key not in new_outputs:
                sys.exit(f"eco_scan_netlist: {key[0]}/{key[1]} is not in the new netlist")
            return new_outputs[key]
        if re.fullmatch(r"scan_(in|en)(\[\d+\])?", net):
            return net
        sys.exit(f"eco_scan_netlist: scan net {net} has no register or port driver")

    # Scan flops of the new netlist
    pieces = []
    last = 0
    swapped = 0
    for match, master, name, pins in instances(new):
        if name not in scan:
            continue
        scan_master, scan_input, scan_enable = scan[name]
        if "D" not in pins or "CLK" not in pins:
            sys.exit(f"eco_scan_netlist: {name} ({master}) is not a plain flop in the new netlist")
        block = match.group(0)
        block = block.replace(master, scan_master, 1)
        block = re.sub(r"\)\s*\);$", f"),\n    .SE({carried(scan_enable)}),\n    .SI({carried(scan_input)}));", block)
        pieces.append(new[last:match.start()])
        pieces.append(block)
        last = match.end()
        swapped += 1
    pieces.append(new[last:])
    text = "".join(pieces)

    missing = set(scan) - {name for _, _, name, _ in instances(new)}
    if missing:
        sys.exit(f"eco_scan_netlist: {len(missing)} scan flops are not in the new netlist, such as {sorted(missing)[0]}")

    # Chain ends: the ties of the new netlist make way for the stitched drivers
    ends = {port: net for port, net in stitched_assigns.items() if port.startswith("scan_out")}
    tied = 0
    for port in sorted(ends):
        pattern = re.compile(r"^\s*TIELO\S*\s+\S+\s*\(\s*\.L\(" + re.escape(port) + r"\)\s*\);\n", re.M)
        text, count = pattern.subn("", text)
        if count != 1:
            sys.exit(f"eco_scan_netlist: {port} is not tied low once in the new netlist")
        tied += 1
    assigns = "".join(f"  assign {port} = {carried(net)};\n" for port, net in sorted(ends.items()))
    text = re.sub(r"\nendmodule\s*$", "\n" + assigns + "endmodule\n", text)

    open(args.out, "w").write(text)
    print(f"eco_scan_netlist: {swapped} scan flops, {tied} chain ends carried into {args.out}")


if __name__ == "__main__":
    main()
