# =============================================================================
# engine.py : correlator engine and power normalizer
# =============================================================================
"""Bit-exact correlation, power and metric of timing offsets.

d is the decimated stream, an int array of shape (K, 2) with I in column 0.
Offset t correlates samples d[t] .. d[t+511] against the three references.
"""
import numpy as np

from pss import REFERENCES, TAPS, references

METRIC_MAX   = 65535
POWER_SHIFT  = 8
ENERGY_SHIFT = 11


def reference_signs():
    """Return (a, b) as int64 arrays of shape (3, 512) holding +1 and -1."""
    bits = np.array(references(), dtype=np.int64)
    return 1 - 2 * bits[:, :, 0], 1 - 2 * bits[:, :, 1]


REF_A, REF_B = reference_signs()


def words_of(t):
    """First and last buffer word of offset t."""
    return t // 2, (t + TAPS - 1) // 2


def correlate(d, t):
    """Return (re, im, power) of offset t: two lists of three ints and an int."""
    re, im, power = correlate_many(d, [t])
    return [int(v) for v in re[0]], [int(v) for v in im[0]], int(power[0])


def correlate_many(d, offsets):
    """Correlate many offsets at once.

    Returns re (N, 3), im (N, 3) and power (N,) as int64 arrays.
    """
    d = np.asarray(d, dtype=np.int64).reshape(-1, 2)
    offsets = np.asarray(offsets, dtype=np.int64)
    if len(offsets) == 0:
        empty = np.zeros((0, REFERENCES), dtype=np.int64)
        return empty, empty.copy(), np.zeros(0, dtype=np.int64)
    if offsets.min() < 0 or offsets.max() + TAPS > len(d):
        raise ValueError("offset outside the decimated stream")

    # Windows of 512 samples, taken as views
    windows_i = np.lib.stride_tricks.sliding_window_view(d[:, 0], TAPS)[offsets]
    windows_q = np.lib.stride_tricks.sliding_window_view(d[:, 1], TAPS)[offsets]

    # Integer matrix products stay exact in int64
    re = windows_i @ REF_A.T + windows_q @ REF_B.T
    im = windows_q @ REF_A.T - windows_i @ REF_B.T

    power = ((windows_i >> POWER_SHIFT) ** 2 + (windows_q >> POWER_SHIFT) ** 2).sum(axis=1)
    return re, im, power


def normalize(re, im, power):
    """Metrics of one offset (three ints) or of many (arrays shaped as re)."""
    scalar = np.ndim(power) == 0
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    power = np.asarray(power, dtype=np.int64)
    energy = (re >> ENERGY_SHIFT) ** 2 + (im >> ENERGY_SHIFT) ** 2
    if not scalar:
        power = power[:, None]

    # Guard the division, then force a zero metric where the power is zero
    quotient = (energy << 12) // np.maximum(power, 1)
    metric = np.where(power == 0, 0, np.minimum(METRIC_MAX, quotient))
    if scalar:
        return [int(v) for v in metric]
    return metric


def metrics_of(d, offsets):
    """Metrics (N, 3) of many offsets."""
    re, im, power = correlate_many(d, offsets)
    return normalize(re, im, power)


def correlate_reference(d, t):
    """Slow scalar version of correlate() that walks the words as an engine does."""
    refs = references()
    re = [0, 0, 0]
    im = [0, 0, 0]
    power = 0
    first, last = words_of(t)
    for j, w in enumerate(range(first, last + 1)):
        for n in (2 * w, 2 * w + 1):
            k = n - t
            if k < 0 or k >= TAPS:
                continue
            x_i, x_q = int(d[n][0]), int(d[n][1])
            for r in range(REFERENCES):
                a = 1 - 2 * refs[r][k][0]
                b = 1 - 2 * refs[r][k][1]
                re[r] += a * x_i + b * x_q
                im[r] += a * x_q - b * x_i
            power += (x_i >> POWER_SHIFT) ** 2 + (x_q >> POWER_SHIFT) ** 2
    return re, im, power
