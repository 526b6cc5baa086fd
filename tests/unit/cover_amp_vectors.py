#!/usr/bin/env python3
"""Write random and corner inputs of cover_amp with the results of the reference model."""
import argparse
import importlib.util
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
EDGES = [-32768, -32767, -16384, -1, 0, 1, 16383, 32767]


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "cover_amp_vectors.hex")
    args = parser.parse_args()
    model = load_model(args.model)
    rng = random.Random(args.seed)

    def sample():
        if rng.random() < 0.2:
            return rng.choice(EDGES)
        return rng.randint(-32768, 32767)

    def gain():
        return rng.choice([0, 1, 4095, 4096, 4097, 65535]) if rng.random() < 0.2 else rng.randrange(65536)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as vectors:
        for _ in range(args.count):
            x_i, x_q, c_i, c_q, amp = sample(), sample(), sample(), sample(), gain()
            z_i, z_q = model.cover_amp((x_i, x_q), (c_i, c_q), amp)
            fields = [x_i, x_q, c_i, c_q, amp, z_i, z_q]
            vectors.write("".join(f"{value & 0xffff:04x}" for value in fields) + "\n")


if __name__ == "__main__":
    main()
