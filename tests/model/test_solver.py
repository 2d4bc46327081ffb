import random
from fractions import Fraction

import fp32
import scoring
import solver

PIVOT_MIN = 0x358637BD
AREA_MIN = 0x00010000


def project(h, x, y):
    den = h[6] * x + h[7] * y + 1
    return (h[0] * x + h[1] * y + h[2]) / den, (h[3] * x + h[4] * y + h[5]) / den


def sample(rng, h, noise=0):
    records = []
    for _ in range(4):
        while True:
            x, y = rng.uniform(-0.9, 0.9), rng.uniform(-0.9, 0.9)
            u, v = project(h, x, y)
            if abs(u) < 0.95 and abs(v) < 0.95:
                break
        codes = [round(value * 32768) for value in (x, y, u, v)]
        codes[2] += rng.randint(-noise, noise)
        codes[3] += rng.randint(-noise, noise)
        records.append(tuple(codes))
    return records


def random_homography(rng):
    return [rng.uniform(0.7, 1.3), rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3),
            rng.uniform(-0.3, 0.3), rng.uniform(0.7, 1.3), rng.uniform(-0.3, 0.3),
            rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3)]


def exact_solution(records):
    """Exact rational DLT solve of the four records."""
    rows = []
    for x, y, u, v in records:
        x, y, u, v = (Fraction(value, 32768) for value in (x, y, u, v))
        rows.append([x, y, 1, 0, 0, 0, -u * x, -u * y, u])
        rows.append([0, 0, 0, x, y, 1, -v * x, -v * y, v])
    for k in range(8):
        pivot = max(range(k, 8), key=lambda i: abs(rows[i][k]))
        rows[k], rows[pivot] = rows[pivot], rows[k]
        for i in range(k + 1, 8):
            factor = rows[i][k] / rows[k][k]
            rows[i] = [a - factor * b for a, b in zip(rows[i], rows[k])]
    h = [Fraction(0)] * 8
    for i in range(7, -1, -1):
        h[i] = (rows[i][8] - sum(rows[i][j] * h[j] for j in range(i + 1, 8))) / rows[i][i]
    return h


def solve_mismatches(attempt, count, seed):
    """Samples whose FP32 solve is off the exact code by more than 8 codes plus 0.1 %.

    FP32 rounding in a poorly conditioned sample moves large coefficients by a few codes.
    """
    rng = random.Random(seed)
    bad = []
    checked = 0
    while checked < count:
        records = sample(rng, random_homography(rng))
        status, codes = attempt(records, PIVOT_MIN, AREA_MIN)
        exact = [round(value * 8192) for value in exact_solution(records)]
        if status != "ok":
            # a reject is right only for a degenerate or out-of-range sample
            if all(-32768 <= code <= 32767 for code in exact) and solver.pretest(records, AREA_MIN):
                bad.append((records, status, exact))
            checked += 1
            continue
        if any(abs(a - b) > 8 + abs(b) // 1000 for a, b in zip(codes, exact)):
            bad.append((records, codes, exact))
        checked += 1
    return bad


def test_attempt_matches_exact_solution():
    assert solve_mismatches(solver.attempt, 300, 1) == []


def test_solution_check_catches_bad_reciprocal(monkeypatch):
    good_recip = solver.recip

    def rough_recip(word):
        return fp32.recip_seed(word) if word & 0x10000 else good_recip(word)

    monkeypatch.setattr(solver, "recip", rough_recip)
    assert solve_mismatches(solver.attempt, 100, 2)


def test_pretest_rejects_collinear_and_repeats():
    line = [(1000 * t, 500 * t - 300, -700 * t, 900 * t) for t in (-20, -3, 5, 17)]
    assert solver.attempt(line, PIVOT_MIN, AREA_MIN) == ("pretest", None)
    rng = random.Random(3)
    records = sample(rng, random_homography(rng))
    repeated = [records[0], records[1], records[2], records[1]]
    assert solver.attempt(repeated, PIVOT_MIN, AREA_MIN) == ("pretest", None)
    # collinear in the second image alone
    second = [(r[0], r[1], 1000 * t, -2000 * t) for r, t in zip(records, (-3, -1, 2, 5))]
    assert solver.attempt(second, PIVOT_MIN, AREA_MIN) == ("pretest", None)


def test_pretest_threshold_is_exact():
    records = [(0, 0, 0, 0), (256, 0, 256, 0), (0, 256, 0, 256), (256, 256, 300, 260)]
    # smallest |area| of the eight triangles
    smallest = min(abs(solver.area([(r[a], r[b]) for r in records], triple))
                   for a, b in ((0, 1), (2, 3)) for triple in solver.TRIPLES)
    assert solver.pretest(records, smallest)
    assert not solver.pretest(records, smallest + 1)
    assert solver.pretest(records, 0)


def test_late_reject_out_of_range():
    rng = random.Random(4)
    h = [4.5, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0]
    while True:
        records = sample(rng, h)
        if solver.pretest(records, AREA_MIN):
            break
    assert solver.attempt(records, PIVOT_MIN, AREA_MIN) == ("late", None)


def test_late_reject_on_pivot_with_area_check_off():
    records = [(1000, 1000, 2000, 2000)] * 4
    assert solver.attempt(records, PIVOT_MIN, 0) == ("late", None)
    assert solver.attempt(records, PIVOT_MIN, AREA_MIN) == ("pretest", None)


def test_attempt_operation_count():
    rng = random.Random(5)
    records = sample(rng, random_homography(rng))
    (status, _), operations = solver.counted(solver.attempt, records, PIVOT_MIN, AREA_MIN)
    assert status == "ok"
    # build 16, elimination 196 and reciprocals 32, back-substitution 36
    assert operations == 280


def scene(rng, h, count, noise):
    matches = []
    for _ in range(count):
        x, y = rng.uniform(-0.9, 0.9), rng.uniform(-0.9, 0.9)
        u, v = project(h, x, y)
        if rng.random() < 0.75 and abs(u) < 0.99 and abs(v) < 0.99:
            matches.append((round(x * 32768), round(y * 32768),
                            round(u * 32768) + rng.randint(-noise, noise),
                            round(v * 32768) + rng.randint(-noise, noise)))
        else:
            matches.append(tuple(rng.randint(-32000, 32000) for _ in range(4)))
    return matches


def test_refit_improves_and_counts():
    rng = random.Random(6)
    h = random_homography(rng)
    matches = scene(rng, h, 800, 10)
    rough = [round(value * 8192) + rng.randint(-40, 40) for value in h]
    totals = scoring.sums(matches, rough, 0x80)
    (result, operations) = solver.counted(solver.refit, totals, PIVOT_MIN)
    ok, codes = result
    assert ok
    assert operations == 208
    assert scoring.count(matches, codes, 0x80) >= scoring.count(matches, rough, 0x80)
    assert all(abs(a - round(b * 8192)) < 40 for a, b in zip(codes, h))


def test_refit_fails_on_too_few_inliers():
    totals = [0] * 23
    assert solver.refit(totals, PIVOT_MIN) == (False, None)
    # weights of three matches: the 8 x 8 system is singular
    matches = [(1000, 2000, 1000, 2000), (-5000, 300, -5000, 300), (7000, -9000, 7000, -9000)]
    totals = scoring.sums(matches, [8192, 0, 0, 0, 8192, 0, 0, 0], 0x80)
    assert solver.refit(totals, PIVOT_MIN)[0] is False


def test_refit_pivot_compare():
    assert solver.below(0x80000000, PIVOT_MIN)
    assert solver.below(0xBF800000, PIVOT_MIN)
    assert solver.below(PIVOT_MIN - 1, PIVOT_MIN)
    assert not solver.below(PIVOT_MIN, PIVOT_MIN)
    assert not solver.below(0x80000000, 0)
    assert solver.below(0xBF800000, 0xBF000000)


def test_normal_equations_layout():
    totals = [(index + 1) << 30 for index in range(23)]
    matrix, right = solver.normal_equations(totals)
    value = {name: fp32.i2f48(total, scale)
             for name, total, scale in zip(scoring.SUM_NAMES, totals, scoring.SUM_SCALES)}
    assert matrix[0][0] == value["XX"] and matrix[3][3] == value["XX"]
    assert matrix[7][1] == fp32.neg(value["UYY"])
    assert matrix[6][5] == fp32.neg(value["VX"])
    assert matrix[2][4] == 0
    assert right[6] == fp32.neg(value["R2X"])
    for i in range(8):
        for j in range(8):
            assert matrix[i][j] == matrix[j][i]
