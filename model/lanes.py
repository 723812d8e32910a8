# Lane words and hex files

import numpy as np

VALID_BIT = 1 << 12


def pack(valid, even, odd):
    """Lane words from per-word valid flags and the two 6-bit samples."""
    valid = np.asarray(valid, dtype=bool)
    words = ((np.asarray(odd) & 0x3F) << 6) | (np.asarray(even) & 0x3F)
    return np.where(valid, words | VALID_BIT, 0).astype(np.int64)


def sign6(values):
    values = np.asarray(values) & 0x3F
    return np.where(values >= 32, values - 64, values)


def unpack(words):
    """Valid chips of a lane in order, as signed samples."""
    words = np.asarray(words)
    valid = (words & VALID_BIT) != 0
    even = sign6(words[valid])
    odd = sign6(words[valid] >> 6)
    return np.stack([even, odd], axis=1).reshape(-1)


def write_hex(path, values, digits, header):
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        for value in values:
            out.write("%0*x\n" % (digits, int(value) & ((1 << (4 * digits)) - 1)))


def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                values += [int(token, 16) for token in line.split()]
    return values
