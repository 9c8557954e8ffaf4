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
SETTLE_WINDOWS    = 7
FRAME             = 2500

ANGLES = tuple(round(math.atan(2.0 ** -k) * 2 ** 24 / (2.0 * math.pi))
               for k in range(CORDIC_STEPS))


# ----------------------------------------------------------------------------
# Window sums
# ----------------------------------------------------------------------------


class Stream:
    """Blocks and windows of consecutive frames, continued across frame edges."""

    def __init__(self):
        self.history = []
        self.accum = [0, 0, 0]
        self.phase = 0
        self.blocks = []
        self.count = 0

    def windows(self, samples, follows):
        """(first index, frame before, first window, WR, WI, WE) of each window that ends in samples."""
        result = []
        for n, (i, q) in enumerate(samples):
            a = i >> SAMPLE_SHIFT
            b = q >> SAMPLE_SHIFT
            if n >= LAG or follows:
                pa, pb = self.history[-LAG]
                self.accum[0] += a * pa + b * pb
                self.accum[1] += b * pa - a * pb
                self.accum[2] += a * a + b * b
            self.history = (self.history + [(a, b)])[-LAG:]
            if self.phase == BLOCK - 1:
                self.blocks = (self.blocks + [tuple(v >> BLOCK_SHIFT for v in self.accum)])[-WINDOW_BLOCKS:]
                self.accum = [0, 0, 0]
                self.count += 1
                if self.count >= WINDOW_BLOCKS:
                    start = n + 1 - BLOCK * WINDOW_BLOCKS
                    before = start < 0
                    if before:
                        start += FRAME
                    result.append((start, before, self.count == WINDOW_BLOCKS,
                                   sum(s[0] for s in self.blocks),
                                   sum(s[1] for s in self.blocks),
                                   sum(s[2] for s in self.blocks)))
            self.phase = (self.phase + 1) % BLOCK
        return result


def windows(samples):
    """(first index, WR, WI, WE) of every complete window of one frame, in order."""
    return [(start, wr, wi, we) for start, _, _, wr, wi, we in Stream().windows(samples, False)]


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


class Detector:
    """The detector over the frames of one command, each frame continuing the one before or not."""

    def __init__(self, threshold=DEFAULT_THRESHOLD):
        self.threshold = threshold
        self.stream = Stream()
        self.pending = None

    def frame(self, samples, follows=False):
        if not follows:
            self.stream = Stream()
            self.pending = None
        elif self.pending is not None:
            self.pending["before"] = True
        best = None
        for start, before, first, wr, wi, we in self.stream.windows(samples, follows):
            metric = quality(wi, we)
            window = dict(start=start, before=before, first=first, wr=wr, wi=wi, metric=metric, age=0)
            if qualified(wr, wi, we, self.threshold) and (self.pending is None or metric > self.pending["metric"]):
                self.pending = window
            elif self.pending is not None:
                if self.pending["age"] == SETTLE_WINDOWS - 1:
                    if not self.pending["first"] and (best is None or self.pending["metric"] > best["metric"]):
                        best = self.pending
                    self.pending = None
                else:
                    self.pending["age"] += 1
        if best is None or (self.pending is not None and self.pending["metric"] > best["metric"]):
            return dict(found=0, pos=0, before=0, freq=0, metric=0)
        freq = offset_angle(best["wr"], best["wi"]) >> 1
        return dict(found=1, pos=best["start"], before=int(best["before"]), freq=freq, metric=best["metric"])


def detect(samples, threshold=DEFAULT_THRESHOLD):
    """Detect the FB in one frame of (i, q) samples in read order."""
    return Detector(threshold).frame(samples)
