SYNC = 0x1ACFFC1D
FRAME_WORDS = 280
SLOTS = 128
RINGS = 4
CW = 0
CCW = 1
WRITE_LATENCY = 5
# a sample counts before frame m's start when its last ring word arrives by ring cycle 280m - 5
START_LEAD = 5
SUPPRESS_SPACING = 76
WINDOW_CYCLES = 300
MASK32 = 0xFFFFFFFF


class AmbiguousStimulus(Exception):
    pass


def crc16(value, bits):
    crc = 0xFFFF
    for position in range(bits - 1, -1, -1):
        bit = (value >> position) & 1
        top = (crc >> 15) & 1
        crc = (crc << 1) & 0xFFFF
        if bit ^ top:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    value = int.from_bytes(data, "big")
    return crc16(value, 8 * len(data))


def slot_crc(word_a, word_b):
    return crc16((word_a << 16) | (word_b >> 16), 48)


def pack_slot(submodule, word_a):
    high = (submodule & 0x7F) << 9
    crc = crc16((word_a << 16) | high, 48)
    return word_a, (high << 16) | crc


def sample_slot(submodule, voltage, status, age):
    word_a = ((voltage & 0xFFFF) << 16) | ((status & 0xF) << 12) | (age & 0xFFF)
    return pack_slot(submodule, word_a)


def command_slot(submodule, command):
    return pack_slot(submodule, command & MASK32)


def command_frame(commands):
    """The 280 words of a downstream frame carrying up to eight (submodule, command) pairs."""
    words = [SYNC]
    for i in range(8):
        words += list(command_slot(*commands[i])) if i < len(commands) else [0, 0]
    return words + [0] * (FRAME_WORDS - len(words))


def slot_good(k, word_a, word_b):
    return slot_crc(word_a, word_b) == (word_b & 0xFFFF) and (word_b >> 25) == k


# interpolation, bit-exact

def interpolate(newest, previous, t0):
    v2 = newest["voltage"]
    v1 = previous["voltage"]
    ds = (newest["time"] - previous["time"]) % 4096
    d0 = (t0 - newest["time"]) % 4096
    saturated = False
    if ds == 0:
        q = 0
    else:
        raw = (d0 * 4096) // ds
        if raw > 65535:
            saturated = True
        q = min(raw, 65535)
    delta = ((v2 - v1) * q + 2048) // 4096
    v = v2 + delta
    if v < 0:
        v = 0
        saturated = True
    elif v > 65535:
        v = 65535
        saturated = True
    return v, saturated


def result_word(number, samples, t0):
    word = (number & 0x1FF) << 23
    if len(samples) < 2:
        return word
    newest = samples[-1]
    v, saturated = interpolate(newest, samples[-2], t0)
    word |= (int(saturated) << 21) | (1 << 20) | (newest["status"] << 16) | v
    return word


def record_stats(words):
    total = 0
    count = 0
    low = (0xFFFF, 511)
    high = (0, 511)
    seen = False
    for number, word in enumerate(words):
        if not (word >> 20) & 1:
            continue
        v = word & 0xFFFF
        total += v
        count += 1
        if not seen or v < low[0]:
            low = (v, number)
        if not seen or v > high[0]:
            high = (v, number)
        seen = True
    beat_low = (low[1] << 16) | low[0]
    beat_high = (high[1] << 16) | high[0]
    return total & MASK32, count, beat_low, beat_high


# receive side

class Deframer:
    """Word alignment of one receive port, as seen at its ports."""

    def __init__(self):
        self.state = "idle"
        self.offset = 0
        self.raw = []
        self.first_time = 0

    def step(self, sampled, valid, frame, data):
        events = []
        if not valid:
            return events
        if frame:
            if self.state == "receive" and self.offset == 0 and self._last_word_of_slot(len(self.raw) - 1):
                raise AmbiguousStimulus("marker right after a slot's last word at offset 0, t=%d" % sampled)
            if self.state == "window":
                raise AmbiguousStimulus("marker on the word after a marker, t=%d" % sampled)
            self.state = "window"
            self.raw = [data]
            self.first_time = sampled
            return events
        if self.state == "window":
            window = (self.raw[0] << 32) | data
            found = None
            for offset in range(32):
                if (window >> (32 - offset)) & MASK32 == SYNC:
                    found = offset
                    break
            if found is None:
                self.state = "idle"
                events.append(("lost",))
                return events
            self.offset = found
            self.raw.append(data)
            self.state = "receive"
            sync_last = (found + 31) // 32
            events.append(("sync", sampled if sync_last == 1 else self.first_time))
            return events
        if self.state != "receive":
            return events
        self.raw.append(data)
        index = len(self.raw) - 1
        if self._last_word_of_slot(index):
            k = self._slot_of_last_word(index)
            word_a = self._aligned(17 + 2 * k)
            word_b = self._aligned(18 + 2 * k)
            events.append(("slot", k, word_a, word_b))
            if k == SLOTS - 1:
                events.append(("end",))
                self.state = "idle"
        return events

    def _last_word_index(self, k):
        return (self.offset + 32 * (18 + 2 * k) + 31) // 32

    def _last_word_of_slot(self, index):
        return self._slot_of_last_word(index) is not None

    def _slot_of_last_word(self, index):
        # slots end every 64 bits, so at most one slot ends in a raw word
        bits_end = 32 * index + 31
        k2 = bits_end - self.offset - 31 - 32 * 18
        if k2 < 0:
            return None
        k = k2 // 64
        if k >= SLOTS:
            return None
        if self._last_word_index(k) == index:
            return k
        return None

    def _aligned(self, j):
        high = self.raw[j]
        low = self.raw[j + 1] if j + 1 < len(self.raw) else 0
        window = (high << 32) | low
        return (window >> (32 - self.offset)) & MASK32


class Partition:
    """One ring's partition: break selection, history, staleness, counters."""

    def __init__(self, ring):
        self.ring = ring
        self.clear()

    def clear(self):
        self.deframers = [Deframer(), Deframer()]
        self.location = 0
        self.crc = [0, 0]
        self.lost = [0, 0]
        self.hop = [0xFFFF, 0xFFFF]
        self.tx_sync = [None, None]
        self.starts_since_write = [0] * SLOTS
        self.in_reset = False

    def snapshot(self):
        return {
            "crc": (self.crc[1] << 16) | self.crc[0],
            "hop": (self.hop[1] << 16) | self.hop[0],
            "break": (self.lost[1] << 24) | (self.lost[0] << 16) | self.location,
        }


class EpochModel:
    """Runs the four partitions over one epoch (reset release to the next hub reset)."""

    def __init__(self, streams, cycles, soft_resets=None):
        self.streams = streams
        self.cycles = cycles
        self.soft_resets = soft_resets or {}
        self.partitions = [Partition(r) for r in range(RINGS)]
        self.timeline = {}
        self.run()

    def _reset_state(self, ring, t):
        for start, end in self.soft_resets.get(ring, []):
            if start <= t <= end:
                return "in"
        return "out"

    def run(self):
        for r in range(RINGS):
            part = self.partitions[r]
            marks = [[] for _ in range(SLOTS)]
            timeline = []
            slot_times = []
            changes = []
            cw_lowest = SLOTS
            for t in range(self.cycles + 1):
                sampled = t
                if self._reset_state(r, sampled) == "in":
                    if not part.in_reset:
                        part.clear()
                        part.in_reset = True
                        cw_lowest = SLOTS
                        for k in range(SLOTS):
                            marks[k].append(("clear", sampled, "reset"))
                    timeline.append(part.snapshot())
                    continue
                part.in_reset = False

                # frame start of the transmit ports
                if sampled > 0 and sampled % FRAME_WORDS == 0:
                    for d in (CW, CCW):
                        part.tx_sync[d] = sampled

                # The staleness count takes the frame start ahead of the slots sampled from
                # ring cycle 280m - 3 on, whose last ring words arrive from 280m - 4 on. A strobe
                # sees its clear from ring cycle 280m.
                start = sampled + START_LEAD - 2
                if start % FRAME_WORDS == 0:
                    for k in range(SLOTS):
                        part.starts_since_write[k] += 1
                        if part.starts_since_write[k] == 3:
                            marks[k].append(("clear", start, "stale"))

                if t >= 1:
                    slot_events = []
                    end_event = False
                    for d in (CW, CCW):
                        valid, frame, data = self.streams[(r, d)].word(t - 1)
                        for event in part.deframers[d].step(sampled, valid, frame, data):
                            if event[0] == "lost":
                                part.lost[d] = min(part.lost[d] + 1, 255)
                            elif event[0] == "sync":
                                if d == CW:
                                    cw_lowest = SLOTS
                                if part.tx_sync[d] is not None:
                                    part.hop[d] = min(4 * (event[1] - part.tx_sync[d]), 0xFFFF)
                                    part.tx_sync[d] = None
                            elif event[0] == "slot":
                                slot_events.append((d,) + event[1:])
                            elif event[0] == "end" and d == CW:
                                end_event = True
                    for d, k, word_a, word_b in slot_events:
                        good = slot_good(k, word_a, word_b)
                        if d == CW and good:
                            cw_lowest = min(cw_lowest, k)
                        slot_times.append((sampled, d, k))
                        taken = CW if k >= part.location else CCW
                        if d != taken:
                            continue
                        if not good:
                            part.crc[d] = min(part.crc[d] + 1, 0xFFFF)
                            continue
                        # the sampled time is the ring cycle in which the PHY presents the word
                        presented = sampled - 1
                        age = word_a & 0xFFF
                        sample = {
                            "voltage": word_a >> 16,
                            "status": (word_a >> 12) & 0xF,
                            "time": (presented - age) % 4096,
                            "sampled": presented,
                            "direction": d,
                        }
                        marks[k].append(("write", presented, sample))
                        part.starts_since_write[k] = 0
                    if end_event:
                        changes.append((sampled, part.location, cw_lowest))
                        part.location = cw_lowest
                        cw_lowest = SLOTS
                timeline.append(part.snapshot())
            self.timeline[r] = timeline
            part.marks = marks
            self._check_selection(r, slot_times, changes)
            self._check_stale_edges(r, marks)

    def _check_selection(self, r, slot_times, changes):
        for when, old, new in changes:
            if old == new:
                continue
            for sampled, d, k in slot_times:
                if when - 1 <= sampled <= when + 6 and not (sampled == when and d == CW and k == SLOTS - 1):
                    if (k >= old) != (k >= new):
                        raise AmbiguousStimulus("ring %d slot %d at %d next to a break update at %d" % (r, k, sampled, when))

    def _check_stale_edges(self, r, marks):
        # A sample whose last ring word arrives five ring cycles ahead of a frame start reaches
        # the count four clk_core cycles before it. A bank write that waits behind a lane's read
        # and the other direction's write to the same bank takes those four cycles, so such a
        # last write leaves the frame start that clears the count open.
        writes = set()
        for k in range(SLOTS):
            for mark in marks[k]:
                if mark[0] == "write":
                    writes.add((mark[1], mark[2]["direction"], k % 2))
        for k in range(SLOTS):
            last_write = None
            for i, mark in enumerate(marks[k]):
                if mark[0] == "write":
                    last_write = mark
                    continue
                if mark[2] == "stale" and last_write is not None:
                    arrival = last_write[1]
                    other = (arrival, 1 - last_write[2]["direction"], k % 2)
                    if (arrival + START_LEAD) % FRAME_WORDS == 0 and other in writes:
                        marks[k][i] = ("clear", mark[1], "uncertain")
                last_write = None

    def registers(self, ring, t):
        return self.timeline[ring][t]

    # strobes

    def evaluate(self, t0, probe_window=8):
        """Result words for a strobe at ring time t0: (new, old, probe) for each of 512."""
        new_words = []
        old_words = []
        probes = []
        missing_partition = False
        for r in range(RINGS):
            part = self.partitions[r]
            if self._reset_state(r, t0) == "in":
                missing_partition = True
            for k in range(SLOTS):
                number = 128 * r + k
                if self._reset_state(r, t0) == "in":
                    new_words.append(number << 23)
                    old_words.append(number << 23)
                    probes.append(0)
                    continue
                new_word, old_word, probe = self._evaluate_one(part.marks[k], number, t0, probe_window)
                new_words.append(new_word)
                old_words.append(old_word)
                probes.append(probe)
        return new_words, old_words, probes, missing_partition

    def _evaluate_one(self, marks, number, t0, probe_window):
        candidate = None
        for mark in marks:
            if mark[0] == "write" and t0 - probe_window <= mark[1] <= t0:
                candidate = mark
        for mark in marks:
            if mark[0] == "write" and mark is not candidate and t0 - WRITE_LATENCY < mark[1] <= t0:
                raise AmbiguousStimulus("two writes near strobe %d for submodule %d" % (t0, number))
            if mark[0] == "clear" and t0 - 3 <= mark[1] <= t0 + 3 and mark[1] > 0:
                raise AmbiguousStimulus("strobe %d next to a clear of submodule %d" % (t0, number))
            if mark[0] == "clear" and mark[2] == "uncertain" and abs(t0 - mark[1]) <= FRAME_WORDS + 3:
                raise AmbiguousStimulus("strobe %d next to an uncertain staleness of submodule %d" % (t0, number))

        def samples(include_candidate):
            current = []
            for mark in marks:
                if mark[0] == "clear":
                    if mark[1] <= t0:
                        current = []
                    continue
                if mark is candidate:
                    if include_candidate:
                        current.append(mark[2])
                    continue
                if mark[1] <= t0 - 2:
                    current.append(mark[2])
            return current[-8:]

        old_word = result_word(number, samples(False), t0)
        if candidate is None:
            return old_word, old_word, 0
        new_word = result_word(number, samples(True), t0)
        offset = t0 - candidate[1]
        return new_word, old_word, (1 << 8) | offset
