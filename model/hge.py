"""Frame-level reference of the estimator.

estimate() runs the sequence that defines the result.  The hardware pipelines
it and must give the same nine result words.
"""

from dataclasses import dataclass, field

import fp32
import scoring
import solver
from sampler import Sampler

MAX_BEATS = 2048
IDENTITY = [8192, 0, 0, 0, 8192, 0, 0, 0]
REFIT_ITERATIONS = 4

DEFAULTS = {
    "inlier_thr": 0x00000080,
    "pivot_min": 0x358637BD,
    "area_min": 0x00010000,
    "max_draws": 0x00000400,
    "stop_log": 0x0000049B,
    "seed": 0x2545F491,
    "sched_len": 0,
}


@dataclass
class Trace:
    n: int = 0
    draws: int = 0
    rejects: int = 0
    pretest_rejects: int = 0
    hypotheses: int = 0
    refits: int = 0
    refit_passes: int = 0
    new_bests: int = 0
    count: int = 0
    stop: str = ""
    lines: list = field(default_factory=list)

    def note(self, text):
        self.lines.append(text)

    def score_tests(self):
        return self.n * self.hypotheses

    def score_cycles(self, lanes=4):
        """Scoring passes at one match per lane every two cycles, pipeline fill left out."""
        return self.hypotheses * 2 * -(-self.n // lanes)

    def refit_pass_cycles(self, lanes=4):
        return self.refit_passes * 4 * -(-self.n // lanes)

    def summary(self):
        return ("N %d draws %d rejects %d (pretest %d, late %d) hypotheses %d new_bests %d "
                "refits %d refit_passes %d count %d stop %s"
                % (self.n, self.draws, self.rejects, self.pretest_rejects,
                   self.rejects - self.pretest_rejects, self.hypotheses, self.new_bests,
                   self.refits, self.refit_passes, self.count, self.stop))


def codes_text(codes):
    return " ".join("%6d" % code for code in codes)


def result_words(codes, count):
    return [fp32.q2f(code) for code in codes] + [count & 0xFFFFFFFF]


def stop_reached(hypotheses, best_count, stop_log, frame_n):
    return best_count > 0 and hypotheses * best_count ** 4 * 256 >= (stop_log & 0xFFFF) * frame_n ** 4


def estimate(frame_matches, config, schedule):
    """Result words [9] and a Trace for one frame of (X, Y, U, V) matches."""
    settings = dict(DEFAULTS)
    settings.update(config)
    thr = settings["inlier_thr"] & 0xFFFF
    pivot_min = settings["pivot_min"] & 0xFFFFFFFF
    area_min = settings["area_min"] & 0xFFFFFFFF
    max_draws = settings["max_draws"] & 0xFFFF
    stop_log = settings["stop_log"] & 0xFFFF

    matches = list(frame_matches)
    frame_n = len(matches)
    trace = Trace(n=frame_n)
    if frame_n < 4:
        trace.stop = "short"
        trace.note("N %d < 4: identity, count 0" % frame_n)
        return result_words(IDENTITY, 0), trace

    sampler = Sampler(settings["seed"], schedule, settings["sched_len"], frame_n)
    best, best_count = list(IDENTITY), 0

    while True:
        if sampler.draws == max_draws:
            trace.stop = "max_draws"
            break
        draw_number = sampler.draws
        indices, size = sampler.draw()
        trace.draws = sampler.draws
        records = [matches[index] for index in indices]
        status, codes = solver.attempt(records, pivot_min, area_min)
        if status != "ok":
            trace.rejects += 1
            if status == "pretest":
                trace.pretest_rejects += 1
            trace.note("draw %d n %d idx %s reject %s" % (draw_number, size, indices, status))
            continue

        hypothesis_count = scoring.count(matches, codes, thr)
        trace.hypotheses += 1
        trace.note("draw %d n %d idx %s hyp %d [%s] count %d"
                   % (draw_number, size, indices, trace.hypotheses, codes_text(codes), hypothesis_count))

        if hypothesis_count > best_count:
            best, best_count, current = codes, hypothesis_count, codes
            trace.new_bests += 1
            trace.note("  new best %d" % best_count)

            # the first pass reruns the new best for its products, later ones come with each refit's count
            trace.refit_passes += 1
            for iteration in range(REFIT_ITERATIONS):
                totals = scoring.sums(matches, current, thr)
                trace.refits += 1
                ok, refined = solver.refit(totals, pivot_min)
                if not ok:
                    trace.note("  refit %d fail" % (iteration + 1))
                    break
                refined_count = scoring.count(matches, refined, thr)
                trace.refit_passes += 1
                trace.note("  refit %d [%s] count %d" % (iteration + 1, codes_text(refined), refined_count))
                if refined_count > best_count:
                    best, best_count, current = refined, refined_count, refined
                    trace.note("  new best %d" % best_count)
                else:
                    break

        if stop_reached(trace.hypotheses, best_count, stop_log, frame_n):
            trace.stop = "confidence"
            trace.note("stop after hypothesis %d" % trace.hypotheses)
            break

    trace.count = best_count
    trace.note("result [%s] count %d" % (codes_text(best), best_count))
    return result_words(best, best_count), trace


def split_frames(beats):
    """Frames from a beat stream of (match, tlast) pairs, with the overrun rule.

    A frame ends at its tlast beat or at its 2,048th beat.  After a 2,048th
    beat without tlast, beats are discarded up to and including the next
    tlast.  Returns a list of (matches, overrun) pairs.  A stream that ends
    inside a frame leaves that frame unfinished and it is not returned.
    """
    frames = []
    current = []
    discarding = False
    for match, last in beats:
        if discarding:
            if last:
                discarding = False
            continue
        current.append(match)
        if last or len(current) == MAX_BEATS:
            overrun = not last
            frames.append((current, overrun))
            current = []
            discarding = overrun
    return frames
