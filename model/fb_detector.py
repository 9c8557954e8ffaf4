# ============================================================================
# fb_detector.py : frequency-burst detector, bit-accurate
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLE_SHIFT      = 4
LAG               = 2
BLOCK             = 32
BLOCK_SHIFT       = 4
WINDOW_BLOCKS     = 8
THRESHOLD_SCALE   = 128
DEFAULT_THRESHOLD = 48
CORDIC_STEPS      = 16
GUARD_SHIFT       = 2
METRIC_SHIFT      = 14
METRIC_MAX        = 0xFFFF
DONE_LATENCY      = 39

ANGLES = tuple(round(math.atan(2.0 ** -k) * 2 ** 24 / (2.0 * math.pi))
               for k in range(CORDIC_STEPS))


# ----------------------------------------------------------------------------
# Window sums
# ----------------------------------------------------------------------------


def windows(samples):
    """(first index, WR, WI, WE) of every complete window, in order."""
    blocks = []
    result = []
    accum = [0, 0, 0]
    history = []
    for n, (i, q) in enumerate(samples):
        a = i >> SAMPLE_SHIFT
        b = q >> SAMPLE_SHIFT
        if n >= LAG:
            pa, pb = history[-LAG]
            accum[0] += a * pa + b * pb
            accum[1] += b * pa - a * pb
            accum[2] += a * a + b * b
        history.append((a, b))
        if n % BLOCK == BLOCK - 1:
            blocks.append(tuple(v >> BLOCK_SHIFT for v in accum))
            accum = [0, 0, 0]
            k = len(blocks) - 1
            if k >= WINDOW_BLOCKS - 1:
                span = blocks[k - WINDOW_BLOCKS + 1:k + 1]
                result.append((BLOCK * (k - WINDOW_BLOCKS + 1),
                               sum(s[0] for s in span),
                               sum(s[1] for s in span),
                               sum(s[2] for s in span)))
    return result


def in_sector(wr, wi):
    return wi > abs(wr) + (abs(wr) >> 1)


def qualified(wr, wi, we, threshold):
    return in_sector(wr, wi) and THRESHOLD_SCALE * wi >= threshold * we


# ----------------------------------------------------------------------------
# Frequency and metric
# ----------------------------------------------------------------------------


def offset_angle(wr, wi):
    """Angle of the window sum less a quarter turn, in turns times 2^24, by CORDIC vectoring."""
    x = wi << GUARD_SHIFT
    y = -wr << GUARD_SHIFT
    angle = 0
    for k in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> k), y - (x >> k)
            angle += ANGLES[k]
        else:
            x, y = x - (y >> k), y + (x >> k)
            angle -= ANGLES[k]
        assert -(1 << 24) <= x < (1 << 24) and -(1 << 24) <= y < (1 << 24)
    return angle


def quality(tone, energy):
    if (tone >> 2) >= energy:
        return METRIC_MAX
    return (tone << METRIC_SHIFT) // energy


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------


def detect(samples, threshold=DEFAULT_THRESHOLD):
    """Detect the FB in one frame of (i, q) samples in read order."""
    best = None
    for start, wr, wi, we in windows(samples):
        if qualified(wr, wi, we, threshold):
            metric = quality(wi, we)
            if best is None or metric > best[3]:
                best = (start, wr, wi, metric)
    if best is None:
        return dict(found=0, pos=0, freq=0, metric=0)
    start, wr, wi, metric = best
    freq = offset_angle(wr, wi) >> 1
    return dict(found=1, pos=start, freq=freq, metric=metric)
