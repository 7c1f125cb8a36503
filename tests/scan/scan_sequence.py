#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sequence.py
# Shift and capture sequences from the stitched chain lists
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import sys

LEVELS = {
    "lane_pair":     {"ports": 12,  "partitions": 0},
    "vector_engine": {"ports": 116, "partitions": 8},
}
PARTITION_CHAINS = 12
FLUSH_MARGIN = 16
CODED_ROUNDS = 6
CAPTURE_ROUNDS = 8

# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------


class Chain:
    def __init__(self, port, clock, names, inverted, out_inverted):
        self.port = port
        self.clock = clock
        self.names = names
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


def register_name(instance):
    """Instance name of a flop as its RTL register bit, without escapes or cell suffix."""
    return instance.replace("\\", "").split("$")[0]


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
            else:
                chains[-1][4].append(words[0])
                chains[-1][5].append(1 if "inverted" in words[1:] else 0)
    result = []
    for port, clock, length, out_inverted, names, inverted in chains:
        if len(names) != length:
            sys.exit(f"{path}: chain {port} lists {len(names)} flops, header says {length}")
        result.append(Chain(port, clock, names, inverted, int(out_inverted)))
    return result


# ----------------------------------------------------------------------------
# Capture through the bypassed macros (partition level)
# ----------------------------------------------------------------------------


def bits(name, width, value):
    return {f"{name}[{bit}]": (value >> bit) & 1 for bit in range(width)}


def field(values, name, width):
    return sum(values[f"{name}[{bit}]"] << bit for bit in range(width))


def capture_plan(rng, round_index):
    """Flop values to load and flop values expected after one capture clock.

    Bank b of the register file takes an external write (wr_en_s1[b], source
    WR_EXT) and a read, so its bypass takes {rd_en, rd_addr}, {1, wr_addr} and
    wb_data. Operand A loads bank 0 and operand B bank 1, each from the bypass
    as it was before the capture. Survivor store A takes a write and B a read
    of the same packed decisions. The traceback register loads store A.

    Round r below CODED_ROUNDS fills data and address fields with bit i set to
    bit r of i, so that any two bits of a field differ in some round and a
    swapped or bridged pair is seen. Later rounds are random.
    """
    def pattern(width, invert=0):
        if round_index >= CODED_ROUNDS:
            return rng.getrandbits(width)
        value = sum(((bit >> round_index) & 1) << bit for bit in range(width))
        return value ^ ((1 << width) - 1 if invert else 0)

    bank = "u_register_bank.g_bank[{}].u_bank"
    store = "u_survivor_store.g_macro[{}].u_store"
    load = {}

    # Gates and selects
    load.update({"u_clocking.reset_delay1": 0, "u_clocking.reset_delay2": 0})
    load.update({"u_register_bank.opa_en_s2": 1, "u_register_bank.opa_bank_s2": 0})
    load.update({"u_register_bank.opb_en_s2": 1, "u_register_bank.opb_bank_s2": 1})
    load.update(bits("wr_en_s1", 2, 0b11))
    load.update(bits("wr_src0_s1", 2, 0))
    load.update(bits("wr_src1_s1", 2, 0))
    load.update({"u_survivor_store.write_en_s2": 1, "u_survivor_store.read_en_s2": 1})
    load.update({"u_survivor_store.read_macro_s2": 0, "sv_rd_en_s1": 1})

    # Macro inputs
    load.update(bits("rd_en_s1", 2, rng.getrandbits(2)))
    load.update(bits("rd_addr0_s1", 6, pattern(6)))
    load.update(bits("rd_addr1_s1", 6, pattern(6, invert=1)))
    load.update(bits("wr_addr0_s1", 6, pattern(6, invert=1)))
    load.update(bits("wr_addr1_s1", 6, pattern(6)))
    load.update(bits("wb_data_s1", 64, pattern(64)))
    load.update(bits("u_survivor_store.write_addr_s2", 9, pattern(8)))
    load.update(bits("sv_addr_s1", 9, 0x100 | pattern(8, invert=1)))
    load.update(bits("u_acs_array.packed_decisions", 32, pattern(32, invert=1)))

    # Bypass registers before the capture
    for index in range(2):
        load.update(bits(f"{bank.format(index)}.bypass_read_q", 7, rng.getrandbits(7)))
        load.update(bits(f"{bank.format(index)}.bypass_write_q", 7, rng.getrandbits(7)))
        load.update(bits(f"{bank.format(index)}.bypass_data_q", 64, pattern(64, invert=1)))
        load.update(bits(f"{store.format(index)}.bypass_control_q", 10, rng.getrandbits(10)))
        load.update(bits(f"{store.format(index)}.bypass_data_q", 32, pattern(32)))

    expected = {}

    # Bypass registers take the macro inputs
    rd_en = field(load, "rd_en_s1", 2)
    wb_data = field(load, "wb_data_s1", 64)
    packed = field(load, "u_acs_array.packed_decisions", 32)
    for index in range(2):
        read = ((rd_en >> index) & 1) << 6 | field(load, f"rd_addr{index}_s1", 6)
        write = 1 << 6 | field(load, f"wr_addr{index}_s1", 6)
        expected.update(bits(f"{bank.format(index)}.bypass_read_q", 7, read))
        expected.update(bits(f"{bank.format(index)}.bypass_write_q", 7, write))
        expected.update(bits(f"{bank.format(index)}.bypass_data_q", 64, wb_data))
    write_control = 0b11 << 8 | field(load, "u_survivor_store.write_addr_s2", 8)
    read_control = 0b10 << 8 | field(load, "sv_addr_s1", 8)
    expected.update(bits(f"{store.format(0)}.bypass_control_q", 10, write_control))
    expected.update(bits(f"{store.format(1)}.bypass_control_q", 10, read_control))
    for index in range(2):
        expected.update(bits(f"{store.format(index)}.bypass_data_q", 32, packed))

    # Flops behind the bypass take its read data
    for index, operand in enumerate(["operand_a", "operand_b"]):
        prefix = bank.format(index)
        data = field(load, f"{prefix}.bypass_data_q", 64)
        data ^= field(load, f"{prefix}.bypass_write_q", 7) << 7 | field(load, f"{prefix}.bypass_read_q", 7)
        expected.update(bits(f"u_register_bank.{operand}", 64, data))
    data = field(load, f"{store.format(0)}.bypass_data_q", 32) ^ field(load, f"{store.format(0)}.bypass_control_q", 10)
    expected.update(bits("u_survivor_store.read_data", 32, data))

    return load, expected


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


def build_sequence(chains, ports, plans, rng):
    longest = max(len(chain) for chain in chains)
    where = {}
    for chain in chains:
        for position, name in enumerate(chain.names):
            where[register_name(name)] = (chain, position)
    for load, expected in plans:
        missing = sorted(name for name in list(load) + list(expected) if name not in where)
        if missing:
            sys.exit(f"capture: {len(missing)} flops are on no chain, such as {', '.join(missing[:5])}")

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
        used.update(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:L|SL)\s", open(netlist).read(), re.M))
    with open(target, "w") as out:
        for cell in sorted(used):
            if f"{cell}_ASAP7_75t" not in declared:
                sys.exit(f"flavor cells: no RVT model of {cell}")
            ports = declared[f"{cell}_ASAP7_75t"]
            for flavor in ("L", "SL"):
                out.write(f"module {cell}_ASAP7_75t_{flavor} ({', '.join(name for _, name in ports)});\n")
                for kind, name in ports:
                    out.write(f"  {kind} {name};\n")
                connections = ", ".join(f".{name}({name})" for _, name in ports)
                out.write(f"  {cell}_ASAP7_75t_R u_cell ({connections});\nendmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--partition-netlist", help="stitched partition netlist, for the top")
    parser.add_argument("--partition-chains", help="partition chain list, for the top")
    parser.add_argument("--out", required=True, help="folder for the sequence and file list")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    ports = level["ports"]
    rng = random.Random(arguments.seed)
    repository = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    os.makedirs(arguments.out, exist_ok=True)

    chains = read_chains(arguments.chains)
    netlists = [arguments.netlist]
    if level["partitions"]:
        if not arguments.partition_chains or not arguments.partition_netlist:
            sys.exit("the top needs --partition-netlist and --partition-chains")
        netlists.append(arguments.partition_netlist)
        for partition in range(level["partitions"]):
            for chain in read_chains(arguments.partition_chains, PARTITION_CHAINS * partition):
                chain.names = [f"u_lane_pair_{partition}.{name}" for name in chain.names]
                chains.append(chain)
    ports_used = sorted(chain.port for chain in chains)
    if len(set(ports_used)) != len(ports_used) or ports_used[-1] >= ports:
        sys.exit(f"chain ports {ports_used} do not fit {ports} scan ports")

    plans = []
    if arguments.level == "lane_pair":
        plans = [capture_plan(rng, round_index) for round_index in range(CAPTURE_ROUNDS)]
    rows = build_sequence(chains, ports, plans, rng)
    prefix = os.path.join(arguments.out, "scan")
    write_rows(prefix, rows, ports)

    # File list: cell models of the kit, flavor modules, macro models, netlists and bench
    # empty.v holds the physical-only cells (taps, fill, decap) as empty modules
    stdcell = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v")))
    flavor_cells(models, netlists, os.path.join(arguments.out, "flavor_cells.v"))
    files = models + [os.path.join(stdcell, "empty.v"), os.path.abspath(os.path.join(arguments.out, "flavor_cells.v"))]
    files += [os.path.join(repository, "rtl", "ve_pkg.sv")]
    files += [os.path.join(repository, "tb", "models", name) for name in ("fakeregfile_64x64.sv", "fakeram7_256x32.sv")]
    files += [os.path.abspath(name) for name in netlists]
    files += [os.path.join(repository, "tests", "scan", "scan_tb.sv")]
    files += [os.path.join(repository, "tests", "scan", arguments.level, "scan_dut.sv")]
    with open(os.path.join(arguments.out, "scan.f"), "w") as target:
        target.write("\n".join(files) + "\n")

    lengths = ", ".join(f"{chain.port}:{len(chain)}" for chain in sorted(chains, key=lambda chain: chain.port))
    print(f"scan sequence: {arguments.level}, {len(chains)} chains, {len(rows)} cycles, ports {ports}")
    print(f"scan sequence: lengths {lengths}")
    if plans:
        print(f"scan sequence: {len(plans)} captures, each loads {len(plans[0][0])} flops and checks {len(plans[0][1])}")


if __name__ == "__main__":
    main()
