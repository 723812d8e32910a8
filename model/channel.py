# Channel and ADC

import numpy as np

CHIP_RATE = 1.728e9
SAMPLE_MIN = -32
SAMPLE_MAX = 31


def multipath(chips, taps):
    """Convolve with taps given as {tap: gain}, tap in chips (0..127)."""
    response = np.zeros(max(taps) + 1, dtype=complex)
    for tap, gain in taps.items():
        response[tap] += gain
    return np.convolve(chips, response)


def carrier(times, offset_hz, phase=0.0):
    return np.exp(1j * (2 * np.pi * offset_hz / CHIP_RATE * times + phase))


def gaussian_noise(count, rms, rng):
    if rms == 0:
        return np.zeros(count, dtype=complex)
    return rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(values):
    """Round to 6-bit two's complement with saturation, I and Q separately."""
    i = np.clip(np.floor(values.real + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    q = np.clip(np.floor(values.imag + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return i, q


def peak_component(values):
    return max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)))
