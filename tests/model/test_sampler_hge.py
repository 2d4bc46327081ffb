import random

import fp32
import hge
import sampler
from sampler import Sampler, schedule_word

IDENTITY_WORDS = [0x3F800000, 0, 0, 0, 0x3F800000, 0, 0, 0, 0]


def test_xorshift_known_values():
    # the 13/17/5 generator: 1 -> 270369 -> 67634689
    assert sampler.step(1) == 270369
    assert sampler.step(270369) == 67634689
    state = 0x2545F491
    seen = set()
    for _ in range(1000):
        state = sampler.step(state)
        assert 0 < state < 1 << 32
        seen.add(state)
    assert len(seen) == 1000


def test_zero_seed_acts_as_one():
    assert Sampler(0, [], 0, 100).state == 1


def test_draws_are_distinct_and_in_range():
    draws = Sampler(12345, [], 0, 10)
    for _ in range(500):
        indices, size = draws.draw()
        assert size == 10
        assert len(set(indices)) == 4
        assert all(0 <= index < 10 for index in indices)


def test_first_draw_by_hand():
    draws = Sampler(1, [], 0, 100)
    state = 1
    expected = []
    while len(expected) < 4:
        state = sampler.step(state)
        index = ((state >> 16) * 100) >> 16
        if index not in expected:
            expected.append(index)
    assert draws.draw() == (expected, 100)


def schedule_sizes(words, frame_n, draws):
    source = Sampler(7, words, len(words), frame_n)
    return [source.draw()[1] for _ in range(draws)]


POINTER_WORDS = [schedule_word(2, 8), schedule_word(2, 16), schedule_word(5, 3000), schedule_word(7, 50)]
# word 1 is passed together with word 0 at draw 2, n clamps to N, then n = N after the last word
POINTER_SIZES = [8, 8, 1000, 1000, 1000, 50, 50, 1000, 1000]


def test_schedule_pointer():
    assert schedule_sizes(POINTER_WORDS, 1000, 9) == POINTER_SIZES
    assert schedule_sizes([schedule_word(3, 1)], 6, 4) == [4, 4, 4, 6]


def test_schedule_check_catches_wrong_word():
    broken = list(POINTER_WORDS)
    broken[1] = schedule_word(3, 16)
    assert schedule_sizes(broken, 1000, 9) != POINTER_SIZES


def test_schedule_length_limits():
    words = [schedule_word(1000, 8)] * 256
    assert Sampler(1, words, 0x1FF, 100).length == 256
    assert Sampler(1, words, 0x200, 100).length == 0


def project(h, x, y):
    den = h[6] * x + h[7] * y + 1
    return (h[0] * x + h[1] * y + h[2]) / den, (h[3] * x + h[4] * y + h[5]) / den


def clean_frame(seed, count, outliers=0.2):
    rng = random.Random(seed)
    h = [1.05, 0.04, 0.05, -0.03, 0.97, -0.04, 0.05, -0.06]
    matches = []
    for _ in range(count):
        x, y = rng.uniform(-0.8, 0.8), rng.uniform(-0.8, 0.8)
        if rng.random() < outliers:
            matches.append(tuple(rng.randint(-30000, 30000) for _ in range(4)))
        else:
            u, v = project(h, x, y)
            matches.append((round(x * 32768), round(y * 32768),
                            round(u * 32768) + rng.randint(-6, 6), round(v * 32768) + rng.randint(-6, 6)))
    return matches, [round(value * 8192) for value in h]


def test_short_frames_give_identity():
    for size in range(4):
        words, trace = hge.estimate([(1, 2, 3, 4)] * size, {}, [])
        assert words == IDENTITY_WORDS
        assert trace.draws == 0


def test_estimate_finds_the_homography():
    matches, codes = clean_frame(1, 300)
    words, trace = hge.estimate(matches, {"seed": 99}, [])
    assert trace.stop == "confidence"
    assert words[8] == trace.count and trace.count > 200
    found = [fp32.f2q(word)[1] for word in words[:8]]
    assert all(abs(a - b) < 20 for a, b in zip(found, codes))
    assert trace.refits >= 1
    assert trace.score_tests() == 300 * trace.hypotheses


def test_stop_rule_is_exact():
    assert hge.stop_reached(1, 100, 256, 100)
    assert not hge.stop_reached(1, 99, 256, 100)
    assert hge.stop_reached(2, 84, 0x49B, 100) == (2 * 84 ** 4 * 256 >= 0x49B * 100 ** 4)
    assert not hge.stop_reached(1000, 0, 0, 100)


def test_max_draws_ends_degenerate_frames():
    words, trace = hge.estimate([(5, 5, 5, 5)] * 50, {"max_draws": 17}, [])
    assert words == IDENTITY_WORDS
    assert (trace.draws, trace.rejects, trace.pretest_rejects, trace.stop) == (17, 17, 17, "max_draws")
    words, trace = hge.estimate([(5, 5, 5, 5)] * 50, {"max_draws": 0}, [])
    assert trace.draws == 0 and words == IDENTITY_WORDS


def test_last_draw_is_still_scored():
    matches, _ = clean_frame(2, 100, outliers=0.0)
    words, trace = hge.estimate(matches, {"max_draws": 1, "stop_log": 0xFFFF}, [])
    assert trace.draws == 1 and trace.hypotheses == 1 and words[8] > 0


def test_result_words_are_exact():
    words = hge.result_words([8192, -1, 32767, -32768, 0, 1, 2, 3], 2048)
    assert words[0] == 0x3F800000
    assert words[2] == fp32.from_float(32767 / 8192)
    assert words[3] == 0xC0800000
    assert words[4] == 0
    assert words[8] == 2048


def test_split_frames_overrun():
    beats = [((index, 0, 0, 0), index == 2099) for index in range(2100)]
    beats += [((7, 7, 7, 7), index == 4) for index in range(5)]
    frames = hge.split_frames(beats)
    assert [(len(matches), overrun) for matches, overrun in frames] == [(2048, True), (5, False)]
    assert frames[0][0][-1] == (2047, 0, 0, 0)


def test_split_frames_tlast_on_2048th_and_no_tail():
    beats = [((index, 0, 0, 0), index == 2047) for index in range(2048)]
    beats += [((1, 1, 1, 1), False), ((2, 2, 2, 2), True)]
    frames = hge.split_frames(beats)
    assert [(len(matches), overrun) for matches, overrun in frames] == [(2048, False), (2, False)]
    # 2,048 beats without tlast: the next frame's beats up to its tlast are dropped
    beats = [((index, 0, 0, 0), False) for index in range(2048)]
    beats += [((1, 1, 1, 1), False), ((2, 2, 2, 2), True), ((3, 3, 3, 3), True)]
    frames = hge.split_frames(beats)
    assert [(len(matches), overrun) for matches, overrun in frames] == [(2048, True), (1, False)]
