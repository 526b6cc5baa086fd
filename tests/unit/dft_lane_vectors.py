#!/usr/bin/env python3
"""Write butterfly steps and their stage outputs from the reference model for dft_lane_tb."""
import argparse
import importlib.util
import itertools
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
EXTREMES = (-32768, -1, 0, 1, 32767)
RANDOM_OUTPUTS = 8                      # random butterflies for every radix, span and k


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def stages(model):
    found = set()
    for nprb in model.F3_PRBS:
        span = 1
        for radix in model.dft_factors(12 * nprb):
            found.add((radix, span))
            span *= radix
    return sorted(found)


def full_scale(rng):
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def word(*parts):
    value = 0
    for part in parts:
        value = value << 16 | part & 0xFFFF
    return value


# STEPS
# One record a step: control and twiddle, then x_r and x_0, then the expected result and partner
# after the step. Bit 40 marks a step whose result is checked.
def butterfly(model, radix, span, k, operands):
    block = [None] * (radix * span)
    for index in range(radix * span):
        block[index] = (0, 0)
    for r, sample in enumerate(operands):
        block[k + r * span] = sample
    outputs = model.dft_stage(block, radix, span)
    size = radix * span
    shift = model.DFT_SHIFTS[radix] - 1
    records = []
    units = (0,) if radix == 2 else range(radix)
    for slot, u in enumerate(units):
        result = outputs[k + u * span]
        partner = outputs[k + span] if radix == 2 else (0, 0)
        for r in range(1, radix):
            first = r == 1
            last = r == radix - 1
            t = r * (k + u * span) % size
            control = (last << 40 | (radix == 2) << 39 | first << 38 | (slot % 4) << 36
                       | shift << 34 | t << 24 | model.twiddle_step(size))
            x_i, x_q = operands[r]
            first_i, first_q = operands[0]
            records.append((control, word(x_q, x_i, first_q, first_i),
                            word(partner[1], partner[0], result[1], result[0])))
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "dft_lane_vectors.hex")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    records = []

    # Every sign and full-scale pair at the largest radix-2 span, where saturation is reached
    pairs = list(itertools.product(itertools.product(EXTREMES, repeat=2), repeat=2))
    for index, pair in enumerate(pairs):
        records += butterfly(model, 2, 32, index % 32, pair)

    for radix, span in stages(model):
        for k in range(span):
            for _ in range(RANDOM_OUTPUTS if radix == 2 else 1):
                records += butterfly(model, radix, span, k,
                                     [full_scale(rng) for _ in range(radix)])
        for _ in range(RANDOM_OUTPUTS):
            corners = [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(radix)]
            records += butterfly(model, radix, span, rng.randrange(span), corners)

    if args.corrupt:
        middle = next(index for index in range(len(records) // 2, len(records))
                      if records[index][0] >> 40 & 1)
        records[middle] = records[middle][:2] + (records[middle][2] ^ 1 << 5,)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as vectors:
        vectors.write(f"{len(records):016x}\n")
        for record in records:
            vectors.write("".join(f"{part:016x}\n" for part in record))
    print(f"{len(records)} steps written to {out}")


if __name__ == "__main__":
    main()
