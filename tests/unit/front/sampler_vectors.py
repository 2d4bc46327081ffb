#!/usr/bin/env python3
"""Write the sampler unit test's vectors (64-bit hex words) from the reference model."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from sampler import Sampler, schedule_word  # noqa: E402


def growing(count, first_n, step_n, spacing):
    return [schedule_word(i * spacing, first_n + i * step_n) for i in range(count)]


def cases():
    rng = random.Random(7)
    yield dict(seed=0x2545F491, sched_len=0, frame_n=2048, max_draws=200, schedule=[])
    yield dict(seed=0, sched_len=5, frame_n=600, max_draws=300,
               schedule=[schedule_word(t, n) for t, n in [(0, 100), (10, 400), (20, 1000), (40, 2048), (80, 3000)]])
    yield dict(seed=0xDEADBEEF, sched_len=3, frame_n=4, max_draws=60,
               schedule=[schedule_word(5, 2), schedule_word(9, 0), schedule_word(30, 4095)])
    yield dict(seed=0x12345678, sched_len=256, frame_n=2048, max_draws=600, schedule=growing(256, 4, 8, 2))
    yield dict(seed=0x0BADF00D, sched_len=8, frame_n=1500, max_draws=120,
               schedule=[schedule_word(t, n) for t, n in
                         [(0, 7), (0, 9), (0, 11), (50, 30), (20, 40), (100, 2), (0xFFFFF, 50), (3, 60)]])
    yield dict(seed=0xFFFFFFFF, sched_len=4, frame_n=2048, max_draws=0, schedule=growing(4, 10, 10, 1))
    yield dict(seed=0x80000000, sched_len=2, frame_n=5, max_draws=80, schedule=[schedule_word(40, 4), schedule_word(60, 5)])
    yield dict(seed=0x00000001, sched_len=511, frame_n=333, max_draws=400, schedule=growing(256, 4, 1, 1))
    for _ in range(4):
        length = rng.randrange(0, 40)
        schedule = sorted(rng.randrange(0, 300) for _ in range(length))
        yield dict(seed=rng.getrandbits(32), sched_len=length, frame_n=rng.randrange(4, 2049),
                   max_draws=rng.randrange(1, 300),
                   schedule=[schedule_word(t, rng.randrange(0, 4096)) for t in schedule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path, help="vector file to write")
    output = parser.parse_args().output
    words = []
    all_cases = list(cases())
    words.append(len(all_cases))
    for case in all_cases:
        sampler = Sampler(case["seed"], case["schedule"], case["sched_len"], case["frame_n"])
        draws = []
        for _ in range(case["max_draws"]):
            indices, _ = sampler.draw()
            draws.append(sum(index << (12 * slot) for slot, index in enumerate(indices)))
        words += [case["seed"], case["sched_len"], case["frame_n"], case["max_draws"], len(case["schedule"])]
        words += case["schedule"]
        words += draws
    output.write_text("".join(f"{word:016x}\n" for word in words))


if __name__ == "__main__":
    main()
