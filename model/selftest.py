import sys

from .hub import (FRAME_WORDS, SLOTS, SYNC, Deframer, command_frame, crc16_bytes, interpolate, record_stats,
                  result_word, sample_slot, slot_good)
from .stream import PortStream


def check(condition, message):
    if not condition:
        sys.exit("model self-test failed: " + message)


def deframe(offset):
    stream = PortStream(400)
    words = [SYNC] + [0] * 16
    for k in range(SLOTS):
        words += list(sample_slot(k, 1000 + k, k % 16, k))
    stream.place(32 * 20 + offset, words + [0] * (FRAME_WORDS - len(words)))
    deframer = Deframer()
    slots = {}
    for t in range(400):
        for event in deframer.step(t + 1, *stream.word(t)):
            if event[0] == "slot":
                slots[event[1]] = (t, event[2], event[3])
    return deframer, slots


def main():
    check(crc16_bytes(b"123456789") == 0x29B1, "CRC check value")

    for offset in range(32):
        deframer, slots = deframe(offset)
        check(deframer.offset == offset, "offset %d found as %d" % (offset, deframer.offset))
        check(len(slots) == SLOTS, "offset %d gave %d slots" % (offset, len(slots)))
        for k, (t, word_a, word_b) in slots.items():
            check(slot_good(k, word_a, word_b) and word_a >> 16 == 1000 + k, "offset %d slot %d" % (offset, k))
            check(t == 20 + 18 + 2 * k + (offset > 0), "offset %d slot %d last word at %d" % (offset, k, t))

    frame = command_frame([(5, 0xC0DE0001), (127, 0x12345678)])
    check(frame[0] == SYNC and len(frame) == FRAME_WORDS, "command frame shape")
    check(slot_good(5, frame[1], frame[2]) and slot_good(127, frame[3], frame[4]), "command slot CRC")
    check(frame[5:] == [0] * (FRAME_WORDS - 5), "unused command slots and submodule slots")

    def sample(voltage, time):
        return {"voltage": voltage, "status": 3, "time": time}

    check(interpolate(sample(500, 100), sample(400, 100), 300) == (500, False), "equal sample times")
    check(interpolate(sample(1010, 101), sample(1000, 100), 200) == (1010 + 160, True), "fraction saturates")
    check(interpolate(sample(100, 600), sample(2000, 320), 900) == (0, True), "clamped at zero")
    check(interpolate(sample(65000, 600), sample(60000, 320), 900) == (65535, True), "clamped at full scale")
    check(interpolate(sample(1000, 10), sample(1003, 4090), 13) == (999, False), "negative correction across the wrap")
    check(result_word(3, [sample(1, 1)], 5) == 3 << 23, "one sample reads missing")

    words = [result_word(n, [sample(700, 10), sample(700 if n in (4, 9) else 800, 20)], 30) for n in range(12)]
    total, count, low, high = record_stats(words)
    check(count == 12 and low == (4 << 16) | 700 and high == (0 << 16) | 900, "statistics tie rule")
    check(record_stats([n << 23 for n in range(512)]) == (0, 0, (511 << 16) | 0xFFFF, 511 << 16), "empty record")
    print("model self-test passed")


if __name__ == "__main__":
    main()
