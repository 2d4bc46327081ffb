"""Bit-exact FP32 arithmetic of the solver, on 32-bit integer encodings."""

import struct
from fractions import Fraction

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
SIGN = 0x80000000

# fma calls since the last reset, for operation counts of the solver
operations = [0]


def sign_of(a):
    return (a >> 31) & 1


def exponent_of(a):
    return (a >> 23) & 0xFF


def fraction_of(a):
    return a & 0x7FFFFF


def is_nan(a):
    return exponent_of(a) == 0xFF and fraction_of(a) != 0


def is_inf(a):
    return exponent_of(a) == 0xFF and fraction_of(a) == 0


def is_zero(a):
    return exponent_of(a) == 0


def neg(a):
    return (a ^ SIGN) & 0xFFFFFFFF


def daz(a):
    if exponent_of(a) == 0:
        return a & SIGN
    return a


def unpack(a):
    """Finite, non-zero a (after DAZ) as (signed integer m, exponent e), value m * 2**e."""
    exponent = exponent_of(a)
    significand = fraction_of(a) | (1 << 23)
    if sign_of(a):
        significand = -significand
    return significand, exponent - 150


def pack(negative, magnitude, exponent):
    """Round magnitude * 2**exponent (magnitude > 0) to FP32: RNE at 24 bits, then overflow and flush."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= 24 - length
        exponent -= 24 - length

    sign = SIGN if negative else 0
    top = exponent + 23
    if top >= 128:
        return sign | POS_INF
    if top < -126:
        return sign
    return sign | ((top + 127) << 23) | (magnitude - (1 << 23))


def fma(a, b, c):
    operations[0] += 1
    a = daz(a)
    b = daz(b)
    c = daz(c)

    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    product_sign = sign_of(a) ^ sign_of(b)
    product_inf = is_inf(a) or is_inf(b)
    product_zero = is_zero(a) or is_zero(b)
    if product_inf and product_zero:
        return NAN
    if product_inf:
        if is_inf(c) and sign_of(c) != product_sign:
            return NAN
        return POS_INF | (product_sign << 31)
    if is_inf(c):
        return c

    if product_zero:
        product, product_exp = 0, 0
    else:
        ma, ea = unpack(a)
        mb, eb = unpack(b)
        product, product_exp = ma * mb, ea + eb
    if is_zero(c):
        addend, addend_exp = 0, 0
    else:
        addend, addend_exp = unpack(c)

    if product == 0 and addend == 0:
        return (product_sign & sign_of(c)) << 31

    # align both terms to the smaller exponent; the sum is then exact
    if product == 0:
        total, exponent = addend, addend_exp
    elif addend == 0:
        total, exponent = product, product_exp
    else:
        exponent = min(product_exp, addend_exp)
        total = (product << (product_exp - exponent)) + (addend << (addend_exp - exponent))
    if total == 0:
        return POS_ZERO
    return pack(total < 0, abs(total), exponent)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(neg(b), ONE, a)


def i2f16(code):
    code = to_signed(code, 16)
    if code == 0:
        return POS_ZERO
    return pack(code < 0, abs(code), -15)


def i2f48(value, scale):
    value = to_signed(value, 48)
    if value == 0:
        return POS_ZERO
    return pack(value < 0, abs(value), -scale)


def q2f(code):
    code = to_signed(code, 16)
    if code == 0:
        return POS_ZERO
    return pack(code < 0, abs(code), -13)


def f2q(f):
    """FP32 to a Q2.13 code: (ok, code), code a signed integer (0 when not ok)."""
    if is_nan(f) or is_inf(f):
        return False, 0
    if exponent_of(f) == 0:
        return True, 0
    significand, exponent = unpack(f)
    magnitude = abs(significand)
    shift = -(exponent + 13)
    if shift <= 0:
        rounded = magnitude << -shift
    else:
        rounded = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (rounded & 1)):
            rounded += 1
    value = -rounded if significand < 0 else rounded
    if value < -32768 or value > 32767:
        return False, 0
    return True, value


def seed_table(index):
    divisor = 257 + 2 * index
    return (2 * 131072 + divisor) // (2 * divisor)


def recip_seed(a):
    a = daz(a)
    if is_nan(a):
        return NAN
    if is_zero(a):
        return (a & SIGN) | POS_INF
    if is_inf(a):
        return a & SIGN
    exponent = 253 - exponent_of(a)
    if exponent <= 0:
        return a & SIGN
    entry = seed_table(fraction_of(a) >> 16)
    return (a & SIGN) | (exponent << 23) | ((entry - 256) << 15)


def recip(a):
    r = recip_seed(a)
    for _ in range(2):
        e = fma(neg(a), r, ONE)
        r = fma(r, e, r)
    return r


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def from_float(x):
    """Python float to FP32 bits (RNE by the host; exact for values already in FP32)."""
    return struct.unpack("<I", struct.pack("<f", x))[0]


def to_fraction(a):
    """Exact value of a finite encoding (subnormals included, no DAZ)."""
    exponent = exponent_of(a)
    if exponent == 0xFF:
        raise ValueError("not finite: 0x%08x" % a)
    if exponent == 0:
        value = Fraction(fraction_of(a), 1 << 149)
    else:
        value = Fraction(fraction_of(a) | (1 << 23)) * Fraction(2) ** (exponent - 150)
    return -value if sign_of(a) else value


def from_fraction(value):
    """Exact rational to FP32 by the same rounding, overflow and flush rules as fma."""
    value = Fraction(value)
    if value == 0:
        return POS_ZERO
    negative = value < 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator
    # scale so that the quotient has at least 26 bits, keeping a sticky bit
    shift = max(0, 26 + denominator.bit_length() - numerator.bit_length())
    quotient, remainder = divmod(numerator << shift, denominator)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return pack(negative, quotient, -shift - 1)
