#!/usr/bin/env python3
"""Write the expected I/Q of every phase for phase_iq_tb."""
import argparse
import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "phase_iq_vectors.hex")
    args = parser.parse_args()

    model = load_model(args.model)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as vectors:
        for phase in range(65536):
            i, q = model.phase_iq(phase)
            vectors.write(f"{phase:04x}{i & 0xffff:04x}{q & 0xffff:04x}\n")


if __name__ == "__main__":
    main()
