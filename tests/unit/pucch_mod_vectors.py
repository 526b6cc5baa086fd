#!/usr/bin/env python3
"""Write the command stream of pucch_mod_tb: Gold profiles, UCI beats, job slots and swept words."""
import argparse
import importlib.util
import pathlib
import random
from types import SimpleNamespace

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIND_GOLD, KIND_F2 = 2, 5


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def random_job(model, rng):
    if rng.random() < 0.5:
        comb = rng.choice([0, 1, 2])
        return model.Descriptor(kind=KIND_GOLD, nprb=rng.randint(1, 40), comb=comb,
                                comb_offset=rng.randrange(1 << comb), gold_a=rng.randrange(8),
                                gold_b=rng.randrange(8))
    return model.Descriptor(kind=KIND_F2, nprb=rng.randint(1, 16), comb=0, gold_a=rng.randrange(8),
                            gold_b=rng.randrange(8))


def word_lines(model, rng, registers, beats, set_index, slot, desc, uci_first):
    uci = [beats[(uci_first + k) % 16] for k in range(4)]
    phases = model.job_phases(desc, registers, uci)
    size = desc.comb_size
    per_word = 4 // size
    lines = []
    for word in range(desc.length // per_word):
        values = [0, 0, 0, 0]
        a_mask = b_mask = 0
        for i in range(per_word):
            m = per_word * word + i
            lane = desc.comb_offset + size * i
            values[lane] = phases[m]
            if desc.kind == KIND_F2 and m % 12 not in model.F2_DMRS_SUBCARRIERS:
                b_mask |= 1 << lane
            else:
                a_mask |= 1 << lane
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 3)
        lines.append(f"W {set_index} {slot} {int(word == 0)} {a_mask} {b_mask} "
                     + " ".join(str(v) for v in values) + f" {gap}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "pucch_mod_vectors.txt")
    args = parser.parse_args()
    model = load_model(args.model)
    rng = random.Random(args.seed)

    x1 = [rng.getrandbits(31) for _ in range(8)]
    x2 = [rng.getrandbits(31) for _ in range(8)]
    x1[0] = 1
    registers = SimpleNamespace(gold_state=lambda profile: (x1[profile], x2[profile]))
    beats = [rng.getrandbits(64) for _ in range(16)]
    lines = [f"G {p} {x1[p]} {x2[p]}" for p in range(8)]
    lines += [f"U {b} {beats[b]:016x}" for b in range(16)]

    for round_index in range(args.rounds):
        set_index = round_index % 2
        jobs = [(random_job(model, rng), rng.randrange(16)) for _ in range(8)]
        for slot, (desc, uci_first) in enumerate(jobs):
            lines.append(f"J {set_index} {slot} {desc.kind} {desc.nprb} {desc.comb} {desc.comb_offset} "
                         f"{desc.gold_a} {desc.gold_b} {uci_first}")
        order = list(range(8))
        rng.shuffle(order)
        for slot in order[:rng.randint(1, 8)]:
            lines.extend(word_lines(model, rng, registers, beats, set_index, slot, *jobs[slot]))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\nE\n")


if __name__ == "__main__":
    main()
