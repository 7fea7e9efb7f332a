"""Reference and observation tables and the coefficient table."""

import numpy as np

PERIOD = 512
BANDWIDTH = 0.3
REFERENCE_RMS = 6000.0
NOISE_DB = -40.0

# True delay P (samples, as the aligner's delay register) and path gain of each chain.
CHANNELS = [
    (245.30, 0.80, -20.0),
    (39.994, 0.70, 0.0),
    (39.60, 0.80, 90.0),
    (40.45, 0.90, 180.0),
    (40.55, 0.85, 270.0),
    (12.70, 1.10, 45.0),
    (100.50, 0.75, -135.0),
    (2.25, 0.65, 60.0),
]

# The filter window sits one sample behind D and the centre tap one more.
PATH_OFFSET = 2.0


def lagrange_table():
    table = []
    for phase in range(64):
        t = 1.0 + phase / 64.0
        weights = [
            -(t - 1) * (t - 2) * (t - 3) / 6.0,
            t * (t - 2) * (t - 3) / 2.0,
            -t * (t - 1) * (t - 3) / 2.0,
            t * (t - 1) * (t - 2) / 6.0,
        ]
        table.append([int(np.floor(w * 256.0 + 0.5)) for w in weights])
    return table


def quantize(values):
    i = np.clip(np.round(values.real), -32767, 32767).astype(int)
    q = np.clip(np.round(values.imag), -32767, 32767).astype(int)
    return [(int(a) & 0xFFFF) | ((int(b) & 0xFFFF) << 16) for a, b in zip(i, q)]


def tables(seed=11):
    rng = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(PERIOD)
    band = np.abs(frequency) < BANDWIDTH
    references = []
    observations = []
    for delay, gain, degrees in CHANNELS:
        spectrum = (rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD)) * band
        signal = np.fft.ifft(spectrum)
        signal *= REFERENCE_RMS / np.sqrt(np.mean(np.abs(signal) ** 2) / 2.0)
        path = gain * np.exp(1j * np.radians(degrees))
        shift = np.exp(-2j * np.pi * frequency * (delay + PATH_OFFSET))
        observed = np.fft.ifft(np.fft.fft(signal) * shift) * path
        noise_rms = REFERENCE_RMS * gain * 10.0 ** (NOISE_DB / 20.0)
        observed += noise_rms * (rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD))
        references.append(quantize(signal))
        observations.append(quantize(observed))
    return references, observations
