#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench vector files of tests/cases
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ve_model as vm

ROOT = pathlib.Path(__file__).resolve().parent.parent

OPS_DIGITS    = 24
BEAT_DIGITS   = 32
CONFIG_DIGITS = 10
MARK_DIGITS   = 8

FILE_LIMIT    = 2_000_000
CYCLE_BUDGET  = 20_000

# ---- Package constants ------------------------------------------------------

def read_correlators(package):
    text = pathlib.Path(package).read_text()
    match = re.search(r"CORRELATORS_PER_LANE\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"{package}: CORRELATORS_PER_LANE not found")
    return int(match.group(1))


# ---- Case builder -----------------------------------------------------------

class Case:
    def __init__(self, name, seed, correlators):
        self.name = name
        self.random = random.Random(seed)
        self.correlators = correlators
        self.operations = []
        self.samples = []
        self.config = []
        self.switch = []
        self.marks = []
        self.events = {}
        self.next_va = None

    def op(self, opcode, **values):
        self.operations.append(vm.encode_op(opcode, **values))

    def mark(self):
        self.marks.append(len(self.operations))

    # An action on the engine after the last operation so far: a ring write
    # as (address, data), or a function of the engine
    def after(self, action):
        self.events.setdefault(len(self.operations) - 1, []).append(action)

    def configure(self, address, data, switch=False):
        (self.switch if switch else self.config).append((address, data))

    def load(self, vd, registers):
        for start in range(0, len(registers), 64):
            chunk = registers[start:start + 64]
            self.op(vm.OP_LOAD, vd=(vd + start) % vm.VREGS, length=len(chunk))
            for register in chunk:
                self.samples.extend(vm.register_to_beats(register))

    def store(self, va, length):
        for start in range(0, length, 64):
            self.op(vm.OP_STORE, va=(va + start) % vm.VREGS, length=min(64, length - start))

    def viterbi(self, k9, rate13, length, soft):
        self.op(vm.OP_VITERBI, k9=int(k9), rate13=int(rate13), vlen=length)
        beats = vm.pack_soft(soft, self.random)
        assert len(beats) == vm.soft_beats(k9, rate13, length)
        self.samples.extend(beats)

    # Fields that VITERBI ignores are filled, so that a rejected op read as
    # another operation would change the stored registers or accumulators
    def rejected_viterbi(self, k9, rate13, length, vd):
        assert not vm.block_length_legal(k9, length)
        self.op(vm.OP_VITERBI, k9=int(k9), rate13=int(rate13), vlen=length, vd=vd, va=vd + 1,
                vb=vd + 2, length=64, acc=0, shift=9, clear=1, conj=1)

    # Fields that DESPREAD ignores are filled, bits 45 to 75 included, and a
    # continuation carries its own vd and shift, which it must not use
    def despread(self, va, sf, length, clear, vd=None, shift=None):
        rng = self.random
        word = vm.encode_op(vm.OP_DESPREAD, va=va, sf=sf, length=length, clear=int(clear),
                            vd=rng.randrange(vm.VREGS) if vd is None else vd,
                            shift=rng.randrange(64) if shift is None else shift,
                            vb=rng.randrange(vm.VREGS), acc=rng.randrange(4), conj=rng.getrandbits(1))
        self.operations.append(word | rng.getrandbits(31) << 45)

    def legal_despread(self, va, sf, length, clear, vd=None, shift=None):
        self.despread(va, sf, length, clear, vd, shift)
        self.next_va = va + length

    # A continuation that must be rejected, reading loaded registers for long
    # enough to close a symbol if it ran. It never starts at the register that
    # the stream reads next, whose chips would give the same results.
    def rejected_despread(self, sf, sources=48):
        rng = self.random
        length = rng.randrange(sources // 3, sources // 2 + 1)
        va = rng.choice([va for va in range(sources - length) if va != self.next_va])
        self.despread(va, sf, length, clear=False)

    def expected(self):
        engine = vm.VectorEngine(self.correlators)
        for address, data in self.config:
            engine.ring_write(address, data)
        switches = {index: list(actions) for index, actions in self.events.items()}
        if self.switch:
            switches.setdefault(self.marks[1], []).extend(self.switch)
        return engine.run(self.operations, self.samples, switches)

    def cycles(self):
        total = len(self.samples)
        for word in self.operations:
            operation = vm.Operation(word)
            if operation.opcode == vm.OP_STORE:
                total += 4 * operation.length
            elif operation.opcode == vm.OP_CMAC:
                same_bank = (operation.va ^ operation.vb) & 1 == 0
                total += operation.length * (2 if same_bank else 1)
            elif operation.opcode == vm.OP_DESPREAD:
                total += 2 * operation.length
            elif operation.opcode == vm.OP_VITERBI and vm.block_length_legal(operation.k9, operation.vlen):
                steps = vm.trellis_steps(operation.k9, operation.vlen)
                total += 4 * steps if operation.k9 else steps
            else:
                total += 1
        return total


# ---- Data -------------------------------------------------------------------

def random_register(rng):
    return tuple(rng.getrandbits(32) for _ in range(vm.LANES))


def constant_register(real, imaginary):
    return (vm.element(real, imaginary),) * vm.LANES


def edge_register(rng):
    values = (-32768, -32767, -1, 0, 1, 32766, 32767, -16384, 16384)
    return tuple(vm.element(rng.choice(values), rng.choice(values)) for _ in range(vm.LANES))


def clip8(value):
    return max(-128, min(127, int(round(value))))


def chip_registers(chips):
    registers = []
    for start in range(0, len(chips), 32):
        register = []
        for lane in range(vm.LANES):
            halves = chips[start + 2 * lane:start + 2 * lane + 2]
            value = 0
            for half, (real, imaginary) in enumerate(halves):
                value |= (((imaginary & 0xFF) << 8) | (real & 0xFF)) << (16 * half)
            register.append(value)
        registers.append(tuple(register))
    return registers


def spread_chips(rng, codes, x_init, y_init, count, spreading, amplitude, noise):
    scrambling = vm.ScramblingCode(x_init, y_init).take(count)
    chips = []
    symbols = []
    for index in range(count):
        if index % spreading == 0:
            symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in codes]
        real = rng.gauss(0, noise)
        imaginary = rng.gauss(0, noise)
        for (mask, rotation), (data_real, data_imaginary) in zip(codes, symbols):
            code_real, code_imaginary = vm.rotate(*scrambling[index], vm.channel_rotation(index, mask, rotation))
            real += amplitude * (data_real * code_real - data_imaginary * code_imaginary)
            imaginary += amplitude * (data_real * code_imaginary + data_imaginary * code_real)
        chips.append((clip8(real), clip8(imaginary)))
    return chips


def random_codes(rng, correlators):
    codes = [(0, 0)]
    while len(codes) < correlators:
        codes.append((rng.getrandbits(9), rng.getrandbits(2)))
    return codes


def configure_codes(case, codes, x_init, y_init, switch=False):
    case.configure(vm.RR_SCR_X_INIT, x_init, switch)
    case.configure(vm.RR_SCR_Y_INIT, y_init, switch)
    for index, (mask, rotation) in enumerate(codes):
        case.configure(vm.RR_CODE_BASE + index, (rotation << 9) | mask, switch)


def noisy_soft(rng, symbols, amplitude, noise):
    values = []
    for outputs in symbols:
        for bit in outputs:
            values.append(clip8(amplitude * (1 - 2 * bit) + rng.gauss(0, noise)))
    return values


def viterbi_block(case, k9, rate13, length, amplitude=24, noise=14):
    rng = case.random
    if k9:
        bits = [rng.getrandbits(1) for _ in range(length - 8)] + [0] * 8
        symbols, _ = vm.encode(bits, True, rate13, 0)
        soft = noisy_soft(rng, symbols, amplitude, noise)
    else:
        bits = [rng.getrandbits(1) for _ in range(length)]
        symbols, _ = vm.encode(bits, False, rate13, vm.tail_biting_state(bits))
        block = noisy_soft(rng, symbols, amplitude, noise)
        rate = 3 if rate13 else 2
        steps = [block[rate * step:rate * step + rate] for step in range(length)]
        window = vm.TAIL_WINDOW
        prefix = [steps[(length - window + index) % length] for index in range(window)]
        suffix = [steps[index % length] for index in range(window)]
        soft = [value for step in prefix + steps + suffix for value in step]
    case.viterbi(k9, rate13, length, soft)


def decoded_from(decisions, steps, length, state):
    bits = vm.traceback(decisions, 7, state, steps - 1, 0)
    return [bits[step] for step in range(vm.TAIL_WINDOW, vm.TAIL_WINDOW + length)]


def best_state_blocks(rng, closeness=8, attempts=20000):
    """Short K=7 blocks of random soft values, one for each pair of states.

    In each block the best final state lies in its own pair, its partner's
    metric is within the closeness, and a traceback from the partner or from
    most other states decodes different bits, so a wrong best state shows.
    """
    blocks = {}
    for _ in range(attempts):
        if len(blocks) == 32:
            break
        rate13 = rng.random() < 0.5
        length = rng.choice((1, 2, 3, 4, 6, 8, 12))
        amplitude = rng.choice((6, 12, 31))
        steps = vm.trellis_steps(False, length)
        soft = [rng.randint(-amplitude, amplitude) for _ in range(steps * (3 if rate13 else 2))]
        decisions, metrics = vm.trellis(soft, False, rate13, steps)
        best = vm.best_state(metrics)
        partner = best ^ 1
        if best // 2 in blocks:
            continue
        if (metrics[partner] - metrics[best]) % vm.PM_MODULO > closeness:
            continue
        reference = decoded_from(decisions, steps, length, best)
        if decoded_from(decisions, steps, length, partner) == reference:
            continue
        others = rng.sample([state for state in range(64) if state != best], 8)
        if sum(decoded_from(decisions, steps, length, state) != reference for state in others) < 6:
            continue
        blocks[best // 2] = (rate13, length, soft)
    return [blocks[pair] for pair in sorted(blocks)]


def pair_compare_blocks(rng, pair=8, attempts=5000):
    """Rate 1/2 K=7 blocks aimed at the first compare of one pair of states.

    In each block the best final state lies in the pair, the other state of
    the pair is 1 to 3 above it, and a third state lies between the two. If
    the compare kept the larger metric of the pair, that third state would
    win, and a traceback from it decodes different bits. The blocks cover
    both winners and each combination of bit 2 of the two metrics. The last
    step of a block is chosen from every pair of soft values.
    """
    states = 64
    outputs = vm.transition_outputs(False, False)
    lower = (2 * np.arange(states)) % states
    grid = np.array([(first, second) for first in range(-32, 32) for second in range(-32, 32)])
    costs = np.stack([31 - grid, grid + 32], axis=2)
    branch = np.zeros((len(grid), 2, states), dtype=np.int64)
    for output in range(2):
        for side in range(2):
            branch[:, side, :] += costs[:, output, :][:, outputs[side, :, output]]
    rows = np.arange(len(grid))

    blocks = {}
    for _ in range(attempts):
        if len(blocks) == 8:
            break
        length = rng.choice((1, 2, 3, 4, 6, 8, 12))
        amplitude = rng.choice((6, 12, 31))
        steps = vm.trellis_steps(False, length)
        soft = [rng.randint(-amplitude, amplitude) for _ in range(2 * (steps - 1))]
        _, metrics = vm.trellis(soft, False, False, steps - 1)

        # Final metrics for every choice of the last step
        metrics = np.array(metrics, dtype=np.int64)
        candidate0 = (metrics[lower] + branch[:, 0]) % vm.PM_MODULO
        candidate1 = (metrics[lower + 1] + branch[:, 1]) % vm.PM_MODULO
        chosen = (candidate1 - candidate0) % vm.PM_MODULO >= vm.PM_MODULO // 2
        finals = np.where(chosen, candidate1, candidate0)
        relative = (finals - finals[:, :1] + vm.PM_MODULO // 2) % vm.PM_MODULO
        best = relative.argmin(axis=1)
        gap = relative[rows, best ^ 1] - relative[rows, best]

        for index in np.flatnonzero((best // 2 == pair) & (gap >= 1) & (gap <= 3)):
            final = [int(value) for value in finals[index]]
            winner = int(best[index])
            key = (winner, (final[2 * pair] >> 2) & 1, (final[2 * pair + 1] >> 2) & 1)
            if key in blocks:
                continue
            larger = list(final)
            larger[winner] = final[winner ^ 1]
            third = vm.best_state(larger)
            if third // 2 == pair:
                continue
            block = soft + [int(value) for value in grid[index]]
            decisions, check = vm.trellis(block, False, False, steps)
            assert check == final and vm.best_state(check) == winner
            reference = decoded_from(decisions, steps, length, winner)
            if decoded_from(decisions, steps, length, third) == reference:
                continue
            blocks[key] = (length, block)
    if len(blocks) < 8:
        raise SystemExit(f"pair {pair}: {len(blocks)} of 8 compare blocks found in {attempts} attempts")
    return [blocks[key] for key in sorted(blocks)]


# ---- Cases ------------------------------------------------------------------

def build_basic(case):
    rng = case.random

    # setup
    case.load(0, [random_register(rng) for _ in range(24)] + [edge_register(rng) for _ in range(8)])
    case.load(64, [constant_register(-32768, -32768)] * 17)
    case.mark()

    # loads across the top of the register file
    case.load(126, [random_register(rng) for _ in range(4)])
    case.op(vm.OP_NOP, vd=5, va=6, vb=7, length=9)
    case.store(126, 4)

    # saturating add and subtract
    case.op(vm.OP_VADD, vd=40, va=24, vb=25, length=4)
    case.op(vm.OP_VSUB, vd=44, va=26, vb=24, length=4)
    case.op(vm.OP_VADD, vd=127, va=28, vb=29, length=3)
    case.store(40, 8)
    case.store(127, 3)

    # multiply-accumulate and read-out
    case.op(vm.OP_CMAC, va=2, vb=3, acc=0, clear=1, length=8)
    case.op(vm.OP_CMAC, va=4, vb=6, acc=1, clear=1, conj=1, length=6)
    case.op(vm.OP_CMAC, va=127, vb=0, acc=2, clear=1, length=4)
    case.op(vm.OP_CMAC, va=11, vb=13, acc=0, conj=1, length=5)
    case.op(vm.OP_CMAC, va=24, vb=30, acc=2, length=2)
    case.op(vm.OP_ACCRD, vd=50, acc=0, shift=0)
    case.op(vm.OP_ACCRD, vd=51, acc=0, shift=17)
    case.op(vm.OP_ACCRD, vd=52, acc=1, shift=33)
    case.op(vm.OP_ACCRD, vd=53, acc=2, shift=20)
    case.op(vm.OP_ACCRD, vd=54, acc=2, shift=1)
    case.op(vm.OP_ACCRD, vd=55, acc=1, shift=63)
    case.store(50, 6)

    # the 40-bit accumulator wraps after 256 full-scale products
    for index in range(20):
        case.op(vm.OP_CMAC, va=64, vb=65, acc=3, clear=int(index == 0), conj=1, length=16)
    case.op(vm.OP_ACCRD, vd=56, acc=3, shift=24)
    case.op(vm.OP_FENCE)
    case.store(56, 1)

    # permute
    controls = [0, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(4)]
    for index, control in enumerate(controls):
        case.op(vm.OP_PERM, vd=96 + 2 * index, va=(2 * index) % 32, perm=control, length=2)
    case.store(96, 2 * len(controls))

    # unknown opcodes are ignored
    case.op(0x0C, vd=0, va=1, vb=2, length=64)
    case.op(0x3F, vd=24, va=25, vb=26, length=64, clear=1)
    case.op(vm.OP_FENCE)
    case.store(0, 32)


def build_despread(case):
    rng = case.random
    codes = random_codes(rng, case.correlators)
    x_init = rng.getrandbits(18) | 1
    y_init = rng.getrandbits(18)
    configure_codes(case, codes, x_init, y_init)
    case.configure(vm.RR_CODE_BASE + case.correlators, 0x7FF)

    chips = spread_chips(rng, codes, x_init, y_init, 48 * 32, 256, 5, 6)
    case.load(0, chip_registers(chips))
    case.mark()

    spreading = {128: 0, 256: 1, 512: 2, 1024: 3}
    size = case.correlators

    case.op(vm.OP_DESPREAD, va=0, vd=48, shift=2, clear=1, sf=spreading[128], length=8)
    case.store(48, 2 * size)

    # one symbol and a half, continued, then closed early
    case.op(vm.OP_DESPREAD, va=8, vd=72, shift=3, clear=1, sf=spreading[256], length=12)
    case.op(vm.OP_DESPREAD, va=20, vd=0, shift=0, clear=0, sf=spreading[256], length=5)
    case.op(vm.OP_CORRD, vd=100, shift=1)
    case.store(72, 2 * size)
    case.store(100, size)

    # Continuations after a CORRD end their symbol where the stream without
    # the CORRD would, with a store between them
    case.op(vm.OP_DESPREAD, va=0, vd=64, shift=2, clear=1, sf=spreading[256], length=11)
    case.op(vm.OP_CORRD, vd=96, shift=1)
    case.op(vm.OP_DESPREAD, va=11, vd=8, shift=7, clear=0, sf=spreading[256], length=2)
    case.store(96, size)
    case.op(vm.OP_DESPREAD, va=13, vd=30, shift=0, clear=0, sf=spreading[256], length=6)
    case.op(vm.OP_CORRD, vd=110, shift=2)
    case.store(64, 2 * size)
    case.store(110, size)

    # A one-step continuation that closes the symbol right behind the CORRD's drain
    case.op(vm.OP_DESPREAD, va=0, vd=48, shift=3, clear=1, sf=spreading[128], length=3)
    case.op(vm.OP_CORRD, vd=80, shift=0)
    case.op(vm.OP_DESPREAD, va=3, vd=20, shift=5, clear=0, sf=spreading[128], length=1)
    case.op(vm.OP_DESPREAD, va=4, vd=40, shift=1, clear=0, sf=spreading[128], length=4)
    case.store(48, 2 * size)
    case.store(80, size)

    case.op(vm.OP_DESPREAD, va=0, vd=120, shift=4, clear=1, sf=spreading[512], length=32)
    case.op(vm.OP_DESPREAD, va=16, vd=48, shift=5, clear=1, sf=spreading[1024], length=32)
    case.store(120, 2 * size)
    case.store(48, size)


def build_k7(case):
    case.load(0, [random_register(case.random)])
    case.mark()
    viterbi_block(case, False, False, 200, noise=22)
    case.store(0, 1)
    viterbi_block(case, False, True, 960, noise=22)
    viterbi_block(case, False, False, 40, noise=22)
    viterbi_block(case, False, True, 3, amplitude=40)
    case.store(0, 1)


def build_k9(case):
    case.load(0, [random_register(case.random)])
    case.mark()
    viterbi_block(case, True, False, 512, noise=22)
    viterbi_block(case, True, True, 512, noise=22)
    case.store(0, 1)
    viterbi_block(case, True, True, 129, noise=22)
    viterbi_block(case, True, False, 48, noise=22)
    viterbi_block(case, True, False, 9, amplitude=40)
    case.store(0, 1)


def build_k9reset(case):
    viterbi_block(case, True, False, 300, noise=22)
    viterbi_block(case, True, True, 64, noise=22)


def build_hazards(case):
    rng = case.random
    case.load(0, [random_register(rng) for _ in range(32)])
    case.mark()

    # Every write edge followed at once by a read of its register, in both banks
    for bank in range(2):
        base = 32 + 16 * bank
        case.load(base + bank, [random_register(rng)])
        case.op(vm.OP_VADD, vd=base + 2 + bank, va=base + bank, vb=bank + 1, length=1)
        case.op(vm.OP_VSUB, vd=base + 4 + bank, va=base + 2 + bank, vb=bank + 3, length=1)
        case.op(vm.OP_PERM, vd=base + 6 + bank, va=base + 4 + bank, perm=rng.getrandbits(32))
        case.op(vm.OP_VADD, vd=base + 8 + bank, va=bank, vb=base + 6 + bank, length=1)
        case.op(vm.OP_PERM, vd=base + 10 + bank, va=base + 8 + bank, perm=rng.getrandbits(32))
        case.store(base + 10 + bank, 1)
        case.op(vm.OP_CMAC, va=base + bank, vb=base + 10 + bank, acc=bank, clear=1, length=1)
        case.op(vm.OP_ACCRD, vd=base + 12 + bank, acc=bank, shift=12)
        case.op(vm.OP_PERM, vd=base + 14 + bank, va=base + 12 + bank, perm=rng.getrandbits(32))
        case.store(base + 14 + bank, 1)

    # Later writes of shorter latency to the register of an earlier one
    case.op(vm.OP_PERM, vd=64, va=3, perm=rng.getrandbits(32))
    case.load(64, [random_register(rng)])
    case.op(vm.OP_PERM, vd=65, va=4, perm=rng.getrandbits(32))
    case.op(vm.OP_VADD, vd=65, va=5, vb=6, length=1)
    case.op(vm.OP_ACCRD, vd=66, acc=0, shift=3)
    case.op(vm.OP_VSUB, vd=66, va=7, vb=9, length=1)
    case.op(vm.OP_ACCRD, vd=67, acc=1, shift=5)
    case.load(67, [random_register(rng)])
    case.store(64, 4)

    # Reads of a register that a later op overwrites
    case.op(vm.OP_PERM, vd=68, va=10, perm=rng.getrandbits(32))
    case.load(10, [random_register(rng)])
    case.op(vm.OP_VADD, vd=69, va=11, vb=12, length=1)
    case.op(vm.OP_VSUB, vd=11, va=13, vb=14, length=1)
    case.store(12, 1)
    case.load(12, [random_register(rng)])
    case.store(10, 4)
    case.store(68, 2)

    # Multi-step ops that read what the op before them wrote
    case.load(70, [random_register(rng) for _ in range(5)])
    case.op(vm.OP_VADD, vd=76, va=70, vb=71, length=4)
    case.op(vm.OP_PERM, vd=80, va=76, perm=rng.getrandbits(32), length=4)
    case.op(vm.OP_VSUB, vd=84, va=80, vb=77, length=3)
    case.store(70, 5)
    case.store(76, 11)

    # Register pairs in one bank read back to back
    for index in range(4):
        case.op(vm.OP_PERM, vd=90 + index, va=2 * index, perm=rng.getrandbits(32))
        case.op(vm.OP_VADD, vd=94 + index, va=90 + index, vb=90 + index, length=1)
    case.store(90, 8)


def build_vitmix(case):
    rng = case.random
    case.load(0, [random_register(rng)])
    case.mark()

    # Code changes in one stream, each waiting for the blocks before it
    viterbi_block(case, True, False, 64, noise=22)
    viterbi_block(case, False, True, 40, noise=22)
    viterbi_block(case, True, True, 33, noise=22)
    viterbi_block(case, True, False, 20, noise=22)
    viterbi_block(case, False, False, 16, noise=22)
    case.store(0, 1)

    # Blocks whose bits depend on the best final state
    for rate13, length, soft in best_state_blocks(rng):
        case.viterbi(False, rate13, length, soft)
    for length, soft in pair_compare_blocks(rng):
        case.viterbi(False, False, length, soft)

    # Short blocks of one result beat, with stores between
    for length in (1, 5, 127, 128):
        viterbi_block(case, False, length % 2 == 1, length, noise=22)
        case.store(0, 1)
    viterbi_block(case, True, True, 9, amplitude=40)
    case.store(0, 1)

    # The last step of the last block starts at byte 14 of its beat, and no
    # beat follows it on the sample link
    viterbi_block(case, False, False, 24, noise=22)
    case.store(0, 1)


def build_vlenrange(case):
    rng = case.random
    size = case.correlators
    case.load(0, [random_register(rng) for _ in range(8)])
    case.mark()

    # K=7 at both rates, each rejected length followed at once by a valid block
    for rate13 in (False, True):
        viterbi_block(case, False, rate13, 1, amplitude=40)
        case.rejected_viterbi(False, rate13, 0, vd=0)
        viterbi_block(case, False, rate13, 7, noise=22)
        case.rejected_viterbi(False, rate13, 961, vd=2)
        viterbi_block(case, False, rate13, 960, noise=22)
        case.rejected_viterbi(False, rate13, 2047, vd=4)
        viterbi_block(case, False, rate13, 1, amplitude=40)
    case.store(0, 1)

    # K=9 at both rates
    viterbi_block(case, True, False, 9, amplitude=40)
    case.rejected_viterbi(True, False, 8, vd=1)
    viterbi_block(case, True, True, 9, amplitude=40)
    case.rejected_viterbi(True, True, 513, vd=3)
    viterbi_block(case, True, False, 512, noise=22)
    case.rejected_viterbi(True, True, 8, vd=5)
    viterbi_block(case, True, True, 12, noise=22)
    case.rejected_viterbi(True, False, 513, vd=6)

    # A multiply-accumulate stream split by rejected ops, and a load right
    # after one
    case.op(vm.OP_CMAC, va=0, vb=1, acc=0, clear=1, length=4)
    case.rejected_viterbi(False, True, 961, vd=0)
    case.op(vm.OP_CMAC, va=2, vb=5, acc=0, conj=1, length=3)
    case.rejected_viterbi(True, False, 8, vd=2)
    case.load(8, [random_register(rng)])
    case.op(vm.OP_ACCRD, vd=9, acc=0, shift=14)

    # A despread symbol split by a rejected op
    case.op(vm.OP_DESPREAD, va=0, vd=16, shift=3, clear=1, sf=0, length=2)
    case.rejected_viterbi(False, False, 0, vd=16)
    case.op(vm.OP_DESPREAD, va=2, vd=0, shift=0, clear=0, sf=0, length=2)
    case.rejected_viterbi(True, True, 2047, vd=1)
    viterbi_block(case, False, False, 1, amplitude=40)
    case.store(0, 10)
    case.store(16, size)


# Register steps of one symbol for each sf code
def symbol_steps(sf):
    return vm.SPREADING_FACTORS[sf] // 32


def despread_setup(case):
    rng = case.random
    codes = random_codes(rng, case.correlators)
    x_init = rng.getrandbits(18) | 1
    y_init = rng.getrandbits(18)
    configure_codes(case, codes, x_init, y_init)
    return codes, x_init, y_init


def chip_data(case, codes, x_init, y_init, registers):
    chips = spread_chips(case.random, codes, x_init, y_init, registers * 32, 256, 5, 6)
    return chip_registers(chips)


def build_sfcheck(case):
    size = case.correlators
    codes, x_init, y_init = despread_setup(case)
    case.load(0, chip_data(case, codes, x_init, y_init, 48))
    case.mark()

    # No restart since the core reset
    for sf in (0, 3, 1, 2):
        case.rejected_despread(sf)

    # Continuations right behind their restart and behind rejected ones, which
    # differ from the stream in bit 0, in bit 1 and in both bits
    case.legal_despread(va=0, vd=64, shift=3, clear=True, sf=1, length=3)
    case.legal_despread(va=3, clear=False, sf=1, length=2)
    for sf in (0, 3, 2):
        case.rejected_despread(sf)
    case.legal_despread(va=5, clear=False, sf=1, length=5)
    case.store(64, size)
    case.legal_despread(va=10, clear=False, sf=1, length=6)
    case.store(64 + size, size)

    # Right behind a restart of another sf, for every open sf and every other sf
    previous = 1
    destination = 64 + 2 * size
    for sf in (0, 3, 2):
        case.legal_despread(va=16, vd=destination, shift=2, clear=True, sf=sf, length=1)
        case.rejected_despread(previous)
        for other in range(4):
            if other not in (sf, previous):
                case.rejected_despread(other)
        case.legal_despread(va=17, clear=False, sf=sf, length=symbol_steps(sf) - 1)
        case.store(destination, size)
        previous = sf
        destination += size

    # A restart right behind a restart
    case.legal_despread(va=0, vd=destination, shift=1, clear=True, sf=1, length=1)
    case.legal_despread(va=1, vd=destination, shift=4, clear=True, sf=0, length=1)
    case.rejected_despread(1)
    case.legal_despread(va=2, clear=False, sf=0, length=3)
    case.store(destination, size)

    # Other operations inside a stream, and a partial symbol closed right
    # behind a rejected continuation
    case.legal_despread(va=4, vd=64, shift=2, clear=True, sf=2, length=2)
    case.rejected_despread(3)
    case.op(0x0C, vd=40, va=1, vb=2, length=64)
    case.legal_despread(va=6, clear=False, sf=2, length=3)
    case.rejected_despread(0)
    case.op(vm.OP_CORRD, vd=118, shift=1)
    case.store(118, size)

    # Rejected continuations in an open stream, which the testbench sends at
    # steps of one cycle across a CONTROL.clear_illegal write
    case.legal_despread(va=0, vd=64, shift=3, clear=True, sf=2, length=1)
    case.mark()
    for index in range(20):
        case.rejected_despread((1, 3, 0)[index % 3])
    case.legal_despread(va=1, clear=False, sf=2, length=symbol_steps(2) - 1)
    case.store(64, size)


def build_sfreset(case):
    size = case.correlators
    codes, x_init, y_init = despread_setup(case)
    case.load(0, chip_data(case, codes, x_init, y_init, 48))

    # Ring reset in mid-stream. The continuation keeps the codes of its restart,
    # and later restarts take the reset values.
    case.legal_despread(va=0, vd=64, shift=2, clear=True, sf=1, length=3)
    case.after(vm.VectorEngine.ring_reset)
    case.mark()
    case.legal_despread(va=3, clear=False, sf=1, length=2 * symbol_steps(1) - 3)
    case.store(64, 2 * size)

    # Memory test in mid-stream. Registers are undefined after it and are loaded
    # again, while the sums and the stream go on.
    case.legal_despread(va=16, vd=84, shift=3, clear=True, sf=2, length=5)
    case.legal_despread(va=21, clear=False, sf=2, length=4)
    case.after((vm.RR_CONTROL, 1))
    case.mark()
    case.rejected_despread(0)
    case.load(0, chip_data(case, codes, x_init, y_init, 16))
    case.next_va = 0
    case.rejected_despread(3, sources=16)
    case.legal_despread(va=0, clear=False, sf=2, length=symbol_steps(2) - 9)
    case.store(84, size)

    # Core reset in mid-stream, during a restart of sf 3
    case.mark()
    case.legal_despread(va=0, vd=96, shift=1, clear=True, sf=3, length=16)


def build_sfafter(case):
    size = case.correlators
    codes, x_init, y_init = despread_setup(case)

    # Continuations with the sf of the stream cut by the reset and with sf 0
    case.rejected_despread(3)
    case.rejected_despread(0)
    case.load(0, chip_data(case, codes, x_init, y_init, 16))
    for sf in (1, 2, 3):
        case.rejected_despread(sf, sources=16)
    case.legal_despread(va=0, vd=64, shift=2, clear=True, sf=0, length=2)
    case.legal_despread(va=2, clear=False, sf=0, length=2 * symbol_steps(0) - 2)
    case.store(64, 2 * size)

    # The stream stays open with sf 3 for the reset that follows
    case.legal_despread(va=8, vd=96, shift=1, clear=True, sf=3, length=3)


def build_work_cmac(case, operations):
    rng = case.random
    case.load(0, [random_register(rng) for _ in range(vm.VREGS)])
    case.mark()
    for index in range(operations):
        va = 2 * rng.randrange(64)
        vb = 2 * rng.randrange(64) + 1
        case.op(vm.OP_CMAC, va=va, vb=vb, acc=index % 4, clear=int(index < 4),
                conj=rng.getrandbits(1), length=64)
    for slot in range(4):
        case.op(vm.OP_ACCRD, vd=100 + slot, acc=slot, shift=20)
    case.store(100, 4)


def build_work_dsp(case, operations):
    rng = case.random
    codes = random_codes(rng, case.correlators)
    x_init = rng.getrandbits(18) | 1
    y_init = rng.getrandbits(18)
    configure_codes(case, codes, x_init, y_init)
    chips = spread_chips(rng, codes, x_init, y_init, 64 * 32, 128, 5, 6)
    case.load(0, chip_registers(chips))
    case.mark()
    for index in range(operations):
        case.op(vm.OP_DESPREAD, va=16 * (index % 4), vd=64, shift=2, clear=1, sf=0, length=16)
    case.store(64 + 3 * case.correlators, case.correlators)


def build_work_k7(case, blocks):
    case.load(0, [random_register(case.random)])
    case.mark()
    for _ in range(blocks):
        viterbi_block(case, False, True, 960)
    case.store(0, 1)


def build_work_k9(case, blocks):
    case.load(0, [random_register(case.random)])
    case.mark()
    for _ in range(blocks):
        viterbi_block(case, True, False, 512)
    case.store(0, 1)


def build_cfgswitch(case):
    rng = case.random
    size = case.correlators
    codes_a = random_codes(rng, size)
    codes_b = [(rng.getrandbits(9), rng.getrandbits(2)) for _ in range(size)]
    x_a, y_a = rng.getrandbits(18) | 1, rng.getrandbits(18)
    x_b, y_b = rng.getrandbits(18) | 1, y_a
    configure_codes(case, codes_a, x_a, y_a)
    configure_codes(case, codes_b, x_b, y_b, switch=True)

    chips = spread_chips(rng, codes_a, x_a, y_a, 64 * 32, 256, 5, 6)
    case.mark()
    case.load(0, chip_registers(chips))

    # eight stores keep the switch point far enough behind the despread's issue
    case.op(vm.OP_DESPREAD, va=0, vd=64, shift=3, clear=1, sf=1, length=64)
    for symbol in range(8):
        case.store(64 + symbol * size, size)
    case.marks.append(len(case.operations) - 1)

    case.op(vm.OP_DESPREAD, va=0, vd=64, shift=3, clear=1, sf=1, length=16)
    case.store(64, 2 * size)


CASES = {
    "basic":       (101, build_basic),
    "despread":    (102, build_despread),
    "k7":          (103, build_k7),
    "k9":          (104, build_k9),
    "k9reset":     (105, build_k9reset),
    "work_cmac_a": (111, lambda case: build_work_cmac(case, 16)),
    "work_cmac_b": (112, lambda case: build_work_cmac(case, 32)),
    "work_dsp_a":  (113, lambda case: build_work_dsp(case, 32)),
    "work_dsp_b":  (114, lambda case: build_work_dsp(case, 64)),
    "work_k7_a":   (115, lambda case: build_work_k7(case, 2)),
    "work_k7_b":   (116, lambda case: build_work_k7(case, 4)),
    "work_k9_a":   (117, lambda case: build_work_k9(case, 2)),
    "work_k9_b":   (118, lambda case: build_work_k9(case, 4)),
    "cfgswitch":   (121, build_cfgswitch),
    "hazards":     (122, build_hazards),
    "vitmix":      (123, build_vitmix),
    "vlenrange":   (124, build_vlenrange),
    "sfcheck":     (125, build_sfcheck),
    "sfreset":     (126, build_sfreset),
    "sfafter":     (127, build_sfafter),
}


def build(name, correlators):
    seed, builder = CASES[name]
    case = Case(name, seed, correlators)
    builder(case)
    return case


# ---- Files ------------------------------------------------------------------

HEADER = "// Generated by model/gen_cases.py from the reference model. Do not edit by hand.\n"


def header_of(name):
    return HEADER


def hex_lines(values, digits, header=HEADER):
    return header + "".join(f"{value:0{digits}x}\n" for value in [len(values), *values])


def case_files(case):
    header = header_of(case.name)
    config = [(address << 32) | data for address, data in case.config]
    files = {
        "ops":  hex_lines(case.operations, OPS_DIGITS, header),
        "smp":  hex_lines(case.samples, BEAT_DIGITS, header),
        "res":  hex_lines(case.expected(), BEAT_DIGITS, header),
        "cfg":  hex_lines(config, CONFIG_DIGITS, header),
        "mark": hex_lines(case.marks, MARK_DIGITS, header),
    }
    if case.switch:
        files["cfg2"] = hex_lines([(address << 32) | data for address, data in case.switch], CONFIG_DIGITS,
                                  header)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--out", default=ROOT / "tests" / "cases", type=pathlib.Path)
    parser.add_argument("--package", default=ROOT / "rtl" / "ve_pkg.sv", type=pathlib.Path)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    unknown = sorted(set(arguments.names) - set(CASES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    correlators = read_correlators(arguments.package)
    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in arguments.names or CASES:
        case = build(name, correlators)
        files = case_files(case)
        for kind, text in files.items():
            (arguments.out / f"{name}.{kind}.hex").write_text(text)
        largest = max(len(text) for text in files.values())
        cycles = case.cycles()
        print(f"{name:12s} N={correlators} ops={len(case.operations):4d} smp={len(case.samples):5d} "
              f"res={int(files['res'].splitlines()[1], 16):5d} cycles~{cycles:6d} largest={largest} bytes")
        if largest > FILE_LIMIT or cycles > CYCLE_BUDGET:
            print(f"{name}: over the file or cycle budget", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
