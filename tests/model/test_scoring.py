import random

import pytest

import scoring

IDENTITY = [8192, 0, 0, 0, 8192, 0, 0, 0]


def residual_by_floats(match, hyp):
    """Independent residual in code units: L1 reprojection error scaled by the denominator."""
    x, y, u, v = (value / 32768 for value in match)
    h = [value / 8192 for value in hyp]
    den = h[6] * x + h[7] * y + 1.0
    nu = h[0] * x + h[1] * y + h[2]
    nv = h[3] * x + h[4] * y + h[5]
    return (abs(u * den - nu) + abs(v * den - nv)) * 32768


def residual_mismatches(implementation, count, seed):
    rng = random.Random(seed)
    bad = []
    for _ in range(count):
        match = tuple(rng.randint(-30000, 30000) for _ in range(4))
        hyp = [rng.randint(-12000, 12000) for _ in range(6)] + [rng.randint(-3000, 3000) for _ in range(2)]
        got = implementation(match, hyp)
        want = residual_by_floats(match, hyp)
        # the fixed-point form truncates den to 16 bits and each term by 2**14
        if want < 60000 and abs(got - want) > 3 + want * 0.002:
            bad.append((match, hyp, got, want))
    return bad


def sums_by_names(matches, hyp, thr):
    """Second form of the 23 sums, written from the product names."""
    totals = dict.fromkeys(scoring.SUM_NAMES, 0)
    for x, y, u, v in matches:
        w = scoring.weight((x, y, u, v), hyp, thr)
        r2h = (u * u + v * v) >> 17
        terms = {
            "W": 1, "X": x, "Y": y, "U": u, "V": v,
            "XX": x * x, "XY": x * y, "YY": y * y,
            "UX": u * x, "UY": u * y, "VX": v * x, "VY": v * y,
            "UXX": ((u * x) >> 16) * x, "UXY": ((u * x) >> 16) * y, "UYY": ((u * y) >> 16) * y,
            "VXX": ((v * x) >> 16) * x, "VXY": ((v * x) >> 16) * y, "VYY": ((v * y) >> 16) * y,
            "R2X": r2h * x, "R2Y": r2h * y,
            "R2XX": ((r2h * x) >> 16) * x, "R2XY": ((r2h * x) >> 16) * y, "R2YY": ((r2h * y) >> 16) * y,
        }
        for name in scoring.SUM_NAMES:
            totals[name] += w * terms[name]
    return [totals[name] for name in scoring.SUM_NAMES]


def random_scene(seed, count):
    rng = random.Random(seed)
    matches = []
    for _ in range(count):
        x, y = rng.randint(-30000, 30000), rng.randint(-30000, 30000)
        if rng.random() < 0.7:
            u = max(-32768, min(32767, x + rng.randint(-80, 80)))
            v = max(-32768, min(32767, y + rng.randint(-80, 80)))
        else:
            u, v = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        matches.append((x, y, u, v))
    return matches


def test_residual_against_floats():
    assert residual_mismatches(scoring.residual, 20000, 1) == []


def test_residual_check_catches_bad_residual():
    def wrong(match, hyp):
        return scoring.residual((match[0], match[1], match[2], -match[3]), hyp)
    assert residual_mismatches(wrong, 500, 2)


def test_residual_by_hand():
    # identity maps (x, y) to itself: zero error
    assert scoring.residual((1000, -2000, 1000, -2000), IDENTITY) == 0
    # u off by 100 codes: ru = 100 * 2**14, e16 = 100
    assert scoring.residual((1000, -2000, 1100, -2000), IDENTITY) == 100
    assert scoring.residual((1000, -2000, 900, -1900), IDENTITY) == 200
    # saturation of e16
    assert scoring.residual((-32768, -32768, 32767, 32767), [-32768] * 6 + [0, 0]) == 65535


def test_residual_clamps_denominator():
    # den >>> 14 is 2**14 + 16383 and clamps to 32767
    hyp = [0, 0, 0, 0, 0, 0, 32767, 32767]
    d16 = min(((32767 * 32767 * 2) + (1 << 28)) >> 14, 32767)
    assert d16 == 32767
    assert scoring.residual((32767, 32767, 2, 0), hyp) == (2 * 32767) >> 14


def test_weights_and_count():
    thr = 0x80
    base = (0, 0, 0, 0)
    assert scoring.weight(base, IDENTITY, thr) == 8
    assert scoring.weight((0, 0, 15, 0), IDENTITY, thr) == 8
    assert scoring.weight((0, 0, 16, 0), IDENTITY, thr) == 4
    assert scoring.weight((0, 0, 31, 0), IDENTITY, thr) == 4
    assert scoring.weight((0, 0, 32, 0), IDENTITY, thr) == 2
    assert scoring.weight((0, 0, 64, 0), IDENTITY, thr) == 1
    assert scoring.weight((0, 0, 127, 0), IDENTITY, thr) == 1
    assert scoring.weight((0, 0, 128, 0), IDENTITY, thr) == 0
    matches = [(0, 0, offset, 0) for offset in range(0, 200, 10)]
    assert scoring.count(matches, IDENTITY, thr) == 13
    assert scoring.count(matches, IDENTITY, 0) == 0
    assert scoring.is_inlier((0, 0, 127, 0), IDENTITY, thr)
    assert not scoring.is_inlier((0, 0, 128, 0), IDENTITY, thr)


def test_sums_two_forms_agree():
    matches = random_scene(3, 600)
    rng = random.Random(4)
    for _ in range(5):
        hyp = [8192 + rng.randint(-30, 30), rng.randint(-30, 30), rng.randint(-30, 30),
               rng.randint(-30, 30), 8192 + rng.randint(-30, 30), rng.randint(-30, 30),
               rng.randint(-10, 10), rng.randint(-10, 10)]
        assert scoring.sums(matches, hyp, 0x80) == sums_by_names(matches, hyp, 0x80)


def test_sums_check_catches_swapped_term():
    matches = random_scene(5, 200)
    swapped = sums_by_names(matches, IDENTITY, 0x80)
    swapped[13], swapped[14] = swapped[14], swapped[13]
    assert scoring.sums(matches, IDENTITY, 0x80) != swapped


def test_products_fit_their_widths():
    corners = [-32768, -1, 0, 1, 32767]
    for x in corners:
        for y in corners:
            for u in corners:
                for v in corners:
                    terms = scoring.products((x, y, u, v))
                    assert all(abs(term) <= 1 << 30 for term in terms)
                    r2h = (u * u + v * v) >> 17
                    assert -32768 <= r2h <= 32767
                    assert -32768 <= (u * x) >> 16 <= 32767


def test_sums_worst_case_fits_48_bits():
    worst = [(-32768, -32768, -32768, -32768)] * 2048
    totals = scoring.sums(worst, IDENTITY, 0x80)
    assert totals[5] == 8 * 2048 * (1 << 30)


def test_sums_overflow_check_fires():
    worst = [(-32768, -32768, -32768, -32768)] * 16384
    with pytest.raises(AssertionError):
        scoring.sums(worst, IDENTITY, 0x80)


def test_pack_sums():
    totals = list(range(-11, 12))
    packed = scoring.pack_sums(totals)
    for index, total in enumerate(totals):
        assert scoring.signed(packed >> (48 * index), 48) == total
