"""Bit-exact minimal solve and refit of the solver."""

import fp32
from fp32 import fma, mul, neg, recip, i2f16, i2f48, f2q, ONE, POS_ZERO
from scoring import SUM_NAMES, SUM_SCALES

TRIPLES = [(0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)]


def area(points, triple):
    a, b, c = triple
    xa, ya = points[a]
    xb, yb = points[b]
    xc, yc = points[c]
    return (xb - xa) * (yc - ya) - (yb - ya) * (xc - xa)


def pretest(records, area_min):
    """True when every triangle of both images has |area| >= AREA_MIN."""
    area_min &= 0xFFFFFFFF
    for image in ((0, 1), (2, 3)):
        points = [(record[image[0]], record[image[1]]) for record in records]
        for triple in TRIPLES:
            if abs(area(points, triple)) < area_min:
                return False
    return True


def build(records):
    rows = []
    for x_code, y_code, u_code, v_code in records:
        x, y, u, v = i2f16(x_code), i2f16(y_code), i2f16(u_code), i2f16(v_code)
        rows.append([x, y, ONE, POS_ZERO, POS_ZERO, POS_ZERO,
                     neg(mul(u, x)), neg(mul(u, y)), u])
        rows.append([POS_ZERO, POS_ZERO, POS_ZERO, x, y, ONE,
                     neg(mul(v, x)), neg(mul(v, y)), v])
    return rows


def magnitude(word):
    return word & 0x7FFFFFFF


def attempt(records, pivot_min, area_min):
    """Minimal solve of four (X, Y, U, V) records: ('pretest' | 'late' | 'ok', codes or None)."""
    if not pretest(records, area_min):
        return "pretest", None

    rows = build(records)
    pivot_limit = magnitude(pivot_min)
    reciprocals = [0] * 8
    for k in range(8):
        pivot = k
        for i in range(k + 1, 8):
            if magnitude(rows[i][k]) > magnitude(rows[pivot][k]):
                pivot = i
        if fp32.is_nan(rows[pivot][k]) or magnitude(rows[pivot][k]) < pivot_limit:
            return "late", None
        rows[k], rows[pivot] = rows[pivot], rows[k]
        reciprocals[k] = recip(rows[k][k])
        for i in range(k + 1, 8):
            factor = neg(mul(rows[i][k], reciprocals[k]))
            for j in range(k + 1, 9):
                rows[i][j] = fma(factor, rows[k][j], rows[i][j])

    coefficients = [0] * 8
    for i in range(7, -1, -1):
        total = rows[i][8]
        for j in range(i + 1, 8):
            total = fma(neg(rows[i][j]), coefficients[j], total)
        coefficients[i] = mul(total, reciprocals[i])

    return round_codes(coefficients, "late")


def round_codes(coefficients, failure):
    codes = []
    for word in coefficients:
        ok, code = f2q(word)
        if not ok:
            return failure, None
        codes.append(code)
    return "ok", codes


def normal_equations(totals):
    """N (8 x 8) and r as FP32 words from the 23 sums."""
    value = {name: i2f48(total, scale) for name, total, scale in zip(SUM_NAMES, totals, SUM_SCALES)}
    zero = POS_ZERO
    upper = {
        (0, 0): value["XX"], (0, 1): value["XY"], (0, 2): value["X"],
        (1, 1): value["YY"], (1, 2): value["Y"], (2, 2): value["W"],
        (3, 3): value["XX"], (3, 4): value["XY"], (3, 5): value["X"],
        (4, 4): value["YY"], (4, 5): value["Y"], (5, 5): value["W"],
        (0, 6): neg(value["UXX"]), (0, 7): neg(value["UXY"]),
        (1, 6): neg(value["UXY"]), (1, 7): neg(value["UYY"]),
        (2, 6): neg(value["UX"]), (2, 7): neg(value["UY"]),
        (3, 6): neg(value["VXX"]), (3, 7): neg(value["VXY"]),
        (4, 6): neg(value["VXY"]), (4, 7): neg(value["VYY"]),
        (5, 6): neg(value["VX"]), (5, 7): neg(value["VY"]),
        (6, 6): value["R2XX"], (6, 7): value["R2XY"], (7, 7): value["R2YY"],
    }
    matrix = [[zero] * 8 for _ in range(8)]
    for (i, j), word in upper.items():
        matrix[i][j] = word
        matrix[j][i] = word
    right = [value["UX"], value["UY"], value["U"], value["VX"], value["VY"], value["V"],
             neg(value["R2X"]), neg(value["R2Y"])]
    return matrix, right


def below(word, limit):
    """Signed FP32 compare word < limit on the encodings' real values (-0 equals +0)."""
    def key(bits):
        if bits & 0x80000000:
            return -(bits & 0x7FFFFFFF)
        return bits
    return key(word) < key(limit)


def refit(totals, pivot_min):
    """LDL^T solve of the normal equations: (ok, codes or None)."""
    matrix, right = normal_equations(totals)
    lower = [[0] * 8 for _ in range(8)]
    scaled = [[0] * 8 for _ in range(8)]
    reciprocals = [0] * 8

    for j in range(8):
        d = matrix[j][j]
        for k in range(j):
            d = fma(neg(scaled[j][k]), lower[j][k], d)
        if fp32.is_nan(d) or below(d, pivot_min):
            return False, None
        reciprocals[j] = recip(d)
        for i in range(j + 1, 8):
            w = matrix[j][i]
            for k in range(j):
                w = fma(neg(scaled[i][k]), lower[j][k], w)
            scaled[i][j] = w
            lower[i][j] = mul(w, reciprocals[j])

    forward = [0] * 8
    for i in range(8):
        z = right[i]
        for k in range(i):
            z = fma(neg(lower[i][k]), forward[k], z)
        forward[i] = z

    diagonal = [mul(forward[i], reciprocals[i]) for i in range(8)]

    coefficients = [0] * 8
    for i in range(7, -1, -1):
        t = diagonal[i]
        for k in range(i + 1, 8):
            t = fma(neg(lower[k][i]), coefficients[k], t)
        coefficients[i] = t

    status, codes = round_codes(coefficients, "fail")
    return status == "ok", codes


def counted(function, *arguments):
    """Run a solve and return (its result, the number of FMA issues it made)."""
    start = fp32.operations[0]
    result = function(*arguments)
    return result, fp32.operations[0] - start
