# Golay sequences

import numpy as np

SYNC_DELAYS = [1, 8, 2, 4, 16, 32, 64]
SYNC_WEIGHTS = [-1, -1, -1, -1, 1, -1, -1]


def golay(delays, weights, length):
    a = np.zeros(length, dtype=np.int64)
    a[0] = 1
    b = a.copy()
    for delay, weight in zip(delays, weights):
        shifted = np.concatenate([np.zeros(delay, dtype=np.int64), b[:length - delay]])
        a, b = weight * a + shifted, weight * a - shifted
    return a, b


A128, B128 = golay(SYNC_DELAYS, SYNC_WEIGHTS, 128)
A64, B64 = golay(SYNC_DELAYS[:6], SYNC_WEIGHTS[:6], 64)


def aperiodic_correlation(x, y):
    # Return sum_i x[i] * y[i + k] for k = -(n-1) .. n-1
    n = len(x)
    return np.array([np.dot(x[max(0, -k):n - max(0, k)], y[max(0, k):n - max(0, -k)])
                     for k in range(-(n - 1), n)])
