# ----------------------------------------------------------------------------
# ve_model.py
# Architectural reference model of the vector engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# ---- Sizes ------------------------------------------------------------------

LANES                = 16
VREGS                = 128
ACCUMULATORS         = 4
CORRELATORS_PER_LANE = 8
BEATS_PER_REGISTER   = 4
SOFT_PER_BEAT        = 16
BEAT_BITS            = 128

ACC_BITS  = 40
SUM_BITS  = 20
PM_BITS   = 12
PM_MODULO = 1 << PM_BITS

# ---- Operation word ---------------------------------------------------------

OP_NOP      = 0x00
OP_LOAD     = 0x01
OP_STORE    = 0x02
OP_CMAC     = 0x03
OP_ACCRD    = 0x04
OP_VADD     = 0x05
OP_VSUB     = 0x06
OP_PERM     = 0x07
OP_DESPREAD = 0x08
OP_CORRD    = 0x09
OP_VITERBI  = 0x0A
OP_FENCE    = 0x0B

# Field name: (low bit, width). sf, perm, k9, rate13 and vlen overlap, and
# each opcode reads only its own.
FIELDS = {
    "opcode": (0, 6),
    "vd":     (6, 7),
    "va":     (13, 7),
    "vb":     (20, 7),
    "len_m1": (27, 6),
    "acc":    (33, 2),
    "shift":  (35, 6),
    "clear":  (41, 1),
    "conj":   (42, 1),
    "sf":     (43, 2),
    "perm":   (44, 32),
    "k9":     (43, 1),
    "rate13": (44, 1),
    "vlen":   (45, 11),
}

SPREADING_FACTORS = (128, 256, 512, 1024)


def encode_op(opcode, length=1, **values):
    word = opcode
    values["len_m1"] = length - 1
    for name, value in values.items():
        low, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


@dataclass(frozen=True)
class Operation:
    word: int

    def field(self, name):
        low, width = FIELDS[name]
        return (self.word >> low) & ((1 << width) - 1)

    def __getattr__(self, name):
        if name in FIELDS:
            return self.field(name)
        raise AttributeError(name)

    @property
    def length(self):
        return self.field("len_m1") + 1


# ---- Arithmetic -------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    bias = 1 << (shift - 1) if shift else 0
    return (value + bias) >> shift


def parity(value):
    return bin(value).count("1") & 1


# ---- Registers and beats ----------------------------------------------------

def element(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def element_parts(value):
    return to_signed(value, 16), to_signed(value >> 16, 16)


def register_to_beats(register):
    beats = []
    for beat in range(BEATS_PER_REGISTER):
        value = 0
        for word in range(4):
            value |= register[4 * beat + word] << (32 * word)
        beats.append(value)
    return beats


def beats_to_register(beats):
    return tuple((beats[lane // 4] >> (32 * (lane % 4))) & 0xFFFFFFFF for lane in range(LANES))


def butterfly(register, control):
    elements = list(register)
    for stage in range(4):
        distance = 1 << stage
        lowers = [index for index in range(LANES) if not index & distance]
        for pair, lower in enumerate(lowers):
            if (control >> (8 * stage + pair)) & 1:
                upper = lower + distance
                elements[lower], elements[upper] = elements[upper], elements[lower]
    return tuple(elements)


# ---- Scrambling and channelization codes ------------------------------------

X_INIT_DEFAULT = 0x00001
Y_INIT_DEFAULT = 0x3FFFF
LFSR_MASK      = (1 << 18) - 1
Y_Q_TAPS       = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)


class ScramblingCode:
    def __init__(self, x_init=X_INIT_DEFAULT, y_init=Y_INIT_DEFAULT):
        self.x = x_init & LFSR_MASK
        self.y = y_init & LFSR_MASK

    def bits(self):
        x, y = self.x, self.y
        in_phase = (x ^ y) & 1
        quadrature = (x >> 4) ^ (x >> 6) ^ (x >> 15)
        for tap in Y_Q_TAPS:
            quadrature ^= y >> tap
        return in_phase, quadrature & 1

    def advance(self):
        x, y = self.x, self.y
        x_new = (x ^ (x >> 7)) & 1
        y_new = (y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1
        self.x = (x >> 1) | (x_new << 17)
        self.y = (y >> 1) | (y_new << 17)

    def take(self, count):
        chips = []
        for _ in range(count):
            in_phase, quadrature = self.bits()
            chips.append((1 - 2 * in_phase, 1 - 2 * quadrature))
            self.advance()
        return chips


def rotate(real, imaginary, quarter_turns):
    for _ in range(quarter_turns % 4):
        real, imaginary = -imaginary, real
    return real, imaginary


def channel_rotation(chip_index, mask, rotation):
    return (2 * parity(chip_index & mask) + rotation) % 4


def decode_code(value):
    return value & 0x1FF, (value >> 9) & 0x3


# ---- Viterbi decoder --------------------------------------------------------

TAIL_WINDOW = 32
K9_WINDOW   = 64

POLYNOMIALS = {
    (7, False): (0o133, 0o171),
    (7, True):  (0o133, 0o171, 0o165),
    (9, False): (0o561, 0o753),
    (9, True):  (0o557, 0o663, 0o711),
}


def constraint_length(k9):
    return 9 if k9 else 7


BLOCK_LENGTHS = {False: (1, 960), True: (9, 512)}


def block_length_legal(k9, length):
    shortest, longest = BLOCK_LENGTHS[bool(k9)]
    return shortest <= length <= longest


def trellis_steps(k9, length):
    return length if k9 else length + 2 * TAIL_WINDOW


def soft_beats(k9, rate13, length):
    values = trellis_steps(k9, length) * (3 if rate13 else 2)
    return -(-values // SOFT_PER_BEAT)


def encoder_outputs(k9, rate13, state, bit):
    constraint = constraint_length(k9)
    shift_register = (bit << (constraint - 1)) | state
    return tuple(parity(polynomial & shift_register) for polynomial in POLYNOMIALS[(constraint, rate13)])


def encode(bits, k9, rate13, state=0):
    constraint = constraint_length(k9)
    symbols = []
    for bit in bits:
        symbols.append(encoder_outputs(k9, rate13, state, bit))
        state = (state >> 1) | (bit << (constraint - 2))
    return symbols, state


def tail_biting_state(bits):
    state = 0
    for index in range(6):
        state = (state >> 1) | (bits[(len(bits) - 6 + index) % len(bits)] << 5)
    return state


def transition_outputs(k9, rate13):
    constraint = constraint_length(k9)
    states = 1 << (constraint - 1)
    outputs = np.zeros((2, states, 3 if rate13 else 2), dtype=np.int64)
    for next_state in range(states):
        bit = next_state >> (constraint - 2)
        for branch in range(2):
            previous = (2 * next_state) % states + branch
            outputs[branch, next_state] = encoder_outputs(k9, rate13, previous, bit)
    return outputs


def _modulo_less(left, right):
    return to_signed(left - right, PM_BITS) < 0


def trellis(soft, k9, rate13, steps):
    constraint = constraint_length(k9)
    states = 1 << (constraint - 1)
    rate = 3 if rate13 else 2
    outputs = transition_outputs(k9, rate13)

    # branch metrics for every step at once
    clipped = np.clip(np.array(soft[:steps * rate], dtype=np.int64), -32, 31).reshape(steps, rate)
    costs = np.stack([31 - clipped, clipped + 32], axis=2)
    branch = np.zeros((steps, 2, states), dtype=np.int64)
    for output in range(rate):
        for side in range(2):
            branch[:, side, :] += costs[:, output, :][:, outputs[side, :, output]]

    # add, compare, select
    if k9:
        metrics = np.full(states, 512, dtype=np.int64)
        metrics[0] = 0
    else:
        metrics = np.zeros(states, dtype=np.int64)
    lower = (2 * np.arange(states)) % states
    decisions = np.zeros((steps, states), dtype=np.int64)
    for step in range(steps):
        candidate0 = (metrics[lower] + branch[step, 0]) % PM_MODULO
        candidate1 = (metrics[lower + 1] + branch[step, 1]) % PM_MODULO
        chosen = ((candidate1 - candidate0) % PM_MODULO) >= PM_MODULO // 2
        decisions[step] = chosen
        metrics = np.where(chosen, candidate1, candidate0)
    return decisions, [int(value) for value in metrics]


def best_state(metrics):
    best = 0
    for state in range(1, len(metrics)):
        if _modulo_less(metrics[state], metrics[best]):
            best = state
    return best


def traceback(decisions, constraint, state, last_step, first_step):
    states = 1 << (constraint - 1)
    bits = {}
    for step in range(last_step, first_step - 1, -1):
        bits[step] = (state >> (constraint - 2)) & 1
        state = ((state << 1) | int(decisions[step][state])) % states
    return bits


def viterbi_decode(soft, k9, rate13, length):
    steps = trellis_steps(k9, length)
    decisions, metrics = trellis(soft, k9, rate13, steps)

    if not k9:
        bits = traceback(decisions, 7, best_state(metrics), steps - 1, 0)
        return [bits[step] for step in range(TAIL_WINDOW, TAIL_WINDOW + length)]

    # K=9 sliding window from state 0, then a final traceback at block end
    decoded = []
    window = 0
    while K9_WINDOW * window + 2 * K9_WINDOW - 1 < steps - 1:
        first = K9_WINDOW * window
        bits = traceback(decisions, 9, 0, first + 2 * K9_WINDOW - 1, first)
        decoded.extend(bits[step] for step in range(first, first + K9_WINDOW))
        window += 1
    first = K9_WINDOW * window
    bits = traceback(decisions, 9, 0, steps - 1, first)
    decoded.extend(bits[step] for step in range(first, length - 8))
    return decoded


def pack_bits(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        value = 0
        for offset, bit in enumerate(bits[start:start + BEAT_BITS]):
            value |= bit << offset
        beats.append(value)
    return beats


def pack_soft(values, rng=None):
    beats = []
    for start in range(0, len(values), SOFT_PER_BEAT):
        chunk = list(values[start:start + SOFT_PER_BEAT])
        while len(chunk) < SOFT_PER_BEAT:
            chunk.append(rng.randrange(-128, 128) if rng else 0)
        beats.append(sum((value & 0xFF) << (8 * index) for index, value in enumerate(chunk)))
    return beats


def unpack_soft(beats):
    return [to_signed(beat >> (8 * index), 8) for beat in beats for index in range(SOFT_PER_BEAT)]


# ---- Memory test ------------------------------------------------------------

MARCH_C_MINUS = (
    ("up",   ("w0",)),
    ("up",   ("r0", "w1")),
    ("up",   ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up",   ("r0",)),
)


@dataclass(frozen=True)
class StuckAt:
    address: int
    bit: int
    value: int


@dataclass(frozen=True)
class CouplingFault:
    aggressor_address: int
    aggressor_bit: int
    rising: bool
    victim_address: int
    victim_bit: int
    value: int


@dataclass(frozen=True)
class MarchFailure:
    element: int
    address: int
    expected: int
    read: int


@dataclass
class MarchResult:
    failures: list
    operations: int

    @property
    def passed(self):
        return not self.failures


class MacroMemory:
    def __init__(self, words, width, faults=()):
        self.words = words
        self.width = width
        self.faults = list(faults)
        self.cells = [0] * words

    def _apply_stuck(self, address):
        for fault in self.faults:
            if isinstance(fault, StuckAt) and fault.address == address:
                self._force(address, fault.bit, fault.value)

    def _force(self, address, bit, value):
        self.cells[address] = (self.cells[address] & ~(1 << bit)) | (value << bit)

    def write(self, address, value):
        old = self.cells[address]
        self.cells[address] = value & ((1 << self.width) - 1)
        self._apply_stuck(address)
        new = self.cells[address]
        for fault in self.faults:
            if not isinstance(fault, CouplingFault) or fault.aggressor_address != address:
                continue
            before = (old >> fault.aggressor_bit) & 1
            after = (new >> fault.aggressor_bit) & 1
            if (before, after) == ((0, 1) if fault.rising else (1, 0)):
                self._force(fault.victim_address, fault.victim_bit, fault.value)
                self._apply_stuck(fault.victim_address)

    def read(self, address):
        return self.cells[address]


def run_march(memory):
    ones = (1 << memory.width) - 1
    failures = []
    operations = 0
    for index, (order, steps) in enumerate(MARCH_C_MINUS):
        addresses = range(memory.words)
        if order == "down":
            addresses = reversed(addresses)
        for address in addresses:
            for step in steps:
                background = ones if step[1] == "1" else 0
                if step[0] == "w":
                    memory.write(address, background)
                else:
                    data = memory.read(address)
                    if data != background:
                        failures.append(MarchFailure(index, address, background, data))
                operations += 1
    return MarchResult(failures, operations)


# ---- Ring registers ---------------------------------------------------------

RR_ID           = 0x00
RR_CONTROL      = 0x01
RR_STATUS       = 0x02
RR_BIST_FAILMAP = 0x03
RR_BIST_CYCLES  = 0x04
RR_SCR_X_INIT   = 0x08
RR_SCR_Y_INIT   = 0x09
RR_CODE_BASE    = 0x10


class RingRegisters:
    def __init__(self, correlators=CORRELATORS_PER_LANE):
        self.correlators = correlators
        self.reset()

    def reset(self):
        self.scrambling_x = X_INIT_DEFAULT
        self.scrambling_y = Y_INIT_DEFAULT
        self.codes = [0] * self.correlators
        self.bist_failmap = 0
        self.bist_cycles = 0

    def identity(self):
        return 0x56450001 | (self.correlators << 8)

    def write(self, address, data):
        if address == RR_SCR_X_INIT:
            self.scrambling_x = data & LFSR_MASK
        elif address == RR_SCR_Y_INIT:
            self.scrambling_y = data & LFSR_MASK
        elif RR_CODE_BASE <= address < RR_CODE_BASE + self.correlators:
            self.codes[address - RR_CODE_BASE] = data & 0x7FF

    def read(self, address, status=0):
        if address == RR_ID:
            return self.identity()
        if address == RR_STATUS:
            return status
        if address == RR_BIST_FAILMAP:
            return self.bist_failmap
        if address == RR_BIST_CYCLES:
            return self.bist_cycles
        if address == RR_SCR_X_INIT:
            return self.scrambling_x
        if address == RR_SCR_Y_INIT:
            return self.scrambling_y
        if RR_CODE_BASE <= address < RR_CODE_BASE + self.correlators:
            return self.codes[address - RR_CODE_BASE]
        return 0


# ---- Engine -----------------------------------------------------------------

class UndefinedRegister(Exception):
    pass


class OperationHazard(Exception):
    pass


@dataclass
class DespreadStream:
    scrambling: ScramblingCode
    codes: list
    base: int
    shift: int
    spreading: int = 128
    chip: int = 0
    symbol: int = 0


def _zero_sums(correlators):
    return [[[0, 0] for _ in range(correlators)] for _ in range(LANES)]


class VectorEngine:
    def __init__(self, correlators=CORRELATORS_PER_LANE):
        self.correlators = correlators
        self.ring = RingRegisters(correlators)
        self.macro_faults = {}
        self.bist_done = False
        self.core_reset()

    def core_reset(self):
        self.registers = [None] * VREGS
        self.accumulators = [[(0, 0)] * ACCUMULATORS for _ in range(LANES)]
        self.sums = _zero_sums(self.correlators)
        self.stream = None
        self.illegal_op = False
        self.written = set()

    # A ring reset alone returns the ring registers to their reset values,
    # and the core, its despread stream included, keeps its state
    def ring_reset(self):
        self.ring.reset()

    # ring access
    def ring_write(self, address, data):
        if address == RR_CONTROL:
            if data & 1:
                self.run_bist()
            if data & 2:
                self.illegal_op = False
        else:
            self.ring.write(address, data)

    def status(self):
        return (int(self.bist_done) << 1
                | int(self.bist_done and self.ring.bist_failmap != 0) << 2
                | int(self.illegal_op) << 3
                | 1 << 4
                | 1 << 5)

    def ring_read(self, address):
        return self.ring.read(address, self.status())

    # memory test of all 32 macros
    def run_bist(self):
        failmap = 0
        operations = 0
        for partition in range(LANES // 2):
            for macro in range(4):
                words, width = (64, 64) if macro < 2 else (256, 32)
                memory = MacroMemory(words, width, self.macro_faults.get((partition, macro), ()))
                result = run_march(memory)
                operations = max(operations, result.operations)
                if not result.passed:
                    failmap |= 1 << (4 * partition + macro)
        self.ring.bist_failmap = failmap
        # Count the March operations of the longest macro only. The
        # controller's own pipeline cycles are not modelled.
        self.ring.bist_cycles = operations
        self.bist_done = True
        self.registers = [None] * VREGS

    # register file
    def read(self, index):
        index %= VREGS
        if index in self.written:
            raise OperationHazard(f"v{index} read after this operation wrote it")
        if self.registers[index] is None:
            raise UndefinedRegister(f"v{index} read before it was written")
        return self.registers[index]

    def write(self, index, register):
        index %= VREGS
        self.registers[index] = tuple(register)
        self.written.add(index)

    # operations
    def execute(self, word, samples):
        operation = Operation(word)
        self.written = set()
        handler = {
            OP_NOP:      self._nothing,
            OP_LOAD:     self._load,
            OP_STORE:    self._store,
            OP_CMAC:     self._cmac,
            OP_ACCRD:    self._accrd,
            OP_VADD:     self._vadd,
            OP_VSUB:     self._vsub,
            OP_PERM:     self._perm,
            OP_DESPREAD: self._despread,
            OP_CORRD:    self._corrd,
            OP_VITERBI:  self._viterbi,
            OP_FENCE:    self._nothing,
        }.get(operation.opcode, self._illegal)
        results = handler(operation, samples) or []
        self.written = set()
        return results

    def run(self, words, samples, switches=None):
        samples = iter(samples)
        results = []
        for index, word in enumerate(words):
            results.extend(self.execute(word, samples))
            for action in (switches or {}).get(index, ()):
                if callable(action):
                    action(self)
                else:
                    self.ring_write(*action)
        leftover = list(samples)
        if leftover:
            raise ValueError(f"{len(leftover)} sample beats left unused")
        return results

    def _nothing(self, operation, samples):
        return None

    def _illegal(self, operation, samples):
        self.illegal_op = True

    def _load(self, operation, samples):
        for step in range(operation.length):
            beats = [next(samples) for _ in range(BEATS_PER_REGISTER)]
            self.write(operation.vd + step, beats_to_register(beats))

    def _store(self, operation, samples):
        results = []
        for step in range(operation.length):
            results.extend(register_to_beats(self.read(operation.va + step)))
        return results

    def _cmac(self, operation, samples):
        slot = operation.acc
        for step in range(operation.length):
            first = self.read(operation.va + step)
            second = self.read(operation.vb + step)
            for lane in range(LANES):
                a_real, a_imaginary = element_parts(first[lane])
                b_real, b_imaginary = element_parts(second[lane])
                if operation.conj:
                    b_imaginary = -b_imaginary
                real = a_real * b_real - a_imaginary * b_imaginary
                imaginary = a_real * b_imaginary + a_imaginary * b_real
                if operation.clear and step == 0:
                    base = (0, 0)
                else:
                    base = self.accumulators[lane][slot]
                self.accumulators[lane][slot] = (to_signed(base[0] + real, ACC_BITS),
                                                 to_signed(base[1] + imaginary, ACC_BITS))

    def _accrd(self, operation, samples):
        register = []
        for lane in range(LANES):
            real, imaginary = self.accumulators[lane][operation.acc]
            register.append(element(saturate16(round_shift(real, operation.shift)),
                                    saturate16(round_shift(imaginary, operation.shift))))
        self.write(operation.vd, register)

    def _lanewise(self, operation, combine):
        for step in range(operation.length):
            first = self.read(operation.va + step)
            second = self.read(operation.vb + step)
            register = []
            for lane in range(LANES):
                a_real, a_imaginary = element_parts(first[lane])
                b_real, b_imaginary = element_parts(second[lane])
                register.append(element(saturate16(combine(a_real, b_real)),
                                        saturate16(combine(a_imaginary, b_imaginary))))
            self.write(operation.vd + step, register)

    def _vadd(self, operation, samples):
        self._lanewise(operation, lambda a, b: a + b)

    def _vsub(self, operation, samples):
        self._lanewise(operation, lambda a, b: a - b)

    def _perm(self, operation, samples):
        for step in range(operation.length):
            self.write(operation.vd + step, butterfly(self.read(operation.va + step), operation.perm))

    # despreading
    def _despread(self, operation, samples):
        spreading = SPREADING_FACTORS[operation.sf]
        if operation.clear:
            codes = [decode_code(value) for value in self.ring.codes]
            scrambling = ScramblingCode(self.ring.scrambling_x, self.ring.scrambling_y)
            self.stream = DespreadStream(scrambling, codes, operation.vd, operation.shift, spreading)
            self.sums = _zero_sums(self.correlators)

        # A continuation with no open stream, or with another sf than its
        # stream, is rejected like an illegal opcode and changes nothing
        elif self.stream is None or spreading != self.stream.spreading:
            self.illegal_op = True
            return None
        stream = self.stream
        for step in range(operation.length):
            self._despread_register(stream, self.read(operation.va + step))
            stream.chip += 32
            if stream.chip % stream.spreading == 0:
                self._close_symbol(stream.base + stream.symbol * self.correlators, stream.shift)
                stream.symbol += 1

    def _despread_register(self, stream, register):
        chips = stream.scrambling.take(32)
        for lane in range(LANES):
            for half in range(2):
                position = 2 * lane + half
                chip_index = stream.chip + position
                sample = register[lane] >> (16 * half)
                sample_real = to_signed(sample, 8)
                sample_imaginary = to_signed(sample >> 8, 8)
                chip_real, chip_imaginary = chips[position]
                for correlator, (mask, rotation) in enumerate(stream.codes):
                    turns = channel_rotation(chip_index, mask, rotation)
                    code_real, code_imaginary = rotate(chip_real, chip_imaginary, turns)
                    total = self.sums[lane][correlator]
                    total[0] += sample_real * code_real + sample_imaginary * code_imaginary
                    total[1] += sample_imaginary * code_real - sample_real * code_imaginary

    def _close_symbol(self, base, shift):
        for correlator in range(self.correlators):
            register = []
            for lane in range(LANES):
                real, imaginary = self.sums[lane][correlator]
                register.append(element(saturate16(round_shift(to_signed(real, SUM_BITS), shift)),
                                        saturate16(round_shift(to_signed(imaginary, SUM_BITS), shift))))
            self.write(base + correlator, register)
        self.sums = _zero_sums(self.correlators)

    # A CORRD leaves the chip index and symbol count alone, so the next
    # symbol still ends a whole number of symbols after the restart
    def _corrd(self, operation, samples):
        self._close_symbol(operation.vd, operation.shift)

    # decoding
    def _viterbi(self, operation, samples):
        k9 = bool(operation.k9)
        rate13 = bool(operation.rate13)
        length = operation.vlen

        # A block length outside its range is rejected like an illegal
        # opcode, and the operation takes and gives no beat
        if not block_length_legal(k9, length):
            self.illegal_op = True
            return None

        beats = [next(samples) for _ in range(soft_beats(k9, rate13, length))]
        soft = unpack_soft(beats)
        return pack_bits(viterbi_decode(soft, k9, rate13, length))
