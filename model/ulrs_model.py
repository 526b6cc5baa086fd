import argparse
import collections
import functools
import sys
from dataclasses import dataclass, field

# CONSTANTS
PHASE_MASK = 0xFFFF
QPSK_LEVEL = 23170
ELEMENTS = 3276
WORDS = 819
MAP_WORDS = 205
PRBS = 273
SLOTS = 8
UCI_BEATS_PER_SYMBOL = 8
UCI_QUEUE_BEATS = 16
SUPPORTED_LANES = (2, 3, 4)

# Converter start value and arctangent table (units of 2^-20 turn). The start
# value is the one the design uses, which is one below round(4 * 32767 / K).
CORDIC_X0 = 79590
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10)

KIND_ZC = 0
KIND_SHORT = 1
KIND_GOLD = 2
KIND_F0 = 3
KIND_F1 = 4
KIND_F2 = 5
KIND_F3 = 6
KIND_F4 = 7
KIND_EMPTY = 15
JOB_KINDS = (KIND_ZC, KIND_SHORT, KIND_GOLD, KIND_F0, KIND_F1, KIND_F2,
             KIND_F3, KIND_F4)
UCI_KINDS = (KIND_F2, KIND_F3, KIND_F4)
KIND_NAMES = {KIND_ZC: "zc", KIND_SHORT: "short", KIND_GOLD: "gold",
              KIND_F0: "f0", KIND_F1: "f1", KIND_F2: "f2", KIND_F3: "f3",
              KIND_F4: "f4", KIND_EMPTY: "empty"}

STATUS_OVERLAP = 1 << 0
STATUS_SOURCE = 1 << 1
STATUS_LATE = 1 << 2
STATUS_BAD_DESC = 1 << 3
STATUS_SLOTS = 1 << 4
STATUS_DFT = 1 << 5
STATUS_STROBE = 1 << 6
STATUS_PREDICTED = (STATUS_OVERLAP | STATUS_SOURCE | STATUS_BAD_DESC
                    | STATUS_SLOTS | STATUS_DFT)

COMB_SIZES = {0: 1, 1: 2, 2: 4}
SHORT_LENGTHS = (6, 12, 18, 24)
F3_PRBS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)
DFT_SHIFTS = {2: 1, 3: 2, 5: 3}
F2_DMRS_SUBCARRIERS = (1, 4, 7, 10)


# ARITHMETIC
def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# PHASE TO I/Q
def phase_iq(phase):
    phase &= PHASE_MASK
    quad = ((phase + 8192) >> 14) % 4
    z = 16 * to_signed(phase - 16384 * quad, 16)
    x, y = CORDIC_X0, 0

    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle

    if quad == 1:
        x, y = -y, x
    elif quad == 2:
        x, y = -x, -y
    elif quad == 3:
        x, y = y, -x
    return sat16(rnd(x, 2)), sat16(rnd(y, 2))


@functools.lru_cache(maxsize=None)
def twiddle_step(size):
    return ((1 << 24) + size // 2) // size


def twiddle_phase(t, size):
    return -rnd(t * twiddle_step(size), 8) & PHASE_MASK


@functools.lru_cache(maxsize=None)
def twiddle(t, size):
    return phase_iq(twiddle_phase(t, size))


# ZADOFF-CHU SOURCE
@functools.lru_cache(maxsize=None)
def zc_reciprocal(prime):
    return ((1 << 28) + prime // 2) // prime


def zc_index(root, prime, m):
    return root * m * (m + 1) // 2 % prime


def zc_phase(r, prime):
    return rnd(r * zc_reciprocal(prime), 12) & PHASE_MASK


def zc_element_phase(root, prime, ramp, m):
    return (ramp * m - zc_phase(zc_index(root, prime, m), prime)) & PHASE_MASK


def zc_recursion(root, prime, per_word, words):
    """Indices r(m) word by word, as the generator advances them."""
    c = per_word
    r = [root * i * (i + 1) // 2 % prime for i in range(c)]
    d = [root * c * (c + 2 * i + 1) // 2 % prime for i in range(c)]
    step = root * c * c % prime
    out = []
    for _ in range(words):
        out.append(list(r))
        for i in range(c):
            r[i] = modular_add(r[i], d[i], prime)
            d[i] = modular_add(d[i], step, prime)
    return out


def modular_add(a, b, modulus):
    total = a + b
    return total - modulus if total >= modulus else total


# SHORT SEQUENCES
def short_length_index(length):
    return SHORT_LENGTHS.index(length)


def bsp_address(group, length):
    return 4 * group + short_length_index(length)


def short_codes(word, length):
    return [(word >> (2 * n)) & 3 for n in range(length)]


def short_element_phase(code, ramp, m):
    return (8192 * (2 * code - 3) + ramp * m) & PHASE_MASK


# GOLD SEQUENCES
def gold_bits(x1_state, x2_state, count):
    x1 = [(x1_state >> i) & 1 for i in range(31)]
    x2 = [(x2_state >> i) & 1 for i in range(31)]
    for n in range(count):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n] ^ x2[n] for n in range(count)]


def gold_words(x1_state, x2_state, words):
    bits = gold_bits(x1_state, x2_state, 64 * words)
    return [sum(bits[64 * w + i] << i for i in range(64)) for w in range(words)]


def gold_advance(x1_state, x2_state, steps):
    """Start states of the streams after the given number of bits."""
    x1 = [(x1_state >> i) & 1 for i in range(31)]
    x2 = [(x2_state >> i) & 1 for i in range(31)]
    for n in range(steps):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return (sum(x1[steps + i] << i for i in range(31)),
            sum(x2[steps + i] << i for i in range(31)))


# MODULATION
def qpsk_phase(x0, x1):
    return {(0, 0): 8192, (1, 0): 24576, (1, 1): 40960, (0, 1): 57344}[(x0, x1)]


def f1_payload_phase(bpsk, payload):
    b0 = payload & 1
    b1 = (payload >> 1) & 1
    if bpsk:
        return 40960 if b0 else 8192
    return qpsk_phase(b0, b1)


def uci_bits(beats, count):
    return [(beats[i // 64] >> (i % 64)) & 1 for i in range(count)]


def modulate_symbols(bits, bpsk, count):
    """QPSK or pi/2-BPSK symbols of formats 3 and 4."""
    symbols = []
    for i in range(count):
        if bpsk:
            level = QPSK_LEVEL * (1 - 2 * bits[i])
            symbols.append((-level, level) if i % 2 else (level, level))
        else:
            symbols.append((QPSK_LEVEL * (1 - 2 * bits[2 * i]),
                            QPSK_LEVEL * (1 - 2 * bits[2 * i + 1])))
    return symbols


F4_COVERS = {
    (0, 0): (1, 1), (0, 1): (1, -1),
    (1, 0): (1, 1, 1, 1), (1, 1): (1, -1j, -1, 1j),
    (1, 2): (1, -1, 1, -1), (1, 3): (1, 1j, -1, -1j),
}


def times_unit(sample, unit):
    i, q = sample
    if unit == 1:
        return i, q
    if unit == -1:
        return -i, -q
    if unit == 1j:
        return -q, i
    return q, -i


def f4_spread(symbols, sf4, occ):
    spreading = 4 if sf4 else 2
    cover = F4_COVERS[(sf4, occ % spreading)]
    length = 12 // spreading
    return [times_unit(symbols[k % length], cover[k // length]) for k in range(12)]


# DFT
def dft_factors(points):
    factors = []
    rest = points
    for radix in (2, 3, 5):
        while rest % radix == 0:
            factors.append(radix)
            rest //= radix
    if rest != 1:
        raise ValueError(f"{points} points do not factor into 2, 3 and 5")
    return factors


def dft_total_shift(points):
    return sum(DFT_SHIFTS[radix] for radix in dft_factors(points))


def dft_stage(samples, radix, span):
    """One Stockham stage; span is the product of the radices already done."""
    points = len(samples)
    stride = points // radix
    size = span * radix
    shift = 15 + DFT_SHIFTS[radix]
    out = [None] * points
    for j in range(stride):
        k = j % span
        base = (j // span) * size + k
        for u in range(radix):
            acc_i = acc_q = 0
            for r in range(radix):
                x_i, x_q = samples[j + r * stride]
                w_i, w_q = twiddle(r * (k + u * span) % size, size)
                acc_i += x_i * w_i - x_q * w_q
                acc_q += x_i * w_q + x_q * w_i
            out[base + u * span] = (sat16(rnd(acc_i, shift)), sat16(rnd(acc_q, shift)))
    return out


def dft(samples):
    span = 1
    for radix in dft_factors(len(samples)):
        samples = dft_stage(samples, radix, span)
        span *= radix
    return samples


def dft_steps(points, lanes):
    """Multiply steps of each radix in the engine's schedule. A chunk is eight butterflies
    (radix 2) or eight outputs taken in R - 1 passes (radix 3 and 5), a pass over it takes
    ceil(8 / lanes) steps, and a shorter last chunk takes the steps that its items need."""
    steps = {2: 0, 3: 0, 5: 0}
    for radix in dft_factors(points):
        if radix == 2:
            items = points // 2
            passes = 1
        else:
            items = points
            passes = radix - 1
        full, rest = divmod(items, 8)
        steps[radix] += passes * (full * -(-8 // lanes) + -(-rest // lanes))
    return steps


def dft_port_floor(points):
    """Buffer port cycles that no schedule can go below: every stage reads and writes
    ceil(points / 8) words."""
    return len(dft_factors(points)) * 2 * -(-points // 8)


def dft_buffer_words(transform):
    """Finished transform as DFT buffer words of eight samples."""
    words = [0] * (-(-len(transform) // 8))
    for m, sample in enumerate(transform):
        words[m // 8] |= pack_sample(sample) << (32 * (m % 8))
    return words


# COVER AND AMPLITUDE
def cover_amp(sample, cover, amplitude):
    x_i, x_q = sample
    c_i, c_q = cover
    y_i = sat16(rnd(x_i * c_i - x_q * c_q, 15))
    y_q = sat16(rnd(x_i * c_q + x_q * c_i, 15))
    return sat16(rnd(y_i * amplitude, 12)), sat16(rnd(y_q * amplitude, 12))


# DESCRIPTORS
DESCRIPTOR_FIELDS = (
    ("kind", 0, 4), ("port", 4, 2), ("symbol", 6, 4), ("last_job", 10, 1),
    ("last_port", 11, 1), ("start", 12, 9), ("nprb", 21, 9), ("hop", 30, 1),
    ("hop_start", 31, 9), ("hop_symbol", 40, 4), ("comb", 44, 2),
    ("comb_offset", 46, 2), ("ramp", 48, 16), ("zc_prime", 64, 12),
    ("zc_root", 76, 12), ("amplitude", 88, 16), ("cover", 104, 3),
    ("gold_a", 107, 3), ("gold_b", 110, 3), ("bpsk", 113, 1),
    ("payload", 114, 2), ("sf4", 116, 1), ("occ", 117, 2), ("reserved", 119, 9),
)


@dataclass(frozen=True)
class Descriptor:
    kind: int = 0
    port: int = 0
    symbol: int = 0
    last_job: int = 0
    last_port: int = 0
    start: int = 0
    nprb: int = 0
    hop: int = 0
    hop_start: int = 0
    hop_symbol: int = 0
    comb: int = 0
    comb_offset: int = 0
    ramp: int = 0
    zc_prime: int = 0
    zc_root: int = 0
    amplitude: int = 0
    cover: int = 0
    gold_a: int = 0
    gold_b: int = 0
    bpsk: int = 0
    payload: int = 0
    sf4: int = 0
    occ: int = 0
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, low, width in DESCRIPTOR_FIELDS})

    def encode(self):
        word = 0
        for name, low, width in DESCRIPTOR_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @property
    def start_eff(self):
        return self.hop_start if self.hop and self.symbol >= self.hop_symbol else self.start

    @property
    def comb_size(self):
        return COMB_SIZES.get(self.comb, 0)

    @property
    def length(self):
        return 12 * self.nprb // self.comb_size if self.comb_size else 0

    @property
    def group(self):
        return self.zc_prime & 0x1F

    def elements(self):
        first = 12 * self.start_eff + self.comb_offset
        return [first + self.comb_size * m for m in range(self.length)]

    def prbs(self):
        return set(range(self.start_eff, self.start_eff + self.nprb))

    def sources(self):
        return JOB_SOURCES.get(self.kind, set())

    def uci_bit_count(self):
        if self.kind == KIND_F2:
            return 16 * self.nprb
        if self.kind == KIND_F3:
            return (12 if self.bpsk else 24) * self.nprb
        if self.kind == KIND_F4:
            symbols = 3 if self.sf4 else 6
            return symbols if self.bpsk else 2 * symbols
        return 0

    def uci_beat_count(self):
        return -(-self.uci_bit_count() // 64)

    def stream_beats(self):
        """Beats that the descriptor takes with REFUSED_BEATS set, accepted
        or refused, from the low five bits of nprb as received."""
        nprb = self.nprb & 0x1F
        if self.kind == KIND_F2:
            return -(-nprb // 4)
        if self.kind == KIND_F3:
            return -(-(12 if self.bpsk else 24) * nprb // 64)
        if self.kind == KIND_F4:
            return 1
        return 0


JOB_SOURCES = {
    KIND_ZC: {"zc"},
    KIND_SHORT: {"short"}, KIND_F0: {"short"}, KIND_F1: {"short"},
    KIND_GOLD: {"gold_a"},
    KIND_F2: {"gold_a", "gold_b"},
    KIND_F3: {"gold_b", "dft"}, KIND_F4: {"gold_b", "dft"},
}


# JOB CHECKS
def field_fault(desc):
    """Reason for a BAD_DESC refusal of the fields alone, or None."""
    kind = desc.kind
    if kind == KIND_EMPTY:
        return None
    if kind not in JOB_KINDS:
        return "reserved kind"
    if desc.nprb == 0:
        return "nprb of 0"
    if desc.comb == 3:
        return "reserved comb"
    if desc.start_eff + desc.nprb > PRBS:
        return "allocation past PRB 272"
    if desc.comb_offset >= desc.comb_size:
        return "comb offset not below comb size"
    one_prb = desc.nprb == 1 and desc.comb_size == 1
    if kind == KIND_ZC:
        if desc.length < 36:
            return "ZC length below 36"
        if desc.zc_prime < 3 or desc.zc_prime > desc.length:
            return "ZC prime out of range"
        if desc.zc_root == 0 or desc.zc_root >= desc.zc_prime:
            return "ZC root out of range"
    if kind == KIND_SHORT:
        if desc.length not in SHORT_LENGTHS:
            return "short-sequence length"
    if kind in (KIND_SHORT, KIND_F0, KIND_F1) and desc.group > 29:
        return "group above 29"
    if kind in (KIND_F0, KIND_F1, KIND_F4) and not one_prb:
        return "format needs one PRB at comb 1"
    if kind == KIND_F2 and not (desc.comb_size == 1 and desc.nprb <= 16):
        return "format 2 size"
    if kind == KIND_F3 and not (desc.comb_size == 1 and desc.nprb in F3_PRBS):
        return "format 3 size"
    return None


@dataclass
class Job:
    desc: Descriptor
    slot: int
    uci: list = field(default_factory=list)
    lost: int = 0                       # status bits of the pair checks it lost


@dataclass
class PortSymbol:
    descriptors: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    refused: list = field(default_factory=list)     # (descriptor, status bit, reason)
    dropped: list = field(default_factory=list)     # beats taken for refused jobs
    status: int = 0
    uci_beats: int = 0
    drop_short: int = 0                 # beats of a refused job that the stimulus lacks

    @property
    def port(self):
        return self.descriptors[-1].port

    @property
    def symbol(self):
        return self.descriptors[-1].symbol

    @property
    def swept(self):
        return bool(self.jobs)

    def decode(self, desc, uci_queue, refused_beats=False):
        """Slot assignment at decode. Field faults are checked before the
        slot count, and the slot count before the UCI budget. With
        refused_beats a refused UCI job still takes its beats, which are
        dropped."""
        self.descriptors.append(desc)
        if desc.kind == KIND_EMPTY:
            return
        reason = field_fault(desc)
        if reason:
            self.refuse(desc, STATUS_BAD_DESC, reason, uci_queue, refused_beats)
            return
        if len(self.jobs) == SLOTS:
            self.refuse(desc, STATUS_SLOTS, "ninth job", uci_queue, refused_beats)
            return
        beats = desc.uci_beat_count()
        if self.uci_beats + beats > UCI_BEATS_PER_SYMBOL:
            self.refuse(desc, STATUS_BAD_DESC, "UCI beats above 8", uci_queue, refused_beats)
            return
        if len(uci_queue) < beats:
            raise ValueError(f"stimulus is short of UCI beats for {desc}")
        self.uci_beats += beats
        self.jobs.append(Job(desc, len(self.jobs), [uci_queue.popleft() for _ in range(beats)]))

    def refuse(self, desc, bit, reason, uci_queue=None, refused_beats=False):
        self.refused.append((desc, bit, reason))
        self.status |= bit
        if not refused_beats or desc.kind not in UCI_KINDS:
            return

        # A reset may cut the stimulus inside the beats of the last refused job.
        beats = desc.stream_beats()
        taken = min(beats, len(uci_queue))
        self.dropped.extend(uci_queue.popleft() for _ in range(taken))
        self.drop_short = beats - taken

    def pair_checks(self):
        """Every pair of slots is compared, including slots that already lost."""
        owned = [set(job.desc.elements()) for job in self.jobs]
        for high, job in enumerate(self.jobs):
            for low in range(high):
                other = self.jobs[low]
                bits = 0
                if owned[low] & owned[high]:
                    bits |= STATUS_OVERLAP
                if other.desc.prbs() & job.desc.prbs() and other.desc.sources() & job.desc.sources():
                    bits |= STATUS_SOURCE
                if "dft" in other.desc.sources() and "dft" in job.desc.sources():
                    bits |= STATUS_DFT
                job.lost |= bits
            self.status |= job.lost

    def owner_map(self):
        """Map words of the port-symbol: owner code 8 + slot a element,
        zero where no job or only a losing job owns it."""
        codes = [0] * (16 * MAP_WORDS)
        for job in self.jobs:
            if not job.lost:
                for element in job.desc.elements():
                    codes[element] = 8 | job.slot
        return [sum(codes[16 * a + n] << (4 * n) for n in range(16)) for a in range(MAP_WORDS)]

    def first_word(self):
        owned = [e for job in self.jobs if not job.lost for e in job.desc.elements()]
        return min(owned) // 4 if owned else 0

    def image(self, registers):
        values = [(0, 0)] * ELEMENTS
        for job in self.jobs:
            if job.lost:
                continue
            cover = registers.cover_value(job.desc.cover)
            samples = job_samples(job.desc, registers, job.uci)
            for element, sample in zip(job.desc.elements(), samples):
                values[element] = cover_amp(sample, cover, job.desc.amplitude)
        return values

    def beats(self, registers):
        values = self.image(registers)
        out = []
        for word in range(WORDS):
            data = 0
            for k in range(4):
                data |= pack_sample(values[4 * word + k]) << (32 * k)
            out.append(Beat(self.port, self.symbol, int(word == WORDS - 1), data))
        return out


@dataclass(frozen=True)
class Beat:
    port: int
    symbol: int
    last: int
    data: int

    def line(self):
        return f"{self.port} {self.symbol:x} {self.last} {self.data:032x}"


# ELEMENT VALUES BEFORE COVER
def job_phases(desc, registers, uci):
    m_range = range(desc.length)
    if desc.kind == KIND_ZC:
        return [zc_element_phase(desc.zc_root, desc.zc_prime, desc.ramp, m) for m in m_range]
    if desc.kind in (KIND_SHORT, KIND_F0, KIND_F1):
        codes = short_codes(registers.bsp_word(bsp_address(desc.group, desc.length)), desc.length)
        phases = [short_element_phase(codes[m], desc.ramp, m) for m in m_range]
        if desc.kind == KIND_F1:
            payload = f1_payload_phase(desc.bpsk, desc.payload)
            phases = [(p + payload) & PHASE_MASK for p in phases]
        return phases
    if desc.kind == KIND_GOLD:
        bits = gold_bits(*registers.gold_state(desc.gold_a), 2 * desc.length)
        return [qpsk_phase(bits[2 * m], bits[2 * m + 1]) for m in m_range]
    if desc.kind == KIND_F2:
        return f2_phases(desc, registers, uci)
    raise ValueError(f"kind {desc.kind} has no phases")


def f2_phases(desc, registers, uci):
    dmrs_count = 4 * desc.nprb
    data_count = 8 * desc.nprb
    stream_a = gold_bits(*registers.gold_state(desc.gold_a), 2 * dmrs_count)
    stream_b = gold_bits(*registers.gold_state(desc.gold_b), 2 * data_count)
    payload = uci_bits(uci, 2 * data_count)
    phases = []
    dmrs = data = 0
    for m in range(desc.length):
        if m % 12 in F2_DMRS_SUBCARRIERS:
            phases.append(qpsk_phase(stream_a[2 * dmrs], stream_a[2 * dmrs + 1]))
            dmrs += 1
        else:
            phases.append(qpsk_phase(payload[2 * data] ^ stream_b[2 * data],
                                     payload[2 * data + 1] ^ stream_b[2 * data + 1]))
            data += 1
    return phases


def dft_block(desc, registers, uci):
    """Modulated block y of formats 3 and 4, before the DFT."""
    count = desc.uci_bit_count()
    stream_b = gold_bits(*registers.gold_state(desc.gold_b), count)
    scrambled = [b ^ c for b, c in zip(uci_bits(uci, count), stream_b)]
    if desc.kind == KIND_F3:
        return modulate_symbols(scrambled, desc.bpsk, desc.length)
    symbols = modulate_symbols(scrambled, desc.bpsk, 3 if desc.sf4 else 6)
    return f4_spread(symbols, desc.sf4, desc.occ)


def job_samples(desc, registers, uci):
    if desc.kind in (KIND_F3, KIND_F4):
        return dft(dft_block(desc, registers, uci))
    return [phase_iq(p) for p in job_phases(desc, registers, uci)]


# REGISTERS
ADDRESS_ID = 0x0000
ADDRESS_PARAMS = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_SYMBOLS = 0x000C
ADDRESS_LATE_COUNT = 0x0010
ADDRESS_CONTROL = 0x0018
ADDRESS_COVER = 0x0100
ADDRESS_GOLD = 0x0200
ADDRESS_BSP = 0x1000
ID_VALUE = 0x554C5253
COVER_RESET = 0x00007FFF
BSP_WORDS = 128


def cover_address(profile):
    return ADDRESS_COVER + 4 * profile


def gold_x1_address(profile):
    return ADDRESS_GOLD + 8 * profile


def gold_x2_address(profile):
    return ADDRESS_GOLD + 8 * profile + 4


def bsp_lo_address(word):
    return ADDRESS_BSP + 8 * word


def bsp_hi_address(word):
    return ADDRESS_BSP + 8 * word + 4


class Registers:
    """Configuration state that the output depends on. The base-sequence
    RAM is kept across a reset, as the macro is."""

    def __init__(self, lanes=4):
        if lanes not in SUPPORTED_LANES:
            raise ValueError(f"LANES is {lanes}, the design supports {SUPPORTED_LANES}")
        self.lanes = lanes
        self.bsp = [None] * BSP_WORDS
        self.reset()

    def reset(self):
        self.cover = [COVER_RESET] * 8
        self.gold_x1 = [0] * 8
        self.gold_x2 = [0] * 8
        self.staging = 0
        self.refused_beats = 0

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.refused_beats = data & 1
        elif ADDRESS_COVER <= address < ADDRESS_COVER + 32:
            self.cover[(address - ADDRESS_COVER) // 4] = data
        elif ADDRESS_GOLD <= address < ADDRESS_GOLD + 64:
            profile, high = divmod(address - ADDRESS_GOLD, 8)
            (self.gold_x2 if high else self.gold_x1)[profile] = data & 0x7FFFFFFF
        elif ADDRESS_BSP <= address < ADDRESS_BSP + 8 * BSP_WORDS:
            word, high = divmod(address - ADDRESS_BSP, 8)
            if high:
                self.bsp[word] = (data << 32) | self.staging
            else:
                self.staging = data

    def read(self, address):
        address &= 0xFFFC
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_PARAMS:
            return self.lanes | (SLOTS << 4) | (UCI_QUEUE_BEATS << 8)
        if address == ADDRESS_CONTROL:
            return self.refused_beats
        if ADDRESS_COVER <= address < ADDRESS_COVER + 32:
            return self.cover[(address - ADDRESS_COVER) // 4]
        if ADDRESS_GOLD <= address < ADDRESS_GOLD + 64:
            profile, high = divmod(address - ADDRESS_GOLD, 8)
            return (self.gold_x2 if high else self.gold_x1)[profile]
        if ADDRESS_BSP <= address < ADDRESS_BSP + 8 * BSP_WORDS:
            word, high = divmod(address - ADDRESS_BSP, 8)
            value = self.bsp[word] or 0
            return (value >> 32) if high else value & 0xFFFFFFFF
        return 0

    def cover_value(self, profile):
        raw = self.cover[profile]
        return to_signed(raw, 16), to_signed(raw >> 16, 16)

    def gold_state(self, profile):
        return self.gold_x1[profile], self.gold_x2[profile]

    def bsp_word(self, word):
        if self.bsp[word] is None:
            raise ValueError(f"base-sequence word {word} is used before it is written")
        return self.bsp[word]


# SEQUENCING
class Block:
    """Port-symbols in descriptor order, with the status bits that do not
    depend on timing. LATE, STROBE and LATE_COUNT are left to the testbench."""

    def __init__(self, lanes=4):
        self.registers = Registers(lanes)
        self.reset()

    def reset(self):
        self.registers.reset()
        self.status = 0
        self.symbols = 0
        self.uci = collections.deque()
        self.current = PortSymbol()
        self.beats_pushed = 0
        self.drop_short = 0

    def write(self, address, data):
        if address & 0xFFFC == ADDRESS_STATUS:
            self.status &= ~data
        else:
            self.registers.write(address, data)

    def push_uci(self, beat):
        self.uci.append(beat)
        self.beats_pushed += 1

    def beats_taken(self):
        return self.beats_pushed - len(self.uci)

    def push_descriptor(self, word):
        """Returns the port-symbol that the descriptor closes, else None."""
        desc = Descriptor.decode(word)
        if self.drop_short and desc.kind in UCI_KINDS:
            raise ValueError("a UCI job follows a refused job whose beats the stimulus lacks")
        self.current.decode(desc, self.uci, self.registers.refused_beats)
        self.drop_short = self.drop_short or self.current.drop_short
        if not desc.last_job:
            self.status |= self.current.status
            return None
        closed = self.current
        self.current = PortSymbol()
        if closed.swept:
            closed.pair_checks()
            self.symbols += 1
        self.status |= closed.status
        return closed

    def take_status(self):
        bits = self.status & STATUS_PREDICTED
        self.status = 0
        return bits


def split_phases(stim):
    phases = [[]]
    for item in stim:
        if item[0] == "R":
            phases.append([])
        elif item[0] != "E":
            phases[-1].append(item)
    return phases


def run_case(setup, stim, status_points="end", lanes=4, trace=None):
    """Expected lines for a case. status_points is 'symbol' for an X line
    after every symbol, 'end' for one at the end, or None."""
    block = Block(lanes)
    lines = []
    phases = split_phases(stim)
    for index, phase in enumerate(phases):
        if index:
            lines.append("B")
            block.reset()
        for address, data in setup:
            block.write(address, data)
        for item in phase:
            if item[0] == "U":
                block.push_uci(item[1])

        symbols_closed = strobes = 0
        beats_sent = 0
        for item in phase:
            if item[0] == "U":
                beats_sent += 1
            elif item[0] == "C" and item[1] & 0xFFFC == ADDRESS_CONTROL:
                # REFUSED_BEATS changes cleanly only while the UCI stream is aligned.
                changed = (item[2] & 1) != block.registers.refused_beats
                if changed and (beats_sent != block.beats_taken() or block.drop_short):
                    raise ValueError("REFUSED_BEATS changes while the UCI stream is not aligned")
            if item[0] == "D":
                closed = block.push_descriptor(item[1])
                if closed is None:
                    continue
                if trace is not None:
                    trace.append(closed)
                if closed.swept:
                    lines.extend(beat.line() for beat in closed.beats(block.registers))
                if closed.descriptors[-1].last_port:
                    symbols_closed += 1
                    if status_points == "symbol":
                        lines.append(f"X STATUS {block.take_status():08x}")
            elif item[0] == "S":
                strobes += 1
                if strobes > symbols_closed:
                    raise ValueError("strobe before the descriptors of its symbol")
            elif item[0] == "C":
                block.write(item[1], item[2])

        if block.current.descriptors:
            raise ValueError("port-symbol left open at the end of a phase")
        if block.drop_short and index == len(phases) - 1:
            raise ValueError("stimulus is short of UCI beats for a refused job")
        if strobes != symbols_closed:
            raise ValueError(f"{symbols_closed} symbols but {strobes} strobes")
        if block.uci:
            raise ValueError(f"{len(block.uci)} UCI beats left over")
    if status_points == "end":
        lines.append(f"X STATUS {block.take_status():08x}")
    return lines


# CASE FILES
def read_setup(path):
    writes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if parts[0] != "W" or len(parts) != 3:
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
            writes.append((int(parts[1], 16), int(parts[2], 16)))
    return writes


def read_stim(path):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            tag = parts[0]
            if tag in ("D", "U") and len(parts) == 2:
                items.append((tag, int(parts[1], 16)))
            elif tag == "C" and len(parts) == 3:
                items.append((tag, int(parts[1], 16), int(parts[2], 16)))
            elif tag in ("S", "R", "E") and len(parts) == 1:
                items.append((tag,))
            else:
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not items or items[-1] != ("E",):
        raise ValueError(f"{path}: no E at the end")
    return items


def setup_lines(setup):
    return [f"W {address:04x} {data:08x}" for address, data in setup]


def stim_lines(stim):
    out = []
    for item in stim:
        if item[0] == "D":
            out.append(f"D {item[1]:032x}")
        elif item[0] == "U":
            out.append(f"U {item[1]:016x}")
        elif item[0] == "C":
            out.append(f"C {item[1]:04x} {item[2]:08x}")
        else:
            out.append(item[0])
    return out


# COMMAND LINE
def describe(word, setup, uci, count):
    desc = Descriptor.decode(word)
    registers = Registers()
    for address, data in setup:
        registers.write(address, data)
    for name, low, width in DESCRIPTOR_FIELDS:
        print(f"{name:12s} {getattr(desc, name):#x}")
    print(f"{'kind name':12s} {KIND_NAMES.get(desc.kind, 'reserved')}")
    if desc.kind == KIND_EMPTY:
        return
    if desc.kind in UCI_KINDS:
        print(f"{'stream beats':12s} {desc.stream_beats()}")
    reason = field_fault(desc)
    if reason:
        print(f"refused      BAD_DESC, {reason}")
        return
    print(f"start_eff    {desc.start_eff}")
    print(f"length       {desc.length}")
    print(f"uci beats    {desc.uci_beat_count()}")
    if desc.kind == KIND_ZC:
        print(f"R_N          {zc_reciprocal(desc.zc_prime)}")
    if len(uci) < desc.uci_beat_count():
        print(f"needs {desc.uci_beat_count()} UCI beats, {len(uci)} given")
        return
    cover = registers.cover_value(desc.cover)
    phases = None
    if desc.kind not in (KIND_F3, KIND_F4):
        phases = job_phases(desc, registers, uci)
    samples = job_samples(desc, registers, uci)
    print(" m  element  word   phase  source I,Q      written I,Q")
    for m, element in enumerate(desc.elements()[:count]):
        phase = f"{phases[m]:6d}" if phases else "     -"
        value = cover_amp(samples[m], cover, desc.amplitude)
        print(f"{m:3d} {element:7d} {element // 4:5d} {phase}  "
              f"{samples[m][0]:6d},{samples[m][1]:6d}  {value[0]:6d},{value[1]:6d}")


def check_case(directory):
    setup = read_setup(f"{directory}/setup.txt")
    stim = read_stim(f"{directory}/stim.txt")
    with open(f"{directory}/expect.txt") as handle:
        expected = [line.rstrip("\n") for line in handle if line.strip()]
    status_points = "symbol" if sum(line.startswith("X") for line in expected) > 1 else "end"
    got = run_case(setup, stim, status_points)
    for number, (want, have) in enumerate(zip(expected, got), 1):
        if want != have:
            print(f"{directory}/expect.txt:{number}: file {want!r}, model {have!r}")
            return 1
    if len(expected) != len(got):
        print(f"{directory}/expect.txt: {len(expected)} lines, model {len(got)}")
        return 1
    print(f"{directory}: {len(got)} lines match")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ulrs_model")
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("describe", help="decode a descriptor and list its first elements")
    show.add_argument("descriptor", help="32 hex digits, bit 127 first")
    show.add_argument("--setup", help="setup.txt of a case, for profiles and base sequences")
    show.add_argument("--uci", nargs="*", default=[], help="UCI beats, 16 hex digits each")
    show.add_argument("--count", type=int, default=16, help="elements to list")
    check = commands.add_parser("check", help="recompute a case and compare with its expect.txt")
    check.add_argument("directories", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "describe":
        setup = read_setup(args.setup) if args.setup else []
        describe(int(args.descriptor, 16), setup, [int(u, 16) for u in args.uci], args.count)
        return 0
    return max(check_case(directory) for directory in args.directories)


if __name__ == "__main__":
    sys.exit(main())
