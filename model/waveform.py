# =============================================================================
# waveform.py : test signals at the front-end input rate
# =============================================================================
"""Input waveforms for cases: PSS bursts, a carrier offset and noise.

A cell placed at decimated offset t0 gives its correlation peak at t0 of the
slice, so that cases can state where the peaks must appear.
"""
import numpy as np

from frontend import PHASE_BITS
from pss import TAPS, pss_time

# The halfband centre tap is y[2k-4], so decimated sample k follows input 2k-4
HALFBAND_DELAY = 4


def pss_input(nid2):
    """PSS of one N_ID2 at 30.72 Msps, 1024 complex samples of unit mean power."""
    wave = pss_time(nid2)
    spectrum = np.fft.fft(wave)
    wide = np.zeros(2 * TAPS, dtype=complex)
    wide[:TAPS // 2] = spectrum[:TAPS // 2]
    wide[-TAPS // 2:] = spectrum[TAPS // 2:]
    upsampled = np.fft.ifft(wide) * 2
    return upsampled / np.sqrt(np.mean(np.abs(upsampled) ** 2))


def compose(count, cells=(), noise=0.0, increment=0, seed=1):
    """Input samples as an int array (count, 2).

    cells      [(nid2, t0, amplitude)] with t0 a decimated offset and the
               amplitude an RMS value (peaks reach about twice it)
    noise      standard deviation of complex Gaussian noise per component
    increment  NCO increment that removes the carrier offset (24-bit phase)
    """
    rng = np.random.default_rng(seed)
    signal = np.zeros(count, dtype=complex)
    for nid2, t0, amplitude in cells:
        burst = amplitude * pss_input(nid2)
        start = 2 * t0 - HALFBAND_DELAY
        low = max(start, 0)
        high = min(start + len(burst), count)
        if high > low:
            signal[low:high] += burst[low - start:high - start]
    if noise:
        signal += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    # Shift up by the NCO frequency so that the mixer brings the cells to baseband
    n = np.arange(count)
    signal *= np.exp(2j * np.pi * n * (increment / (1 << PHASE_BITS)))

    samples = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
    return np.clip(samples, -32768, 32767).astype(np.int64)
