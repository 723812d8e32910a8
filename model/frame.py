# Frame builder

import numpy as np

import reed_solomon
from golay import A128, B128, A64

CES_SIGNS = [1, -1, -1, -1, -1, -1, 1, -1]
SYNC_LENGTH = 128
SFD_LENGTH = 128
CES_LENGTH = 2048
HEADER_BITS = 8 * reed_solomon.CODE_BYTES
HEADER_LENGTH = 64 * HEADER_BITS
BLOCK_LENGTH = 64
HEADER_MIDDLE = HEADER_LENGTH // 2

# Symbols that correlate to zero with a64, a64 with half of its chips inverted
ERASURES = [A64 * np.repeat([1, -1], 32), A64 * np.tile([1, -1], 32), A64 * np.tile([1, 1, -1, -1], 16),
            A64 * np.tile(np.repeat([1, -1], 4), 8)]


def ces_chips(signs=CES_SIGNS):
    fields = []
    for window, sign in enumerate(signs):
        sequence = B128 if window % 2 == 0 else A128
        fields += [sign * sequence, sign * sequence]
    return np.concatenate(fields)


def header_info(length, rng):
    info = [length & 0xFF, (length >> 8) & 0xFF]
    info += [int(x) for x in rng.integers(0, 256, reed_solomon.INFO_BYTES - 2)]
    return info


def codeword_bits(codeword):
    # Byte 0 first, each byte LSB first
    return [(byte >> bit) & 1 for byte in codeword for bit in range(8)]


def header_chips(codeword, erased=()):
    symbols = [(1 - 2 * bit) * A64 for bit in codeword_bits(codeword)]
    for k, m in enumerate(erased):
        symbols[m] = ERASURES[k % len(ERASURES)]
    return np.concatenate(symbols)


def inject_byte_errors(codeword, count, rng, positions=None, values=None):
    received = list(codeword)
    if positions is None:
        positions = sorted(int(p) for p in rng.choice(len(codeword), count, replace=False))
    for k, position in enumerate(positions):
        received[position] ^= int(rng.integers(1, 256)) if values is None else values[k]
    return received, positions


class Frame:
    """Chips of one frame plus the bookkeeping the cases need."""

    def __init__(self, length, rng, nsync=12, errors=0, ces_signs=CES_SIGNS, error_positions=None,
                 error_values=None):
        self.length = length
        self.nsync = nsync
        self.info = header_info(length, rng)
        self.codeword = reed_solomon.encode(self.info)
        self.errors = errors
        self.sent, self.error_positions = inject_byte_errors(self.codeword, errors, rng, error_positions,
                                                             error_values)
        self.payload = rng.choice([-1, 1], BLOCK_LENGTH * length)

        self.erased = []
        parts = [np.tile(A128, nsync), -A128, ces_chips(ces_signs), header_chips(self.sent), self.payload]
        self.chips = np.concatenate(parts).astype(np.int64)

        self.sfd_start = SYNC_LENGTH * nsync
        self.ces_start = self.sfd_start + SFD_LENGTH
        self.header_start = self.ces_start + CES_LENGTH
        self.payload_start = self.header_start + HEADER_LENGTH

    def __len__(self):
        return len(self.chips)


def rotate(chips, origin=0):
    # pi/2-BPSK: chip k goes out as c_k * j^k
    k = origin + np.arange(len(chips))
    return chips * (1j ** (k % 4))
