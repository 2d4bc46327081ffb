#!/usr/bin/env python3
"""Write the FMA unit test's vectors: the count, then one line of four FP32 words a, b, c, fma(a, b, c) each."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fp32  # noqa: E402

EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000,
    0x33800000, 0x34000000, 0x4B000000, 0x4B800000, 0x1F800000,
    0x5F800000, 0x20000000, 0x60000000, 0x0C800000, 0x72800000,
]


def word(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice(EDGE)
    sign = rng.getrandbits(1) << 31
    if choice < 0.25:
        exponent = rng.choice([0, 1, 2, 3, 62, 63, 64, 125, 126, 127, 128, 129, 190, 191, 252, 253, 254, 255])
    elif choice < 0.6:
        exponent = rng.randint(110, 144)
    else:
        exponent = rng.randint(0, 255)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.25:
        fraction &= ~((1 << rng.randint(0, 23)) - 1)
    return sign | (exponent << 23) | fraction


def near_product(rng, a, b):
    """An addend close to -a*b, so that the sum cancels, or at a tie of the rounding."""
    product = fp32.mul(a, b)
    if fp32.is_nan(product) or fp32.is_inf(product) or fp32.is_zero(product):
        return word(rng)
    kind = rng.random()
    if kind < 0.5:
        c = product ^ 0x80000000
        return (c + rng.randint(-3, 3)) & 0xFFFFFFFF
    shift = rng.randint(1, 30)
    exponent = fp32.exponent_of(product) - 24 - shift + rng.randint(-2, 2)
    exponent = max(1, min(254, exponent))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | (rng.getrandbits(23) & ~((1 << rng.randint(0, 22)) - 1))


def tie_operands(rng):
    """Exact products of small integers with a half-ulp addend."""
    a = fp32.from_float(float(rng.randint(1 << 11, 1 << 12) | 1))
    b = fp32.from_float(float(rng.randint(1 << 12, 1 << 13) | 1))
    scale = rng.randint(-20, 20)
    a = (a + (scale << 23)) & 0xFFFFFFFF
    c = fp32.from_float(0.5 * (1 << rng.randint(0, 2)))
    c = (c + (scale << 23)) & 0xFFFFFFFF
    if rng.random() < 0.5:
        c ^= 0x80000000
    return a, b, c


def vectors(count, seed):
    rng = random.Random(seed)
    for x in EDGE:
        for y in EDGE[:12]:
            yield x, y, rng.choice(EDGE)
    while True:
        kind = rng.random()
        if kind < 0.55:
            a, b, c = word(rng), word(rng), word(rng)
        elif kind < 0.85:
            a, b = word(rng), word(rng)
            c = near_product(rng, a, b)
        else:
            a, b, c = tie_operands(rng)
        yield a, b, c


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=120000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    lines = ["%032x" % options.count]
    for a, b, c in vectors(options.count, options.seed):
        lines.append("%08x%08x%08x%08x" % (a, b, c, fp32.fma(a, b, c)))
        if len(lines) == options.count + 1:
            break
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
