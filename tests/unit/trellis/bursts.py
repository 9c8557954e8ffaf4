# ============================================================================
# bursts.py : SB test bursts for the trellis unit test
# ============================================================================

import math
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import signals  # noqa: E402
from gsm import SB_TRAINING  # noqa: E402

EQUALIZER_START = -84


# ----------------------------------------------------------------------------
# Linear channel bursts
# ----------------------------------------------------------------------------

def random_data(rng):
    return [int(b) for b in rng.integers(0, 2, 78)]


def linear_burst(rng, taps, noise_rms):
    """152 samples r_k = 2 sum h_i a_(k-i) j^(k-42-i) + noise, taps h as packed ints."""
    data = random_data(rng)
    bits = signals.sb_bits(data)
    symbols = [1] * 4 + [1 - 2 * b for b in bits] + [1] * 4
    h = [complex(taps[2 * i], taps[2 * i + 1]) for i in range(5)]
    samples = []
    for k in range(152):
        value = 0j
        for i in range(5):
            value += 2 * h[i] * symbols[k - i + 4] * (1j ** ((k - 42 - i) % 4))
        if noise_rms > 0:
            value += noise_rms / math.sqrt(2) * complex(rng.normal(), rng.normal())
        samples.append(quantize(value))
    return data, samples


def quantize(value):
    i = int(np.clip(round(value.real), -2048, 2047))
    q = int(np.clip(round(value.imag), -2048, 2047))
    return i, q


def random_taps(rng, scale):
    h = (rng.normal(size=5) + 1j * rng.normal(size=5)) * np.sqrt(10 ** (-0.4 * np.arange(5)) / 2)
    h[0] = abs(h[0]) + 0.5
    h = h / np.sqrt(np.sum(np.abs(h) ** 2)) * scale
    taps = []
    for value in h:
        taps.append(int(np.clip(round(value.real), -1024, 1023)))
        taps.append(int(np.clip(round(value.imag), -1024, 1023)))
    return taps


# ----------------------------------------------------------------------------
# GMSK burst through signals.py, taps from the training correlation
# ----------------------------------------------------------------------------

def gmsk_burst(rng, snr_db=None):
    data = random_data(rng)
    stream = signals.Stream(1, rng)
    stream.place(0, 1, "sb", signals.sb_bits(data))
    first = stream.start(0, 1)
    offset = 40
    channel = (0.8, 0.45j, -0.3, 0.15j, 0.1)
    r = signals.received(stream, 420, first - offset // 2, channel=channel,
                         snr_db=snr_db, rng=rng, rms=400.0, phase=0.7)
    i, q = signals.quantize(r)
    samples = [(int(a), int(b)) for a, b in zip(i, q)]
    # channel estimate against the training bits as real symbols 1 - 2 t
    reference = [(1 - 2 * t) * (1j ** k) for k, t in enumerate(SB_TRAINING)]
    best = None
    for p in range(offset + 60, offset + 110):
        total = sum(complex(*samples[p + 2 * k]) * reference[k].conjugate() for k in range(64))
        if best is None or abs(total) > best[0]:
            best = (abs(total), p)
    p0 = best[1]
    taps = []
    for tap in range(5):
        total = sum(complex(*samples[p0 + 2 * tap + 2 * k]) * reference[k].conjugate()
                    for k in range(64))
        taps.append(int(np.clip(round(total.real / 128), -1024, 1023)))
        taps.append(int(np.clip(round(total.imag / 128), -1024, 1023)))
    burst = [samples[p0 + EQUALIZER_START + 2 * k] for k in range(152)]
    return data, taps, burst
