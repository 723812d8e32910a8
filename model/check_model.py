#!/usr/bin/env python3
# Reference model self-test

import sys

import numpy as np

import channel
import lanes
import receiver
import reed_solomon
from frame import CES_SIGNS, ERASURES, Frame, rotate
from golay import A128, B128, A64, B64, aperiodic_correlation

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    key = "passed" if condition else "failed"
    results[key] += 1
    print("%s %s%s" % ("PASS" if condition else "FAIL", name, (": " + detail) if detail else ""), flush=True)


def check_golay():
    total = aperiodic_correlation(A128, A128) + aperiodic_correlation(B128, B128)
    expected = np.zeros(255, dtype=np.int64)
    expected[127] = 256
    check("a128/b128 complementary", np.array_equal(total, expected),
          "worst sidelobe %d" % np.max(np.abs(np.delete(total, 127))))
    total = aperiodic_correlation(A64, A64) + aperiodic_correlation(B64, B64)
    check("a64/b64 complementary", total[63] == 128 and not np.any(np.delete(total, 63)))
    check("a128 halves are -a64 and b64", np.array_equal(A128, np.concatenate([-A64, B64])))
    check("erased symbols correlate to zero with a64", all(np.dot(A64, symbol) == 0 for symbol in ERASURES))


def check_reed_solomon():
    rng = np.random.default_rng(3)
    g = reed_solomon.GENERATOR
    roots = [reed_solomon.poly_evaluate(g, reed_solomon.power(i)) for i in range(1, 17)]
    check("generator roots alpha^1..alpha^16", len(g) == 17 and not any(roots)
          and reed_solomon.poly_evaluate(g, 1) != 0)

    # Correct 0..8 byte errors, flag 9..12
    for errors in range(13):
        good = 0
        timed = 0
        for _ in range(40):
            info = [int(x) for x in rng.integers(0, 256, 17)]
            codeword = reed_solomon.encode(info)
            received = list(codeword)
            positions = rng.choice(33, errors, replace=False)
            for position in positions:
                received[position] ^= int(rng.integers(1, 256))
            decoded, corrected, uncorrectable = reed_solomon.decode(received)
            cycles = receiver.header_decode_cycles(received)
            if errors <= 8:
                good += (not any(reed_solomon.syndromes(codeword)) and codeword[:17] == info
                         and decoded == info and corrected == errors and not uncorrectable)
                timed += cycles == 113 + 8 * sum(int(p) < 17 for p in positions)
            else:
                good += uncorrectable and decoded == received[:17]
                timed += cycles in (62, 96)
        check("RS(33,17) with %d byte errors" % errors, good == 40 and timed == 40,
              "%d of 40 decoded, %d of 40 timed" % (good, timed))


def check_ces():
    worst, low, high = receiver.ces_leakage(CES_SIGNS)
    check("CES impulse for paths -32..+95", worst == 0 and low == high == 1024,
          "leakage %g, peak %g..%g" % (worst, low, high))


def check_arithmetic():
    check("sine table", receiver.COSINE[0] == 127 and receiver.SINE[0] == 0
          and receiver.COSINE[256] == 0 and receiver.SINE[256] == 127 and receiver.COSINE[512] == -127)

    # Rotate by a quarter turn and by zero
    i, q = receiver.derotate([31, -32], [5, -7], [1 << 18, 0])
    check("derotation", list(i) == [20, -127] and list(q) == [-123, -28], "%s %s" % (list(i), list(q)))

    samples = np.arange(-32, 32)
    words = lanes.pack(np.ones(32, dtype=bool), samples[0::2], samples[1::2])
    check("lane word packing", np.array_equal(lanes.unpack(words), samples)
          and words[0] == 0x1000 | (0x21 << 6) | 0x20)

    header = receiver.header_beats(list(range(1, 18)), 8, False)
    check("header beats", header == [0x04030201, 0x08070605, 0x0C0B0A09, 0x100F0E0D, 0x00080011])


def check_receiver():
    rng = np.random.default_rng(7)
    offset = 1.2e6
    taps = {32: 1.0, 45: 0.4j}
    frame = Frame(3, rng)

    # Transmit one frame with noise before and after
    lead = 400
    chips = np.concatenate([np.zeros(lead), frame.chips, np.zeros(400)])
    received = channel.multipath(rotate(chips), taps)[:len(chips)]
    received *= channel.carrier(np.arange(len(received)), offset, 1.1)
    received *= 20 / channel.peak_component(received)
    i, q = channel.quantize(received + channel.gaussian_noise(len(received), 1.5, rng))
    t0 = lead + 32 + frame.ces_start - 1

    found = receiver.search(i, q)
    check("sync finds T0", found is not None and found[0] == t0, "found %s, expected %d" % (found, t0))
    if found is None:
        return
    _, fw, stream_phase = found
    expected_fw = round(offset / channel.CHIP_RATE * 2 ** 20)
    check("frequency loop", abs(fw - expected_fw) <= 32, "fw %d, expected %d" % (fw, expected_fw))

    # Estimate and its beats
    origin = t0 + 1 - receiver.PRE
    count = receiver.HEADER_END + 64 * frame.length + receiver.PAYLOAD_TAIL
    stream = receiver.Stream.from_samples(i, q, origin, stream_phase, fw, count)
    estimate_i, estimate_q = receiver.estimate(stream)
    magnitude = np.abs(estimate_i) + np.abs(estimate_q)
    check("estimate paths", sorted(np.argsort(-magnitude)[:2].tolist()) == [32, 45]
          and np.argmax(magnitude) == 32)
    beats = receiver.estimate_beats(estimate_i, estimate_q)
    unpacked = [int(receiver.signed(beats[t // 2] >> (24 * (t % 2)), 12)) for t in range(128)]
    check("estimate beats", len(beats) == 64 and unpacked == (estimate_i >> 4).tolist())

    # Header through the RAKE
    (info, corrected, uncorrectable), _, chosen = receiver.decode_header(stream)
    check("RAKE and RS header", info == frame.info and corrected == 0 and not uncorrectable,
          "fingers %s" % [tap for tap, _, _ in chosen[:2]])

    # Payload chips through the strongest path
    total = receiver.chip_beat_count(frame.length, uncorrectable)
    chip_beats = receiver.chip_beats(stream, total)
    words = np.array(chip_beats, dtype=np.int64)
    stream_i = receiver.signed(np.stack([words, words >> 16], axis=1).reshape(-1), 8)
    stream_q = receiver.signed(np.stack([words >> 8, words >> 24], axis=1).reshape(-1), 8)
    check("chip beats", total == 9472 + 32 * 3 + 64 and np.array_equal(stream_i, stream.i[:2 * total])
          and np.array_equal(stream_q, stream.q[:2 * total]))
    start = 18944 + 32
    payload = (stream_i + 1j * stream_q)[start:start + 64 * frame.length]
    weight = complex(estimate_i[32], -estimate_q[32])
    decided = np.where((payload * weight).real >= 0, 1, -1)
    check("payload chips", np.array_equal(decided, frame.payload[:len(decided)]))


def main():
    for step in (check_golay, check_reed_solomon, check_ces, check_arithmetic, check_receiver):
        print("-- %s" % step.__name__.replace("check_", ""), flush=True)
        step()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
