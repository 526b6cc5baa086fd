#!/usr/bin/env python3
"""Write the command stream of zc_gen_tb: job slots, preparation and swept words.

The expected phases come from the reference model's closed form of r(m), so the
recursion of the design is checked against a different formulation.
"""
import argparse
import importlib.util
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIND_ZC = 0
OTHER_KINDS = [1, 2, 5, 6]


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def primes_to(limit):
    sieve = [True] * (limit + 1)
    sieve[0] = sieve[1] = False
    for value in range(2, int(limit ** 0.5) + 1):
        if sieve[value]:
            sieve[value * value::value] = [False] * len(sieve[value * value::value])
    return [value for value, prime in enumerate(sieve) if prime]


# Decode refuses N below 3, so the generator never meets N = 2, whose reciprocal 2^27 is one bit
# wider than its register.
PRIMES = [value for value in primes_to(3276) if value >= 3]


def random_zc_job(rng, long_job):
    comb = rng.choice([0, 1, 2])
    size = 1 << comb
    smallest = -(-36 * size // 12)
    nprb = 273 if long_job else rng.randint(smallest, min(60, 273))
    length = 12 * nprb // size
    choice = rng.random()
    if choice < 0.6:
        n = max(p for p in PRIMES if p <= length)
    elif choice < 0.85:
        n = rng.choice([p for p in PRIMES if p <= length])
    else:
        n = rng.randint(3, length)
    return {
        "valid": 1, "kind": KIND_ZC, "comb": comb, "offset": rng.randrange(size),
        "n": n, "q": rng.randint(1, n - 1), "ramp": rng.randrange(65536), "nprb": nprb,
    }


def job_line(set_index, slot, job):
    return (f"J {set_index} {slot} {job['valid']} {job['kind']} {job['comb']} {job['offset']} "
            f"{job['n']} {job['q']} {job['ramp']}")


def word_lines(model, rng, set_index, slot, job):
    size = 1 << job["comb"]
    per_word = 4 // size
    lanes = [job["offset"] + size * i for i in range(per_word)]
    mask = sum(1 << lane for lane in lanes)
    lines = []
    for word in range(3 * job["nprb"]):
        phases = [0, 0, 0, 0]
        for i, lane in enumerate(lanes):
            phases[lane] = model.zc_element_phase(job["q"], job["n"], job["ramp"], per_word * word + i)
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 3)
        lines.append(f"W {set_index} {slot} {int(word == 0)} {mask} "
                     + " ".join(str(p) for p in phases) + f" {gap}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=ROOT / "model" / "ulrs_model.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--out", default=ROOT / "build" / "unit" / "zc_gen_vectors.txt")
    args = parser.parse_args()
    model = load_model(args.model)
    rng = random.Random(args.seed)

    def random_jobs(long_job):
        jobs = []
        for slot in range(8):
            if rng.random() < 0.7:
                jobs.append(random_zc_job(rng, long_job=(long_job and slot == 0)))
            else:
                jobs.append({"valid": int(rng.random() < 0.5), "kind": rng.choice(OTHER_KINDS),
                             "comb": 0, "offset": 0, "n": 7, "q": 3, "ramp": 0, "nprb": 3})
        return jobs

    def sweep(set_index, jobs):
        order = [slot for slot, job in enumerate(jobs) if job["valid"] and job["kind"] == KIND_ZC]
        rng.shuffle(order)
        for slot in order:
            lines.extend(word_lines(model, rng, set_index, slot, jobs[slot]))

    # Both sets started in one cycle, then one while the other is being prepared.
    lines = []
    for starts in (["P 3"], ["P 1", "P 2"]):
        both = [random_jobs(False), random_jobs(False)]
        for set_index in (0, 1):
            lines.extend(job_line(set_index, slot, job) for slot, job in enumerate(both[set_index]))
        lines.extend(starts)
        lines.extend(["D 0", "D 1"])
        sweep(0, both[0])
        sweep(1, both[1])

    previous = None
    for round_index in range(args.rounds):
        set_index = round_index % 2
        jobs = random_jobs(round_index == 3)
        for slot, job in enumerate(jobs):
            lines.append(job_line(set_index, slot, job))
        lines.append(f"P {1 << set_index}")

        # The other set is swept while this one is prepared.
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
