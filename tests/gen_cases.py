#!/usr/bin/env python3
import collections
import random
import shutil
import sys
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import ulrs_model as ulrs

CASES = ROOT / "tests" / "cases"
TABLE_SEED = 30
GROUPS = 30
SIZE_LIMIT = 4_200_000
REFUSED_SIZE_LIMIT = 1_500_000
SUSTAINED_SIZE_LIMIT = 1_800_000
LOOKAHEAD_SIZE_LIMIT = 700_000
SHORT_BENCH_SIZE_LIMIT = 2_200_000

README = """\
Test cases
==========

Every file in this folder is written by ``tests/gen_cases.py`` from the
reference model (``model/ulrs_model.py``) and must not be edited by hand. To
change a case, change the generator and run ``python3 tests/gen_cases.py``.
The generator is seeded, so a run on an unchanged tree rewrites the same bytes.

Each folder is one testbench run. The case fixes the content and the expected
beats, and the testbench decides the timing. A folder that is not named after
a run is read through ``+case=DIR``, and the ``dft*_lead`` folders are run
under the rules of ``latency``. The ``refused_*`` folders write ``CONTROL`` with
``REFUSED_BEATS`` set in their setup, and each row names the run whose rules
the case is read under.

Files
-----

All numbers are hexadecimal unless the table says otherwise. Each line holds one item.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Meaning
   * - ``setup.txt``
     - ``W ADDR DATA``
     - Configuration write (4 and 8 digits), applied after reset and before
       traffic, and again after every ``R`` of ``stim.txt``.
   * - ``stim.txt``
     - ``D HEX32``
     - One descriptor, bit 127 first.
   * -
     - ``U HEX16``
     - One UCI beat. UCI beats form their own stream in the order given.
   * -
     - ``S``
     - One symbol strobe. It follows the descriptors of its symbol.
   * -
     - ``R``
     - Reset point. The testbench asserts ``rst_n`` here, then applies
       ``setup.txt`` again and continues.
   * -
     - ``C ADDR DATA``
     - Configuration write in mid-traffic.
   * -
     - ``E``
     - End of the stimulus.
   * - ``expect.txt``
     - ``P S L HEX32``
     - One IFFT beat: port, symbol (one digit), ``ifft_last``, data with
       element 3 first.
   * -
     - ``X STATUS HEX8``
     - Expected value of the STATUS bits OVERLAP, SOURCE, BAD_DESC, SLOTS
       and DFT. The testbench reads STATUS here, compares these five bits and
       clears STATUS by writing ones.
   * -
     - ``B``
     - Reset point matching ``R``. Beats before it may be cut by the reset.
   * - ``timing.txt``
     - ``I N EXTRA``
     - Decimal. Port-symbol ``N`` ends the throughput figure plus ``EXTRA``
       cycles after port-symbol ``N - 1``, by the look-ahead limit of the
       interface specification. Only the look-ahead cases have this file.
   * -
     - ``L COUNT``
     - Decimal. ``LATE_COUNT`` at the end of the run.

Ordering rules
--------------

The expected beats are each swept port-symbol's words 0 to 818, in the order
of the port-symbols in ``stim.txt``. A port-symbol with no job slot (a lone
empty descriptor, or only refused descriptors) gives no beats.

* A ``C`` write is meant to complete before any later line of ``stim.txt`` is
  sent. It only changes profiles and base-sequence words that no earlier
  port-symbol since the last reset uses.
* In ``errors`` an ``X`` line follows every symbol. Its bits come from the
  descriptors up to that symbol's strobe and none after it, so the testbench
  must hold back the next descriptor until the ``X`` line has been checked.
  Elsewhere a single ``X`` line ends the file.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Port-symbols swept
     - Content
{rows}
"""


# BASE-SEQUENCE TABLE
def base_sequence_table():
    """Random 2-bit codes for 30 groups by 4 lengths. Bits above a word's
    length are random too, so the design must ignore them."""
    rng = random.Random(TABLE_SEED)
    return [rng.getrandbits(64) for _ in range(4 * GROUPS)]


TABLE = base_sequence_table()
UNMAPPED_ADDRESS = 0x0020


def largest_prime_below(limit):
    for candidate in range(limit - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    raise ValueError(limit)


# CASE BUILDER
class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.setup = []
        self.stim = []
        self.status_points = "end"
        self.bsp_written = set()
        self.symbol_count = 0
        self.refused_beats = False
        self.timing = []

    # Setup writes
    def write(self, address, data):
        self.setup.append((address, data & 0xFFFFFFFF))

    def write_cover(self, profile, cover_i, cover_q):
        self.write(ulrs.cover_address(profile), ((cover_q & 0xFFFF) << 16) | (cover_i & 0xFFFF))

    def write_gold(self, profile, x1, x2):
        self.write(ulrs.gold_x1_address(profile), x1)
        self.write(ulrs.gold_x2_address(profile), x2)

    def write_bsp(self, word, value=None):
        value = TABLE[word] if value is None else value
        self.write(ulrs.bsp_lo_address(word), value & 0xFFFFFFFF)
        self.write(ulrs.bsp_hi_address(word), value >> 32)
        self.bsp_written.add(word)

    def random_profiles(self, covers=range(8), golds=range(8)):
        for profile in covers:
            self.write_cover(profile, *self.random_cover())
        for profile in golds:
            self.write_gold(profile, self.rng.getrandbits(31) | 1, self.rng.getrandbits(31) | 1)

    def random_cover(self):
        choice = self.rng.random()
        if choice < 0.4:
            return self.rng.choice([(32767, 0), (0, 32767), (-32768, 0), (0, -32768),
                                    (-32767, 0), (23170, 23170), (23170, -23170)])
        return self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767)

    # Traffic
    def config(self, address, data):
        self.stim.append(("C", address, data & 0xFFFFFFFF))

    def config_cover(self, profile, cover_i, cover_q):
        self.config(ulrs.cover_address(profile), ((cover_q & 0xFFFF) << 16) | (cover_i & 0xFFFF))

    def config_gold(self, profile, x1, x2):
        self.config(ulrs.gold_x1_address(profile), x1)
        self.config(ulrs.gold_x2_address(profile), x2)

    def config_bsp(self, word, value):
        self.config(ulrs.bsp_lo_address(word), value & 0xFFFFFFFF)
        self.config(ulrs.bsp_hi_address(word), value >> 32)

    def port_symbol(self, port, symbol, jobs, last_port, beats_out=None):
        """Descriptors of one port-symbol, each followed by the UCI beats
        that it will consume. With beats_out the beats go to that list
        instead, for the case to place."""
        if not jobs:
            jobs = [ulrs.Descriptor(kind=ulrs.KIND_EMPTY)]
        scratch = ulrs.PortSymbol()
        for index, job in enumerate(jobs):
            last = index == len(jobs) - 1
            job = replace(job, port=port, symbol=symbol, last_job=int(last),
                          last_port=int(last and last_port))
            count = job.uci_beat_count()
            if self.refused_beats:
                count = max(count, job.stream_beats())
            beats = [self.rng.getrandbits(64) for _ in range(count)]
            queue = collections.deque(beats)
            scratch.decode(job, queue, self.refused_beats)
            self.stim.append(("D", job.encode()))
            taken = [("U", beat) for beat in beats[:len(beats) - len(queue)]]
            if beats_out is None:
                self.stim.extend(taken)
            else:
                beats_out.extend(taken)

    def symbol(self, symbol, ports, beats_out=None, strobe=True):
        """ports: list of (port, jobs), one port-symbol each."""
        for index, (port, jobs) in enumerate(ports):
            self.port_symbol(port, symbol, jobs, index == len(ports) - 1, beats_out)
        if strobe:
            self.strobe()

    def strobe(self):
        self.stim.append(("S",))
        self.symbol_count += 1

    def pause(self, writes):
        """Writes to an unmapped address, which hold the walker for a while."""
        for _ in range(writes):
            self.config(UNMAPPED_ADDRESS, 0)

    def empty_symbol(self, symbol):
        self.symbol(symbol, [(0, [])])

    def reset(self):
        self.stim.append(("R",))

    # Job descriptors
    def job(self, kind, start, nprb, **fields):
        fields.setdefault("amplitude", self.rng.randint(2048, 4096))
        fields.setdefault("reserved", self.rng.getrandbits(9))
        return ulrs.Descriptor(kind=kind, start=start, nprb=nprb, **fields)

    def zc(self, start, nprb, comb=0, offset=0, prime=None, **fields):
        length = 12 * nprb // ulrs.COMB_SIZES[comb]
        prime = prime or largest_prime_below(length)
        fields.setdefault("zc_root", self.rng.randint(1, prime - 1))
        fields.setdefault("ramp", self.rng.getrandbits(16))
        return self.job(ulrs.KIND_ZC, start, nprb, comb=comb, comb_offset=offset,
                        zc_prime=prime, **fields)

    def short(self, start, nprb, comb=0, offset=0, group=None, **fields):
        return self.sequence(ulrs.KIND_SHORT, start, nprb, comb, offset, group, **fields)

    def f0(self, start, group=None, **fields):
        return self.sequence(ulrs.KIND_F0, start, 1, 0, 0, group, **fields)

    def f1(self, start, bpsk, payload, group=None, **fields):
        return self.sequence(ulrs.KIND_F1, start, 1, 0, 0, group, bpsk=bpsk,
                             payload=payload, **fields)

    def sequence(self, kind, start, nprb, comb, offset, group, **fields):
        group = self.rng.randrange(GROUPS) if group is None else group
        fields.setdefault("ramp", self.rng.getrandbits(16))
        return self.job(kind, start, nprb, comb=comb, comb_offset=offset, zc_prime=group, **fields)

    def gold(self, start, nprb, comb=0, offset=0, gold_a=None, **fields):
        gold_a = self.rng.randrange(8) if gold_a is None else gold_a
        return self.job(ulrs.KIND_GOLD, start, nprb, comb=comb, comb_offset=offset,
                        gold_a=gold_a, **fields)

    def f2(self, start, nprb, gold_a=None, gold_b=None, **fields):
        gold_a = self.rng.randrange(8) if gold_a is None else gold_a
        gold_b = self.rng.randrange(8) if gold_b is None else gold_b
        return self.job(ulrs.KIND_F2, start, nprb, gold_a=gold_a, gold_b=gold_b, **fields)

    def dft_amplitude(self, points):
        """Gain that brings the transform back to about a quarter of full
        scale, so that only a few elements saturate."""
        level = 32767 * points ** 0.5 / 2 ** ulrs.dft_total_shift(points)
        return min(0xFFFF, int(4096 * 8000 / level * self.rng.uniform(0.7, 1.3)))

    def f3(self, start, nprb, bpsk, gold_b=None, **fields):
        gold_b = self.rng.randrange(8) if gold_b is None else gold_b
        if nprb in ulrs.F3_PRBS:
            fields.setdefault("amplitude", self.dft_amplitude(12 * nprb))
        return self.job(ulrs.KIND_F3, start, nprb, bpsk=bpsk, gold_b=gold_b, **fields)

    def f4(self, start, sf4, occ, bpsk, gold_b=None, **fields):
        gold_b = self.rng.randrange(8) if gold_b is None else gold_b
        fields.setdefault("amplitude", self.dft_amplitude(12))
        return self.job(ulrs.KIND_F4, start, 1, sf4=sf4, occ=occ, bpsk=bpsk, gold_b=gold_b, **fields)

    def random_job(self, kind, start, nprb):
        """A job of the given kind and size with random fields, comb 1."""
        rng = self.rng
        if kind == ulrs.KIND_ZC:
            return self.zc(start, nprb)
        if kind == ulrs.KIND_SHORT:
            return self.short(start, nprb)
        if kind == ulrs.KIND_GOLD:
            return self.gold(start, nprb)
        if kind == ulrs.KIND_F0:
            return self.f0(start)
        if kind == ulrs.KIND_F1:
            return self.f1(start, rng.getrandbits(1), rng.getrandbits(2))
        if kind == ulrs.KIND_F2:
            return self.f2(start, nprb)
        if kind == ulrs.KIND_F3:
            return self.f3(start, nprb, rng.getrandbits(1))
        return self.f4(start, rng.getrandbits(1), rng.randrange(4), rng.getrandbits(1))

    def random_mix(self, count):
        """Jobs on separate PRB ranges, at most one DFT job and at most
        eight UCI beats, with realistic sizes."""
        rng = self.rng
        used = set()
        jobs = []
        beats = 0
        dft_taken = False
        kinds = [rng.choice(ulrs.JOB_KINDS) for _ in range(count)]
        for kind in kinds:
            if kind in (ulrs.KIND_F3, ulrs.KIND_F4) and dft_taken:
                kind = ulrs.KIND_F2
            comb = 0
            if kind == ulrs.KIND_ZC:
                comb = rng.choice([0, 1, 2])
                nprb = rng.choice([3, 6, 12, 24, 48, 96]) * ulrs.COMB_SIZES[comb]
                nprb = max(nprb, 3 * ulrs.COMB_SIZES[comb])
            elif kind == ulrs.KIND_SHORT:
                comb, nprb = rng.choice([(1, 1), (0, 1), (0, 2), (1, 3), (2, 4), (1, 4), (2, 8)])
            elif kind == ulrs.KIND_GOLD:
                comb = rng.choice([0, 1, 2])
                nprb = rng.randint(1, 40)
            elif kind == ulrs.KIND_F2:
                nprb = rng.randint(1, 16)
            elif kind == ulrs.KIND_F3:
                nprb = rng.choice(ulrs.F3_PRBS)
            else:
                nprb = 1
            starts = [s for s in range(ulrs.PRBS - nprb + 1)
                      if not used & set(range(s, s + nprb))]
            if not starts:
                continue
            start = rng.choice(starts)
            offset = rng.randrange(ulrs.COMB_SIZES[comb])
            if kind == ulrs.KIND_ZC:
                job = self.zc(start, nprb, comb, offset)
            elif kind == ulrs.KIND_SHORT:
                job = self.short(start, nprb, comb, offset)
            elif kind == ulrs.KIND_GOLD:
                job = self.gold(start, nprb, comb, offset)
            else:
                job = self.random_job(kind, start, nprb)
            if beats + job.uci_beat_count() > ulrs.UCI_BEATS_PER_SYMBOL:
                continue
            beats += job.uci_beat_count()
            dft_taken |= kind in (ulrs.KIND_F3, ulrs.KIND_F4)
            used |= set(range(start, start + nprb))
            jobs.append(job)
        return jobs

    # Output
    def save(self):
        directory = CASES / self.name
        if directory.exists():
            shutil.rmtree(directory)
        directory.mkdir(parents=True)
        self.stim.append(("E",))
        self.add_base_sequences()
        expect = ulrs.run_case(self.setup, self.stim, self.status_points)
        write_lines(directory / "setup.txt", ulrs.setup_lines(self.setup))
        write_lines(directory / "stim.txt", ulrs.stim_lines(self.stim))
        write_lines(directory / "expect.txt", expect)
        if self.timing:
            write_lines(directory / "timing.txt", self.timing)
        swept = sum(line.split()[2] == "1" for line in expect if line[0].isdigit())
        return swept

    def add_base_sequences(self):
        """Setup writes for every base-sequence word that a job reads and
        setup does not yet hold. The RAM is not reset, so a word that is
        never written would be unknown in simulation."""
        for item in self.stim:
            if item[0] != "D":
                continue
            desc = ulrs.Descriptor.decode(item[1])
            if desc.kind in (ulrs.KIND_SHORT, ulrs.KIND_F0, ulrs.KIND_F1) and not ulrs.field_fault(desc):
                word = ulrs.bsp_address(desc.group, desc.length)
                if word not in self.bsp_written:
                    self.write_bsp(word)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# CASES
def workload():
    case = Case("workload", 1, "Sustained traffic on four ports with every kind, and one empty symbol.")
    case.random_profiles()
    # Fixed port-symbols first so that every kind and both extremes of the
    # ZC length are present, random mixes after.
    fixed = [
        [case.zc(0, 273, 0, 0, amplitude=1800)],
        [case.zc(0, 200, 2, 1, amplitude=2600), case.gold(0, 24, 2, 3),
         case.f2(200, 8), case.f3(210, 16, 0), case.f0(260), case.f1(261, 1, 1)],
        [case.zc(10, 3, 0, 0), case.short(20, 2, 0, 0), case.short(30, 1, 1, 1),
         case.gold(40, 50, 0, 0), case.f2(100, 16), case.f4(272, 1, 2, 0),
         case.f0(150, hop=1, hop_start=200, hop_symbol=0), case.f1(151, 0, 3)],
        [case.zc(0, 100, 1, 0), case.gold(0, 100, 1, 1, gold_a=3),
         case.f3(120, 12, 1), case.f2(200, 3), case.short(250, 4, 2, 2)],
    ]
    symbols = [0, 1, 3, 4]
    for index, symbol in enumerate(symbols):
        ports = []
        for port in range(4):
            if index == 0:
                jobs = fixed[port]
            else:
                jobs = case.random_mix(case.rng.randint(3, 8))
            ports.append((port, jobs))
        case.symbol(symbol, ports)
        if symbol == 1:
            case.empty_symbol(2)
    return case


def latency():
    case = Case("latency", 2, "Single-port symbols, one job each, at PRB 0, 136 and 272, and a 16-PRB format 3, "
                "then one symbol of four port-symbols whose sweeps start at words 3, 0, 816 and 3.")
    case.random_profiles(covers=[0], golds=[0])
    jobs = [
        case.zc(0, 4, 0, 0, cover=0),
        case.zc(136, 6, 1, 0, cover=0),
        case.gold(272, 1, 0, 0, gold_a=0, cover=0),
        case.short(272, 1, 0, 0, group=7, cover=0),
        case.f2(272, 1, gold_a=0, gold_b=0, cover=0),
        case.f3(100, 16, 0, gold_b=0, cover=0),
    ]
    for symbol, job in enumerate(jobs):
        case.symbol(symbol, [(0, [job])])
    # The first sweep writes word 0 near its end, so the readout trails by most of a port-symbol
    # when the third sweep, in the same bank, starts at word 816. The last sweep also writes word 0
    # near its end, so that its beats show when it started.
    case.symbol(len(jobs), [(0, [case.zc(1, 4, 0, 0, cover=0)]),
                            (1, [case.gold(0, 2, 0, 0, gold_a=0, cover=0)]),
                            (2, [case.gold(272, 1, 0, 0, gold_a=0, cover=0)]),
                            (3, [case.gold(1, 1, 0, 0, gold_a=0, cover=0)])])
    return case


def stalls():
    case = Case("stalls", 3, "Four ports back to back over three symbols, mixed kinds.")
    case.random_profiles()
    for symbol in (2, 3, 4):
        case.symbol(symbol, [(port, case.random_mix(case.rng.randint(2, 7))) for port in range(4)])
    return case


def resets():
    case = Case("resets", 4, "Traffic in three phases separated by resets.")
    case.random_profiles(covers=range(4), golds=range(4))

    def mix():
        return [case.zc(0, 24, 1, 1, cover=1), case.short(40, 2, group=11, cover=2),
                case.gold(50, 10, 2, 0, gold_a=1, cover=3),
                case.f2(70, 6, gold_a=2, gold_b=3, cover=0),
                case.f3(90, 4, 0, gold_b=1, cover=1)]

    case.symbol(0, [(0, mix()), (1, [case.f0(5, group=3, cover=2), case.f4(6, 1, 3, 1, gold_b=2)])])
    case.symbol(1, [(2, [case.zc(10, 60, 0, 0, cover=3)]), (3, mix())])
    case.reset()
    case.symbol(0, [(1, [case.f2(0, 16, gold_a=3, gold_b=0), case.f3(20, 16, 1, gold_b=3),
                         case.f1(272, 0, 1, group=29)])])
    case.symbol(1, [(0, mix()), (2, [case.gold(0, 273, 2, 3, gold_a=2)])])
    case.reset()
    case.symbol(5, [(3, mix()), (0, [case.f4(200, 0, 1, 0, gold_b=0), case.f2(201, 2, gold_b=1)])])
    return case


def errors():
    case = Case("errors", 5, "Refused descriptors and lost pair checks, with STATUS after every symbol.")
    case.status_points = "symbol"
    case.random_profiles()
    job = case.job
    symbol = iter(range(100))

    # OVERLAP: a Gold RS inside a ZC allocation, different sources
    case.symbol(next(symbol) % 14, [(0, [case.zc(10, 12, 0, 0), case.gold(15, 3, 0, 0)])])

    # SOURCE: comb-interleaved ZC jobs in one PRB range, no common element
    case.symbol(next(symbol) % 14, [(1, [case.zc(30, 6, 1, 0), case.zc(30, 6, 1, 1),
                                         case.gold(100, 4, 1, 1)])])

    # DFT: two DFT jobs on separate PRBs. The loser's UCI beats are still
    # consumed, so the format 2 job after it takes the next beats.
    case.symbol(next(symbol) % 14, [(2, [case.f3(20, 2, 0), case.f4(100, 1, 2, 0),
                                         case.f2(150, 5)])])

    # BAD_DESC: one field fault a descriptor, beside two good jobs
    bad = [
        job(9, 0, 1),
        job(14, 0, 1),
        replace(case.zc(200, 3, 0, 0), nprb=0),
        case.gold(270, 4),
        case.gold(0, 2, comb=3),
        case.gold(0, 2, comb=1, offset=2),
        case.gold(0, 2, comb=0, offset=1),
        case.zc(0, 4, 2, 0, prime=11),
        case.zc(0, 6, 0, 0, prime=2),
        case.zc(0, 3, 0, 0, prime=37),
        case.zc(0, 3, 0, 0, zc_root=0),
        case.zc(0, 3, 0, 0, zc_root=31),
        case.short(0, 3, 0, 0),
        case.short(0, 1, 0, 0, group=30),
        case.f0(0, group=31),
        replace(case.f0(0), nprb=2),
        replace(case.f1(0, 0, 0), comb=1),
        case.f2(0, 17),
        case.f3(0, 7, 0),
        replace(case.f4(0, 0, 0, 0), nprb=2),
        case.gold(10, 2, hop=1, hop_start=272, hop_symbol=0),
    ]
    good = [case.zc(100, 3, 0, 0), case.short(120, 1, 0, 0, group=5)]
    case.symbol(next(symbol) % 14, [(3, bad[:11] + good[:1] + bad[11:] + good[1:])])

    # SLOTS: nine jobs that pass decode
    nine = [case.gold(10 * i, 1, 0, 0) if i % 2 else case.zc(10 * i, 3, 0, 0) for i in range(9)]
    case.symbol(next(symbol) % 14, [(0, nine)])

    # A format 2 job that loses OVERLAP still consumes its beat
    case.symbol(next(symbol) % 14, [(1, [case.zc(60, 4, 0, 0), case.f2(61, 2), case.f2(80, 3)])])

    # UCI budget: the format 2 job would take the port-symbol to ten beats
    case.symbol(next(symbol) % 14, [(2, [case.f3(0, 16, 0), case.f2(50, 16)])])

    # A port-symbol whose descriptors are all refused has no slot and no sweep
    case.symbol(next(symbol) % 14, [(0, [case.gold(0, 3, 0, 0)]),
                                    (1, [job(12, 0, 1), case.f2(0, 20)])])
    case.symbol(next(symbol) % 14, [(3, [job(8, 5, 1), case.zc(0, 2, 0, 0, prime=19)])])

    # Clean symbol after the errors
    case.symbol(next(symbol) % 14, [(0, [case.f4(3, 0, 1, 1), case.short(10, 2, 0, 0, group=29)])])

    # A format 3 job that loses a pair check while the DFT engine still works on the port-symbol
    # before it. Its beat is still consumed.
    case.symbol(next(symbol) % 14, [(0, [case.f3(0, 16, 0)]),
                                    (1, [case.zc(100, 3, 0, 0), case.f3(101, 1, 0), case.f2(200, 2)])])
    return case


def config():
    case = Case("config", 6, "Every register type in setup, every cover and Gold profile, and writes in mid-traffic.")
    rng = case.rng
    case.random_profiles()
    case.write_cover(5, -32768, -32768)
    for word in range(ulrs.BSP_WORDS):
        case.write_bsp(word, TABLE[word] if word < 4 * GROUPS else rng.getrandbits(64))
    case.write(ulrs.gold_x1_address(4), rng.getrandbits(31) | 1 << 31)
    case.write(ulrs.ADDRESS_STATUS, 0x7F)
    for address in (ulrs.ADDRESS_ID, ulrs.ADDRESS_PARAMS, ulrs.ADDRESS_SYMBOLS,
                    ulrs.ADDRESS_LATE_COUNT, 0x0020, 0x0300, 0x2000, 0xFFFC):
        case.write(address, rng.getrandbits(32))
    case.write(ulrs.cover_address(3) | 2, 0x5A82A57E)

    # Profiles 0 to 5 and groups 0 to 27 before the mid-traffic writes
    ports = []
    for port in range(4):
        jobs = []
        for slot in range(6):
            profile = (port + slot) % 6
            start = 40 * slot + 2 * port
            kind = slot % 3
            if kind == 0:
                jobs.append(case.gold(start, 2, gold_a=profile, cover=profile))
            elif kind == 1:
                jobs.append(case.f2(start, 1, gold_a=profile, gold_b=(profile + 1) % 6, cover=profile))
            else:
                jobs.append(case.short(start, 2, group=7 * port + slot, cover=profile))
        if port == 3:
            jobs.append(case.f3(250, 3, 1, gold_b=5, cover=2))
        ports.append((port, jobs))
    case.symbol(0, ports)

    case.config_cover(6, 12000, -20000)
    case.config_cover(7, -32768, 0)
    case.config_gold(6, rng.getrandbits(31), rng.getrandbits(31) | 1)
    case.config_gold(7, rng.getrandbits(31) | 1, rng.getrandbits(31))
    for word in range(4 * 28, 4 * 30):
        case.config_bsp(word, rng.getrandbits(64))

    case.symbol(1, [
        (0, [case.gold(0, 5, gold_a=6, cover=6), case.f2(10, 4, gold_a=7, gold_b=6, cover=7),
             case.short(20, 1, group=28, cover=6), case.f0(21, group=29, cover=7),
             case.f4(22, 1, 1, 0, gold_b=7, cover=6)]),
        (1, [case.gold(100, 3, 1, 1, gold_a=7, cover=7), case.f1(110, 1, 0, group=29, cover=6),
             case.short(111, 3, 1, 0, group=28, cover=7), case.f3(120, 5, 0, gold_b=6, cover=7)]),
    ])
    return case


def kinds():
    case = Case("kinds", 7, "Each kind in its own symbols over sizes, combs, offsets, ramps and hopping.")
    rng = case.rng
    case.random_profiles()
    symbols = iter(range(1000))

    def next_symbol():
        return next(symbols) % 14

    # ZC
    zc_a = [case.zc(0, 3, 0, 0, ramp=0), case.zc(3, 8, 1, 1), case.zc(11, 20, 2, 3, ramp=0xFFFF),
            case.zc(31, 12, 2, 1, hop=1, hop_start=200, hop_symbol=0),
            case.zc(43, 12, 1, 0, hop=1, hop_start=100, hop_symbol=13),
            case.zc(55, 100, 0, 0, prime=1193), case.zc(155, 18, 1, 0, prime=3, zc_root=2),
            case.zc(173, 20, 0, 0, amplitude=0xFFFF)]
    case.symbol(next_symbol(), [(0, zc_a), (1, [case.zc(0, 273, 0, 0, ramp=0x8001)])])

    # Short sequences and formats 0 and 1, sharing the short-sequence source
    short_a = [case.short(0, 1, 1, 0), case.short(1, 1, 1, 1, ramp=0), case.short(2, 1, 0, 0),
               case.short(3, 2, 1, 1), case.short(5, 4, 2, 2), case.short(9, 3, 1, 0),
               case.short(12, 2, 0, 0, hop=1, hop_start=250, hop_symbol=1),
               case.short(14, 4, 1, 1)]
    short_b = [case.short(20, 8, 2, 3, group=29), case.short(28, 1, 1, 0, group=0),
               case.short(29, 2, 0, 0, group=29, amplitude=0xFFFF)]
    formats_0 = [case.f0(0, ramp=0), case.f0(1), case.f0(272, group=29),
                 case.f0(2, hop=1, hop_start=150, hop_symbol=0),
                 case.f0(3, hop=1, hop_start=151, hop_symbol=13)]
    case.symbol(next_symbol(), [(2, short_a), (3, short_b + formats_0)])

    payloads = [case.f1(10 + i, 1, i) for i in range(2)] + [case.f1(20 + i, 0, i) for i in range(4)]
    payloads.append(case.f1(30, 1, 2, hop=1, hop_start=240, hop_symbol=0))
    payloads.append(case.f1(31, 0, 2, hop=1, hop_start=241, hop_symbol=12))
    case.symbol(next_symbol(), [(1, payloads)])

    # Gold-sequence RS and format 2
    golds = [case.gold(0, 1, 0, 0, gold_a=0), case.gold(1, 24, 1, 1, gold_a=1),
             case.gold(25, 40, 2, 2, gold_a=2), case.gold(65, 200, 2, 0, gold_a=3),
             case.gold(266, 7, 0, 0, gold_a=4, hop=1, hop_start=265, hop_symbol=0)]
    f2_a = [case.f2(0, 1, hop=1, hop_start=272, hop_symbol=0), case.f2(10, 4),
            case.f2(20, 5), case.f2(40, 16)]
    f2_b = [case.f2(100, 2), case.f2(110, 3), case.f2(120, 8), case.f2(140, 12)]
    case.symbol(next_symbol(), [(2, golds), (0, f2_a), (1, f2_b)])

    # Format 3 at every size, QPSK and pi/2-BPSK, four ports a symbol
    f3_jobs = [(bpsk, nprb) for bpsk in (0, 1) for nprb in ulrs.F3_PRBS]
    for first in range(0, len(f3_jobs), 4):
        ports = []
        for port, (bpsk, nprb) in enumerate(f3_jobs[first:first + 4]):
            start = rng.randrange(ulrs.PRBS - nprb + 1)
            ports.append((port, [case.f3(start, nprb, bpsk)]))
        case.symbol(next_symbol(), ports)

    # Format 4 with SF 2 and 4 and every cover
    f4_jobs = [(0, 0), (0, 1), (1, 0), (1, 1), (1, 2), (1, 3)]
    for first in (0, 4):
        ports = []
        for port, (sf4, occ) in enumerate(f4_jobs[first:first + 4]):
            ports.append((port, [case.f4(rng.randrange(ulrs.PRBS), sf4, occ, (sf4 + occ + first) % 2)]))
        case.symbol(next_symbol(), ports)
    return case


def handover():
    case = Case("handover", 8, "Four port-symbols in one symbol, each later one with a format 2 job whose UCI beat the testbench holds back.")
    case.random_profiles()
    # Every port-symbol owns PRB 0, so each sweep starts at word 0 and its first beat shows the
    # edge of its first write.
    case.symbol(0, [(0, [case.gold(0, 3, 0, 0)]),
                    (1, [case.zc(0, 3), case.f2(100, 2)]),
                    (2, [case.short(0, 1), case.f2(50, 1)]),
                    (3, [case.gold(0, 1), case.f2(20, 4)])])
    return case


def dft_lead(name, seed, sizes):
    """Format 3 QPSK jobs whose strobe the latency run samples exactly LEAD_DFT after the last
    UCI beat of the first one. One size stands alone in its symbol, and a second size follows in
    the next port-symbol."""
    points = " then ".join(str(12 * nprb) for nprb in sizes)
    if len(sizes) == 1:
        summary = f"A {points}-point format 3 job alone, then three Gold-sequence port-symbols."
    else:
        summary = (f"Format 3 jobs of {points} points in consecutive port-symbols of one symbol, "
                   "then a Gold-sequence port-symbol.")
    case = Case(name, seed, summary)
    case.random_profiles(covers=[0], golds=[0])
    rng = case.rng
    jobs = [case.f3(rng.randrange(ulrs.PRBS - nprb + 1), nprb, 0, gold_b=0, cover=0) for nprb in sizes]

    # Every latency run needs a symbol of three or more port-symbols for its bank guard figure.
    # The last of them starts at word 3, so its word 0 is written near its end and its beats
    # show when its sweep started.
    last = case.gold(1, 1, 0, 0, gold_a=0, cover=0)
    if len(sizes) == 1:
        case.symbol(0, [(0, jobs)])
        case.symbol(1, [(0, [case.gold(1, 2, 0, 0, gold_a=0, cover=0)]),
                        (1, [case.gold(0, 3, 0, 0, gold_a=0, cover=0)]),
                        (2, [last])])
    else:
        case.symbol(0, [(port, [job]) for port, job in enumerate(jobs)] + [(len(jobs), [last])])
    return case


def dft_builder(name, seed, sizes):
    def build():
        return dft_lead(name, seed, sizes)
    return build


# REFUSED BEATS
def refused_case(name, seed, summary):
    """A case with REFUSED_BEATS set by the first setup write."""
    case = Case(name, seed, summary)
    case.refused_beats = True
    case.write(ulrs.ADDRESS_CONTROL, 1)
    return case


def cut_beats(case, count):
    """Drops the last UCI beats of the stimulus, which a reset then cuts."""
    for _ in range(count):
        index = max(i for i, item in enumerate(case.stim) if item[0] == "U")
        del case.stim[index]


def refused_jobs():
    case = refused_case("refused_jobs", 21, "A refused job of each UCI kind for each refusal cause, with "
                    "accepted UCI jobs before and after it in the stream, and STATUS after every symbol. "
                    "Run under the rules of ``errors``, which check BAD_DESC and SLOTS symbol by symbol.")
    case.status_points = "symbol"
    case.random_profiles()
    job = case.job

    # Field faults, among them nprb of 0 and 33, whose low five bits give 0 and 1 beat
    case.symbol(0, [(0, [case.f2(0, 3), case.f2(10, 20), case.f4(20, 0, 0, 0), case.f3(30, 7, 0),
                         case.f2(40, 6), replace(case.f4(50, 1, 1, 1), nprb=2), case.f3(60, 0, 1),
                         job(9, 65, 20), case.zc(70, 2), case.f2(100, 33), case.f2(140, 1)])])

    # A format 2 job of nprb 0 is refused by that check alone, and takes no beats
    case.symbol(6, [(2, [case.f2(0, 2), case.f2(20, 0), case.f4(30, 0, 1, 1)])])

    # Ninth job of a port-symbol, then an accepted UCI job in the next one
    eight = [case.f2(0, 2), case.zc(10, 3), case.gold(20, 2), case.f3(30, 2, 0), case.short(40, 1),
             case.gold(50, 1), case.zc(60, 3), case.f2(70, 4)]
    case.symbol(1, [(1, eight + [case.f2(80, 8), case.f3(90, 5, 0), case.f4(100, 1, 0, 1)]),
                    (2, [case.f2(0, 5), case.f4(10, 0, 1, 0)])])

    # Beat limit of the port-symbol, then accepted UCI jobs in the next one
    case.symbol(2, [(3, [case.f2(0, 16), case.f2(20, 12), case.f4(40, 1, 2, 0), case.f2(50, 2),
                         case.f3(60, 4, 0), case.f4(70, 0, 0, 1), case.gold(80, 2)]),
                    (0, [case.f3(0, 6, 1), case.f2(10, 3)])])

    # Further refusals, in the symbols that the rules make late
    case.symbol(3, [(2, [case.f4(0, 1, 3, 1), case.f3(10, 31, 1), case.f2(50, 8)])])
    eight = [case.f3(0, 1, 1), case.zc(10, 3), case.gold(20, 1), case.short(30, 1), case.gold(40, 3),
             case.zc(50, 4), case.gold(60, 1), case.f2(70, 2)]
    case.symbol(4, [(1, eight + [case.f2(80, 16)]), (3, [case.f2(0, 1)])])
    case.symbol(5, [(0, [case.f2(0, 4), case.f4(10, 1, 1, 0)])])
    return case


def refused_ring():
    case = refused_case("refused_ring", 22, "Refused beats while the ring holds 16 stored beats of two port-symbols, "
                    "then four and five refused format 2 jobs back to back with the encoder at the "
                    "format 2 lead, the four followed by refused jobs without beats, then the 180-point "
                    "format 3 job behind a refused 12-beat format 3 job and a refused 8-beat format 2 job, "
                    "in both orders and with every beat offered ahead of the descriptors. Run under the "
                    "rules of ``latency``, which strobe exactly LEAD_DFT after the last beat and fail on any LATE.")
    case.random_profiles(covers=[0], golds=[0])

    def gold(start, nprb):
        return case.gold(start, nprb, 0, 0, gold_a=0, cover=0)

    # Eight beats in each of the first two port-symbols, then two jobs refused at the beat limit.
    # The third port-symbol waits for a job set and takes its beat after the dropped ones.
    case.symbol(0, [(0, [case.f3(0, 16, 0, gold_b=0, cover=0), case.f2(100, 8, gold_a=0, gold_b=0, cover=0)]),
                    (1, [case.f3(20, 16, 0, gold_b=0, cover=0), case.f2(100, 8, gold_a=0, gold_b=0, cover=0),
                         case.f2(150, 16, cover=0), case.f3(200, 8, 1, cover=0), gold(0, 3)]),
                    (2, [case.f2(1, 4, gold_a=0, gold_b=0, cover=0), gold(10, 2)])])

    # Four refused jobs fill the drop queue, and every beat comes after a pause. Refused jobs
    # without beats pass the full queue, or the last descriptor would come too late.
    beats = []
    refused = [case.f2(20 + 30 * n, 20, cover=0) for n in range(4)]
    refused += [case.f2(150, 0, cover=0), case.zc(160, 3, prime=37, cover=0)]
    case.symbol(1, [(0, [case.f2(0, 8, gold_a=0, gold_b=0, cover=0)] + refused + [case.zc(200, 3, cover=0)])],
                beats_out=beats, strobe=False)
    case.pause(10)
    case.stim.extend(beats)
    case.strobe()

    # A fifth refused job waits at decode until the first drop is done, so the beats of the first
    # two jobs come before the pause.
    beats = []
    refused = [case.f2(20 + 30 * n, 20, cover=0) for n in range(5)]
    case.symbol(2, [(1, [case.f2(0, 8, gold_a=0, gold_b=0, cover=0)] + refused + [case.zc(200, 3, cover=0)])],
                beats_out=beats, strobe=False)
    case.stim.extend(beats[:7])
    case.pause(10)
    case.stim.extend(beats[7:])
    case.strobe()

    # The lead of the 180-point job behind refused jobs, as in refused_lead
    lead_symbols(case, 3)
    return case


def refused_stream():
    case = refused_case("refused_stream", 23, "UCI beats offered a symbol ahead of their descriptors and sent far "
                    "behind them, an encoder stall inside a refused job's beats, five refused jobs whose "
                    "beats all come late, and REFUSED_BEATS cleared and set again between symbols. Run "
                    "under the generic rules, whose serial strobes let the walker hold each stream.")
    case.random_profiles()

    # Beats of symbol 1 offered before the strobe of symbol 0
    later = []
    case.symbol(0, [(0, [case.f2(0, 4), case.f3(10, 31, 0), case.f4(50, 1, 1, 1), case.f2(60, 8)])],
                strobe=False)
    case.symbol(1, [(1, [case.f2(0, 20), case.f3(30, 4, 0), case.f2(60, 2)])], beats_out=later, strobe=False)
    moved = case.stim[-3:]
    del case.stim[-3:]
    case.stim.extend(later)
    case.strobe()
    case.stim.extend(moved)
    case.strobe()

    # Descriptors of two symbols, then their beats after a pause
    first, second = [], []
    case.symbol(2, [(2, [case.f4(0, 0, 0, 0), case.f2(10, 24), case.f2(40, 1)])], beats_out=first, strobe=False)
    case.symbol(3, [(3, [case.f3(0, 8, 0), replace(case.f4(20, 1, 0, 0), nprb=2), case.f2(30, 3)])],
                beats_out=second, strobe=False)
    case.pause(10)
    case.stim.extend(first)
    case.strobe()
    case.stim.extend(second)
    case.strobe()

    # The encoder stops for a while inside the beats of a refused job
    beats = []
    case.symbol(4, [(0, [case.f2(0, 2), case.f3(30, 31, 0), case.f2(80, 5)])], beats_out=beats, strobe=False)
    case.stim.extend(beats[:6])
    case.pause(8)
    case.stim.extend(beats[6:])
    case.strobe()

    # Five refused jobs with every beat after a pause: decode waits for the encoder
    beats = []
    refused = [case.f2(20 + 30 * n, 20) for n in range(5)]
    case.symbol(5, [(1, [case.f2(0, 8)] + refused + [case.zc(200, 3)])], beats_out=beats, strobe=False)
    case.pause(10)
    case.stim.extend(beats)
    case.strobe()

    # Release 1.1 behaviour for one symbol, written while the stream is aligned
    case.config(ulrs.ADDRESS_CONTROL, 0)
    case.refused_beats = False
    case.symbol(6, [(2, [case.f2(0, 3), case.f2(10, 20), case.f4(40, 1, 2, 1), case.f3(50, 31, 0)])])
    case.config(ulrs.ADDRESS_CONTROL, 1)
    case.refused_beats = True
    case.symbol(7, [(3, [case.f2(0, 20), case.f2(30, 6), case.f4(40, 0, 1, 0)])])
    return case


def refused_resets():
    case = refused_case("refused_resets", 24, "Three phases, the first two ended by a compute reset while a refused "
                    "job's beats are still being dropped, and each begun by an accepted one-beat format 2 "
                    "job. Run under the rules of ``resets``, which offer that job's descriptor and beat "
                    "during the reset, so that they are taken as soon as the ready outputs rise.")
    case.random_profiles(covers=range(4), golds=range(4))

    # The first job of a phase is taken before the setup writes REFUSED_BEATS, so it is an
    # accepted one-beat job, which takes the same beat either way. It is no DFT job, because a
    # DFT would start on its beat before the setup has written the Gold profiles.
    case.symbol(0, [(0, [case.f2(0, 4), case.f2(10, 20), case.f2(40, 4), case.zc(50, 4)])])
    case.symbol(1, [(1, [case.f4(0, 0, 1, 1), case.f3(10, 31, 0), case.f2(50, 4)]),
                    (2, [case.f2(0, 6), case.gold(10, 2), case.f3(50, 31, 0), case.gold(100, 4)])])
    cut_beats(case, 8)
    case.reset()

    case.symbol(2, [(3, [case.f2(5, 3), case.f2(10, 18), case.f4(40, 1, 1, 0), case.f2(50, 16)])])
    case.symbol(3, [(0, [case.f2(0, 2), case.f2(20, 28), case.zc(60, 3)])])
    cut_beats(case, 4)
    case.reset()

    case.symbol(5, [(1, [case.f2(7, 1), case.f3(10, 7, 0), case.f2(40, 9), case.f4(60, 1, 3, 0)])])
    return case


def refused_lead():
    case = refused_case("refused_lead", 25, "The 180-point format 3 job behind a refused 12-beat format 3 job and a "
                    "refused 8-beat format 2 job, in both orders and with every beat offered ahead of the "
                    "descriptors, then three Gold-sequence port-symbols. Run under the rules of ``latency``, which strobe "
                    "exactly LEAD_DFT after the last beat and fail on any LATE.")
    case.random_profiles(covers=[0], golds=[0])
    lead_symbols(case, 0)
    return case


def lead_symbols(case, first):
    """The 180-point job behind both refused jobs in both orders, then three Gold-sequence port-symbols."""
    rng = case.rng

    # The refused jobs lie above the accepted one, because the testbench takes the first word of
    # the sweep from the lowest start of every descriptor.
    def lead_symbol(symbol, refused):
        beats = []
        start = rng.randrange(100)
        job = case.f3(start, 15, 0, gold_b=0, cover=0)
        case.symbol(symbol, [(0, refused + [job])], beats_out=beats, strobe=False)
        descriptors = case.stim[-3:]
        del case.stim[-3:]
        case.stim.extend(beats)
        case.stim.extend(descriptors)
        case.strobe()

    lead_symbol(first, [case.f3(200, 31, 0, cover=0), case.f2(150, 31, cover=0)])
    lead_symbol(first + 1, [case.f2(150, 31, cover=0), case.f3(200, 31, 0, cover=0)])
    last = case.gold(1, 1, 0, 0, gold_a=0, cover=0)
    case.symbol(first + 2, [(0, [case.gold(1, 2, 0, 0, gold_a=0, cover=0)]),
                            (1, [case.gold(0, 3, 0, 0, gold_a=0, cover=0)]),
                            (2, [last])])


REFUSED_CASES = [refused_jobs, refused_ring, refused_stream, refused_resets, refused_lead]


# SUSTAINED RATE
def sustained_rotation():
    case = Case("sustained_rotation", 31, "Two ports a symbol, port 0 from word 3 and port 1 from word 813, in 18 "
                "port-symbols back to back, then a symbol of both ports held primed. The first port-symbol starts "
                "from word 0, so that no readout lag hides a late sweep. Run under the rules of ``workload``, which "
                "check every interval between last beats and their total against the sweep schedule.")
    case.random_profiles(covers=[0, 1], golds=[0, 1])
    for symbol in range(10):
        first = 0 if symbol == 0 else 1
        case.symbol(symbol % 14, [(0, [case.zc(first, 4, 0, 0, cover=0), case.gold(40, 8, 1, 1, gold_a=0, cover=1)]),
                                  (1, [case.gold(271, 2, 0, 0, gold_a=1, cover=0), case.short(200, 1, cover=1)])])
    return case


def sustained_dft(name, seed, refused_ahead):
    """Port-symbols back to back, each with a 180 or 192-point format 3 job, after refused
    12-beat format 3 jobs when refused_ahead is set."""
    if refused_ahead:
        summary = ("Eight port-symbols back to back, each with a 180 or 192-point format 3 job behind refused "
                   "12-beat format 3 jobs (four ahead of every second one), then one held primed, with "
                   "REFUSED_BEATS set. ")
        case = refused_case(name, seed, summary)
    else:
        summary = ("Eight port-symbols back to back, each with a 180 or 192-point format 3 job, then one "
                   "held primed. ")
        case = Case(name, seed, summary)
    case.summary += ("Run under the rules of ``workload``, which fail on any LATE and check every interval "
                     "against the sweep schedule.")
    case.random_profiles()
    rng = case.rng
    for symbol in range(5):
        ports = []
        for port in range(2 if symbol < 4 else 1):
            jobs = []
            if refused_ahead:
                jobs += [case.f3(230 - 10 * n, 31, 0) for n in range(2 + 2 * (port % 2))]
            nprb = rng.choice([15, 16])
            # The first sweep starts from word 0, so that no readout lag hides a late sweep.
            start = 0 if symbol == 0 and port == 0 else rng.randrange(0, 200 - nprb)
            jobs += [case.f3(start, nprb, rng.getrandbits(1)),
                     case.zc(200 + 10 * port, 3)]
            ports.append((port, jobs))
        case.symbol(symbol, ports)
    return case


def sustained_dft_plain():
    return sustained_dft("sustained_dft", 32, False)


def sustained_dft_refused():
    return sustained_dft("sustained_dft_refused", 33, True)


def priming():
    case = Case("priming", 34, "Three symbols of four port-symbols, every one from word 0, each later one with a "
                "format 2 job whose last UCI beat the testbench holds back and releases at a spread of leads "
                "ahead of the last write of the sweep before it, so that the next set is primed at points of "
                "the sweep around its last map word. Run under the rules of ``priming``.")
    case.random_profiles()
    for symbol in range(3):
        case.symbol(symbol, [(0, [case.gold(0, 3, 0, 0), case.zc(60, 6)]),
                             (1, [case.zc(0, 3), case.f2(100 + symbol, 2)]),
                             (2, [case.short(0, 1), case.f2(50, 1 + symbol)]),
                             (3, [case.gold(0, 1), case.f2(20, 4)])])
    return case


# Lowest PRB of the first port-symbol of each late_start symbol. PRB 0 lets the readout drain in
# the cycle after the sweep's last write, and PRBs 272 and 271 make it drain 3 and 6 cycles later.
LATE_START_FIRST_PRBS = [0] * 18 + [272] * 7 + [271] * 4


def late_start():
    case = Case("late_start", 35, "Symbols of two port-symbols, the second with a one-beat format 2 job and its lowest "
                "owned word at 300. The first starts from word 0, 816 or 813, so that its readout drains 0, 3 or 6 "
                "cycles after its last write. Run by the late-start testbench, which holds the second one's beat "
                "and releases it at a set lead ahead of the first one's last write.")
    case.random_profiles()
    for index, prb in enumerate(LATE_START_FIRST_PRBS):
        case.symbol(index % 14, [(0, [case.gold(prb, 1)]),
                                 (1, [case.gold(100, 1), case.f2(120, 1)])])
    return case


def busy_gates():
    case = Case("busy_gates", 36, "Three single-port symbols whose third one, with a ZC, a short-sequence and a "
                "180-point format 3 job, is sent while the first is swept and the second waits for its strobe, "
                "so that it takes the first one's job set when that sweep ends. Run by the root-gate testbench.")
    case.random_profiles()
    case.symbol(0, [(0, [case.gold(0, 4)])])
    case.symbol(1, [(1, [case.zc(0, 8)])])
    case.symbol(2, [(2, [case.zc(0, 6), case.short(20, 2), case.f3(40, 15, 0)])])
    return case


SUSTAINED_CASES = [sustained_rotation, sustained_dft_plain, sustained_dft_refused, priming]


# LOOK-AHEAD LIMIT
# Transform cycles X of the 180 and 192-point jobs at four lanes, and the largest B + X + P for which
# port-symbol k + 2 follows k + 1 back to back when its priming meets no map fetch of the swept set
# (interface specification, Back-to-back port-symbols).
LOOKAHEAD_X = {15: 590, 16: 510}
LOOKAHEAD_LIMIT = 788
LATE_FROM = 3


def lookahead():
    case = refused_case("lookahead", 35, "Fourteen port-symbols back to back, two ports a symbol, each with a "
                        "180 or 192-point format 3 job from word 0, some behind refused jobs that bring B + X to "
                        "the look-ahead limit of four lanes (B of 198 and 199) and past it (224 to 226), where "
                        "the readout of k + 1 drains while no set is primed. Run by the look-ahead testbench, "
                        "which checks every interval against the limit and LATE_COUNT.")
    case.random_profiles()

    # Refused beats ahead of each port's job, and its size. A port-symbol past the limit takes port 0,
    # so that the set before it is the other one, and the spacer symbol keeps every k + 1 on time.
    plan = [((0, 15), (0, 16)),
            ((0, 16), (192, 15)),
            ((0, 16), (193, 15)),
            ((0, 16), (0, 16)),
            ((218, 15), (0, 16)),
            ((219, 15), (0, 16)),
            ((220, 15), (0, 16))]
    late = 0
    for symbol, ports in enumerate(plan):
        jobs = []
        for port, (refused, nprb) in enumerate(ports):
            ahead = [case.f3(230 - 2 * n, 31, 0) for n in range(refused // 12)]
            ahead += [replace(case.f4(250 - n, 0, 0, 0), nprb=2) for n in range(refused % 12)]
            job = case.f3(0, nprb, 0)
            jobs.append((port, ahead + [job, case.zc(200 + 10 * port, 3)]))
            beats = sum(max(item.uci_beat_count(), item.stream_beats()) for item in ahead + [job])
            over = max(0, beats + LOOKAHEAD_X[nprb] - LOOKAHEAD_LIMIT)
            index = 2 * symbol + port
            if index > 0:
                case.timing.append(f"I {index} {over}")
            late += over >= LATE_FROM
        case.symbol(symbol, jobs)
    case.timing.append(f"L {late}")
    return case


LOOKAHEAD_CASES = [lookahead]


DFT_LEAD_CASES = [
    ("dft180_lead", 9, (15,)),
    ("dft192_lead", 10, (16,)),
    ("dft96_lead", 11, (8,)),
    ("dft120_lead", 12, (10,)),
    ("dft180_192_lead", 13, (15, 16)),
    ("dft192_180_lead", 14, (16, 15)),
]


# MAIN
def main():
    builders = [workload, latency, stalls, resets, errors, config, kinds, handover]
    builders += [dft_builder(*case) for case in DFT_LEAD_CASES]
    builders += REFUSED_CASES
    builders += SUSTAINED_CASES
    builders += LOOKAHEAD_CASES
    builders += [late_start, busy_gates]
    CASES.mkdir(parents=True, exist_ok=True)
    rows = []
    for build in builders:
        case = build()
        swept = case.save()
        rows.append(f"   * - ``{case.name}``\n     - {swept}\n     - {case.summary}")
        print(f"{case.name}: {swept} port-symbols, {case.symbol_count} symbols")
    (CASES / "README.rst").write_text(README.format(rows="\n".join(rows)))

    # The cases of REFUSED_BEATS, of the sustained rate and of the look-ahead limit have budgets of
    # their own, so the released ones keep theirs.
    refused = sum(path.stat().st_size for path in CASES.glob("refused_*/*") if path.is_file())
    sustained = sum(path.stat().st_size for build in SUSTAINED_CASES
                    for path in (CASES / build().name).glob("*") if path.is_file())
    lookahead = sum(path.stat().st_size for build in LOOKAHEAD_CASES
                    for path in (CASES / build().name).glob("*") if path.is_file())
    late = sum(path.stat().st_size for name in ("late_start", "busy_gates")
               for path in (CASES / name).glob("*") if path.is_file())
    total = (sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
             - refused - sustained - lookahead - late)
    print(f"total {total} bytes, {refused} bytes of REFUSED_BEATS cases, {sustained} bytes of sustained-rate cases, "
          f"{lookahead} bytes of look-ahead cases, {late} bytes of the late-start and root-gate cases")
    if total > SIZE_LIMIT:
        raise SystemExit(f"cases take {total} bytes, above {SIZE_LIMIT}")
    if refused > REFUSED_SIZE_LIMIT:
        raise SystemExit(f"REFUSED_BEATS cases take {refused} bytes, above {REFUSED_SIZE_LIMIT}")
    if sustained > SUSTAINED_SIZE_LIMIT:
        raise SystemExit(f"sustained-rate cases take {sustained} bytes, above {SUSTAINED_SIZE_LIMIT}")
    if lookahead > LOOKAHEAD_SIZE_LIMIT:
        raise SystemExit(f"look-ahead cases take {lookahead} bytes, above {LOOKAHEAD_SIZE_LIMIT}")
    if late > SHORT_BENCH_SIZE_LIMIT:
        raise SystemExit(f"the late-start and root-gate cases take {late} bytes, above {SHORT_BENCH_SIZE_LIMIT}")


if __name__ == "__main__":
    main()
