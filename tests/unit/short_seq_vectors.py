#!/usr/bin/env python3
"""Write the command stream of short_seq_tb: RAM words, job slots, preparation and swept words."""
import argparse
import importlib.util
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIND_SHORT, KIND_F0, KIND_F1 = 1, 3, 4
OTHER_KINDS = [0, 2, 5, 6]
# (nprb, comb code) for each short length
SHAPES = {6: [(1, 1), (2, 2)], 12: [(1, 0), (2, 1), (4, 2)], 18: [(3, 1), (6, 2)], 24: [(2, 0), (4, 1), (8, 2)]}


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def random_job(rng):
    kind = rng.choice([KIND_SHORT, KIND_SHORT, KIND_F0, KIND_F1])
    if kind == KIND_SHORT:
        length = rng.choice(list(SHAPES))
        nprb, comb = rng.choice(SHAPES[length])
    else:
        length, nprb, comb = 12, 1, 0
    return {"valid": 1, "kind": kind, "nprb": nprb, "comb": comb, "length": length,
            "offset": rng.randrange(1 << comb), "group": rng.randrange(30),
            "ramp": rng.randrange(65536), "bpsk": rng.randrange(2), "payload": rng.randrange(4)}


def job_line(set_index, slot, job):
    return (f"J {set_index} {slot} {job['valid']} {job['kind']} {job['nprb']} {job['comb']} "
            f"{job['offset']} {job['group']} {job['ramp']} {job['bpsk']} {job['payload']}")


def word_lines(model, rng, ram, set_index, slot, job):
    size = 1 << job["comb"]
    per_word = 4 // size
    lanes = [job["offset"] + size * i for i in range(per_word)]
    mask = sum(1 << lane for lane in lanes)
    codes = model.short_codes(ram[model.bsp_address(job["group"], job["length"])], job["length"])
    extra = model.f1_payload_phase(job["bpsk"], job["payload"]) if job["kind"] == KIND_F1 else 0
    lines = []
    for word in range(job["length"] // per_word):
        phases = [0, 0, 0, 0]
        for i, lane in enumerate(lanes):
            m = per_word * word + i
            phases[lane] = (model.short_element_phase(codes[m], job["ramp"], m) + extra) % 65536
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 3)
        lines.append(f"W {set_index} {slot} {int(word == 0)} {mask} "
                     + " ".join(str(p) for p in phases) + f" {gap}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "short_seq_vectors.txt")
    args = parser.parse_args()
    model = load_model(args.model)
    rng = random.Random(args.seed)

    ram = [rng.getrandbits(64) for _ in range(128)]
    lines = [f"B {address} {word:016x}" for address, word in enumerate(ram)]

    def random_jobs():
        jobs = []
        for slot in range(8):
            job = random_job(rng)
            if rng.random() >= 0.75:
                job.update(valid=int(rng.random() < 0.5), kind=rng.choice(OTHER_KINDS))
            jobs.append(job)
        return jobs

    def sweep(set_index, jobs):
        order = [slot for slot, job in enumerate(jobs)
                 if job["valid"] and job["kind"] in (KIND_SHORT, KIND_F0, KIND_F1)]
        rng.shuffle(order)
        for slot in order:
            lines.extend(word_lines(model, rng, ram, set_index, slot, jobs[slot]))

    # Both sets started in one cycle, then one while the other is being prepared.
    for starts in (["P 3"], ["P 1", "P 2"]):
        both = [random_jobs(), random_jobs()]
        for set_index in (0, 1):
            lines.extend(job_line(set_index, slot, job) for slot, job in enumerate(both[set_index]))
        lines.extend(starts)
        lines.extend(["D 0", "D 1"])
        sweep(0, both[0])
        sweep(1, both[1])

    # The other set is swept while this one is prepared.
    previous = None
    for round_index in range(args.rounds):
        set_index = round_index % 2
        jobs = random_jobs()
        lines.extend(job_line(set_index, slot, job) for slot, job in enumerate(jobs))
        lines.append(f"P {1 << set_index}")
        if previous is not None:
            sweep(*previous)
        lines.append(f"D {set_index}")
        previous = (set_index, jobs)
    sweep(*previous)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\nE\n")


if __name__ == "__main__":
    main()
