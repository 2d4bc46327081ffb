"""Exact integer scoring and refit products of the lanes.

A match is a tuple (X, Y, U, V) of signed int16 codes, and a hypothesis is a
sequence of eight signed Q2.13 codes h11, h12, h13, h21, h22, h23, h31, h32.
"""

SUM_NAMES = [
    "W", "X", "Y", "U", "V",
    "XX", "XY", "YY", "UX", "UY", "VX", "VY",
    "UXX", "UXY", "UYY", "VXX", "VXY", "VYY",
    "R2X", "R2Y", "R2XX", "R2XY", "R2YY",
]

SUM_SCALES = [0, 15, 15, 15, 15] + [30] * 7 + [29] * 6 + [28] * 2 + [27] * 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def residual(match, hyp):
    x, y, u, v = match
    h11, h12, h13, h21, h22, h23, h31, h32 = hyp
    den = h31 * x + h32 * y + (1 << 28)
    nu = h11 * x + h12 * y + h13 * (1 << 15)
    nv = h21 * x + h22 * y + h23 * (1 << 15)
    d16 = clamp(den >> 14, -32768, 32767)
    ru = u * d16 - 2 * nu
    rv = v * d16 - 2 * nv
    error = abs(ru) + abs(rv)
    return min(error >> 14, 65535)


def weight(match, hyp, thr):
    thr &= 0xFFFF
    error = residual(match, hyp)
    if error < (thr >> 3):
        return 8
    if error < (thr >> 2):
        return 4
    if error < (thr >> 1):
        return 2
    if error < thr:
        return 1
    return 0


def is_inlier(match, hyp, thr):
    return residual(match, hyp) < (thr & 0xFFFF)


def count(matches, hyp, thr):
    thr &= 0xFFFF
    return sum(1 for match in matches if residual(match, hyp) < thr)


def products(match):
    """The 23 unweighted terms of one match, in sum order."""
    x, y, u, v = match
    xx, xy, yy = x * x, x * y, y * y
    ux, uy, vx, vy = u * x, u * y, v * x, v * y
    r2 = u * u + v * v
    r2h = r2 >> 17
    uxh, uyh, vxh, vyh = ux >> 16, uy >> 16, vx >> 16, vy >> 16
    r2x, r2y = r2h * x, r2h * y
    r2xh, r2yh = r2x >> 16, r2y >> 16
    return [
        1, x, y, u, v,
        xx, xy, yy, ux, uy, vx, vy,
        uxh * x, uxh * y, uyh * y, vxh * x, vxh * y, vyh * y,
        r2x, r2y, r2xh * x, r2xh * y, r2yh * y,
    ]


def sums(matches, hyp, thr):
    """The 23 refit sums of a pass over all matches, as signed 48-bit integers."""
    totals = [0] * 23
    for match in matches:
        w = weight(match, hyp, thr)
        if w == 0:
            continue
        for index, term in enumerate(products(match)):
            totals[index] += w * term
    for total in totals:
        assert -(1 << 47) <= total < (1 << 47)
    return totals


def pack_sums(totals):
    """sums[48*j +: 48] as one integer, for comparison with the accumulator bus."""
    packed = 0
    for index, total in enumerate(totals):
        packed |= (total & ((1 << 48) - 1)) << (48 * index)
    return packed
