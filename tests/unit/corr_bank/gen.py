#!/usr/bin/env python3
# ============================================================================
# gen.py : correlator bank stimulus and expected results
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "..", "..", "..", "model"))

import corr_bank
from gsm import SB_TRAINING, TSC, reference_symbols

LAGS = int(os.environ.get("LAGS", "32"))
OUTPUT = sys.argv[1]
CORRUPT = len(sys.argv) > 2 and sys.argv[2] == "corrupt"


def clip(value):
    return max(-2048, min(2047, int(round(value))))


def noise(count, amplitude, rng):
    return [[rng.gauss(0, amplitude), rng.gauss(0, amplitude)] for _ in range(count)]


def plant(samples, start, symbols, channel, amplitude, offset):
    """Add the training symbols through a five-tap channel and a triangular pulse."""
    for k, symbol in enumerate(symbols):
        rotation = [(1, 0), (0, 1), (-1, 0), (0, -1)][k % 4]
        ci = amplitude * symbol * rotation[0]
        cq = amplitude * symbol * rotation[1]
        for tap, (hi, hq) in enumerate(channel):
            for shift in range(-2, 4):
                weight = max(0.0, 1.0 - abs(shift - offset) / 2.0)
                index = start + 2 * k + 2 * tap + shift
                if 0 <= index < len(samples):
                    samples[index][0] += weight * (ci * hi - cq * hq)
                    samples[index][1] += weight * (ci * hq + cq * hi)


def stream_words(rotated, passes, tsc_mode, tsc, gaps, rng):
    words = []
    length = corr_bank.pass_length(LAGS, tsc_mode)
    for m in range(passes):
        for t in range(length):
            sample_i, sample_q = rotated[m * LAGS + t]
            flags = 0b10000
            if t == 0:
                flags |= 0b00010
            if t == length - 1:
                flags |= 0b00001
            if t == 0 and m == 0:
                flags |= 0b01000
            if t == length - 1 and m == passes - 1:
                flags |= 0b00100
            word = (int(tsc_mode) << 35) | (tsc << 32) | (flags << 27)
            word |= (sample_i & 0xFFF) << 12 | (sample_q & 0xFFF)
            words.append(word)
        gap = gaps if gaps >= 0 else rng.randint(0, 6)
        for _ in range(gap):
            words.append((int(tsc_mode) << 35) | (tsc << 32) | (rng.getrandbits(24)))
    return words


def make_case(rng, passes, tsc_mode, tsc, start, channel, amplitude, noise_level, gaps=4, full_scale=False, offset=0.0):
    symbols = 26 if tsc_mode else 64
    total = passes * LAGS + 2 * symbols
    samples = noise(total, noise_level, rng)
    if full_scale:
        samples = [[rng.choice((-2048, 2047)), rng.choice((-2048, 2047))] for _ in range(total)]
    if start is not None:
        reference = reference_symbols(TSC[tsc] if tsc_mode else SB_TRAINING)
        plant(samples, start, reference, channel, amplitude, offset)
    rotated = [(clip(i), clip(q)) for i, q in samples]
    if full_scale and start is not None:
        # Full-scale reference alone, so that the correlation reaches its limit.
        codes = corr_bank.reference_codes(tsc_mode, tsc)
        for k, code in enumerate(codes):
            rotated[start + 2 * k] = [(2047, 2047), (-2048, 2047), (-2048, -2048), (2047, -2048)][code]
    result = corr_bank.search(rotated, LAGS, tsc_mode, tsc, passes)
    return rotated, result


def main():
    rng = random.Random(7)
    channel = [(0.9, 0.1), (0.35, -0.4), (-0.2, 0.15), (0.1, 0.05), (-0.05, 0.02)]
    cases = [
        dict(passes=6, tsc_mode=False, tsc=0, start=70, channel=channel, amplitude=500, noise_level=120, offset=0.3),
        dict(passes=6, tsc_mode=False, tsc=0, start=3 * LAGS - 4, channel=channel, amplitude=400, noise_level=150, gaps=-1, offset=0.8),
        dict(passes=4, tsc_mode=True, tsc=5, start=2 * LAGS - 3, channel=channel, amplitude=700, noise_level=100, offset=0.5),
        dict(passes=3, tsc_mode=True, tsc=2, start=None, channel=channel, amplitude=0, noise_level=900, gaps=0),
        dict(passes=5, tsc_mode=False, tsc=0, start=41, channel=channel, amplitude=0, noise_level=0, full_scale=True),
        dict(passes=2, tsc_mode=False, tsc=0, start=None, channel=channel, amplitude=0, noise_level=0),
        dict(passes=corr_bank.pass_count(LAGS), tsc_mode=False, tsc=0, start=1234, channel=channel, amplitude=300, noise_level=200, offset=0.1),
        dict(passes=7, tsc_mode=True, tsc=7, start=5 * LAGS - 5, channel=channel, amplitude=900, noise_level=60, offset=0.65),
    ]

    words = []
    expected = []
    for index, case in enumerate(cases):
        rotated, result = make_case(rng, **case)
        words.extend(stream_words(rotated, case["passes"], case["tsc_mode"], case["tsc"], case.get("gaps", 4), rng))
        words.extend([0] * (12 + index))
        taps = corr_bank.pack_taps(result["taps"])
        word = (result["metric"] << 128) | (taps << 18) | ((result["frac"] & 0x3F) << 12) | result["pos"]
        if CORRUPT and index == 1:
            word ^= 1 << 12
        expected.append(word)
        print("case %d: pos %4d frac %3d metric %9d taps %s" % (index, result["pos"], result["frac"], result["metric"], result["taps"]))

    os.makedirs(OUTPUT, exist_ok=True)
    with open(os.path.join(OUTPUT, "stream.hex"), "w") as handle:
        handle.write("%09x\n" % len(words))
        for word in words:
            handle.write("%09x\n" % word)
    with open(os.path.join(OUTPUT, "expected.hex"), "w") as handle:
        handle.write("%040x\n" % len(expected))
        for word in expected:
            handle.write("%040x\n" % word)


main()
