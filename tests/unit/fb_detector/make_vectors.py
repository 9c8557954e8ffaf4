# ============================================================================
# make_vectors.py : FB detector unit test frames from the model
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import signals  # noqa: E402
from gsm import FRAME_SAMPLES  # noqa: E402
from fb_detector import DEFAULT_THRESHOLD, Detector  # noqa: E402

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

# The FB lies in timeslot 0 of stream frame 1, which starts at symbol 1250.
# Each frame is read from a start symbol, an offset in Hz, an SNR in dB, a
# threshold, whether the stream carries an FB and the reads have gaps, and
# optionally the seed of a random 5-tap channel. The channel of seed 4
# attenuates the FB tone, so that the window with the largest W_i runs past
# the FB and misses its frequency by 8.7 kHz. The tone frame holds a constant
# tone, so that windows 8 to 77 tie. A spec with frames = 2 is read as two
# frames that follow one another: the FB begins at index 2,330 of the first
# (start 1250 - 1165) and is found in the second with its window in the first,
# or at index 2,470 (start 1250 - 1235), which gives a pending window in the
# last windows of the first frame. Start 1250 + 60 puts the FB's first sample
# 120 samples before the first frame, so no window is taken from it.
FRAMES = (
    dict(start=1250 - 400, freq=15000.0, snr=3.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=True),
    dict(start=1250 - 700, freq=-10000.0, snr=0.0, threshold=DEFAULT_THRESHOLD, fb=False, gaps=False),
    dict(start=1250 - 120, freq=-20000.0, snr=0.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=False),
    dict(start=1250 - 900, freq=5000.0, snr=3.0, threshold=120, fb=True, gaps=True),
    dict(start=1250 - 1000, freq=0.0, snr=None, threshold=0, fb=True, gaps=False),
    dict(start=1250 - 600, freq=-4000.0, snr=20.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=True,
         channel_seed=4),
    dict(tone=True, threshold=DEFAULT_THRESHOLD, gaps=False),
    dict(start=1250 - 1165, freq=-14800.0, snr=None, threshold=0x40, fb=True, gaps=True, frames=2),
    dict(start=1250 - 1235, freq=11300.0, snr=None, threshold=0x40, fb=True, gaps=False, frames=2),
    dict(start=1250 + 60, freq=-7000.0, snr=None, threshold=0x40, fb=True, gaps=False),
    dict(start=1250 - 1190, freq=4400.0, snr=6.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=True, frames=2),
)


def frame(rng, spec):
    count = FRAME_SAMPLES * spec.get("frames", 1)
    if spec.get("tone"):
        n = np.arange(count)
        r = 700.0 * np.exp(1j * (2.0 * np.pi * n / 8.0 + 0.3))
    else:
        stream = signals.bcch_stream(3, 1 if spec["fb"] else None, rng)
        channel = (1.0,)
        if "channel_seed" in spec:
            channel = signals.random_channel(np.random.default_rng(spec["channel_seed"]))
        r = signals.received(stream, count, spec["start"], channel=channel, freq=spec["freq"],
                             snr_db=spec["snr"], rng=rng, phase=float(rng.uniform(0.0, 2.0 * np.pi)))
    i, q = signals.quantize(r)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def main():
    out = Path(sys.argv[1])
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    reads = sum(spec.get("frames", 1) for spec in FRAMES)
    words = ["%x" % reads]
    for spec in FRAMES:
        samples = frame(rng, spec)
        detector = Detector(spec["threshold"])
        for part in range(spec.get("frames", 1)):
            read = samples[FRAME_SAMPLES * part:FRAME_SAMPLES * (part + 1)]
            result = detector.frame(read, follows=part > 0)
            words.append("%x %x %x" % (spec["threshold"], len(read), part > 0))
            for i, q in read:
                gap = int(rng.integers(0, 3)) if spec["gaps"] and rng.random() < 0.2 else 0
                words.append("%x %03x %03x" % (gap, i & 0xFFF, q & 0xFFF))
            words.append("%x %03x %06x %04x %x" % (result["found"], result["pos"],
                                                   result["freq"] & 0xFFFFFF, result["metric"], result["before"]))
            print("frame", spec, part, result)
    out.write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
