#!/usr/bin/env python3
"""Write W(t, D) of every stage size of the twelve transforms for dft_twiddle_tb."""
import argparse
import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIZES = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def stage_sizes(model):
    sizes = set()
    for nprb in SIZES:
        span = 1
        for radix in model.dft_factors(12 * nprb):
            span *= radix
            sizes.add(span)
    return sorted(sizes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "dft_twiddle_vectors.hex")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    model = load_model(args.model)
    lines = []
    for size in stage_sizes(model):
        for t in range(size):
            i, q = model.twiddle(t, size)
            lines.append(t << 56 | model.twiddle_step(size) << 32 | (q & 0xFFFF) << 16 | i & 0xFFFF)
    if args.corrupt:
        lines[len(lines) // 2] ^= 1 << 3
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as vectors:
        vectors.write(f"{len(lines):016x}\n")
        vectors.write("".join(f"{line:016x}\n" for line in lines))
    print(f"{len(lines)} twiddles written to {out}")


if __name__ == "__main__":
    main()
