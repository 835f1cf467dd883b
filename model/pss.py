# =============================================================================
# pss.py : NR PSS time-domain references, 2-bit quantized
# =============================================================================
import numpy as np

TAPS = 512
REFERENCES = 3


def m_sequence():
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return x


def pss_symbols(nid2):
    x = m_sequence()
    return [1 - 2 * x[(n + 43 * nid2) % 127] for n in range(127)]


def pss_time(nid2):
    # Subcarrier n of the PSS sits at k = n - 64 around the SSB centre.
    spectrum = np.zeros(TAPS, dtype=complex)
    for n, value in enumerate(pss_symbols(nid2)):
        spectrum[(n - 64) % TAPS] = value
    return np.fft.ifft(spectrum) * TAPS


def quantized(nid2):
    # Sign bits: 1 where the part is negative, so the tap is (1 - 2*bi) + j(1 - 2*bq).
    # A part within 1e-6 of zero counts as positive, so rounding noise in the
    # transform cannot flip the exact zeros at m = 0 and m = 256.
    wave = pss_time(nid2)
    return [(int(v.real < -1e-6), int(v.imag < -1e-6)) for v in wave]


def references():
    return [quantized(nid2) for nid2 in range(REFERENCES)]
