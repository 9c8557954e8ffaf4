# ============================================================================
# signals.py : GSM test signal generator at two samples per symbol
# ============================================================================

import math

import numpy as np

from gsm import SB_TRAINING, TSC

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SYMBOL_RATE = 1625000.0 / 6.0
SAMPLE_RATE = 2.0 * SYMBOL_RATE
FRAME_SYMBOLS = 1250
BURST_SYMBOLS = 148
BT = 0.3

# Timeslot starts within the frame in whole symbols. Timeslots 0 and 4 are
# given 157 symbols and the others 156, which keeps 156.25 on average.
SLOT_START = (0, 157, 313, 469, 625, 782, 938, 1094)

NB_TRAINING_START = 61

FULL_SCALE = 2047

# ----------------------------------------------------------------------------
# Bursts, 3GPP TS 45.002, section 5.2
# ----------------------------------------------------------------------------


def fb_bits():
    return [0] * BURST_SYMBOLS


def sb_bits(coded):
    assert len(coded) == 78
    return [0] * 3 + list(coded[:39]) + list(SB_TRAINING) + list(coded[39:]) + [0] * 3


def nb_bits(data, tsc):
    assert len(data) == 116
    return ([0] * 3 + list(data[:57]) + [0] + list(TSC[tsc]) + [0]
            + list(data[57:]) + [0] * 3)


# ----------------------------------------------------------------------------
# SCH coding, 3GPP TS 45.003, section 4.7
# ----------------------------------------------------------------------------

SCH_CRC_POLY = (1, 0, 1, 0, 1, 1, 1, 0, 1, 0, 1)


def sch_info_bits(bsic, t1, t2, t3p):
    """The 25 bits d(0..24) in transmission order.

    The SCH information is four octets (BSIC, T1, T2, T3') as in
    3GPP TS 44.018, section 9.1.30, sent with bit 1 of each octet first.
    """
    octets = (
        ((bsic & 0x3F) << 2) | ((t1 >> 9) & 0x3),
        (t1 >> 1) & 0xFF,
        ((t1 & 0x1) << 7) | ((t2 & 0x1F) << 2) | ((t3p >> 1) & 0x3),
        t3p & 0x1,
    )
    bits = []
    for octet in octets:
        for position in range(8):
            bits.append((octet >> position) & 1)
    return bits[:25]


def sch_parity(info):
    register = list(info) + [0] * 10
    for k in range(len(info)):
        if register[k]:
            for m, g in enumerate(SCH_CRC_POLY):
                register[k + m] ^= g
    return [1 - bit for bit in register[len(info):]]


def convolve_half_rate(u):
    """Rate 1/2 code with G0 = 1 + D^3 + D^4 and G1 = 1 + D + D^3 + D^4."""
    padded = [0] * 4 + list(u)
    coded = []
    for k in range(len(u)):
        n = k + 4
        coded.append(padded[n] ^ padded[n - 3] ^ padded[n - 4])
        coded.append(padded[n] ^ padded[n - 1] ^ padded[n - 3] ^ padded[n - 4])
    return coded


def sch_encode(bsic, t1, t2, t3p):
    info = sch_info_bits(bsic, t1, t2, t3p)
    u = info + sch_parity(info) + [0] * 4
    return convolve_half_rate(u)


def reduced_frame_number(fn):
    t1 = fn // (26 * 51)
    t2 = fn % 26
    t3 = fn % 51
    t3p = (t3 - 1) // 10
    return t1, t2, t3p


# ----------------------------------------------------------------------------
# GMSK, 3GPP TS 45.004
# ----------------------------------------------------------------------------

_SIGMA = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BT)
_erf = np.vectorize(math.erf)


def _ramp(x):
    # integral of the Gaussian CDF, x Phi(x / s) + s phi(x / s)
    z = x / _SIGMA
    cdf = 0.5 * (1.0 + _erf(z / math.sqrt(2.0)))
    pdf = np.exp(-0.5 * z * z) / math.sqrt(2.0 * math.pi)
    return x * cdf + _SIGMA * pdf


def phase_step(t):
    """Integral of the frequency pulse g, rising from 0 to 1 around t = 0 (t in symbols)."""
    t = np.asarray(t, dtype=float)
    return _ramp(t + 0.5) - _ramp(t - 0.5)


def differential_symbols(bits, previous=1):
    symbols = np.empty(len(bits))
    for k, bit in enumerate(bits):
        symbols[k] = 1 - 2 * (bit ^ previous)
        previous = bit
    return symbols


def gmsk(bits, times, span=4):
    """Complex envelope exp(j phi(t)) of a bit stream whose bit k is centred at t = k."""
    a = differential_symbols(bits)
    times = np.asarray(times, dtype=float)
    cumulative = np.concatenate(([0.0], np.cumsum(a)))
    base = np.floor(times).astype(int) - span
    base = np.clip(base, 0, len(a))
    phase = cumulative[base].copy()
    for offset in range(2 * span + 1):
        k = np.floor(times).astype(int) - span + offset
        inside = (k >= 0) & (k < len(a)) & (k >= base)
        weight = phase_step(times - k)
        phase += np.where(inside, a[np.clip(k, 0, len(a) - 1)] * weight, 0.0)
    return np.exp(0.5j * math.pi * phase)


# ----------------------------------------------------------------------------
# Frame builder
# ----------------------------------------------------------------------------


class Stream:
    """The continuous bit stream of one carrier over whole TDMA frames.

    With fill "normal" every timeslot carries a normal burst with random data
    until another burst is placed, and with "idle" every timeslot is empty.
    """

    def __init__(self, frames, rng, fill="normal", tsc=0):
        self.frames = frames
        self.bits = [1] * (frames * FRAME_SYMBOLS)
        self.on = np.zeros(frames * FRAME_SYMBOLS)
        self.bursts = {}
        self.rng = rng
        for frame in range(frames):
            for slot in range(8):
                if fill == "normal":
                    self.place(frame, slot, "nb", nb_bits(self.random_bits(116), tsc), tsc=tsc)

    def envelope(self, times):
        """1 within a timeslot that carries a burst, 0 in an empty one."""
        k = np.floor(np.asarray(times)).astype(int)
        inside = (k >= 0) & (k < len(self.on))
        return np.where(inside, self.on[np.clip(k, 0, len(self.on) - 1)], 0.0)

    def random_bits(self, count):
        return [int(b) for b in self.rng.integers(0, 2, count)]

    def start(self, frame, slot):
        return frame * FRAME_SYMBOLS + SLOT_START[slot]

    def place(self, frame, slot, kind, bits, **info):
        first = self.start(frame, slot)
        self.bits[first:first + len(bits)] = bits
        last = self.start(frame, slot + 1) if slot < 7 else (frame + 1) * FRAME_SYMBOLS
        self.on[first:last] = 1.0
        self.bursts[(frame, slot)] = dict(kind=kind, bits=list(bits), first=first, **info)


def bcch_stream(frames, fb_frame, rng, bsic=0, fn=0, tsc=0, fill="normal"):
    """FB in timeslot 0 of fb_frame, SB in timeslot 0 of the next frame."""
    stream = Stream(frames, rng, fill=fill, tsc=tsc)
    if fb_frame is not None:
        stream.place(fb_frame, 0, "fb", fb_bits())
        if fb_frame + 1 < frames:
            t1, t2, t3p = reduced_frame_number(fn + 1)
            coded = sch_encode(bsic, t1, t2, t3p)
            stream.place(fb_frame + 1, 0, "sb", sb_bits(coded), coded=coded,
                         bsic=bsic, fn=fn + 1, t1=t1, t2=t2, t3p=t3p)
    return stream


# ----------------------------------------------------------------------------
# Channel and front end
# ----------------------------------------------------------------------------


def random_channel(rng, taps=5, decay_db=4.0):
    power = 10.0 ** (-decay_db * np.arange(taps) / 10.0)
    h = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.sqrt(power / 2.0)
    h[0] = abs(h[0]) + 0.5
    return h / np.sqrt(np.sum(np.abs(h) ** 2))


def received(stream, count, first_symbol, channel=(1.0,), timing=0.0, freq=0.0,
             snr_db=None, rng=None, rms=512.0, phase=0.0):
    """Samples n = 0..count-1 taken at symbol time first_symbol + n / 2 + timing / 2.

    timing is a sample-timing offset in samples, freq a carrier offset in Hz,
    snr_db the ratio of signal power to noise power per sample, and rms the
    complex RMS of the occupied timeslots in LSB before quantization.
    """
    times = first_symbol + (np.arange(count) + timing) / 2.0
    r = np.zeros(count, dtype=complex)
    for k, h in enumerate(channel):
        r += h * gmsk(stream.bits, times - k) * stream.envelope(times - k)

    n = np.arange(count)
    r *= np.exp(1j * (2.0 * math.pi * freq * n / SAMPLE_RATE + phase))

    # power of the occupied timeslots only, so empty ones do not raise the level
    occupied = np.abs(r) > 0
    signal_power = np.mean(np.abs(r[occupied]) ** 2) if occupied.any() else 1.0
    if snr_db is not None:
        sigma = math.sqrt(signal_power / 10.0 ** (snr_db / 10.0) / 2.0)
        r += sigma * (rng.normal(size=count) + 1j * rng.normal(size=count))

    return r * (rms / math.sqrt(signal_power))


def quantize(r):
    i = np.clip(np.round(r.real), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    q = np.clip(np.round(r.imag), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    return i, q


def pack_word(i, q):
    return ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)
