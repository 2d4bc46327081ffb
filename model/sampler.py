"""PROSAC sampler: schedule of n and xorshift draws of four distinct indices."""

MASK32 = 0xFFFFFFFF


def step(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class Sampler:
    def __init__(self, seed, schedule, sched_len, frame_n):
        self.state = (seed & MASK32) or 1
        self.schedule = schedule
        self.length = min(sched_len & 0x1FF, 256)
        self.frame_n = frame_n
        self.pointer = 0
        self.draws = 0

    def subset_size(self):
        while self.pointer < self.length and self.draws >= (self.schedule[self.pointer] >> 12):
            self.pointer += 1
        if self.pointer < self.length:
            n = self.schedule[self.pointer] & 0xFFF
        else:
            n = self.frame_n
        return min(max(n, 4), self.frame_n)

    def draw(self):
        """Four distinct match indices below n_eff, and n_eff."""
        size = self.subset_size()
        indices = []
        while len(indices) < 4:
            self.state = step(self.state)
            index = ((self.state >> 16) * size) >> 16
            if index not in indices:
                indices.append(index)
        self.draws += 1
        return indices, size


def schedule_word(threshold, n):
    return ((threshold & 0xFFFFF) << 12) | (n & 0xFFF)
