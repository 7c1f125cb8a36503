#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sequence.py
# Shift and capture sequences from the stitched chain lists
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import random
import re
import sys

# The top alone runs with port-only partitions, the flat level with their netlists
LEVELS = {
    "lane_pair":     {"ports": 12,  "dut": "lane_pair",     "instance": "u_lane_pair", "partitions": None},
    "vector_engine": {"ports": 116, "dut": "vector_engine", "instance": "u_engine",    "partitions": "shell"},
    "flat":          {"ports": 116, "dut": "vector_engine", "instance": "u_engine",    "partitions": "netlist"},
}
CAPTURE_ROUNDS = {"lane_pair": 8, "vector_engine": 0, "flat": 8}
PARTITIONS = 8
PARTITION_CHAINS = 12
MAX_CHAIN_LENGTH = 500
FLUSH_MARGIN = 16
CODED_ROUNDS = 6
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(message):
    sys.exit(f"scan sequence: {message}")


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------


class Chain:
    def __init__(self, port, clock, names, inverted, out_inverted):
        self.port = port
        self.clock = clock
        self.names = names
        self.inverted = inverted
        self.out_inverted = out_inverted
        # polarity[k]: inversions from scan_in to the state of flop k (0-based)
        self.polarity = []
        parity = 0
        for index, flip in enumerate(inverted):
            parity ^= flip if index == 0 else 1 ^ flip
            self.polarity.append(parity)
        # Inversions from scan_in to scan_out, which shows the last flop's QN
        self.out_parity = parity ^ 1 ^ out_inverted

    def __len__(self):
        return len(self.names)


def plain_name(name):
    return name.replace("\\", "")


def register_name(instance):
    """Instance name of a flop as its RTL register bit, without escapes or cell suffix."""
    return plain_name(instance).split("$")[0]


def read_chains(path, port_offset=0):
    chains = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                port, clock, length = int(words[1]), words[2], int(words[3])
                chains.append([port + port_offset, clock, length, "inverted" in words[4:], [], []])
            elif chains:
                chains[-1][4].append(words[0])
                chains[-1][5].append(1 if "inverted" in words[1:] else 0)
            else:
                fail(f"{path}: flop listed before the first chain line")
    if not chains:
        fail(f"{path}: no chains")
    result = []
    for port, clock, length, out_inverted, names, inverted in chains:
        if len(names) != length:
            fail(f"{path}: chain {port} lists {len(names)} flops, header says {length}")
        if length > MAX_CHAIN_LENGTH:
            fail(f"{path}: chain {port} holds {length} flops, more than {MAX_CHAIN_LENGTH}")
        result.append(Chain(port, clock, names, inverted, int(out_inverted)))
    return result


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
PHYSICAL_CELL = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
        if not header:
            fail(f"{path}: no module")
        self.path = path
        self.module = header.group(1)
        self.port_order = [name.strip() for name in header.group(2).split(",")]
        self.ports = [(kind, (width or "").strip(), name) for kind, width, name in PORT.findall(text)]
        # Fill, tap and decap cells have no pins and are left out of the simulated copy
        self.text = PHYSICAL_CELL.sub("", text)
        self.instances = {}
        for cell, name, body in INSTANCE.findall(self.text[header.end():]):
            pins = {pin: plain_name(net).strip() for pin, net in CONNECTION.findall(body)}
            self.instances[plain_name(name)] = (cell, pins)

    def write(self, path):
        with open(path, "w") as target:
            target.write(self.text)

    def write_shell(self, path):
        """Module of the same ports with nothing inside, outputs left undriven."""
        with open(path, "w") as target:
            target.write(f"module {self.module} ({', '.join(self.port_order)});\n")
            for kind, width, name in self.ports:
                target.write(f"  {kind} {width + ' ' if width else ''}{name};\n")
            target.write("endmodule\n")

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.instances.items() if cell.startswith("SDF"))


def trace_chains(netlist, chains):
    """Follows each listed chain from its scan_in bit through the netlist and compares flops,
    inversions and the scan_out bit with the list. Buffers and inverters may sit between flops."""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith("SDF") and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", name, None))
        match = re.match(r"(BUF|HB|INV)", cell)
        if match and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append((match.group(1), name, pins["Y"]))

    def ends(net):
        found = []
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), parity))
            for kind, name, output in loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", name, parity))
                else:
                    pending.append((output, parity ^ (kind == "INV")))
        return found

    for chain in chains:
        net = f"scan_in[{chain.port}]"
        for position in range(len(chain) + 1):
            found = ends(net)
            if len(found) != 1:
                fail(f"{netlist.path}: chain {chain.port} reaches {len(found)} scan inputs after {position} flops")
            kind, item, parity = found[0]
            if position == len(chain):
                if kind != "port" or item != chain.port or parity != chain.out_inverted:
                    fail(f"{netlist.path}: chain {chain.port} ends on {kind} {item} (inverted {parity}), "
                         f"the list ends it on scan_out[{chain.port}] (inverted {chain.out_inverted})")
                break
            listed = plain_name(chain.names[position])
            if kind != "flop" or item != listed or parity != chain.inverted[position]:
                fail(f"{netlist.path}: chain {chain.port} flop {position + 1} is {kind} {item} "
                     f"(inverted {parity}), the list gives {listed} (inverted {chain.inverted[position]})")
            net = netlist.instances[item][1].get("QN")
            if net is None:
                fail(f"{netlist.path}: {item} has no QN connection")

    on_chains = {plain_name(name) for chain in chains for name in chain.names}
    missing = [name for name in netlist.scan_flops() if name not in on_chains]
    if missing:
        fail(f"{netlist.path}: {len(missing)} scan flops are on no chain, such as {', '.join(missing[:5])}")
    return sum(len(chain) for chain in chains)


# ----------------------------------------------------------------------------
# Capture through the bypassed macros
# ----------------------------------------------------------------------------


def field(values, name):
    return values[name][1]


def capture_plan(rng, round_index, prefix="", bist=0, closed=0):
    """Registers to load, the values that the bypass equations give after one capture clock,
    and the enables that the clock gates of the checked registers must see.

    Each register entry maps a name to (width, value). Bank b of the register file takes an
    external write (wr_en_s1[b], source WR_EXT) and a read, survivor store A a write and B a
    read. With bist_en at 1 the wrappers take the registered BIST bus instead. Operand A loads
    bank 0 and operand B bank 1, and the traceback register store A, each from the bypass as
    it was before the capture.

    Round r below CODED_ROUNDS fills data and address fields with bit i set to bit r of i,
    so that any two bits of a field differ in some round and a swapped or bridged pair is
    seen. Later rounds are random. With the root gate closed, every checked register is
    loaded as well and must hold.
    """
    def pattern(width, invert=0):
        if round_index >= CODED_ROUNDS:
            return rng.getrandbits(width)
        value = sum(((bit >> round_index) & 1) << bit for bit in range(width))
        return value ^ ((1 << width) - 1 if invert else 0)

    bank = prefix + "u_register_bank.g_bank[{}].u_bank"
    store = prefix + "u_survivor_store.g_macro[{}].u_store"
    load = {}

    def put(name, width, value):
        load[prefix + name] = (width, value)

    # Gates and selects
    put("u_clocking.reset_delay1", 0, 0)
    put("u_clocking.reset_delay2", 0, 0)
    put("u_register_bank.opa_en_s2", 0, 1)
    put("u_register_bank.opa_bank_s2", 0, 0)
    put("u_register_bank.opb_en_s2", 0, 1)
    put("u_register_bank.opb_bank_s2", 0, 1)
    put("wr_en_s1", 2, 0b11)
    put("wr_src0_s1", 2, 0)
    put("wr_src1_s1", 2, 0)
    put("u_survivor_store.write_en_s2", 0, 1)
    put("u_survivor_store.read_en_s2", 0, 1)
    put("u_survivor_store.read_macro_s2", 0, 0)
    put("sv_rd_en_s1", 0, 1)

    # Functional macro inputs
    put("rd_en_s1", 2, rng.getrandbits(2))
    put("rd_addr0_s1", 6, pattern(6))
    put("rd_addr1_s1", 6, pattern(6, invert=1))
    put("wr_addr0_s1", 6, pattern(6, invert=1))
    put("wr_addr1_s1", 6, pattern(6))
    put("wb_data_s1", 64, pattern(64))
    put("u_survivor_store.write_addr_s2", 9, pattern(8))
    put("sv_addr_s1", 9, 0x100 | pattern(8, invert=1))
    put("u_acs_array.packed_decisions", 32, pattern(32, invert=1))

    # Registered BIST bus
    put("bist_rf_en_s1", 0, rng.getrandbits(1))
    put("bist_rf_we_s1", 0, rng.getrandbits(1))
    put("bist_rf_addr_s1", 6, pattern(6, invert=1))
    put("bist_ram_en_s1", 0, rng.getrandbits(1))
    put("bist_ram_we_s1", 0, rng.getrandbits(1))
    put("bist_ram_addr_s1", 8, pattern(8))
    put("bist_data_s1", 0, rng.getrandbits(1))

    # Bypass registers before the capture
    for index in range(2):
        load[f"{bank.format(index)}.bypass_read_q"] = (7, rng.getrandbits(7))
        load[f"{bank.format(index)}.bypass_write_q"] = (7, rng.getrandbits(7))
        load[f"{bank.format(index)}.bypass_data_q"] = (64, pattern(64, invert=1))
        load[f"{store.format(index)}.bypass_control_q"] = (10, rng.getrandbits(10))
        load[f"{store.format(index)}.bypass_data_q"] = (32, pattern(32))

    expected = {}

    # Bypass registers take the macro inputs
    if bist:
        enable = field(load, prefix + "bist_rf_en_s1")
        write = field(load, prefix + "bist_rf_we_s1")
        address = field(load, prefix + "bist_rf_addr_s1")
        data = (1 << 64) - 1 if field(load, prefix + "bist_data_s1") else 0
        for index in range(2):
            expected[f"{bank.format(index)}.bypass_read_q"] = (7, (enable & (1 ^ write)) << 6 | address)
            expected[f"{bank.format(index)}.bypass_write_q"] = (7, (enable & write) << 6 | address)
            expected[f"{bank.format(index)}.bypass_data_q"] = (64, data)
        control = field(load, prefix + "bist_ram_en_s1") << 9 | field(load, prefix + "bist_ram_we_s1") << 8
        control |= field(load, prefix + "bist_ram_addr_s1")
        for index in range(2):
            expected[f"{store.format(index)}.bypass_control_q"] = (10, control)
            expected[f"{store.format(index)}.bypass_data_q"] = (32, data & 0xFFFFFFFF)
    else:
        rd_en = field(load, prefix + "rd_en_s1")
        for index in range(2):
            read = ((rd_en >> index) & 1) << 6 | field(load, f"{prefix}rd_addr{index}_s1")
            write = 1 << 6 | field(load, f"{prefix}wr_addr{index}_s1")
            expected[f"{bank.format(index)}.bypass_read_q"] = (7, read)
            expected[f"{bank.format(index)}.bypass_write_q"] = (7, write)
            expected[f"{bank.format(index)}.bypass_data_q"] = (64, field(load, prefix + "wb_data_s1"))
        write_control = 0b11 << 8 | field(load, prefix + "u_survivor_store.write_addr_s2") & 0xFF
        read_control = 0b10 << 8 | field(load, prefix + "sv_addr_s1") & 0xFF
        expected[f"{store.format(0)}.bypass_control_q"] = (10, write_control)
        expected[f"{store.format(1)}.bypass_control_q"] = (10, read_control)
        for index in range(2):
            expected[f"{store.format(index)}.bypass_data_q"] = (32, field(load, prefix + "u_acs_array.packed_decisions"))

    # Flops behind the bypass take its read data
    for index, operand in enumerate(["operand_a", "operand_b"]):
        source = bank.format(index)
        data = field(load, f"{source}.bypass_data_q")
        data ^= field(load, f"{source}.bypass_write_q") << 7 | field(load, f"{source}.bypass_read_q")
        expected[f"{prefix}u_register_bank.{operand}"] = (64, data)
    data = field(load, f"{store.format(0)}.bypass_data_q") ^ field(load, f"{store.format(0)}.bypass_control_q")
    expected[f"{prefix}u_survivor_store.read_data"] = (32, data)

    if closed:
        for name, (width, _) in expected.items():
            if name not in load:
                load[name] = (width, rng.getrandbits(width))
            expected[name] = load[name]

    # A clock edge from an unknown enable still triggers the RTL's registers, so each gate
    # in front of the checked registers is required to see a known enable
    gates = {
        prefix + "u_clocking.u_root_gate.en": 0 if closed else 1,
        prefix + "u_register_bank.u_opa_gate.en": 1,
        prefix + "u_register_bank.u_opb_gate.en": 1,
        prefix + "u_survivor_store.u_read_gate.en": 1,
    }
    return load, expected, gates


# The partitions' clock enable is the OR of the sequencer's hold count and the clock
# requests of the Viterbi unit and the memory test, so a closed gate needs all of these
# state registers at idle
CLOCK_REQUESTS = {
    "u_bist.state_q": 3,
    "u_vit.u_trellis_ctrl.block_active": 0,
    "u_vit.u_trellis_ctrl.stage_valid": 0,
    "u_vit.u_trellis_ctrl.acs_en": 0,
    "u_vit.u_best_state.last_delay": 0,
    "u_vit.u_best_state.capture": 0,
    "u_vit.u_best_state.first_valid": 0,
    "u_vit.u_best_state.second_valid": 0,
    "u_vit.u_best_state.third_valid": 0,
    "u_vit.u_best_state.found_valid": 0,
    "u_vit.u_traceback.entry_valid": 2,
    "u_vit.u_traceback.job_state": 2,
    "u_vit.u_traceback.landed_write": 0,
}


def top_plan(rng, round_index, bist, closed):
    """Every partition's capture, with the partitions' root gates opened or closed from the
    sequencer, their resets low and bist_en from the memory test controller."""
    load, expected, gates = {}, {}, {}
    for partition in range(PARTITIONS):
        part_load, part_expected, part_gates = capture_plan(rng, round_index, f"u_lane_pair_{partition}.", bist, closed)
        load.update(part_load)
        expected.update(part_expected)
        gates.update(part_gates)
    load["part_reset_q"] = (PARTITIONS, 0)
    load["u_bist.bist_en_q"] = (0, bist)
    if closed:
        load["u_sequencer.clk_hold_q"] = (4, 0)
        load.update({name: (width, 0) for name, width in CLOCK_REQUESTS.items()})
    else:
        load["u_sequencer.clk_hold_q"] = (4, rng.randrange(1, 16))
    return load, expected, gates


def bit_values(fields):
    """Register fields as single flop bits, named as the netlist names them."""
    result = {}
    for name, (width, value) in fields.items():
        if width == 0:
            result[name] = value & 1
        else:
            result.update({f"{name}[{bit}]": (value >> bit) & 1 for bit in range(width)})
    return result


# ----------------------------------------------------------------------------
# RTL reference
# ----------------------------------------------------------------------------


def write_reference(out, level, plans, design_file):
    """Bench that loads each round's registers into a copy of the RTL of its own, applies
    one capture clock and prints the registers that the capture is checked on."""
    ports = LEVELS[level]["ports"]
    instance = LEVELS[level]["instance"]
    lines = [
        "module capture_reference;",
        "",
        "  logic             clk;",
        "  logic             ring_clk;",
        "  logic             scan_en;",
        "  logic             test_mode;",
        f"  logic [{ports - 1}:0] scan_in;",
        "",
    ]
    for round_index in range(len(plans)):
        lines.append(f"  scan_dut u_round_{round_index} (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), "
                     ".test_mode(test_mode), .scan_in(scan_in), .scan_out());")
    lines += ["", "  initial begin", "    clk       = 1'b0;", "    ring_clk  = 1'b0;", "    scan_en   = 1'b0;",
              "    test_mode = 1'b1;", "    scan_in   = '0;", "    #1ns;"]
    for round_index, (load, _, _) in enumerate(plans):
        for name, (width, value) in sorted(load.items()):
            # The cast lets a state register of an enumerated type take its code
            path = f"u_round_{round_index}.{instance}.{name}"
            lines.append(f"    {path} = type({path})'({max(width, 1)}'h{value:x});")
    lines.append("    #4ns;")
    for round_index, (_, _, gates) in enumerate(plans):
        for name in sorted(gates):
            lines.append(f"    $display(\"reference: gate {round_index} {name} %b\", u_round_{round_index}.{instance}.{name});")
    lines += ["    clk      = 1'b1;", "    ring_clk = 1'b1;", "    #1ns;"]
    for round_index, (_, expected, _) in enumerate(plans):
        for name in sorted(expected):
            lines.append(f"    $display(\"reference: {round_index} {name} %b\", u_round_{round_index}.{instance}.{name});")
    lines += [f"    $display(\"reference: done {len(plans)}\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(os.path.join(out, "reference.sv"), "w") as target:
        target.write("\n".join(lines))

    design = json.load(open(os.path.join(REPOSITORY, design_file)))
    stdcell = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    files = [os.path.join(REPOSITORY, name) for name in design["files"]]
    files += [os.path.join(REPOSITORY, "tb", "models", name) for name in ("fakeregfile_64x64.sv", "fakeram7_256x32.sv")]
    files += ["-v " + name for name in sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_SEQ_*.v")))]
    files += [os.path.join(REPOSITORY, "tests", "scan", LEVELS[level]["dut"], "scan_dut.sv")]
    files += [os.path.abspath(os.path.join(out, "reference.sv"))]
    with open(os.path.join(out, "reference.f"), "w") as target:
        target.write("\n".join(files) + "\n")


def read_reference(path, plans):
    """Values the RTL gave after each capture, checked against the bypass equations."""
    if not os.path.exists(path):
        fail(f"{path} is missing, so the captures have no reference")
    values = {}
    enables = {}
    done = None
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[:2] == ["reference:", "done"]:
            done = int(words[2])
        elif len(words) == 5 and words[:2] == ["reference:", "gate"]:
            enables[(int(words[2]), words[3])] = words[4]
        elif len(words) == 4 and words[0] == "reference:":
            values[(int(words[1]), words[2])] = words[3]
    if done != len(plans):
        fail(f"{path}: the reference run did not finish its {len(plans)} captures")

    for round_index, (_, _, gates) in enumerate(plans):
        for name, value in gates.items():
            printed = enables.get((round_index, name))
            if printed != str(value):
                fail(f"capture {round_index}: the clock gate enable {name} is {printed} in the RTL, {value} is needed")

    disagree = []
    for round_index, (_, expected, _) in enumerate(plans):
        for name, (width, value) in expected.items():
            printed = values.get((round_index, name))
            if printed is None or len(printed) != max(width, 1):
                fail(f"{path}: capture {round_index} prints no {max(width, 1)}-bit value of {name}")
            if re.search(r"[^01]", printed):
                fail(f"capture {round_index} leaves {name} unknown in the RTL ({printed}), so its load is incomplete")
            if int(printed, 2) != value:
                disagree.append(f"capture {round_index} {name}: RTL {printed}, equations {value:0{max(width, 1)}b}")
    if disagree:
        fail(f"the RTL and the bypass equations disagree on {len(disagree)} registers, such as\n  "
             + "\n  ".join(disagree[:5]))
    return {round_index: bit_values(plan[1]) for round_index, plan in enumerate(plans)}


# ----------------------------------------------------------------------------
# Sequence
# ----------------------------------------------------------------------------


def load_stream(chains, where, longest, load, rng):
    """Bits per port for longest shift cycles that leave the load values in their flops."""
    stream = {chain.port: [rng.getrandbits(1) for _ in range(longest)] for chain in chains}
    for name, value in load.items():
        chain, position = where[name]
        # The bit shifted in at cycle t rests in flop position longest-1-t at the end
        stream[chain.port][longest - 1 - position] = value ^ chain.polarity[position]
    return stream


def build_sequence(chains, plans, rng):
    longest = max(len(chain) for chain in chains)
    where = {}
    for chain in chains:
        for position, name in enumerate(chain.names):
            where[register_name(name)] = (chain, position)
    for load, expected in plans:
        missing = sorted(name for name in list(load) + list(expected) if name not in where)
        if missing:
            fail(f"capture: {len(missing)} flops are on no chain, such as {', '.join(missing[:5])}")

    # Flush: every chain shifts a random stream, compared once it has passed the chain.
    # The last longest cycles load the first capture.
    flush = longest + FLUSH_MARGIN
    first = load_stream(chains, where, longest, plans[0][0] if plans else {}, rng)
    stream = {chain.port: [rng.getrandbits(1) for _ in range(flush)] + first[chain.port] for chain in chains}
    rows = []
    for cycle in range(flush + longest):
        scan_in = out = mask = 0
        for chain in chains:
            scan_in |= stream[chain.port][cycle] << chain.port
            if cycle >= len(chain):
                bit = stream[chain.port][cycle - len(chain)] ^ chain.out_parity
                out |= bit << chain.port
                mask |= 1 << chain.port
        rows.append((1, scan_in, out, mask))

    # Captures: one clock with scan_en low, then an unload that checks the captured
    # flops while it loads the next round
    for round_index, (_, expected) in enumerate(plans):
        rows.append((0, 0, 0, 0))
        following = plans[round_index + 1][0] if round_index + 1 < len(plans) else {}
        stream = load_stream(chains, where, longest, following, rng)
        observed = {}
        for name, value in expected.items():
            chain, position = where[name]
            shifts = len(chain) - 1 - position
            observed.setdefault(shifts, []).append((chain.port, value ^ chain.polarity[position] ^ chain.out_parity))
        for shifts in range(longest):
            scan_in = out = mask = 0
            for chain in chains:
                scan_in |= stream[chain.port][shifts] << chain.port
            for port, bit in observed.get(shifts, []):
                out |= bit << port
                mask |= 1 << port
            rows.append((1, scan_in, out, mask))
    return rows


def write_rows(prefix, rows, ports):
    digits = (ports + 4) // 4
    files = {
        "in": [(scan_en << ports) | scan_in for scan_en, scan_in, _, _ in rows],
        "out": [out for _, _, out, _ in rows],
        "mask": [mask for _, _, _, mask in rows],
    }
    for kind, values in files.items():
        with open(f"{prefix}.{kind}.hex", "w") as target:
            target.write(f"{len(values):0{digits}x}\n")
            for value in values:
                target.write(f"{value:0{digits}x}\n")


# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------


def flavor_cells(models, netlists, target):
    """Modules for the L and SL flavors, each built on the RVT model of its cell."""
    declared = {}
    for model in models:
        text = open(model).read()
        for match in re.finditer(r"^module\s+(\w+)_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [name.strip() for name in match.group(2).split(",")]
            declared[match.group(1)] = [(directions[name], name) for name in ports]

    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:L|SL)\s", netlist.text, re.M))
    with open(target, "w") as out:
        for cell in sorted(used):
            if f"{cell}_ASAP7_75t" not in declared:
                fail(f"flavor cells: no RVT model of {cell}")
            ports = declared[f"{cell}_ASAP7_75t"]
            for flavor in ("L", "SL"):
                out.write(f"module {cell}_ASAP7_75t_{flavor} ({', '.join(name for _, name in ports)});\n")
                for kind, name in ports:
                    out.write(f"  {kind} {name};\n")
                connections = ", ".join(f".{name}({name})" for _, name in ports)
                out.write(f"  {cell}_ASAP7_75t_R u_cell ({connections});\nendmodule\n\n")


def write_file_list(out, level, netlists, simulated):
    stdcell = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v")))
    flavor_cells(models, netlists, os.path.join(out, "flavor_cells.v"))
    files = models + [os.path.join(stdcell, "empty.v"), os.path.abspath(os.path.join(out, "flavor_cells.v"))]
    files += [os.path.join(REPOSITORY, "rtl", "ve_pkg.sv")]
    files += [os.path.join(REPOSITORY, "tb", "models", name) for name in ("fakeregfile_64x64.sv", "fakeram7_256x32.sv")]
    files += [os.path.abspath(name) for name in simulated]
    files += [os.path.join(REPOSITORY, "tests", "scan", "scan_tb.sv")]
    files += [os.path.join(REPOSITORY, "tests", "scan", LEVELS[level]["dut"], "scan_dut.sv")]
    with open(os.path.join(out, "scan.f"), "w") as target:
        target.write("\n".join(files) + "\n")


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------


def partition_chains(path):
    """Chains of every partition as the top's ports see them."""
    chains = []
    for partition in range(PARTITIONS):
        for chain in read_chains(path, PARTITION_CHAINS * partition):
            chain.names = [f"u_lane_pair_{partition}.{name}" for name in chain.names]
            chains.append(chain)
    return chains


def level_chains(arguments, netlists):
    """Chains of the level as the simulation sees them, each checked against its netlist."""
    level = LEVELS[arguments.level]
    chains = read_chains(arguments.chains)
    flops = trace_chains(netlists[0], chains)
    print(f"scan sequence: {len(chains)} chains of {arguments.chains} found in {arguments.netlist}, {flops} flops")
    if level["partitions"] == "netlist":
        listed = read_chains(arguments.partition_chains)
        flops = trace_chains(netlists[1], listed)
        print(f"scan sequence: {len(listed)} chains of {arguments.partition_chains} found in "
              f"{arguments.partition_netlist}, {flops} flops")
        chains += partition_chains(arguments.partition_chains)
    ports_used = sorted(chain.port for chain in chains)
    if len(set(ports_used)) != len(ports_used) or ports_used[-1] >= level["ports"]:
        fail(f"chain ports {ports_used} do not fit {level['ports']} scan ports")
    return chains


def read_level(arguments):
    level = LEVELS[arguments.level]
    netlists = [Netlist(arguments.netlist)]
    if level["partitions"]:
        if not arguments.partition_netlist:
            fail(f"the {arguments.level} level needs --partition-netlist")
        netlists.append(Netlist(arguments.partition_netlist))
    if level["partitions"] == "netlist" and not arguments.partition_chains:
        fail("the flat level needs --partition-chains")
    return netlists


def plan_step(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    stale = glob.glob(os.path.join(out, "reference.*")) + glob.glob(os.path.join(out, "scan.*"))
    for path in stale + glob.glob(os.path.join(out, "plan.json")):
        os.remove(path)

    netlists = read_level(arguments)
    chains = level_chains(arguments, netlists)
    rng = random.Random(arguments.seed)
    rounds = CAPTURE_ROUNDS[arguments.level]
    if arguments.level == "flat":
        # Odd rounds capture the BIST bus, and the last keeps the partitions' root gates closed
        plans = [top_plan(rng, round_index, round_index % 2, round_index == rounds - 1) for round_index in range(rounds)]
    else:
        plans = [capture_plan(rng, round_index) for round_index in range(rounds)]
    if plans:
        write_reference(out, arguments.level, plans, arguments.design)

    # Netlists as simulated, and the file list
    simulated = []
    for netlist in netlists:
        path = os.path.join(out, f"{netlist.module}.v")
        if netlist is netlists[-1] and LEVELS[arguments.level]["partitions"] == "shell":
            netlist.write_shell(path)
        else:
            netlist.write(path)
        simulated.append(path)
    write_file_list(out, arguments.level, netlists, simulated)

    state = {
        "level": arguments.level,
        "seed": arguments.seed,
        "chains": arguments.chains,
        "partition_chains": arguments.partition_chains,
        "plans": [[{name: list(entry) for name, entry in load.items()},
                   {name: list(entry) for name, entry in expected.items()}, gates] for load, expected, gates in plans],
    }
    with open(os.path.join(out, "plan.json"), "w") as target:
        json.dump(state, target)

    lengths = ", ".join(f"{chain.port}:{len(chain)}" for chain in sorted(chains, key=lambda chain: chain.port))
    print(f"scan sequence: {arguments.level}, {len(chains)} chains, ports {LEVELS[arguments.level]['ports']}")
    print(f"scan sequence: lengths {lengths}")
    if plans:
        loaded = sum(len(bit_values(plan[0])) for plan in plans)
        checked = sum(len(bit_values(plan[1])) for plan in plans)
        print(f"scan sequence: {len(plans)} captures load {loaded} flops and check {checked}")


def sequence_step(out):
    state = json.load(open(os.path.join(out, "plan.json")))
    level = LEVELS[state["level"]]
    plans = [({name: tuple(entry) for name, entry in load.items()},
              {name: tuple(entry) for name, entry in expected.items()}, gates) for load, expected, gates in state["plans"]]

    chains = read_chains(state["chains"])
    if level["partitions"] == "netlist":
        chains += partition_chains(state["partition_chains"])

    # Captured values come from the RTL and must agree with the equations
    expected = {}
    if plans:
        expected = read_reference(os.path.join(out, "reference.log"), plans)
        print(f"scan sequence: the RTL agrees with the bypass equations on {len(plans)} captures")
    bit_plans = [(bit_values(load), expected[round_index]) for round_index, (load, _, _) in enumerate(plans)]

    rows = build_sequence(chains, bit_plans, random.Random(state["seed"] + 1))
    write_rows(os.path.join(out, "scan"), rows, level["ports"])
    print(f"scan sequence: {len(rows)} cycles")


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture sequences from the chain lists")
    steps = parser.add_subparsers(dest="step", required=True)
    plan = steps.add_parser("plan", help="check the chains, plan the captures, write the RTL reference bench")
    plan.add_argument("--level", choices=sorted(LEVELS), required=True)
    plan.add_argument("--netlist", required=True, help="netlist of the level")
    plan.add_argument("--chains", required=True, help="chain list of the level")
    plan.add_argument("--partition-netlist", help="partition netlist, for the top and flat levels")
    plan.add_argument("--partition-chains", help="partition chain list, for the flat level")
    plan.add_argument("--out", required=True, help="folder for the plan, benches and file lists")
    plan.add_argument("--seed", type=int, default=1)
    plan.add_argument("--design", default="design.json", help="design description whose RTL gives the capture reference")
    sequence = steps.add_parser("sequence", help="write the sequence from the plan and the RTL reference")
    sequence.add_argument("--out", required=True, help="folder of the plan")
    arguments = parser.parse_args()

    if arguments.step == "plan":
        plan_step(arguments)
    else:
        sequence_step(arguments.out)


if __name__ == "__main__":
    main()
