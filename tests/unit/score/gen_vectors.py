#!/usr/bin/env python3
"""Write stimulus and expected results for the scoring lanes and adder tree testbench.

Frames of matches, each with its threshold and a list of passes (hypothesis, refit flag, abandon point).
Expected counts and refit sums come from model/scoring.py.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import scoring  # noqa: E402

MASK16 = 0xFFFF


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def hyp_codes(h):
    return [clip16(c * 8192) for c in h]


def project(h, x, y):
    h11, h12, h13, h21, h22, h23, h31, h32 = h
    den = h31 * x + h32 * y + 1.0
    if abs(den) < 1e-3:
        den = 1e-3
    return (h11 * x + h12 * y + h13) / den, (h21 * x + h22 * y + h23) / den


def random_homography(rng, scale=1.0):
    return [
        1.0 + rng.uniform(-0.2, 0.2) * scale, rng.uniform(-0.2, 0.2) * scale, rng.uniform(-0.2, 0.2) * scale,
        rng.uniform(-0.2, 0.2) * scale, 1.0 + rng.uniform(-0.2, 0.2) * scale, rng.uniform(-0.2, 0.2) * scale,
        rng.uniform(-0.1, 0.1) * scale, rng.uniform(-0.1, 0.1) * scale,
    ]


def scene(rng, n, h, inlier_share, noise):
    matches = []
    for _ in range(n):
        x = rng.uniform(-0.9, 0.9)
        y = rng.uniform(-0.9, 0.9)
        if rng.random() < inlier_share:
            u, v = project(h, x, y)
            u = clip16(u * 32768 + rng.randint(-noise, noise))
            v = clip16(v * 32768 + rng.randint(-noise, noise))
        else:
            u = rng.randint(-32768, 32767)
            v = rng.randint(-32768, 32767)
        matches.append((clip16(x * 32768), clip16(y * 32768), u, v))
    return matches


def extreme_matches(rng, n):
    corner = [-32768, -32767, -1, 0, 1, 32767]
    matches = []
    for _ in range(n):
        match = []
        for _ in range(4):
            match.append(rng.choice(corner) if rng.random() < 0.5 else rng.randint(-32768, 32767))
        matches.append(tuple(match))
    return matches


def extreme_hyp(rng):
    corner = [-32768, -32767, 0, 8192, 32767]
    return [rng.choice(corner) if rng.random() < 0.6 else rng.randint(-32768, 32767) for _ in range(8)]


def perturb(rng, codes, amount):
    return [max(-32768, min(32767, c + rng.randint(-amount, amount))) for c in codes]


def build_frames(rng, lanes_max):
    frames = []

    # ordinary frame, passes back to back, one abandoned
    h = random_homography(rng)
    matches = scene(rng, 37, h, 0.7, 40)
    base = hyp_codes(h)
    passes = [
        (base, False, None),
        (perturb(rng, base, 20), False, None),
        (base, True, None),
        (perturb(rng, base, 4), True, None),
        (perturb(rng, base, 300), False, 17),
        (hyp_codes(random_homography(rng)), False, None),
        (perturb(rng, base, 2), False, None),
        (perturb(rng, base, 2), True, None),
    ]
    frames.append((0x0080, matches, passes))

    # band edges: thresholds near the error of several matches
    h = random_homography(rng, 0.5)
    matches = scene(rng, 64, h, 0.9, 400)
    base = hyp_codes(h)
    errors = sorted(scoring.residual(m, base) for m in matches)
    thr = min(0xFFFF, errors[len(errors) // 2] * 8 + 1)
    frames.append((thr, matches, [(base, True, None), (base, False, None), (perturb(rng, base, 8), True, None)]))

    # corner codes, saturated errors, threshold extremes
    matches = extreme_matches(rng, 53)
    passes = [(extreme_hyp(rng), bool(i % 2), None) for i in range(6)]
    frames.append((0xFFFF, matches, passes))
    frames.append((0x0000, matches, passes[:2]))
    frames.append((rng.randint(1, 0xFFFF), matches, [(extreme_hyp(rng), True, None) for _ in range(3)]))

    # short frames, some lanes get nothing
    for n in (1, 2, 3, 4, 5, lanes_max + 1):
        h = random_homography(rng)
        matches = scene(rng, n, h, 0.8, 30)
        base = hyp_codes(h)
        frames.append((0x0100, matches, [(base, False, None), (base, True, None), (perturb(rng, base, 50), False, None)]))

    # full frame, every match an inlier at the largest weight
    h = [1.0, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0]
    matches = [(x, y, x, y) for x, y in ((rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2048))]
    frames.append((0xFFFF, matches, [(hyp_codes(h), False, None), (hyp_codes(h), True, None), (hyp_codes(h), False, None)]))

    # random frames
    for _ in range(3):
        h = random_homography(rng)
        matches = scene(rng, rng.randint(40, 300), h, rng.uniform(0.2, 0.9), rng.randint(5, 200))
        base = hyp_codes(h)
        passes = []
        for _ in range(rng.randint(3, 7)):
            refit = rng.random() < 0.35
            abandon = rng.randint(1, len(matches) - 1) if (not refit and rng.random() < 0.15) else None
            passes.append((perturb(rng, base, rng.choice([0, 3, 30, 300])), refit, abandon))
        frames.append((rng.choice([0x40, 0x80, 0x200, 0x1000]), matches, passes))
    return frames


def word(value, bits=64):
    return "%0*x" % (bits // 4, value & ((1 << bits) - 1))


def pack_hyp(codes):
    packed = 0
    for index, code in enumerate(codes):
        packed |= (code & MASK16) << (16 * index)
    return packed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes-max", type=int, default=6)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = build_frames(rng, args.lanes_max)
    os.makedirs(args.out, exist_ok=True)

    stimulus = [len(frames)]
    counts = []
    sums = []
    for thr, matches, passes in frames:
        stimulus.append((thr << 32) | (len(passes) << 16) | len(matches))
        for x, y, u, v in matches:
            stimulus.append(((v & MASK16) << 48) | ((u & MASK16) << 32) | ((y & MASK16) << 16) | (x & MASK16))
        for codes, refit, abandon in passes:
            stop = len(matches) if abandon is None else abandon
            stimulus.append((stop << 16) | (int(abandon is not None) << 1) | int(refit))
            packed = pack_hyp(codes)
            stimulus.append(packed & ((1 << 64) - 1))
            stimulus.append(packed >> 64)
            if abandon is not None:
                continue
            counts.append((int(refit) << 12) | scoring.count(matches, codes, thr))
            if refit:
                sums.extend(scoring.sums(matches, codes, thr))

    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.write("".join(word(value) + "\n" for value in stimulus))
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("".join(word(value, 16) + "\n" for value in counts))
    with open(os.path.join(args.out, "sums.hex"), "w") as handle:
        handle.write("".join(word(value, 48) + "\n" for value in sums))
    print("%d frames, %d stimulus words, %d counts, %d refit passes" % (len(frames), len(stimulus), len(counts), len(sums) // 23))


if __name__ == "__main__":
    main()
