#!/usr/bin/env python3
"""Write the jobs, UCI beats, stream B words and expected transforms for dft_engine_tb."""
import argparse
import importlib.util
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIZES = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)
RADIX2_SIZES = (8, 16)                  # the radix-2 stages at Ns = 16 and 32
RADIX2_JOBS = 10
BEATS = 16
GOLD_WORDS = 8
SAMPLE_WORDS = 96
KIND_F3 = 6
KIND_F4 = 7


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def cases(rng):
    """Every size with both modulations, more QPSK jobs at 96 and 192 points, then every
    format 4 cover."""
    out = []
    for nprb in SIZES:
        for bpsk in (0, 1):
            out.append(dict(kind=KIND_F3, nprb=nprb, bpsk=bpsk, sf4=0, occ=rng.randrange(4)))
    for nprb in RADIX2_SIZES:
        for _ in range(RADIX2_JOBS):
            out.append(dict(kind=KIND_F3, nprb=nprb, bpsk=0, sf4=0, occ=rng.randrange(4)))
    for sf4 in (0, 1):
        for occ in range(4):
            out.append(dict(kind=KIND_F4, nprb=1, bpsk=occ % 2, sf4=sf4, occ=occ))
            out.append(dict(kind=KIND_F4, nprb=1, bpsk=1 - occ % 2, sf4=sf4, occ=occ))
    rng.shuffle(out)
    return out


def bit_count(model, case):
    if case["kind"] == KIND_F3:
        return 12 * case["nprb"] * (1 if case["bpsk"] else 2)
    length = 3 if case["sf4"] else 6
    return length * (1 if case["bpsk"] else 2)


def expected(model, case, beats, gold):
    count = bit_count(model, case)
    first = case["uci_first"]
    job_beats = [beats[(first + n) % BEATS] for n in range(-(-count // 64))]
    stream = [(gold[n // 64] >> (n % 64)) & 1 for n in range(count)]
    scrambled = [b ^ c for b, c in zip(model.uci_bits(job_beats, count), stream)]
    if case["kind"] == KIND_F3:
        block = model.modulate_symbols(scrambled, case["bpsk"], 12 * case["nprb"])
    else:
        symbols = model.modulate_symbols(scrambled, case["bpsk"], 3 if case["sf4"] else 6)
        block = model.f4_spread(symbols, case["sf4"], case["occ"])
    return model.dft(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "dft_engine_vectors.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    lines = []
    all_cases = cases(rng)
    for index, case in enumerate(all_cases):
        case["uci_first"] = rng.randrange(BEATS)
        case["slot"] = rng.randrange(8)
        case["gold_b"] = rng.randrange(8)
        case["set"] = index % 2
        beats = [rng.getrandbits(64) for _ in range(BEATS)]
        gold = [rng.getrandbits(64) for _ in range(GOLD_WORDS)]
        transform = expected(model, case, beats, gold)
        count = bit_count(model, case)
        header = (case["kind"] == KIND_F4) | case["bpsk"] << 1 | case["sf4"] << 2
        header |= case["occ"] << 3 | case["nprb"] << 5 | case["uci_first"] << 10
        header |= case["set"] << 14 | case["slot"] << 15 | case["gold_b"] << 18
        header |= (-(-count // 64)) << 21
        lines.append(header)
        lines.extend(beats)
        lines.extend(gold)
        samples = [model.pack_sample(s) for s in transform]
        samples += [0] * (2 * SAMPLE_WORDS - len(samples))
        lines.extend(samples[2 * n] | samples[2 * n + 1] << 32 for n in range(SAMPLE_WORDS))
    if args.corrupt:
        lines[1 + BEATS + GOLD_WORDS + 3] ^= 1 << 37
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as vectors:
        vectors.write("".join(f"{line:016x}\n" for line in lines))
    print(f"{len(all_cases)} cases written to {out}")


if __name__ == "__main__":
    main()
