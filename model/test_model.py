#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-tests of the vector engine reference model
# ----------------------------------------------------------------------------

import pathlib
import random
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import ve_model as vm


def run_ops(engine, operations, samples=()):
    return engine.run([vm.encode_op(opcode, **fields) for opcode, fields in operations], samples)


def loaded_engine(registers, correlators=vm.CORRELATORS_PER_LANE):
    engine = vm.VectorEngine(correlators)
    for index, register in registers.items():
        engine.registers[index] = tuple(register)
    return engine


def lane_values(pairs):
    return tuple(vm.element(real, imaginary) for real, imaginary in pairs)


# ---- Viterbi ----------------------------------------------------------------

OCTAL_TAPS = {
    (7, False): ("133", "171"),
    (7, True):  ("133", "171", "165"),
    (9, False): ("561", "753"),
    (9, True):  ("557", "663", "711"),
}


def octal_bits(text, constraint):
    bits = "".join(format(int(digit), "03b") for digit in text)
    return [int(bit) for bit in bits[-constraint:]]


def soft_from_symbols(symbols, magnitude=100):
    return [magnitude if bit == 0 else -magnitude for outputs in symbols for bit in outputs]


def reference_decode(soft, k9, rate13, length):
    """Plain Viterbi with unbounded metrics, for comparison with the modulo one."""
    constraint = 9 if k9 else 7
    states = 1 << (constraint - 1)
    rate = 3 if rate13 else 2
    taps = [int(text, 8) for text in OCTAL_TAPS[(constraint, rate13)]]
    steps = length if k9 else length + 64
    metrics = [0 if state == 0 or not k9 else 512 for state in range(states)]
    history = []
    for step in range(steps):
        received = [max(-32, min(31, value)) for value in soft[rate * step:rate * step + rate]]
        updated = []
        choices = []
        for state in range(states):
            bit = state >> (constraint - 2)
            totals = []
            for branch in range(2):
                previous = (2 * state) % states + branch
                register = (bit << (constraint - 1)) | previous
                cost = 0
                for tap, value in zip(taps, received):
                    code = bin(tap & register).count("1") % 2
                    cost += value + 32 if code else 31 - value
                totals.append(metrics[previous] + cost)
            choices.append(1 if totals[1] < totals[0] else 0)
            updated.append(min(totals))
        metrics = updated
        history.append(choices)

    def back(state, last, first):
        bits = {}
        for step in range(last, first - 1, -1):
            bits[step] = state >> (constraint - 2)
            state = ((state << 1) | history[step][state]) % states
        return bits

    if not k9:
        start = metrics.index(min(metrics))
        bits = back(start, steps - 1, 0)
        return [bits[step] for step in range(32, 32 + length)]
    decoded = []
    window = 0
    while 64 * window + 127 < steps - 1:
        bits = back(0, 64 * window + 127, 64 * window)
        decoded += [bits[step] for step in range(64 * window, 64 * window + 64)]
        window += 1
    bits = back(0, steps - 1, 64 * window)
    decoded += [bits[step] for step in range(64 * window, length - 8)]
    return decoded


class ViterbiTest(unittest.TestCase):
    def test_encoder_impulse_response(self):
        for (constraint, rate13), texts in OCTAL_TAPS.items():
            k9 = constraint == 9
            symbols, _ = vm.encode([1] + [0] * (constraint - 1), k9, rate13)
            for index, text in enumerate(texts):
                response = [outputs[index] for outputs in symbols]
                self.assertEqual(response, octal_bits(text, constraint), (constraint, text))

    def tail_biting_stream(self, bits, rate13):
        _, state = vm.encode(bits * 6, False, rate13)
        symbols, end = vm.encode(bits, False, rate13, state)
        self.assertEqual(end, state)
        length = len(bits)
        prefix = [symbols[(length - 32 + index) % length] for index in range(32)]
        suffix = [symbols[index % length] for index in range(32)]
        return prefix + symbols + suffix

    def test_k7_noiseless_tail_biting(self):
        rng = random.Random(7)
        for rate13 in (False, True):
            for length in (960, 200, 40, 5, 1):
                bits = [rng.getrandbits(1) for _ in range(length)]
                soft = soft_from_symbols(self.tail_biting_stream(bits, rate13))
                self.assertEqual(vm.viterbi_decode(soft, False, rate13, length), bits, (rate13, length))

    def test_k9_noiseless_zero_terminated(self):
        rng = random.Random(9)
        for rate13 in (False, True):
            for length in (512, 129, 128, 48, 9):
                bits = [rng.getrandbits(1) for _ in range(length - 8)]
                symbols, end = vm.encode(bits + [0] * 8, True, rate13)
                self.assertEqual(end, 0)
                decoded = vm.viterbi_decode(soft_from_symbols(symbols, 31), True, rate13, length)
                self.assertEqual(decoded, bits, (rate13, length))

    def test_modulo_metrics_match_unbounded(self):
        rng = random.Random(12)
        for k9, rate13, length in ((False, False, 300), (False, True, 100), (True, False, 300), (True, True, 200)):
            rate = 3 if rate13 else 2
            steps = vm.trellis_steps(k9, length)
            soft = [rng.randrange(-128, 128) for _ in range(steps * rate)]
            self.assertEqual(vm.viterbi_decode(soft, k9, rate13, length),
                             reference_decode(soft, k9, rate13, length), (k9, rate13))

    def test_best_state_modulo_order(self):
        self.assertEqual(vm.best_state([7, 7, 7, 7]), 0)
        self.assertEqual(vm.best_state([5, 3, 3, 9]), 1)
        self.assertEqual(vm.best_state([2, 4095, 100, 2]), 1)
        self.assertEqual(vm.best_state([4000, 10, 3990, 4001]), 2)

    def test_packing(self):
        bits = [1, 0, 1, 1] + [0] * 124 + [1]
        self.assertEqual(vm.pack_bits(bits), [0b1101, 1])
        self.assertEqual(vm.soft_beats(False, True, 960), 192)
        self.assertEqual(vm.soft_beats(True, False, 48), 6)
        self.assertEqual(vm.unpack_soft(vm.pack_soft([-1, 5, -128]))[:4], [-1, 5, -128, 0])


# ---- Memory test ------------------------------------------------------------

class MarchTest(unittest.TestCase):
    def test_clean_memory_passes(self):
        for words, width in ((64, 64), (256, 32)):
            result = vm.run_march(vm.MacroMemory(words, width))
            self.assertTrue(result.passed)
            self.assertEqual(result.operations, 10 * words)

    def test_stuck_at_found(self):
        for value in (0, 1):
            memory = vm.MacroMemory(256, 32, [vm.StuckAt(17, 3, value)])
            result = vm.run_march(memory)
            self.assertFalse(result.passed)
            self.assertEqual({failure.address for failure in result.failures}, {17})
            first = result.failures[0]
            self.assertEqual(first.expected ^ first.read, 1 << 3)

    def test_coupling_found(self):
        for aggressor, victim in ((10, 40), (40, 10)):
            for rising in (False, True):
                for value in (0, 1):
                    fault = vm.CouplingFault(aggressor, 5, rising, victim, 9, value)
                    result = vm.run_march(vm.MacroMemory(64, 64, [fault]))
                    self.assertFalse(result.passed, fault)
                    self.assertEqual({failure.address for failure in result.failures}, {victim}, fault)

    def test_engine_fail_map(self):
        engine = vm.VectorEngine()
        engine.macro_faults[(3, 2)] = [vm.StuckAt(200, 31, 1)]
        engine.macro_faults[(6, 1)] = [vm.CouplingFault(1, 0, True, 0, 0, 1)]
        engine.ring_write(vm.RR_CONTROL, 1)
        self.assertEqual(engine.ring_read(vm.RR_BIST_FAILMAP), (1 << 14) | (1 << 25))
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0b110, 0b110)
        self.assertEqual(engine.ring_read(vm.RR_BIST_CYCLES), 2560)
        with self.assertRaises(vm.UndefinedRegister):
            run_ops(engine, [(vm.OP_STORE, {"va": 0})])


# ---- Arithmetic -------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):
    def test_rounding(self):
        cases = ((5, 1, 3), (-5, 1, -2), (-6, 2, -1), (-7, 2, -2), (7, 0, 7), (6, 2, 2),
                 ((1 << 39) - 1, 63, 0), (-(1 << 39), 63, 0), (-(1 << 39), 8, -(1 << 31)))
        for value, shift, expected in cases:
            self.assertEqual(vm.round_shift(value, shift), expected, (value, shift))

    def test_add_subtract_saturate(self):
        first = lane_values([(32767, -32768), (100, 0), (-32768, 32767), (0, 0)] * 4)
        second = lane_values([(1, -1), (-50, -32768), (1, 1), (-32768, 32767)] * 4)
        engine = loaded_engine({2: first, 3: second})
        run_ops(engine, [(vm.OP_VADD, {"vd": 10, "va": 2, "vb": 3}),
                         (vm.OP_VSUB, {"vd": 11, "va": 2, "vb": 3})])
        added = [vm.element_parts(value) for value in engine.registers[10][:4]]
        subtracted = [vm.element_parts(value) for value in engine.registers[11][:4]]
        self.assertEqual(added, [(32767, -32768), (50, -32768), (-32767, 32767), (-32768, 32767)])
        self.assertEqual(subtracted, [(32766, -32767), (150, 32767), (-32768, 32766), (32767, -32767)])

    def test_complex_multiply_and_read_out(self):
        first = lane_values([(3, 4)] * 16)
        second = lane_values([(1, -2)] * 16)
        engine = loaded_engine({0: first, 1: second})
        run_ops(engine, [(vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 0, "clear": 1}),
                         (vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 1, "clear": 1, "conj": 1}),
                         (vm.OP_ACCRD, {"vd": 5, "acc": 0, "shift": 1}),
                         (vm.OP_ACCRD, {"vd": 6, "acc": 1, "shift": 1}),
                         (vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 1, "conj": 1}),
                         (vm.OP_ACCRD, {"vd": 7, "acc": 1, "shift": 0})])
        self.assertEqual(engine.accumulators[0][0], (11, -2))
        self.assertEqual(vm.element_parts(engine.registers[5][0]), (6, -1))
        self.assertEqual(vm.element_parts(engine.registers[6][0]), (-2, 5))
        self.assertEqual(vm.element_parts(engine.registers[7][15]), (-10, 20))

    def test_accumulator_wraps_at_40_bits(self):
        full = lane_values([(-32768, -32768)] * 16)
        engine = loaded_engine({index: full for index in range(128)})
        run_ops(engine, [(vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 2, "clear": 1, "conj": 1, "length": 64}),
                         (vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 2, "conj": 1, "length": 64}),
                         (vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 2, "conj": 1, "length": 64}),
                         (vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 2, "conj": 1, "length": 63}),
                         (vm.OP_ACCRD, {"vd": 10, "acc": 2, "shift": 24}),
                         (vm.OP_ACCRD, {"vd": 11, "acc": 2, "shift": 23}),
                         (vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 2, "conj": 1}),
                         (vm.OP_ACCRD, {"vd": 12, "acc": 2, "shift": 0})])
        self.assertEqual(vm.element_parts(engine.registers[10][3]), (32640, 0))
        self.assertEqual(vm.element_parts(engine.registers[11][3]), (32767, 0))
        self.assertEqual(engine.accumulators[3][2], (-(1 << 39), 0))
        self.assertEqual(vm.element_parts(engine.registers[12][3]), (-32768, 0))


# ---- Permute ----------------------------------------------------------------

class PermuteTest(unittest.TestCase):
    def setUp(self):
        self.register = tuple(range(100, 116))

    def swapped(self, first, second):
        lanes = list(self.register)
        lanes[first], lanes[second] = lanes[second], lanes[first]
        return tuple(lanes)

    def test_zero_control_is_identity(self):
        rng = random.Random(3)
        register = tuple(rng.getrandbits(32) for _ in range(16))
        self.assertEqual(vm.butterfly(register, 0), register)

    def test_single_swaps(self):
        for bit, first, second in ((0, 0, 1), (8, 0, 2), (16, 0, 4), (24, 0, 8),
                                   (31, 7, 15), (15, 13, 15), (23, 11, 15), (7, 14, 15)):
            self.assertEqual(vm.butterfly(self.register, 1 << bit), self.swapped(first, second), bit)

    def test_all_ones_reverses(self):
        self.assertEqual(vm.butterfly(self.register, 0xFFFFFFFF), tuple(reversed(self.register)))

    def test_stage_order(self):
        # stage 0 swaps lanes 0 and 1, then stage 1 moves lane 0 to lane 2
        lanes = list(self.register)
        lanes[0], lanes[1], lanes[2] = lanes[2], lanes[0], lanes[1]
        self.assertEqual(vm.butterfly(self.register, (1 << 0) | (1 << 8)), tuple(lanes))


# ---- Codes and despreading --------------------------------------------------

def gold_sequences(count):
    x = [1] + [0] * 17
    y = [1] * 18
    while len(x) < count + 18:
        index = len(x) - 18
        x.append(x[index] ^ x[index + 7])
        y.append(y[index] ^ y[index + 5] ^ y[index + 7] ^ y[index + 10])
    return x, y


class CodeTest(unittest.TestCase):
    def test_gold_code_default_state(self):
        chips = 1000
        x, y = gold_sequences(131072 + chips)
        generator = vm.ScramblingCode()
        for index in range(chips):
            self.assertEqual(generator.bits(), (x[index] ^ y[index],
                                                x[index + 131072] ^ y[index + 131072]), index)
            generator.advance()

    def test_gold_code_first_chips(self):
        x, y = gold_sequences(64)
        values = vm.ScramblingCode().take(8)
        self.assertEqual([value[0] for value in values], [1 - 2 * (x[index] ^ y[index]) for index in range(8)])
        self.assertEqual([value[0] for value in values], [1, -1, -1, -1, -1, -1, -1, -1])
        self.assertEqual([value[1] for value in values], [1, 1, 1, 1, 1, -1, 1, -1])

    def test_channel_rotation(self):
        self.assertEqual(vm.rotate(1, -1, 1), (1, 1))
        self.assertEqual(vm.rotate(1, -1, 2), (-1, 1))
        self.assertEqual(vm.channel_rotation(0b101, 0b100, 1), 3)
        self.assertEqual(vm.channel_rotation(0b111, 0b011, 3), 3)
        self.assertEqual(vm.channel_rotation(512 + 3, 0x1FF, 0), 0)


def despread_engine(correlators, codes, amplitude, registers):
    engine = vm.VectorEngine(correlators)
    for index, (mask, rotation) in enumerate(codes):
        engine.ring_write(vm.RR_CODE_BASE + index, (rotation << 9) | mask)
    chips = vm.ScramblingCode().take(32 * registers)
    samples = [(amplitude * real, amplitude * imaginary) for real, imaginary in chips]
    for index, register in enumerate(gen_cases.chip_registers(samples)):
        engine.registers[index] = register
    return engine


class DespreadTest(unittest.TestCase):
    codes = ((0, 0), (0, 1), (1, 0), (0, 2))

    def results(self, engine, first, count):
        return [[vm.element_parts(value) for value in engine.registers[index % 128]] for index in range(first, first + count)]

    def test_matched_code_sums(self):
        engine = despread_engine(4, self.codes, 3, 8)
        run_ops(engine, [(vm.OP_DESPREAD, {"va": 0, "vd": 100, "clear": 1, "sf": 0, "length": 8})])
        for symbol in range(2):
            lanes = self.results(engine, 100 + 4 * symbol, 4)
            self.assertEqual(lanes[0], [(48, 0)] * 16)
            self.assertEqual(lanes[1], [(0, -48)] * 16)
            self.assertEqual(lanes[2], [(0, 0)] * 16)
            self.assertEqual(lanes[3], [(-48, 0)] * 16)

    def test_shift_and_wrap_of_destination(self):
        engine = despread_engine(4, self.codes, 3, 8)
        run_ops(engine, [(vm.OP_DESPREAD, {"va": 0, "vd": 126, "clear": 1, "sf": 1, "length": 8, "shift": 3})])
        lanes = self.results(engine, 126, 4)
        self.assertEqual(lanes[0], [(12, 0)] * 16)
        self.assertEqual(lanes[1], [(0, -12)] * 16)

    def test_continuation_matches_single_operation(self):
        single = despread_engine(4, self.codes, 5, 16)
        run_ops(single, [(vm.OP_DESPREAD, {"va": 0, "vd": 64, "clear": 1, "sf": 1, "length": 16})])
        split = despread_engine(4, self.codes, 5, 16)
        run_ops(split, [(vm.OP_DESPREAD, {"va": 0, "vd": 64, "clear": 1, "sf": 1, "length": 3}),
                        (vm.OP_NOP, {}),
                        (vm.OP_DESPREAD, {"va": 3, "vd": 0, "shift": 9, "clear": 0, "sf": 1, "length": 13})])
        self.assertEqual(self.results(single, 64, 8), self.results(split, 64, 8))

    def test_partial_symbol_read_out(self):
        engine = despread_engine(4, self.codes, 3, 8)
        run_ops(engine, [(vm.OP_DESPREAD, {"va": 0, "vd": 64, "clear": 1, "sf": 0, "length": 6}),
                         (vm.OP_CORRD, {"vd": 80, "shift": 1})])
        self.assertEqual(self.results(engine, 64, 1)[0], [(48, 0)] * 16)
        self.assertEqual(self.results(engine, 80, 2), [[(12, 0)] * 16, [(0, -12)] * 16])
        self.assertEqual(engine.stream.symbol, 1)

    # Random samples and codes of several mask bits, so that every result
    # depends on the chip index at which its chips were taken
    def test_continuation_after_corrd_keeps_chip_index(self):
        rng = random.Random(7)
        codes = [(0, 0), (0x1FF, 1), (0x021, 2), (0x110, 3)]
        chips = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(24 * 32)]
        registers = gen_cases.chip_registers(chips)

        def engine_with_samples():
            engine = vm.VectorEngine(4)
            for index, (mask, rotation) in enumerate(codes):
                engine.ring_write(vm.RR_CODE_BASE + index, (rotation << 9) | mask)
            engine.registers[:24] = registers
            return engine

        single = engine_with_samples()
        run_ops(single, [despread(0, 1, 24, True, vd=64)])
        split = engine_with_samples()
        run_ops(split, [despread(0, 1, 11, True, vd=64),
                        (vm.OP_CORRD, {"vd": 100, "shift": 0}),
                        despread(11, 1, 2, False, vd=0, shift=9),
                        (vm.OP_STORE, {"va": 100, "length": 4}),
                        despread(13, 1, 11, False, vd=0, shift=9)])

        # Symbols 0 and 2 are untouched, and symbol 1 is split at the CORRD
        self.assertEqual(split.registers[64:68], single.registers[64:68])
        self.assertEqual(split.registers[72:76], single.registers[72:76])
        for index in range(4):
            before = self.results(split, 100 + index, 1)[0]
            after = self.results(split, 68 + index, 1)[0]
            whole = self.results(single, 68 + index, 1)[0]
            self.assertNotIn((0, 0), before)
            self.assertEqual([(first[0] + second[0], first[1] + second[1])
                              for first, second in zip(before, after)], whole, index)
        self.assertEqual((split.stream.chip, split.stream.symbol), (24 * 32, 3))

    # The despread case must close a symbol fewer than SF chips after a CORRD
    # inside it, where a CORRD that restarted the symbol would give other results
    def test_despread_case_continues_after_corrd(self):
        closes = 0
        chip = spreading = corrd_chip = None
        for word in gen_cases.build("despread", 9).operations:
            operation = vm.Operation(word)
            if operation.opcode == vm.OP_DESPREAD:
                if operation.clear:
                    chip, spreading, corrd_chip = 0, vm.SPREADING_FACTORS[operation.sf], None
                for _ in range(operation.length):
                    chip += 32
                    if chip % spreading == 0 and corrd_chip is not None:
                        if chip - corrd_chip < spreading:
                            closes += 1
                        corrd_chip = None
            elif operation.opcode == vm.OP_CORRD and chip is not None and chip % spreading:
                corrd_chip = chip
        self.assertGreaterEqual(closes, 2)


# ---- Engine -----------------------------------------------------------------

class EngineTest(unittest.TestCase):
    def test_ring_defaults(self):
        engine = vm.VectorEngine(8)
        self.assertEqual(engine.ring_read(vm.RR_ID), 0x56450801)
        self.assertEqual(vm.VectorEngine(5).ring_read(vm.RR_ID), 0x56450501)
        self.assertEqual(engine.ring_read(vm.RR_SCR_X_INIT), 0x00001)
        self.assertEqual(engine.ring_read(vm.RR_SCR_Y_INIT), 0x3FFFF)
        self.assertEqual([engine.ring_read(vm.RR_CODE_BASE + index) for index in range(8)], [0] * 8)
        engine.ring_write(vm.RR_CODE_BASE + 8, 0x123)
        engine.ring_write(vm.RR_CODE_BASE + 7, 0xFFFF)
        engine.ring_write(0x05, 0x55)
        self.assertEqual(engine.ring_read(vm.RR_CODE_BASE + 8), 0)
        self.assertEqual(engine.ring_read(vm.RR_CODE_BASE + 7), 0x7FF)
        self.assertEqual(engine.ring_read(0x05), 0)
        self.assertEqual(engine.ring_read(vm.RR_STATUS), 0x30)

    def test_illegal_opcode_is_sticky(self):
        engine = vm.VectorEngine()
        run_ops(engine, [(0x0C, {"vd": 1}), (vm.OP_NOP, {})])
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8)
        self.assertEqual(engine.registers[1], None)
        engine.ring_write(vm.RR_CONTROL, 2)
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0)

    def test_load_store_wrap(self):
        rng = random.Random(5)
        beats = [rng.getrandbits(128) for _ in range(16)]
        engine = vm.VectorEngine()
        results = run_ops(engine, [(vm.OP_LOAD, {"vd": 126, "length": 4}),
                                   (vm.OP_STORE, {"va": 0, "length": 2}),
                                   (vm.OP_STORE, {"va": 126, "length": 2})], beats)
        self.assertEqual(results, beats[8:] + beats[:8])
        self.assertEqual(engine.registers[127][5], (beats[5] >> 32) & 0xFFFFFFFF)

    def test_hazard_inside_operation(self):
        engine = loaded_engine({index: lane_values([(1, 1)] * 16) for index in range(8)})
        with self.assertRaises(vm.OperationHazard):
            run_ops(engine, [(vm.OP_VADD, {"vd": 3, "va": 2, "vb": 4, "length": 2})])
        run_ops(engine, [(vm.OP_VADD, {"vd": 2, "va": 2, "vb": 4, "length": 3})])
        self.assertEqual(vm.element_parts(engine.registers[4][0]), (2, 2))

    def test_viterbi_through_engine(self):
        rng = random.Random(21)
        bits = [rng.getrandbits(1) for _ in range(200)]
        symbols, _ = vm.encode(bits + [0] * 8, True, True)
        soft = soft_from_symbols(symbols, 20)
        beats = vm.pack_soft(soft, random.Random(1))
        results = run_ops(vm.VectorEngine(), [(vm.OP_VITERBI, {"k9": 1, "rate13": 1, "vlen": 208})], beats)
        self.assertEqual(results, vm.pack_bits(bits))


# ---- Block length range -----------------------------------------------------

REJECTED_LENGTHS = ((False, 0), (False, 961), (False, 2047), (True, 0), (True, 8), (True, 513), (True, 2047))
LEGAL_LENGTHS    = ((False, 1), (False, 960), (True, 9), (True, 512))


def coded_block(rng, k9, rate13, length):
    if k9:
        bits = [rng.getrandbits(1) for _ in range(length - 8)]
        symbols, _ = vm.encode(bits + [0] * 8, True, rate13)
    else:
        bits = [rng.getrandbits(1) for _ in range(length)]
        _, state = vm.encode(bits * 6, False, rate13)
        block, _ = vm.encode(bits, False, rate13, state)
        symbols = [block[index % length] for index in range(-32, length + 32)]
    beats = vm.pack_soft(soft_from_symbols(symbols, 20), rng)
    return (vm.OP_VITERBI, {"k9": int(k9), "rate13": int(rate13), "vlen": length}), beats, bits


def engine_state(engine):
    return (list(engine.registers), [list(lane) for lane in engine.accumulators],
            [[list(total) for total in lane] for lane in engine.sums], engine.stream)


class BlockLengthTest(unittest.TestCase):
    def test_rejected_between_blocks(self):
        rng = random.Random(31)
        for k9, length in REJECTED_LENGTHS:
            for rate13 in (False, True):
                before, before_beats, before_bits = coded_block(rng, False, rate13, 5)
                after, after_beats, after_bits = coded_block(rng, k9, not rate13, 20)
                rejected = (vm.OP_VITERBI, {"k9": int(k9), "rate13": int(rate13), "vlen": length,
                                            "vd": 3, "va": 4, "length": 8, "clear": 1})
                engine = vm.VectorEngine()
                results = run_ops(engine, [before, rejected, after], before_beats + after_beats)
                self.assertEqual(results, vm.pack_bits(before_bits) + vm.pack_bits(after_bits), (k9, length))
                self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8, (k9, length))

    def test_rejected_changes_nothing(self):
        rng = random.Random(32)
        registers = {index: tuple(rng.getrandbits(32) for _ in range(16)) for index in range(8)}
        for k9, length in REJECTED_LENGTHS:
            engine = despread_engine(4, DespreadTest.codes, 3, 8)
            for index, register in registers.items():
                engine.registers[index] = register
            run_ops(engine, [(vm.OP_CMAC, {"va": 0, "vb": 1, "acc": 2, "clear": 1, "length": 4}),
                             (vm.OP_DESPREAD, {"va": 0, "vd": 100, "clear": 1, "sf": 0, "length": 2})])
            state = engine_state(engine)
            results = run_ops(engine, [(vm.OP_VITERBI, {"k9": int(k9), "rate13": 1, "vlen": length, "vd": 0,
                                                        "va": 1, "vb": 2, "acc": 2, "clear": 1, "length": 64})])
            self.assertEqual(results, [], (k9, length))
            self.assertEqual(engine_state(engine), state, (k9, length))

    def test_legal_boundaries(self):
        rng = random.Random(33)
        for k9, length in LEGAL_LENGTHS:
            for rate13 in (False, True):
                operation, beats, bits = coded_block(rng, k9, rate13, length)
                engine = vm.VectorEngine()
                self.assertEqual(run_ops(engine, [operation], beats), vm.pack_bits(bits), (k9, rate13, length))
                self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0, (k9, rate13, length))

    def test_rejected_after_clear_sets_again(self):
        engine = vm.VectorEngine()
        run_ops(engine, [(vm.OP_VITERBI, {"k9": 1, "vlen": 8})])
        engine.ring_write(vm.RR_CONTROL, 2)
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0)
        run_ops(engine, [(vm.OP_VITERBI, {"vlen": 961})])
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8)

    def test_vlenrange_case(self):
        case = gen_cases.build("vlenrange", 9)
        operations = [vm.Operation(word) for word in case.operations]
        viterbi = [(bool(operation.k9), bool(operation.rate13), operation.vlen)
                   for operation in operations if operation.opcode == vm.OP_VITERBI]
        for rate13 in (False, True):
            for length in (0, 1, 960, 961, 2047):
                self.assertIn((False, rate13, length), viterbi)
        for length in (8, 9, 512, 513):
            self.assertIn(length, [block for k9, _, block in viterbi if k9])

        # Every rejected op is removed, and the results stay the same
        legal = [word for word, operation in zip(case.operations, operations)
                 if operation.opcode != vm.OP_VITERBI or vm.block_length_legal(operation.k9, operation.vlen)]
        self.assertLess(len(legal), len(case.operations))
        engine = vm.VectorEngine(9)
        self.assertEqual(engine.run(legal, case.samples), case.expected())
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0)

        # A rejected op followed at once by a valid block, for every rejected length
        following = {(k9, length) for (k9, _, length), (next_k9, _, next_length)
                     in zip(viterbi, viterbi[1:]) if not vm.block_length_legal(k9, length)
                     and vm.block_length_legal(next_k9, next_length)}
        self.assertTrue({(False, 0), (False, 961), (False, 2047), (True, 8), (True, 513)} <= following)

        files = gen_cases.case_files(case)
        for kind, text in files.items():
            header, *lines = text.splitlines()
            self.assertEqual(header + "\n", gen_cases.HEADER, kind)
            self.assertEqual(int(lines[0], 16), len(lines) - 1, kind)


# ---- Despread stream check --------------------------------------------------

def stream_state(engine):
    stream = engine.stream
    if stream is None:
        return None
    return (stream.scrambling.x, stream.scrambling.y, list(stream.codes), stream.base, stream.shift,
            stream.spreading, stream.chip, stream.symbol)


def full_state(engine):
    return (list(engine.registers), [list(lane) for lane in engine.accumulators],
            [[list(total) for total in lane] for lane in engine.sums], stream_state(engine))


def despread(va, sf, length, clear, **fields):
    return (vm.OP_DESPREAD, dict(va=va, sf=sf, length=length, clear=int(clear), **fields))


# Index and open sf of every continuation in a case, with the stream closed at its start
def continuations(case, events=()):
    found = []
    open_sf = None
    for index, word in enumerate(case.operations):
        operation = vm.Operation(word)
        if operation.opcode == vm.OP_DESPREAD:
            if operation.clear:
                open_sf = operation.sf
            else:
                found.append((index, operation.sf, open_sf))
    return found


def with_sf(word, sf):
    low, width = vm.FIELDS["sf"]
    return word & ~(((1 << width) - 1) << low) | sf << low


class StreamSpreadingTest(unittest.TestCase):
    codes = ((0, 0), (0, 1), (1, 0), (0, 2))

    def open_engine(self, sf):
        engine = despread_engine(4, self.codes, 3, 40)
        run_ops(engine, [despread(0, sf, 3, True, vd=100, shift=2)])
        return engine

    def test_other_sf_is_rejected(self):
        for stream_sf in range(4):
            for sf in range(4):
                engine = self.open_engine(stream_sf)
                state = full_state(engine)
                results = run_ops(engine, [despread(3, sf, 36, False, vd=0, shift=9, acc=1, conj=1)])
                self.assertEqual(results, [])
                if sf == stream_sf:
                    self.assertNotEqual(full_state(engine), state, (stream_sf, sf))
                    self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0, (stream_sf, sf))
                else:
                    self.assertEqual(full_state(engine), state, (stream_sf, sf))
                    self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8, (stream_sf, sf))

    def test_no_stream_after_core_reset(self):
        engine = despread_engine(4, self.codes, 3, 8)
        for sf in range(4):
            run_ops(engine, [despread(0, sf, 2, False)])
            self.assertIsNone(engine.stream)
            self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8)
        engine = self.open_engine(1)
        engine.core_reset()
        engine.registers[0] = despread_engine(4, self.codes, 3, 1).registers[0]
        run_ops(engine, [despread(0, 1, 1, False)])
        self.assertIsNone(engine.stream)
        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8)

    def test_rejected_continuation_leaves_stream(self):
        single = despread_engine(4, self.codes, 5, 16)
        run_ops(single, [despread(0, 1, 16, True, vd=64)])
        split = despread_engine(4, self.codes, 5, 16)
        run_ops(split, [despread(0, 1, 3, True, vd=64), despread(3, 0, 13, False, vd=80), despread(3, 3, 13, False),
                        despread(3, 2, 1, False), despread(3, 1, 13, False, vd=90)])
        self.assertEqual(DespreadTest.results(self, single, 64, 8), DespreadTest.results(self, split, 64, 8))
        self.assertEqual(split.ring_read(vm.RR_STATUS) & 0x8, 0x8)

    def test_stream_kept_by_memory_test_and_ring_reset(self):
        single = despread_engine(4, self.codes, 5, 16)
        run_ops(single, [despread(0, 1, 16, True, vd=64)])
        registers = list(single.registers[:16])
        for action in ("bist", "ring_reset"):
            split = despread_engine(4, self.codes, 5, 16)
            run_ops(split, [despread(0, 1, 5, True, vd=64)])
            if action == "bist":
                split.ring_write(vm.RR_CONTROL, 1)
                self.assertIsNone(split.registers[5])
                split.registers[:16] = registers
            else:
                split.ring_reset()
                self.assertEqual(split.ring.codes, [0] * 4)
            run_ops(split, [despread(5, 1, 11, False)])
            self.assertEqual(DespreadTest.results(self, single, 64, 8), DespreadTest.results(self, split, 64, 8),
                             action)
            self.assertEqual(split.ring_read(vm.RR_STATUS) & 0x8, 0, action)

    def test_sf_cases(self):
        for name in ("sfcheck", "sfreset", "sfafter"):
            case = gen_cases.build(name, 9)
            expected = case.expected()
            found = continuations(case)
            rejected = {index for index, sf, open_sf in found if sf != open_sf}

            # Each rejected op and illegal opcode removed, or each rejected op
            # run as a continuation of its stream, which must show in the results
            # or read an undefined register
            rejected |= {index for index, word in enumerate(case.operations)
                         if vm.Operation(word).opcode > vm.OP_FENCE}
            legal = [word for index, word in enumerate(case.operations) if index not in rejected]
            shift = {index: sum(1 for other in rejected if other <= index) for index in case.events}
            events = {index - shift[index]: actions for index, actions in case.events.items()}
            engine = vm.VectorEngine(9)
            for address, data in case.config:
                engine.ring_write(address, data)
            self.assertEqual(engine.run(legal, case.samples, events), expected, name)
            self.assertFalse(engine.illegal_op, name)
            for index, sf, open_sf in found:
                if sf != open_sf and open_sf is not None:
                    case.operations[index] = with_sf(case.operations[index], open_sf)
                    try:
                        self.assertNotEqual(case.expected(), expected, (name, index))
                    except vm.UndefinedRegister:
                        pass
                    case.operations[index] = with_sf(case.operations[index], sf)

            files = gen_cases.case_files(case)
            for kind, text in files.items():
                header, *lines = text.splitlines()
                self.assertEqual(header + "\n", gen_cases.HEADER, kind)
                self.assertEqual(int(lines[0], 16), len(lines) - 1, kind)

        # sfcheck: every other sf right behind a restart of each sf, and a
        # continuation before any restart for each sf
        case = gen_cases.build("sfcheck", 9)
        operations = [vm.Operation(word) for word in case.operations]
        behind = set()
        for first, second in zip(operations, operations[1:]):
            if first.opcode == vm.OP_DESPREAD and first.clear and second.opcode == vm.OP_DESPREAD \
               and not second.clear:
                behind.add((first.sf, second.sf))
        self.assertTrue({(sf, other) for sf in range(4) for other in range(4) if other != sf} <= behind | {
            (open_sf, sf) for _, sf, open_sf in continuations(case)})
        self.assertEqual({sf for _, sf, open_sf in continuations(case) if open_sf is None}, {0, 1, 2, 3})
        self.assertEqual(len(case.marks), 2)
        sweep = [index for index, sf, open_sf in continuations(case) if index >= case.marks[1] and sf != open_sf]
        self.assertEqual(sweep, list(range(case.marks[1], case.marks[1] + 20)))

        # sfreset: a continuation after the ring reset, a rejected one after the
        # memory test, and a restart of sf 3 at the core reset
        case = gen_cases.build("sfreset", 9)
        ring_point, bist_point, core_point = case.marks
        after_ring = vm.Operation(case.operations[ring_point])
        after_test = vm.Operation(case.operations[bist_point])
        cut = vm.Operation(case.operations[core_point])
        self.assertEqual((after_ring.opcode, after_ring.clear), (vm.OP_DESPREAD, 0))
        self.assertEqual((after_test.opcode, after_test.clear), (vm.OP_DESPREAD, 0))
        self.assertEqual((cut.opcode, cut.clear, cut.sf, core_point), (vm.OP_DESPREAD, 1, 3, len(case.operations) - 1))
        self.assertEqual(set(case.events), {ring_point - 1, bist_point - 1})
        first = vm.Operation(gen_cases.build("sfafter", 9).operations[0])
        self.assertEqual((first.opcode, first.clear, first.sf), (vm.OP_DESPREAD, 0, 3))


# ---- Generator --------------------------------------------------------------

class GeneratorTest(unittest.TestCase):
    def test_correlators_from_package(self):
        with tempfile.TemporaryDirectory() as folder:
            package = pathlib.Path(folder) / "ve_pkg.sv"
            package.write_text("  localparam int CORRELATORS_PER_LANE = 6;\n")
            self.assertEqual(gen_cases.read_correlators(package), 6)
        self.assertIn(gen_cases.read_correlators(gen_cases.ROOT / "rtl" / "ve_pkg.sv"), range(4, 11))

    def test_deterministic_and_well_formed(self):
        for name in ("basic", "cfgswitch"):
            first = gen_cases.case_files(gen_cases.build(name, 8))
            second = gen_cases.case_files(gen_cases.build(name, 8))
            self.assertEqual(first, second)
            widths = {"ops": 24, "smp": 32, "res": 32, "cfg": 10, "cfg2": 10, "mark": 8}
            for kind, text in first.items():
                header, *lines = text.splitlines()
                self.assertEqual(header + "\n", gen_cases.HEADER, kind)
                self.assertEqual(int(lines[0], 16), len(lines) - 1, kind)
                self.assertEqual({len(line) for line in lines}, {widths[kind]}, kind)

    def test_pair_compare_blocks(self):
        covered = set()
        for length, soft in gen_cases.pair_compare_blocks(random.Random(4)):
            steps = vm.trellis_steps(False, length)
            decisions, metrics = vm.trellis(soft, False, False, steps)
            best = vm.best_state(metrics)
            self.assertIn(best, (16, 17))
            self.assertIn((metrics[best ^ 1] - metrics[best]) % vm.PM_MODULO, (1, 2, 3))
            larger = list(metrics)
            larger[best] = metrics[best ^ 1]
            third = vm.best_state(larger)
            self.assertNotIn(third, (16, 17))
            self.assertNotEqual(gen_cases.decoded_from(decisions, steps, length, third),
                                vm.viterbi_decode(soft, False, False, length))
            covered.add((best, (metrics[16] >> 2) & 1, (metrics[17] >> 2) & 1))
        self.assertEqual(len(covered), 8)

    def test_cases_follow_correlator_count(self):
        for correlators in (4, 10):
            for name in ("despread", "work_dsp_a", "cfgswitch"):
                case = gen_cases.build(name, correlators)
                self.assertGreater(len(case.expected()), 0)


if __name__ == "__main__":
    unittest.main()
