#!/usr/bin/env python3
"""Write the cases of map_build_tb: job slots of one port-symbol and the pair
check results, lowest word and map words that the reference model gives."""
import argparse
import collections
import dataclasses
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ulrs_model as ulrs  # noqa: E402

CHECK_BITS = ((ulrs.STATUS_OVERLAP, 0), (ulrs.STATUS_SOURCE, 1), (ulrs.STATUS_DFT, 2))


def random_job(rng, anchor):
    """A job that passes decode, often placed near the anchor PRB so that
    pairs overlap or share a PRB."""
    kind = rng.choice(ulrs.JOB_KINDS)
    while True:
        comb = 0
        if kind in (ulrs.KIND_ZC, ulrs.KIND_SHORT, ulrs.KIND_GOLD):
            comb = rng.choice([0, 1, 2])
        size = ulrs.COMB_SIZES[comb]
        if kind == ulrs.KIND_ZC:
            nprb = rng.randint(-(-3 * size // 1), 24 * size) if rng.random() < 0.8 else 273
        elif kind == ulrs.KIND_SHORT:
            nprb = rng.choice([n for n in range(1, 9) if 12 * n // size in ulrs.SHORT_LENGTHS])
        elif kind == ulrs.KIND_GOLD:
            nprb = rng.randint(1, 40)
        elif kind == ulrs.KIND_F2:
            nprb = rng.randint(1, 16)
        elif kind == ulrs.KIND_F3:
            nprb = rng.choice(ulrs.F3_PRBS)
        else:
            nprb = 1
        if rng.random() < 0.6:
            start = max(0, min(ulrs.PRBS - nprb, anchor + rng.randint(-3, 3)))
        else:
            start = rng.randint(0, ulrs.PRBS - nprb)
        length = 12 * nprb // size
        prime = max(3, length - 1)
        desc = ulrs.Descriptor(kind=kind, start=start, nprb=nprb, comb=comb,
                               comb_offset=rng.randrange(size), zc_prime=prime & 0xFFF,
                               zc_root=1, amplitude=1)
        if kind in (ulrs.KIND_SHORT, ulrs.KIND_F0, ulrs.KIND_F1):
            desc = dataclasses.replace(desc, zc_prime=rng.randrange(30))
        if not ulrs.field_fault(desc):
            return desc


# Pairs that share a PRB and a source on different comb offsets, so that SOURCE
# comes without OVERLAP, and a pair that shares nothing.
FIXED_CASES = [
    [dict(kind=ulrs.KIND_ZC, start=10, nprb=12, comb=2, comb_offset=0, zc_prime=31, zc_root=1),
     dict(kind=ulrs.KIND_ZC, start=20, nprb=12, comb=2, comb_offset=1, zc_prime=31, zc_root=1)],
    [dict(kind=ulrs.KIND_SHORT, start=100, nprb=1, comb=1, comb_offset=0, zc_prime=4),
     dict(kind=ulrs.KIND_F0, start=100, nprb=1, comb=0, comb_offset=0, zc_prime=5),
     dict(kind=ulrs.KIND_SHORT, start=100, nprb=1, comb=1, comb_offset=1, zc_prime=6)],
    [dict(kind=ulrs.KIND_GOLD, start=272, nprb=1, comb=2, comb_offset=3),
     dict(kind=ulrs.KIND_ZC, start=0, nprb=3, comb=0, comb_offset=0, zc_prime=31, zc_root=1)],
]


def case_lines(rng, set_index, count, fixed=None):
    anchor = rng.randint(0, ulrs.PRBS - 1)
    port_symbol = ulrs.PortSymbol()
    beats = collections.deque([0] * 64)
    if fixed:
        for fields in fixed:
            port_symbol.decode(ulrs.Descriptor(amplitude=1, **fields), beats)
        count = len(port_symbol.jobs)
    while len(port_symbol.jobs) < count:
        desc = random_job(rng, anchor)
        if port_symbol.uci_beats + desc.uci_beat_count() <= ulrs.UCI_BEATS_PER_SYMBOL:
            port_symbol.decode(desc, beats)
    port_symbol.pair_checks()
    status = sum(1 << bit for flag, bit in CHECK_BITS if port_symbol.status & flag)
    refused = sum(1 << job.slot for job in port_symbol.jobs if job.lost)
    lines = [f"C {set_index} {count} {refused:02x} {status:x} {port_symbol.first_word()}"]
    for job in port_symbol.jobs:
        desc = job.desc
        lines.append(f"J {desc.kind} {desc.start_eff} {desc.nprb} {desc.comb} {desc.comb_offset}")
    lines.append("M " + " ".join(f"{word:016x}" for word in port_symbol.owner_map()))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "unit" / "map_build_vectors.txt"))
    parser.add_argument("--cases", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for index, fixed in enumerate(FIXED_CASES):
        lines += case_lines(rng, index % 2, 0, fixed)
    for index in range(args.cases):
        count = 1 + index % 8 if index < 16 else rng.randint(1, 8)
        lines += case_lines(rng, index % 2, count)
    lines.append("E")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{args.cases} cases in {out}")


if __name__ == "__main__":
    main()
