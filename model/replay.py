# Case replay through the reference receiver

import os

import numpy as np

import lanes
import receiver

PRE = receiver.PRE
FRAME_WORDS = 16
UNCORRECTABLE = 1 << 0
OVERFLOW = 1 << 1
RESET_CUT = 1 << 3
LOOP_OFF = 1 << 4
CONFIG_WRITE = 7
SYNC_THRESH = 2
LOOP_CFG = 3
DECODE_ALLOWANCE = 1000
FREQUENCY_TOLERANCE = 32


def load(folder):
    lane_i = lanes.read_hex(os.path.join(folder, "lane_i.hex"))
    lane_q = lanes.read_hex(os.path.join(folder, "lane_q.hex"))
    table = lanes.read_hex(os.path.join(folder, "frames.hex"))
    count = table[0]
    frames = [table[1 + FRAME_WORDS * k:1 + FRAME_WORDS * (k + 1)] for k in range(count)]
    events_path = os.path.join(folder, "events.hex")
    events = []
    if os.path.exists(events_path):
        values = lanes.read_hex(events_path)
        events = [(values[k], values[k + 1]) for k in range(0, len(values), 2)]
    return lane_i, lane_q, frames, events


def configuration(events, word):
    """Threshold, loop shift and enable after the writes before a lane word, and the last write's word."""
    thresh, loop = 0x1000, 0x101
    last = None
    for event_word, action in events:
        if action & 0xFF != CONFIG_WRITE or event_word >= word:
            continue
        register, value = (action >> 8) & 0xFF, action >> 16
        if register == SYNC_THRESH:
            thresh = value
        elif register == LOOP_CFG:
            loop = value
        last = event_word if last is None else max(last, event_word)
    return thresh, loop & 0xF, bool(loop & 0x100), last


def replay(folder, finger_counts=(8, 4), report=print):
    """Run every frame of a case through search, estimate, RAKE and RS decode.

    Returns the number of failed checks.
    """
    lane_i, lane_q, frames, events = load(folder)
    failures = 0
    if len(lane_i) != len(lane_q) or any((a ^ b) & lanes.VALID_BIT for a, b in zip(lane_i, lane_q)):
        report("  lanes disagree on length or valid")
        failures += 1
    if any(word & lanes.VALID_BIT for word in lane_i[:24]):
        report("  fewer than 24 leading valid-0 words")
        failures += 1
    i = lanes.unpack(lane_i)
    q = lanes.unpack(lane_q)
    valid_words = np.cumsum([bool(word & lanes.VALID_BIT) for word in lane_i])

    def chip_at_word(word):
        return 2 * int(valid_words[word - 1]) if word > 0 else 0

    position = 0
    after_overflow = False
    for number, record in enumerate(frames):
        t0, fw_expected, length = record[0], record[1], record[2]
        header_expected = record[3:8]
        beats_expected = record[8]
        flags = record[9]
        fw_expected = int(receiver.signed(fw_expected, 32))
        label = "  frame %d:" % (number + 1)

        # Search from the current origin, or from the last configuration write before the frame
        thresh, loop_shift, loop_enable, written = configuration(events, record[10])
        if written is not None:
            position = max(position, chip_at_word(written + 1))
        if bool(flags & LOOP_OFF) == loop_enable:
            report("%s loop %s, but the frame is flagged otherwise" % (label, "on" if loop_enable else "off"))
            failures += 1
        while True:
            found = receiver.search(i, q, start=position, stop=min(len(i), t0 + 4096), thresh=thresh,
                                    loop_shift=loop_shift, loop_enable=loop_enable)
            if found is None or found[0] >= t0 - 64:
                break
            if after_overflow:
                report("%s false lock at chip %d on the rest of the previous header" % (label, found[0]))
            else:
                report("%s false lock at chip %d before T0 %d" % (label, found[0], t0))
                failures += 1
            position = found[0] + 1 - PRE + receiver.HEADER_END + DECODE_ALLOWANCE
        if found is None or found[0] != t0:
            report("%s SFD expected at %d, found %s" % (label, t0, found and found[0]))
            failures += 1
            continue
        _, fw, stream_phase = found
        report("%s T0 %d, fw %d (expected %d), stream phase 0x%05x" % (
            label, t0, fw, fw_expected, stream_phase))
        if not loop_enable and fw != fw_expected:
            report("%s frequency word %d with the loop off" % (label, fw))
            failures += 1
        if loop_enable and abs(fw - fw_expected) > FREQUENCY_TOLERANCE:
            report("%s frequency word off by %d" % (label, fw - fw_expected))
            failures += 1

        # Derotate the stream and decode the header
        origin = t0 + 1 - PRE
        count = min(len(i) - origin, receiver.HEADER_END + 64 * length + 256)
        stream = receiver.Stream.from_samples(i, q, origin, stream_phase, fw, count)
        estimate_i, estimate_q = receiver.estimate(stream)
        peak = int(np.argmax(np.abs(estimate_i) + np.abs(estimate_q)))
        report("%s estimate peak at tap %d, E %d%+dj" % (label, peak, estimate_i[peak], estimate_q[peak]))
        # Check the listed paths are among the four largest taps
        fields = [(record[13] >> (8 * k)) & 0xFF for k in range(4)]
        taps = [field & 0x7F for field in fields if field & 0x80]
        magnitude = np.abs(estimate_i) + np.abs(estimate_q)
        largest = np.argsort(-magnitude, kind="stable")[:4].tolist()
        if peak != PRE or not set(taps) <= set(largest):
            report("%s estimate taps %s, expected %s with the peak at %d" % (label, largest, taps, PRE))
            failures += 1
        if flags & RESET_CUT:
            report("%s cut by reset, header not expected" % label)
            reset = [word for word, action in events if action == 1 and word > record[10]][0]
            position = chip_at_word(reset + 1)
            continue
        for finger_count in finger_counts:
            (info, corrected, uncorrectable), received, _ = receiver.decode_header(stream, finger_count)
            header = receiver.header_beats(info, corrected, uncorrectable)
            beats = receiver.chip_beat_count(length, uncorrectable)
            cycles = receiver.header_decode_cycles(received)
            verdict = "ok" if header == header_expected and beats == beats_expected and cycles == record[15] \
                else "MISMATCH"
            report("%s F=%d header %s, corrected %d, uncorrectable %d, %d chip beats, decoded in %d cycles, %s" % (
                label, finger_count, " ".join("%08x" % b for b in header), corrected,
                uncorrectable, beats, cycles, verdict))
            if verdict != "ok":
                failures += 1

        # Move the search origin to the frame end
        after_overflow = bool(flags & OVERFLOW)
        if flags & OVERFLOW:
            hold = [word for word, action in events if action == 3 and word >= record[10]][0]
            position = chip_at_word(hold) + 8128
        elif flags & UNCORRECTABLE or length == 0:
            position = origin + receiver.HEADER_END + DECODE_ALLOWANCE
        else:
            position = origin + receiver.HEADER_END + 64 * length + receiver.PAYLOAD_TAIL
    return failures
