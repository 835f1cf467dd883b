# =============================================================================
# frontend.py : NCO, mixer and halfband decimator
# =============================================================================
"""Bit-exact front end of a slice.

Samples are (I, Q) pairs of signed 16-bit integers at 30.72 Msps. frontend()
returns the decimated 15.36 Msps stream as an int64 array of shape (K, 2).
"""
import math

import numpy as np

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
SINE_TABLE = [round(32767 * math.sin(2 * math.pi * k / 256)) for k in range(65)]
HALFBAND   = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)


def saturate16(values):
    return np.clip(values, -32768, 32767)


def cos_sin(p):
    """Return (c, s) for the 8-bit phase p, as arrays when p is an array."""
    p = np.asarray(p, dtype=np.int64)
    quadrant = p >> 6
    m = p & 63
    table = np.array(SINE_TABLE, dtype=np.int64)
    near = table[m]
    far = table[64 - m]
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [far, -near, -far], near)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [near, far, -near], -far)
    return c, s


def phases(count, increment, phase=0):
    """Phase accumulator values for input samples 0..count-1.

    increment is an int, or a sequence giving the increment in force after
    each input sample (a configuration write takes effect at once).
    """
    if np.ndim(increment) == 0:
        n = np.arange(count, dtype=np.int64)
        return (phase + n * (int(increment) & PHASE_MASK)) & PHASE_MASK
    steps = np.asarray(increment, dtype=np.int64)[:count] & PHASE_MASK
    accumulated = np.concatenate([[0], np.cumsum(steps[:count - 1])])
    return (phase + accumulated) & PHASE_MASK


def mix(samples_iq, increment, phase=0):
    """Mix input samples with the NCO. Returns int64 array (N, 2)."""
    x = np.asarray(samples_iq, dtype=np.int64).reshape(-1, 2)
    c, s = cos_sin(phases(len(x), increment, phase) >> 16)
    x_i = x[:, 0]
    x_q = x[:, 1]

    # Python >> on int64 is a floor shift, as in the RTL
    y_i = saturate16((x_i * c + x_q * s + (1 << 14)) >> 15)
    y_q = saturate16((x_q * c - x_i * s + (1 << 14)) >> 15)
    return np.stack([y_i, y_q], axis=1)


def halfband(y):
    """Decimate the mixer output by two. d[k] is formed from y[2k+1] and older."""
    y = np.asarray(y, dtype=np.int64).reshape(-1, 2)
    count = len(y) // 2
    padded = np.concatenate([np.zeros((10, 2), dtype=np.int64), y])
    total = np.zeros((count, 2), dtype=np.int64)
    for i, h in enumerate(HALFBAND):
        if h == 0:
            continue

        # y[2k+1-i] sits at padded[2k+11-i]
        start = 11 - i
        total += h * padded[start:start + 2 * count:2]
    return saturate16((total + 256) >> 9)


def frontend(samples_iq, increment, phase=0):
    """Front end from reset: mixer then halfband. Returns int64 array (K, 2)."""
    return halfband(mix(samples_iq, increment, phase))


def frontend_reference(samples_iq, increment):
    """Slow scalar version of frontend(), kept to cross-check the array code."""
    phase = 0
    mixed = []
    for x_i, x_q in samples_iq:
        p = phase >> 16
        q, m = p >> 6, p & 63
        t = SINE_TABLE
        c, s = [(t[64 - m], t[m]), (-t[m], t[64 - m]), (-t[64 - m], -t[m]), (t[m], -t[64 - m])][q]
        y_i = max(-32768, min(32767, (x_i * c + x_q * s + (1 << 14)) >> 15))
        y_q = max(-32768, min(32767, (x_q * c - x_i * s + (1 << 14)) >> 15))
        mixed.append((y_i, y_q))
        phase = (phase + increment) & PHASE_MASK

    decimated = []
    for k in range(len(mixed) // 2):
        acc_i = acc_q = 0
        for i, h in enumerate(HALFBAND):
            n = 2 * k + 1 - i
            if n >= 0:
                acc_i += h * mixed[n][0]
                acc_q += h * mixed[n][1]
        decimated.append((max(-32768, min(32767, (acc_i + 256) >> 9)),
                          max(-32768, min(32767, (acc_q + 256) >> 9))))
    return decimated
