#!/usr/bin/env python3
"""Write the solver unit test's cases from the reference model.

The file starts with the case count.  Every case is 27 words of 64 bits:
  0: {kind[63:56], status[55:48], 16'b0, PIVOT_MIN[31:0]}   kind 0 = minimal attempt, 1 = refit
     status: 0 accepted, 1 pre-test reject, 2 late reject or refit failure
  1: {32'b0, AREA_MIN[31:0]}
  2..24: attempt: records 0..3 {V, U, Y, X} in words 2..5; refit: sums 0..22 (48 bits)
  25, 26: expected codes h11..h32 (16 bits each, h11 in bits 15:0 of word 25)
"""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fp32  # noqa: E402
import scoring  # noqa: E402
import solver  # noqa: E402

PIVOT_MIN = 0x358637BD
AREA_MIN = 0x00010000
STATUS = {"ok": 0, "pretest": 1, "late": 2, "fail": 2}


def code(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def homography(rng, spread):
    h = [1 + rng.gauss(0, spread), rng.gauss(0, spread), rng.gauss(0, spread),
         rng.gauss(0, spread), 1 + rng.gauss(0, spread), rng.gauss(0, spread),
         rng.gauss(0, spread * 0.5), rng.gauss(0, spread * 0.5)]
    return h


def project(h, x, y):
    den = h[6] * x + h[7] * y + 1
    if abs(den) < 1e-3:
        den = 1e-3
    return (h[0] * x + h[1] * y + h[2]) / den, (h[3] * x + h[4] * y + h[5]) / den


def match(h, x, y, noise, rng):
    u, v = project(h, x, y)
    return (code(x), code(y), code(u + rng.gauss(0, noise)), code(v + rng.gauss(0, noise)))


def sample(rng, kind):
    spread = rng.choice([0.02, 0.1, 0.3])
    h = homography(rng, spread)
    points = [(rng.uniform(-0.9, 0.9), rng.uniform(-0.9, 0.9)) for _ in range(4)]
    if kind == "collinear":
        t = [rng.uniform(-0.8, 0.8) for _ in range(3)]
        a, b = points[0], points[1]
        line = [(a[0] + s * (b[0] - a[0]), a[1] + s * (b[1] - a[1])) for s in t]
        points = [points[0]] + line
        rng.shuffle(points)
    elif kind == "identical":
        points[2] = points[1]
    elif kind == "near":
        # one point close to the line of two others
        a, b = points[0], points[1]
        s = rng.uniform(0.2, 0.8)
        offset = rng.choice([1e-3, 3e-3, 1e-2])
        points[2] = (a[0] + s * (b[0] - a[0]) + offset, a[1] + s * (b[1] - a[1]) - offset)
    elif kind == "wide":
        h = [rng.uniform(-6, 6) for _ in range(8)]
    elif kind == "far":
        h = homography(rng, 0.05)
        h[2] += rng.choice([-1, 1]) * rng.uniform(3.5, 6)
    elif kind == "tiny":
        points = [(p[0] * 0.01, p[1] * 0.01) for p in points]
    noise = rng.choice([0, 1e-4, 1e-3])
    records = [match(h, x, y, noise, rng) for x, y in points]
    if kind == "random":
        records = [tuple(rng.randint(-32768, 32767) for _ in range(4)) for _ in range(4)]
    if kind == "extreme":
        records = [tuple(rng.choice([-32768, 32767, 0, 1, -1]) for _ in range(4)) for _ in range(4)]
    return records


def attempt_case(rng, kind):
    records = sample(rng, kind)
    pivot_min = PIVOT_MIN
    area_min = AREA_MIN
    roll = rng.random()
    if roll < 0.1:
        area_min = rng.choice([0, 1, 0xFFFFFFFF, 1 << 20, 1 << 24])
    elif roll < 0.2:
        pivot_min = rng.choice([0, 0x00000001, 0x3A83126F, 0x3DCCCCCD, 0x80000000, 0x7F800000])
    status, codes = solver.attempt(records, pivot_min, area_min)
    return 0, STATUS[status], pivot_min, area_min, [pack_record(r) for r in records], codes


def pack_record(record):
    word = 0
    for index, value in enumerate(record):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def refit_sums(rng):
    h = homography(rng, rng.choice([0.02, 0.1, 0.2]))
    count = rng.choice([4, 8, 30, 200, 600])
    noise = rng.choice([1e-4, 1e-3, 5e-3])
    matches = []
    for _ in range(count):
        x, y = rng.uniform(-0.95, 0.95), rng.uniform(-0.95, 0.95)
        if rng.random() < 0.3:
            matches.append(tuple(rng.randint(-30000, 30000) for _ in range(4)))
        else:
            matches.append(match(h, x, y, noise, rng))
    hyp = [max(-32768, min(32767, int(round(value * 8192)))) for value in h]
    thr = rng.choice([0x40, 0x80, 0x200, 0x1000])
    return scoring.sums(matches, hyp, thr)


def refit_case(rng, kind):
    pivot_min = PIVOT_MIN
    if kind == "plausible":
        totals = refit_sums(rng)
    elif kind == "random":
        totals = [rng.randint(-(1 << 47), (1 << 47) - 1) >> rng.randint(0, 47) for _ in range(23)]
    elif kind == "zero":
        totals = [0] * 23
    else:
        totals = refit_sums(rng)
        totals[rng.randrange(23)] = rng.choice([(1 << 47) - 1, -(1 << 47), 1, -1])
    if rng.random() < 0.1:
        pivot_min = rng.choice([0, 0x80000000, 0x3F800000, 0x00000001])
    ok, codes = solver.refit(totals, pivot_min)
    return 1, 0 if ok else 2, pivot_min, 0, [t & ((1 << 48) - 1) for t in totals], codes


def cases(count, seed):
    rng = random.Random(seed)
    attempt_kinds = ["plausible"] * 10 + ["collinear", "identical", "near", "near", "wide", "far", "tiny",
                                          "random", "extreme"]
    refit_kinds = ["plausible"] * 6 + ["random", "zero", "edge"]
    for number in range(count):
        if number % 5 == 4:
            yield refit_case(rng, rng.choice(refit_kinds))
        else:
            yield attempt_case(rng, rng.choice(attempt_kinds))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=3)
    options = parser.parse_args()
    lines = ["%016x" % options.count]
    tally = {}
    for kind, status, pivot_min, area_min, inputs, codes in cases(options.count, options.seed):
        tally[(kind, status)] = tally.get((kind, status), 0) + 1
        words = [(kind << 56) | (status << 48) | pivot_min, area_min]
        words += inputs + [0] * (23 - len(inputs))
        codes = codes or [0] * 8
        low = sum((c & 0xFFFF) << (16 * i) for i, c in enumerate(codes[:4]))
        high = sum((c & 0xFFFF) << (16 * i) for i, c in enumerate(codes[4:]))
        words += [low, high]
        lines += ["%016x" % w for w in words]
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    for key in sorted(tally):
        print("kind %d status %d: %d" % (key[0], key[1], tally[key]))


if __name__ == "__main__":
    main()
