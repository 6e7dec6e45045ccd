# ============================================================================
# pa.py : memory-polynomial amplifier and its stimulus
# ============================================================================

import numpy as np

FULL_SCALE = 32768

# Coefficient of term t of the reset term set (delay t mod 4, order
# t div 4 + 1), in the units of the basis with every shift at 11
COEFFICIENTS = np.array([
    0.9200 + 0.1100j,  0.0800 - 0.0400j, -0.0300 + 0.0200j,  0.0120 - 0.0080j,
    0.0600 - 0.0300j, -0.0200 + 0.0100j,  0.0100 + 0.0050j, -0.0050 + 0.0040j,
   -0.2600 + 0.0900j,  0.0300 + 0.0100j, -0.0150 - 0.0100j,  0.0080 + 0.0030j,
    0.0700 - 0.0250j, -0.0100 + 0.0060j,  0.0060 - 0.0030j, -0.0030 + 0.0020j,
])


def stimulus(n, rms, seed, peak=0.95):
    """Band-limited complex Gaussian samples, 16-bit integers (I, Q)."""
    rng = np.random.RandomState(seed)
    noise = rng.standard_normal(n + 15) + 1j * rng.standard_normal(n + 15)
    taps = np.hanning(17)[1:-1]
    signal = np.convolve(noise, taps, mode="valid")[:n]
    signal *= rms * FULL_SCALE / np.sqrt(np.mean(np.abs(signal) ** 2))

    # Soft limit of the peaks
    limit = peak * FULL_SCALE
    magnitude = np.abs(signal)
    over = magnitude > limit
    signal[over] *= limit / magnitude[over]
    return quantize(signal)


def quantize(signal):
    i = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return i, q


def amplify(i, q, coefficients=COEFFICIENTS):
    """Response of the memory polynomial to x = (i, q), quantized to 16 bits."""
    x = i.astype(float) + 1j * q.astype(float)
    y = np.zeros(len(x), dtype=complex)
    for t, a in enumerate(coefficients):
        delay = t % 4
        order = t // 4 + 1
        delayed = np.zeros(len(x), dtype=complex)
        delayed[delay:] = x[:max(len(x) - delay, 0)]
        y += a * delayed * (np.abs(delayed) / FULL_SCALE) ** (order - 1)
    return quantize(y)
