import math

from .hub import FRAME_WORDS, MASK32, SLOTS, SYNC, sample_slot


class PortStream:
    """Raw words of one receive port, indexed by the ring cycle in which the PHY drives them."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.data = [0] * (cycles + 2)
        self.valid = [1] * (cycles + 2)
        self.frame = [0] * (cycles + 2)

    def insert_gap(self, t, length, junk=0xDEADBEEF):
        for values, fill in ((self.data, junk), (self.valid, 0), (self.frame, 0)):
            values[t:t] = [fill] * length
            del values[self.cycles + 2:]

    def word(self, t):
        if t < 0 or t >= self.cycles:
            return 1, 0, 0
        return self.valid[t], self.frame[t], self.data[t]

    def place(self, bit_position, words, marker=True):
        index = bit_position // 32
        offset = bit_position % 32
        for j, word in enumerate(words):
            self._put(index + j, offset, word)
        if marker and index < self.cycles:
            self.frame[index] = 1

    def _put(self, index, offset, word):
        if index >= self.cycles:
            return
        if offset == 0:
            self.data[index] = word
            return
        keep_high = (MASK32 << (32 - offset)) & MASK32
        self.data[index] = (self.data[index] & keep_high) | (word >> offset)
        if index + 1 < self.cycles:
            keep_low = MASK32 >> offset
            self.data[index + 1] = (self.data[index + 1] & keep_low) | ((word << (32 - offset)) & MASK32)


def last_word_arrival(bit_position, word_index):
    # the PHY drives raw word i in ring cycle i and the hub samples it at the start of cycle i + 1
    return (bit_position + 32 * word_index + 31) // 32 + 1


def voltage_wave(ring, k, time):
    phase = 2 * math.pi * (time / 4000.0 + k / 128.0 + ring / 4.0)
    ripple = ((k * 131 + time * 7) % 97) - 48
    value = 32000 + int(15000 * math.sin(phase)) + ripple
    return max(0, min(65535, value))


class RingPlan:
    """What one ring's PHYs return, frame by frame."""

    def __init__(self, ring, frames, delay_cw=24, delay_ccw=21, offset_cw=0, offset_ccw=0):
        self.ring = ring
        self.frames = frames
        self.delay = {0: delay_cw, 1: delay_ccw}
        self.offset = {0: offset_cw, 1: offset_ccw}
        self.delay_by_frame = {}
        self.offset_by_frame = {}
        self.reach = {}
        self.corrupt = {}
        self.marker_edits = {}
        self.extra_markers = []
        self.lone_markers = []
        self.gaps = []
        self.sample_override = {}
        self.idle_word = {0: 0, 1: 0}

    def set_break(self, frames, cw_from, ccw_to):
        # clockwise reaches cw_from..127, counterclockwise 0..ccw_to
        for m in frames:
            self.reach[m] = (cw_from, ccw_to)

    def reach_of(self, m):
        return self.reach.get(m, (0, SLOTS - 1))

    def delay_of(self, m, d):
        return self.delay_by_frame.get((m, d), self.delay[d])

    def offset_of(self, m, d):
        return self.offset_by_frame.get((m, d), self.offset[d])

    def start_bit(self, m, d):
        return 32 * (FRAME_WORDS * m + self.delay_of(m, d)) + self.offset_of(m, d)


def build_streams(plans, cycles):
    streams = {}
    for plan in plans:
        r = plan.ring
        for d in (0, 1):
            streams[(r, d)] = PortStream(cycles)
            streams[(r, d)].data = [plan.idle_word[d]] * (cycles + 2)
        history = {}
        for m in plan.frames:
            cw_from, ccw_to = plan.reach_of(m)
            starts = {d: plan.start_bit(m, d) for d in (0, 1)}
            frame_words = {d: [SYNC] + [0] * 16 for d in (0, 1)}
            for k in range(SLOTS):
                reachable = {0: k >= cw_from, 1: k <= ccw_to}
                arrivals = {d: last_word_arrival(starts[d], 18 + 2 * k) for d in (0, 1)}
                live = [arrivals[d] for d in (0, 1) if reachable[d]]
                override = plan.sample_override.get((m, k)) or {}
                base = min(live) if live else arrivals[0]
                lag = override.get("lag", 6 + (k * 37 + r * 11 + m * 5) % 150)
                time = base - lag
                if "after_previous" in override and (m - 1, k) in history:
                    time = history[(m - 1, k)][0] + override["after_previous"]
                voltage = voltage_wave(r, k, time)
                status = 1 if (k + m) % 11 else (k + m + r) % 16
                voltage = override.get("voltage", voltage)
                status = override.get("status", status)
                history[(m, k)] = (time, voltage)
                for d in (0, 1):
                    if reachable[d]:
                        age = arrivals[d] - time
                        if not 0 <= age < 4096:
                            raise ValueError("age out of range ring %d frame %d slot %d" % (r, m, k))
                        word_a, word_b = sample_slot(k, voltage, status, age)
                    else:
                        word_a, word_b = 0, 0
                    kind = plan.corrupt.get((m, d, k))
                    if kind == "crc":
                        word_b ^= 0x0001
                    elif kind == "data":
                        word_a ^= 0x00010000
                    elif kind == "number":
                        word_a, word_b = sample_slot((k + 1) % SLOTS, voltage, status, 0)
                    elif kind == "silent":
                        word_a, word_b = 0, 0
                    frame_words[d] += [word_a, word_b]
            for d in (0, 1):
                words = frame_words[d] + [0] * (FRAME_WORDS - len(frame_words[d]))
                edit = plan.marker_edits.get((m, d))
                marker = edit is None
                streams[(r, d)].place(starts[d], words, marker=marker)
                if edit is not None and edit[0] == "shift":
                    index = starts[d] // 32 + edit[1]
                    streams[(r, d)].frame[index] = 1
        for m, d, index in plan.extra_markers:
            streams[(r, d)].frame[plan.start_bit(m, d) // 32 + index] = 1
        for d, t in plan.lone_markers:
            streams[(r, d)].frame[t] = 1
        for t, d, length in plan.gaps:
            streams[(r, d)].insert_gap(t, length)
    return streams
