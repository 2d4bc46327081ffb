import random
from fractions import Fraction

import numpy
import pytest

import fp32

EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000,
    0x33800000, 0x34000000, 0x4B000000, 0x4B800000, 0x1F800000,
    0x5F800000, 0x20000000, 0x60000000, 0x0C800000, 0x72800000,
]


def random_word(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(EDGE)
    sign = rng.getrandbits(1) << 31
    if choice < 0.3:
        exponent = rng.choice([0, 1, 2, 3, 125, 126, 127, 128, 129, 252, 253, 254, 255])
    elif choice < 0.5:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(0, 255)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction &= ~((1 << rng.randint(0, 23)) - 1)
    return sign | (exponent << 23) | fraction


def round_reference(value):
    """Independent rounding: Fraction.__round__ is ties-to-even."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = round(scaled)
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    sign = 0x80000000 if negative else 0
    if exponent >= 128:
        return sign | 0x7F800000
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (significand - (1 << 23))


def fma_reference(a, b, c):
    values = []
    for word in (a, b, c):
        if (word >> 23) & 0xFF == 0:
            word &= 0x80000000
        values.append(word)
    a, b, c = values
    if any(fp32.is_nan(word) for word in values):
        return fp32.NAN
    product_sign = (a ^ b) >> 31
    if fp32.is_inf(a) or fp32.is_inf(b):
        if fp32.is_zero(a) or fp32.is_zero(b):
            return fp32.NAN
        if fp32.is_inf(c) and (c >> 31) != product_sign:
            return fp32.NAN
        return 0x7F800000 | (product_sign << 31)
    if fp32.is_inf(c):
        return c
    exact = fp32.to_fraction(a) * fp32.to_fraction(b) + fp32.to_fraction(c)
    if exact == 0:
        product_zero = fp32.is_zero(a) or fp32.is_zero(b)
        if product_zero and fp32.is_zero(c):
            return (product_sign & (c >> 31)) << 31
        return 0
    return round_reference(exact)


def mismatches_against_fraction(implementation, count, seed):
    rng = random.Random(seed)
    bad = []
    for _ in range(count):
        a, b, c = random_word(rng), random_word(rng), random_word(rng)
        if rng.random() < 0.25:
            # near-cancellation: c close to -(a*b)
            product = fp32.mul(a, b)
            if not (fp32.is_nan(product) or fp32.is_inf(product)):
                c = fp32.neg(product) ^ rng.choice([0, 1, 2, 3])
        got = implementation(a, b, c)
        want = fma_reference(a, b, c)
        if got != want:
            bad.append((a, b, c, got, want))
    return bad


def is_plain_normal(word):
    exponent = (word >> 23) & 0xFF
    return 0 < exponent < 255


def mismatches_against_numpy(implementation, count, seed):
    rng = random.Random(seed)
    bad = []
    words = [random_word(rng) for _ in range(2 * count)]
    for index in range(count):
        a, b = words[2 * index], words[2 * index + 1]
        if not (is_plain_normal(a) and is_plain_normal(b)):
            continue
        fa = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
        fb = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(all="ignore"):
            for got, want in (
                (implementation(a, b, fp32.NEG_ZERO), (fa * fb).view(numpy.uint32)[0]),
                (implementation(a, fp32.ONE, b), (fa + fb).view(numpy.uint32)[0]),
            ):
                want = int(want)
                if (want >> 23) & 0xFF <= 1:
                    continue
                if is_plain_normal(want) or (want & 0x7FFFFFFF) == 0x7F800000:
                    if got != want:
                        bad.append((a, b, got, want))
    return bad


def broken_fma(a, b, c):
    result = fp32.fma(a, b, c)
    if fp32.is_nan(result) or fp32.is_zero(result) or fp32.is_inf(result):
        return result
    # truncation instead of rounding on odd significands
    return result ^ 1 if result & 1 else result


def test_fma_matches_fraction_reference():
    assert mismatches_against_fraction(fp32.fma, 40000, 1) == []


def test_fma_matches_numpy_float32():
    assert mismatches_against_numpy(fp32.fma, 40000, 2) == []


def test_fraction_check_catches_corrupt_fma():
    assert mismatches_against_fraction(broken_fma, 2000, 3)


def test_numpy_check_catches_corrupt_fma():
    assert mismatches_against_numpy(broken_fma, 2000, 4)


def test_fma_special_cases():
    fma = fp32.fma
    assert fma(0x7F800000, 0, fp32.ONE) == fp32.NAN
    assert fma(0x7F800000, fp32.ONE, 0xFF800000) == fp32.NAN
    assert fma(0x7F800000, 0xBF800000, 0xFF800000) == 0xFF800000
    assert fma(fp32.ONE, fp32.ONE, 0x7F800001) == fp32.NAN
    assert fma(0xFFC00000, fp32.ONE, 0) == fp32.NAN
    # subnormal inputs act as zero and keep their sign
    assert fma(0x00000001, fp32.ONE, 0x80000000) == 0
    assert fma(0x80000001, fp32.ONE, 0x80000000) == 0x80000000
    assert fma(0x80000001, 0x7F800000, fp32.ONE) == fp32.NAN
    # zero signs
    assert fma(0x80000000, fp32.ONE, 0x80000000) == 0x80000000
    assert fma(0x80000000, fp32.ONE, 0x00000000) == 0
    assert fma(fp32.ONE, fp32.ONE, 0xBF800000) == 0
    assert fma(0xBF800000, fp32.ONE, fp32.ONE) == 0
    # flush and overflow
    assert fma(0x00800000, 0x3F000000, 0x80000000) == 0
    assert fma(0x80800000, 0x3F000000, 0) == 0x80000000
    assert fma(0x7F7FFFFF, 0x40000000, 0) == 0x7F800000
    assert fma(0xFF7FFFFF, 0x40000000, 0) == 0xFF800000
    # rounding uses 24 bits and an unbounded exponent before the flush, unlike IEEE gradual underflow
    assert fma(0x00800000, 0x3F7FFFFF, 0) == 0
    assert fma(0x00800000, fp32.ONE, 0x80000000) == 0x00800000
    # ties to even
    assert fma(fp32.ONE, fp32.ONE, 0x33800000) == fp32.ONE
    assert fma(0x3F800001, fp32.ONE, 0x33800000) == 0x3F800002


def test_mul_add_sub():
    three = fp32.from_float(3.0)
    two = fp32.from_float(2.0)
    assert fp32.to_float(fp32.mul(three, two)) == 6.0
    assert fp32.to_float(fp32.add(three, two)) == 5.0
    assert fp32.to_float(fp32.sub(three, two)) == 1.0
    assert fp32.mul(fp32.NEG_ZERO, fp32.ONE) == fp32.NEG_ZERO
    assert fp32.mul(0, fp32.ONE) == 0


def test_conversions_i2f():
    assert fp32.i2f16(0) == 0
    assert fp32.i2f16(-32768) == 0xBF800000
    assert fp32.i2f16(0x8000) == 0xBF800000
    for code in range(-32768, 32768, 7):
        assert fp32.to_fraction(fp32.i2f16(code)) == Fraction(code, 1 << 15)
    assert fp32.i2f48(0, 30) == 0
    rng = random.Random(5)
    for _ in range(5000):
        value = rng.randint(-(1 << 47), (1 << 47) - 1) >> rng.randint(0, 47)
        scale = rng.choice([0, 15, 27, 28, 29, 30])
        want = round_reference(Fraction(value, 1 << scale))
        assert fp32.i2f48(value & ((1 << 48) - 1), scale) == want


def test_conversions_q():
    for code in range(-32768, 32768):
        word = fp32.q2f(code)
        assert fp32.to_fraction(word) == Fraction(code, 1 << 13)
        assert fp32.f2q(word) == (True, code)
    assert fp32.q2f(0) == 0
    assert fp32.f2q(fp32.NEG_ZERO) == (True, 0)
    assert fp32.f2q(fp32.NAN)[0] is False
    assert fp32.f2q(0x7F800000)[0] is False
    assert fp32.f2q(fp32.from_float(4.0))[0] is False
    assert fp32.f2q(fp32.from_float(-4.0)) == (True, -32768)
    assert fp32.f2q(fp32.from_float(-4.0 - 2.0 ** -14))[0] is True
    assert fp32.f2q(fp32.from_float(-4.0 - 2.0 ** -13))[0] is False
    assert fp32.f2q(fp32.from_float(4.0 - 2.0 ** -14)) == (False, 0)
    assert fp32.f2q(fp32.from_float(4.0 - 2.0 ** -13 - 2.0 ** -15)) == (True, 32767)
    # ties to even at half a code
    assert fp32.f2q(fp32.from_float(2.5 * 2.0 ** -13)) == (True, 2)
    assert fp32.f2q(fp32.from_float(3.5 * 2.0 ** -13)) == (True, 4)
    assert fp32.f2q(fp32.from_float(-2.5 * 2.0 ** -13)) == (True, -2)
    assert fp32.f2q(fp32.from_float(1e-30)) == (True, 0)


def test_recip_seed_table():
    assert fp32.seed_table(0) == 510
    assert fp32.seed_table(127) == 257
    for index in range(128):
        exact = Fraction(131072, 257 + 2 * index)
        entry = fp32.seed_table(index)
        assert abs(Fraction(entry) - exact) <= Fraction(1, 2)
        assert 256 <= entry < 512


def test_recip_special_and_accuracy():
    assert fp32.recip_seed(0) == 0x7F800000
    assert fp32.recip_seed(0x80000001) == 0xFF800000
    assert fp32.recip_seed(0x7F800000) == 0
    assert fp32.recip_seed(0xFF800000) == 0x80000000
    assert fp32.recip_seed(0x7FC00000) == fp32.NAN
    assert fp32.recip_seed(0x7E800000) == 0
    assert fp32.recip_seed(0x7E7FFFFF) != 0
    assert fp32.recip_seed(fp32.ONE) == (126 << 23) | (254 << 15)
    rng = random.Random(6)
    for _ in range(20000):
        word = (rng.getrandbits(1) << 31) | (rng.randint(1, 250) << 23) | rng.getrandbits(23)
        result = fp32.recip(word)
        exact = 1 / fp32.to_fraction(word)
        error = abs(fp32.to_fraction(result) - exact) / abs(exact)
        assert error < Fraction(1, 1 << 22), hex(word)


def test_float_conversions():
    for value in (0.0, 1.0, -2.5, 3.0e38, 1.0e-38):
        assert fp32.to_float(fp32.from_float(value)) == numpy.float32(value)
    assert fp32.from_fraction(Fraction(1, 3)) == fp32.from_float(1 / 3)
    assert fp32.from_fraction(Fraction(-7, 2)) == fp32.from_float(-3.5)


@pytest.mark.parametrize("value", [Fraction(1, 3), Fraction(-10, 7), Fraction(2) ** -127, Fraction(2) ** 128])
def test_from_fraction_against_reference(value):
    assert fp32.from_fraction(value) == round_reference(value)
