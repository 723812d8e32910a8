# Reference receiver

import math

import numpy as np

import reed_solomon
from frame import CES_SIGNS, HEADER_BITS
from golay import A128, B128, A64

TURN = 1 << 20
QUARTER = 1 << 18
PRE = 32
STREAM_HEADER = 2048
HEADER_END = STREAM_HEADER + 64 * HEADER_BITS
HEADER_BEATS = HEADER_END // 2
PAYLOAD_TAIL = 128
TAPS = 128

TABLE_INDEX = np.arange(1024)
COSINE = np.floor(127 * np.cos(2 * np.pi * TABLE_INDEX / 1024) + 0.5).astype(np.int64)
SINE = np.floor(127 * np.sin(2 * np.pi * TABLE_INDEX / 1024) + 0.5).astype(np.int64)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def chip_phases(count, acc, fw):
    """Phase of each chip from one with phase acc, at fw + 2^18 per chip."""
    step = (int(fw) + QUARTER) % TURN
    return (acc + step * np.arange(count, dtype=np.int64)) % TURN


def derotate(i, q, phases):
    index = (np.asarray(phases, dtype=np.int64) >> 10) & 0x3FF
    c = COSINE[index]
    s = SINE[index]
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    out_i = np.clip((i * c + q * s + 16) >> 5, -127, 127)
    out_q = np.clip((q * c - i * s + 16) >> 5, -127, 127)
    return out_i, out_q


def correlate(x, sequence):
    """C[n] = sum_i seq[i] x[n-127+i], returned for n = 127 .. len(x)-1."""
    return np.correlate(np.asarray(x, dtype=np.int64), sequence, mode="valid")


class Stream:
    """Derotated stream chips s = 0, 1, ... of one frame."""

    def __init__(self, i, q):
        self.i = np.asarray(i, dtype=np.int64)
        self.q = np.asarray(q, dtype=np.int64)

    @classmethod
    def from_samples(cls, i, q, origin, acc, fw, count):
        """Derotate valid chips origin .. origin+count-1 starting at phase acc."""
        phases = chip_phases(count, acc, fw)
        return cls(*derotate(i[origin:origin + count], q[origin:origin + count], phases))

    def complex(self):
        return self.i + 1j * self.q


def estimate(stream, signs=CES_SIGNS):
    """Accumulated estimate E[t] (16-bit, I and Q) from stream chips 0 .. 2046."""
    total_i = np.zeros(TAPS, dtype=np.int64)
    total_q = np.zeros(TAPS, dtype=np.int64)
    for window, sign in enumerate(signs):
        sequence = B128 if window % 2 == 0 else A128
        start = 256 * window
        for part, total in ((stream.i, total_i), (stream.q, total_q)):
            values = correlate(part[start:start + TAPS + 127], sequence)
            total += (sign * values) >> 2
    if np.any(np.abs(total_i) > 32767) or np.any(np.abs(total_q) > 32767):
        raise OverflowError("estimate exceeds 16 bits")
    return total_i, total_q


def estimate_beats(estimate_i, estimate_q):
    beats = []
    for k in range(TAPS // 2):
        fields = [estimate_i[2 * k], estimate_q[2 * k], estimate_i[2 * k + 1], estimate_q[2 * k + 1]]
        beat = 0
        for position, value in enumerate(fields):
            beat |= (int(value >> 4) & 0xFFF) << (12 * position)
        beats.append(beat)
    return beats


def fingers(estimate_i, estimate_q, count=8):
    magnitude = np.abs(estimate_i) + np.abs(estimate_q)

    # Rank by magnitude, lower tap first on ties
    order = sorted(range(TAPS), key=lambda t: (-magnitude[t], t))[:count]
    return [(t, int(estimate_i[t] >> 4), int(estimate_q[t] >> 4)) for t in order]


def rake(stream, finger_list):
    """Header bits from the RAKE and its phase tracker."""
    x = stream.complex()
    bits = []
    psi = 0
    for m in range(HEADER_BITS):
        z = 0j
        for tap, h_i, h_q in finger_list:
            start = STREAM_HEADER + 64 * m + tap
            z += np.dot(A64, x[start:start + 64]) * complex(h_i, -h_q)
        z *= np.exp(-2j * np.pi * psi / 4096)
        bit = 1 if z.real < 0 else 0
        bits.append(bit)
        decided = z.imag * (1 - 2 * bit)
        psi = (psi + 8 * int(np.sign(decided))) % 4096
    return bits


def bits_to_bytes(bits):
    return [sum(bits[8 * i + j] << j for j in range(8)) for i in range(len(bits) // 8)]


def header_beats(info, corrected, uncorrectable):
    beats = [info[4 * k] | info[4 * k + 1] << 8 | info[4 * k + 2] << 16 | info[4 * k + 3] << 24
             for k in range(4)]
    beats.append(info[16] | (corrected & 0xF) << 16 | (1 << 31 if uncorrectable else 0))
    return beats


def header_decode_cycles(received):
    """Core cycles from the 33rd header byte to the first header beat."""
    locator, length = reed_solomon.berlekamp_massey(reed_solomon.syndromes(received))
    if length > reed_solomon.CORRECTABLE:
        return 62
    roots = [k for k in range(reed_solomon.CODE_BYTES)
             if reed_solomon.evaluate_low_first(locator, reed_solomon.power(-(reed_solomon.CODE_BYTES - 1 - k))) == 0]
    if len(roots) != length:
        return 96

    # Forney runs once for each root among the information bytes
    return 113 + 8 * sum(k < reed_solomon.INFO_BYTES for k in roots)


def chip_beat_count(length, uncorrectable):
    if uncorrectable or length == 0:
        return HEADER_BEATS
    return HEADER_BEATS + 32 * length + PAYLOAD_TAIL // 2


def chip_beats(stream, count):
    i = stream.i[:2 * count] & 0xFF
    q = stream.q[:2 * count] & 0xFF
    words = i | q << 8
    return [int(words[2 * b] | words[2 * b + 1] << 16) for b in range(count)]


def decode_header(stream, finger_count=8):
    estimate_i, estimate_q = estimate(stream)
    chosen = fingers(estimate_i, estimate_q, finger_count)
    received = bits_to_bytes(rake(stream, chosen))
    return reed_solomon.decode(received), received, chosen


def cordic_angle(value):
    # Stand-in for the 10-iteration CORDIC, in units of 2^-12 turn
    return int(round(math.atan2(value.imag, value.real) / (2 * math.pi) * 4096))


def predicted_advance(increment, previous):
    """Angle advance over a repetition that the loop expects, in units of 2^-12 turn.

    The update lands 25 chips into the next repetition's first half, so the next step sees 0.906 of
    the new increment and the step after it the rest.
    """
    advance = increment - (increment >> 4) - (increment >> 5) + (previous >> 5) + (previous >> 7) + 1
    return advance >> 1


def peak_rank(real, imaginary):
    """Magnitude of a correlation that ranks the search window's chips.

    With each part taken as itself if non-negative and as its complement (-x - 1) if negative,
    max(u, u - u // 8 + v // 2) of the larger part u and the smaller v reads a correlation at 0.970
    to 1.008 times its magnitude whatever its phase.
    """
    sizes = [x if x >= 0 else -x - 1 for x in (real, imaginary)]
    larger = max(sizes)
    smaller = min(sizes)
    return max(larger, larger - (larger >> 3) + (smaller >> 1))


def search(i, q, start=0, stop=None, thresh=4096, loop_shift=1, loop_enable=True, latency=25):
    """Run the sync search on valid chips from start until an SFD.

    Returns (T0, fw, stream_phase) or None.  acc and fw are 0 at chip start.
    A loop update takes effect latency chips after its peak, at the next pair.
    """
    stop = len(i) if stop is None else stop
    block = 2
    acc = 0
    fw = 0
    pending = []
    phase_of = {}
    history_i = np.zeros(0, dtype=np.int64)
    history_q = np.zeros(0, dtype=np.int64)
    window = None
    best = None
    peak = None
    repetition = 0
    predicted = 0
    increment = 0
    previous = 0
    position = start
    while position < stop:
        count = min(block, stop - position)

        # Apply due loop updates
        for due, value in list(pending):
            if due <= position:
                fw = value
                pending.remove((due, value))

        # Derotate one pair
        phases = chip_phases(count + 1, acc, fw)
        phase_of.update(zip(range(position, position + count), phases[:count].tolist()))
        acc = int(phases[count])
        block_i, block_q = derotate(i[position:position + count], q[position:position + count],
                                    phases[:count])
        history_i = np.concatenate([history_i[-127:], block_i])
        history_q = np.concatenate([history_q[-127:], block_q])
        position += count
        if len(history_i) < 128:
            continue
        corr_i = correlate(history_i, A128)
        corr_q = correlate(history_q, A128)
        first = position - len(corr_i)

        # Take the angle from the first half of each window, which the SFD of a path up to 64 chips
        # earlier than the strongest never reaches
        half_i = correlate(history_i[:len(history_i) - 64], A128[:64])
        half_q = correlate(history_q[:len(history_q) - 64], A128[:64])

        for k in range(len(corr_i)):
            n = first + k
            if n < start + 128:
                continue
            value = complex(half_i[k], half_q[k])
            magnitude = abs(corr_i[k]) + abs(corr_q[k])

            # Search window of one repetition from the first chip at the threshold, ranked by a
            # magnitude that hardly depends on the phase
            if peak is None:
                if window is None:
                    if magnitude < thresh:
                        continue
                    window = n + 127
                rank = peak_rank(int(corr_i[k]), int(corr_q[k]))
                if best is None or rank > best[0]:
                    best = (rank, n)
                if n == window:
                    peak = best[1]
                continue

            # Each next repetition's peak lies exactly 128 chips after the last
            if n != peak + 128:
                continue
            peak = n
            if magnitude < thresh:
                # Unlock: a new search clears acc and fw and ignores its first 128 chips
                return search(i, q, start=n + latency, stop=stop, thresh=thresh, loop_shift=loop_shift,
                              loop_enable=loop_enable, latency=latency)
            repetition += 1
            angle = cordic_angle(value)
            if repetition == 1:
                predicted = angle
                continue

            # Step against the predicted angle, wrapped to 12 bits. From repetition 3 on, more than a
            # quarter turn is the SFD.
            theta = (angle - predicted + 2048) % 4096 - 2048
            if abs(theta) > 1024 and repetition >= 3:
                return n, fw, phase_of[n + 1 - PRE]
            previous = increment
            if not loop_enable:
                increment = 0
            elif repetition == 2:
                increment = 2 * theta
            elif repetition == 3:
                increment = theta
            else:
                increment = theta >> loop_shift
            predicted = (angle + predicted_advance(increment, previous)) % 4096
            if loop_enable:
                pending.append((n + latency, int(signed(fw + increment, 20))))
    return None


def ces_leakage(signs=CES_SIGNS, first=-PRE, last=TAPS - 1 - PRE):
    """Worst off-peak estimate of a noiseless, unquantized single path.

    Paths from first to last chips relative to the strongest are placed one at
    a time. Returns (worst leakage, smallest peak, largest peak).
    """
    from frame import ces_chips
    from golay import A128 as sync

    rng = np.random.default_rng(5)
    ces = ces_chips(signs).astype(float)
    before = np.concatenate([np.tile(sync, 2), -sync]).astype(float)
    after = rng.choice([-1.0, 1.0], 256)
    chips = np.concatenate([before, ces, after])
    worst = 0.0
    peaks = []
    for delay in range(first, last + 1):
        tap = PRE + delay
        stream = chips[len(before) - tap:len(before) - tap + 2047]
        total = np.zeros(TAPS)
        for window, sign in enumerate(signs):
            sequence = B128 if window % 2 == 0 else A128
            start = 256 * window
            total += sign * np.correlate(stream[start:start + TAPS + 127], sequence, mode="valid")
        peaks.append(total[tap])
        worst = max(worst, np.max(np.abs(np.delete(total, tap))))
    return worst, min(peaks), max(peaks)
