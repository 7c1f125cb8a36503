#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_xcheck.py
# Probes and file lists of the four-state check
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "scan"))

from scan_sequence import Netlist, flavor_cells, plain_name  # noqa: E402

SPARE_FLOP = "DFFHQNx1_"
CELL_OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "H", "L")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")

# Input level of each spare master that leaves its output to the other inputs
NON_CONTROLLING = {
    "NAND2": {"A": 1, "B": 1},
    "NOR2":  {"A": 0, "B": 0},
    "AND2":  {"A": 1, "B": 1},
    "OR2":   {"A": 0, "B": 0},
    "AOI21": {"A1": 1, "A2": 1, "B": 0},
    "OAI21": {"A1": 0, "A2": 0, "B": 1},
    "AOI22": {"A1": 1, "A2": 1, "B1": 1, "B2": 1},
    "OAI22": {"A1": 0, "A2": 0, "B1": 0, "B2": 0},
}


def fail(message):
    sys.exit(f"spare xcheck: {message}")


def identifier(name):
    """A Verilog reference to an instance, escaped where the name needs it."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Registers of the change and the spare list
# ----------------------------------------------------------------------------


class Register:
    def __init__(self, text):
        match = re.fullmatch(r"([\w.]+?)(\[\d+\])?:(reset|none)", text)
        if not match:
            fail(f"register '{text}' is not PATH[BIT]:reset|none")
        self.path = match.group(1) + (match.group(2) or "")
        self.leaf = match.group(1).split(".")[-1]
        self.base = re.sub(r"_q$", "", self.leaf)
        self.reset = match.group(3) == "reset"


def read_spares(path, netlist=None):
    """Used spare flops of the list, as (instance, master, function words). With a netlist,
    every listed pin of a used flop must be on its listed net there."""
    if not os.path.isfile(path):
        fail(f"no spare list {path}")
    flops = []
    pins = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "pin" and len(words) == 4:
                pins.append((plain_name(words[1]), words[2], plain_name(words[3])))
                continue
            if words[0] == "cell" and len(words) >= 4:
                if words[2].startswith(SPARE_FLOP):
                    flops.append((plain_name(words[1]), words[2], " ".join(words[3:])))
                continue
            fail(f"{path}:{number}: not a pin or cell record: {line.strip()}")
    if not flops:
        fail(f"{path}: no spare flop is used")

    used = {instance for instance, _, _ in flops}
    for instance, pin, net in pins:
        if netlist is not None and instance in used:
            connected = netlist.instances.get(instance, (None, {}))[1].get(pin)
            if connected != net:
                fail(f"{path}: {instance} pin {pin} is listed on {net}, the netlist has {connected}")
    return flops


def classify(flops, registers):
    """Register of the change that each used flop holds, named in its function words."""
    result = []
    for instance, master, function in flops:
        named = [register for register in registers
                 if re.search(rf"\b{re.escape(register.base)}(_q)?\b", function)]
        kinds = {register.reset for register in named}
        if len(kinds) != 1:
            fail(f"spare flop {instance} ({function}) names {len(named)} registers of the change, "
                 f"not one kind of {', '.join(sorted({register.leaf for register in registers}))}")
        result.append((instance, master, named[0]))
    return result


# ----------------------------------------------------------------------------
# Probes and file lists
# ----------------------------------------------------------------------------


def write_probes(path, probes):
    """Probe module: one (label, reset, reference) each."""
    if not probes:
        fail("no probes")
    count = len(probes)
    names = ", ".join(f'"{label}"' for label, _, _ in probes)
    resets = ", ".join(f"1'b{int(reset)}" for _, reset, _ in probes)
    with open(path, "w") as target:
        target.write(f"// Written by tests/xcheck/spare_xcheck.py\n\n")
        target.write("module reset_xcheck_probes;\n")
        target.write(f"  localparam int    COUNT = {count};\n")
        target.write(f"  localparam string NAMES [COUNT] = '{{{names}}};\n")
        target.write(f"  localparam bit    RESET [COUNT] = '{{{resets}}};\n\n")
        target.write("  logic value [COUNT];\n\n")
        for index, (_, _, reference) in enumerate(probes):
            target.write(f"  assign value[{index}] = reset_xcheck_tb.dut.{reference};\n")
        target.write("endmodule\n")


def bench_files(rtl):
    """Package and macro models of the testbench's list, the RTL taken from a folder when given."""
    files = []
    with open(os.path.join(REPOSITORY, "tb", "reset_xcheck_tb.f")) as source:
        for line in source:
            name = line.strip()
            if not name or name.startswith("//"):
                continue
            if name.startswith("rtl/"):
                if rtl is None:
                    continue
                files.append(os.path.join(os.path.abspath(rtl), name[len("rtl/"):]))
            else:
                files.append(os.path.join(REPOSITORY, name))
    return files


def netlist_files(out, top, partition):
    """Cell models as the scan simulation takes them, both netlists and the bench."""
    simulated = []
    for netlist in (top, partition):
        path = os.path.join(out, f"{netlist.module}.v")
        netlist.write(path)
        simulated.append(os.path.abspath(path))
    stdcell = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    models = sorted(name for name in os.listdir(stdcell) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not models:
        fail(f"no cell models in {stdcell}")
    flavors = os.path.join(out, "flavor_cells.v")
    flavor_cells([os.path.join(stdcell, name) for name in models], [top, partition], flavors)
    files = [os.path.join(stdcell, name) for name in models]
    files += [os.path.join(stdcell, "empty.v"), os.path.abspath(flavors), os.path.join(REPOSITORY, "rtl", "ve_pkg.sv")]
    return files + simulated + bench_files(None)


def write_file_list(out, files, probes_file):
    """File list with the continuation, and with the probes when a probe module is given."""
    with open(os.path.join(out, "files.f"), "w") as target:
        if probes_file:
            target.write("+define+XCHECK_PROBES\n")
            files = files + [os.path.abspath(probes_file)]
        target.write("+continuation\n")
        target.write("\n".join(files) + "\n")


def rtl_step(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    registers = [Register(text) for text in arguments.register]
    probes = [(register.leaf + register.path[len(register.path.split("[")[0]):], register.reset, register.path)
              for register in registers]
    probes_file = os.path.join(arguments.out, "probes.sv")
    write_probes(probes_file, probes)
    for name in bench_files(arguments.rtl):
        if not os.path.isfile(name):
            fail(f"no source {name}")
    write_file_list(arguments.out, bench_files(arguments.rtl), probes_file)
    print(f"spare xcheck: RTL of {arguments.rtl}, {len(probes)} probes")


def netlist_step(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    registers = [Register(text) for text in arguments.register]
    top = Netlist(arguments.netlist)
    partition = Netlist(arguments.partition_netlist)
    flops = classify(read_spares(arguments.spares, top), registers)

    probes = []
    for instance, master, register in flops:
        cell = top.instances.get(instance)
        if cell is None or cell[0] != master:
            fail(f"spare flop {instance} ({master}) is not in {arguments.netlist}")
        probes.append((f"{instance}({register.leaf})", register.reset, f"{identifier(instance)}.QN"))
        print(f"spare xcheck: {instance} holds {register.leaf}, "
              f"{'defined by core reset' if register.reset else 'no reset'}")
    probes_file = os.path.join(arguments.out, "probes.sv")
    write_probes(probes_file, probes)

    write_file_list(arguments.out, netlist_files(arguments.out, top, partition), probes_file)
    print(f"spare xcheck: {arguments.netlist} with {len(top.instances)} cells, {len(probes)} probes")


def routed_step(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    top = Netlist(arguments.netlist)
    partition = Netlist(arguments.partition_netlist)
    write_file_list(arguments.out, netlist_files(arguments.out, top, partition), None)
    print(f"spare xcheck: {arguments.netlist} with {len(top.instances)} cells, "
          f"{arguments.partition_netlist} with {len(partition.instances)} cells, no probes")


# ----------------------------------------------------------------------------
# Netlist without the reset gating
# ----------------------------------------------------------------------------


def drivers(netlist):
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in CELL_OUTPUTS:
            if pin in pins and pins[pin]:
                result[pins[pin]] = (name, cell, pins)
    return result


def source_through_buffers(net, driven):
    """First driver of a net that is not a buffer or an inverter."""
    for _ in range(64):
        if net not in driven:
            return None
        name, cell, pins = driven[net]
        if not PASS_CELLS.match(cell):
            return name, cell, pins
        net = pins.get("A")
    return None


def master_kind(cell):
    return re.sub(r"x[\dp]+f?_ASAP7_75t_\w+$", "", cell)


def fault_step(arguments):
    registers = [Register(text) for text in arguments.register]
    netlist = Netlist(arguments.netlist)
    flops = [entry for entry in classify(read_spares(arguments.spares, netlist), registers) if entry[2].reset]
    if not flops:
        fail("no used spare flop holds a register with reset")
    driven = drivers(netlist)
    text = open(arguments.netlist).read()

    for instance, master, register in flops:
        cell = netlist.instances.get(instance)
        if cell is None:
            fail(f"spare flop {instance} is not in {arguments.netlist}")
        gate = source_through_buffers(cell[1].get("D"), driven)
        if gate is None:
            fail(f"no gate drives the D pin of {instance}")
        gate_name, gate_cell, gate_pins = gate
        kind = master_kind(gate_cell)
        if kind not in NON_CONTROLLING:
            fail(f"{gate_name} ({gate_cell}) in front of {instance} has no known input levels")

        reset_pins = []
        for pin in NON_CONTROLLING[kind]:
            source = source_through_buffers(gate_pins.get(pin), driven)
            if source and plain_name(source[0]).startswith(arguments.reset_source):
                reset_pins.append(pin)
        if len(reset_pins) != 1:
            fail(f"{gate_name} ({gate_cell}) in front of {instance} has {len(reset_pins)} inputs "
                 f"from {arguments.reset_source}, not one")

        pin = reset_pins[0]
        level = NON_CONTROLLING[kind][pin]
        statement = re.compile(rf"^(\s*{re.escape(gate_cell)}\s+{re.escape(identifier(gate_name).strip())}\s*\(.*?\);)",
                               re.S | re.M)
        match = statement.search(text)
        if not match:
            fail(f"{gate_name} not found in the text of {arguments.netlist}")
        changed, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(1'b{level})", match.group(1))
        if count != 1:
            fail(f"{gate_name} connects pin {pin} {count} times")
        text = text[:match.start()] + changed + text[match.end():]
        print(f"spare xcheck: {gate_name} ({gate_cell}) pin {pin}, net {gate_pins[pin]} from "
              f"{arguments.reset_source}, tied to {level} in front of {instance} ({register.leaf})")

    with open(arguments.out, "w") as target:
        target.write(text)


# ----------------------------------------------------------------------------
# Netlist with one flop input tied
# ----------------------------------------------------------------------------


def tie_step(arguments):
    netlist = Netlist(arguments.netlist)
    found = [name for name in netlist.instances if name.split("$")[0] == arguments.register]
    if len(found) != 1:
        fail(f"{len(found)} flops of register {arguments.register} in {arguments.netlist}, not one")
    instance = found[0]
    cell, pins = netlist.instances[instance]
    if arguments.pin not in pins:
        fail(f"{instance} ({cell}) has no pin {arguments.pin}")
    text = open(arguments.netlist).read()
    statement = re.compile(rf"^(\s*{re.escape(cell)}\s+{re.escape(identifier(instance).strip())}\s*\(.*?\);)",
                           re.S | re.M)
    match = statement.search(text)
    if not match:
        fail(f"{instance} not found in the text of {arguments.netlist}")
    changed, count = re.subn(rf"\.{arguments.pin}\(\s*[^()]*?\s*\)", f".{arguments.pin}(1'b{arguments.value})",
                             match.group(1))
    if count != 1:
        fail(f"{instance} connects pin {arguments.pin} {count} times")
    with open(arguments.out, "w") as target:
        target.write(text[:match.start()] + changed + text[match.end():])
    print(f"spare xcheck: {instance} ({cell}) pin {arguments.pin}, net {pins[arguments.pin]}, "
          f"tied to {arguments.value}")


def main():
    parser = argparse.ArgumentParser(description="Probes, file lists and a faulty copy for the four-state check")
    steps = parser.add_subparsers(dest="step", required=True)

    rtl = steps.add_parser("rtl", help="probes on the registers of a patched RTL copy")
    rtl.add_argument("--rtl", required=True, help="folder of the patched RTL")
    rtl.add_argument("--out", required=True)

    netlist = steps.add_parser("netlist", help="probes on the used spare flops of a routed top")
    netlist.add_argument("--netlist", required=True, help="routed top netlist")
    netlist.add_argument("--partition-netlist", required=True, help="routed partition netlist")
    netlist.add_argument("--spares", required=True, help="list of connected spare pins")
    netlist.add_argument("--out", required=True)

    routed = steps.add_parser("routed", help="routed top and partition, no probes")
    routed.add_argument("--netlist", required=True, help="routed top netlist")
    routed.add_argument("--partition-netlist", required=True, help="routed partition netlist")
    routed.add_argument("--out", required=True)

    fault = steps.add_parser("fault", help="copy of a routed top with the reset gating of its spare flops removed")
    fault.add_argument("--netlist", required=True, help="routed top netlist")
    fault.add_argument("--spares", required=True, help="list of connected spare pins")
    fault.add_argument("--reset-source", required=True, help="register instance of the core reset")
    fault.add_argument("--out", required=True, help="faulty copy")

    tie = steps.add_parser("tie", help="copy of a netlist with one input of a register's flop tied")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--register", required=True, help="register name, as the flop's instance begins")
    tie.add_argument("--pin", required=True)
    tie.add_argument("--value", required=True, choices=["0", "1"])
    tie.add_argument("--out", required=True)

    for step in (rtl, netlist, fault):
        step.add_argument("--register", action="append", required=True,
                          help="PATH[BIT]:reset|none, a register of the change and whether core reset defines it")
    arguments = parser.parse_args()

    run = {"rtl": rtl_step, "netlist": netlist_step, "routed": routed_step, "fault": fault_step, "tie": tie_step}
    run[arguments.step](arguments)


if __name__ == "__main__":
    main()
