# ============================================================================
# make_vectors.py : FB detector unit test frames from the model
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import signals  # noqa: E402
from gsm import FRAME_SAMPLES  # noqa: E402
from fb_detector import DEFAULT_THRESHOLD, detect  # noqa: E402

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

# The FB lies in timeslot 0 of stream frame 1, which starts at symbol 1250.
# Each frame is read from a start symbol, an offset in Hz, an SNR in dB, a
# threshold, whether the stream carries an FB and the reads have gaps, and
# optionally the seed of a random 5-tap channel. The channel of seed 4
# attenuates the FB tone, so that the window with the largest W_i runs past
# the FB and misses its frequency by 8.7 kHz. The tone frame holds a constant
# tone, so that windows 8 to 77 tie.
FRAMES = (
    dict(start=1250 - 400, freq=15000.0, snr=3.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=True),
    dict(start=1250 - 700, freq=-10000.0, snr=0.0, threshold=DEFAULT_THRESHOLD, fb=False, gaps=False),
    dict(start=1250 - 120, freq=-20000.0, snr=0.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=False),
    dict(start=1250 - 900, freq=5000.0, snr=3.0, threshold=120, fb=True, gaps=True),
    dict(start=1250 - 1000, freq=0.0, snr=None, threshold=0, fb=True, gaps=False),
    dict(start=1250 - 600, freq=-4000.0, snr=20.0, threshold=DEFAULT_THRESHOLD, fb=True, gaps=True,
         channel_seed=4),
    dict(tone=True, threshold=DEFAULT_THRESHOLD, gaps=False),
)


def frame(rng, spec):
    if spec.get("tone"):
        n = np.arange(FRAME_SAMPLES)
        r = 700.0 * np.exp(1j * (2.0 * np.pi * n / 8.0 + 0.3))
    else:
        stream = signals.bcch_stream(3, 1 if spec["fb"] else None, rng)
        channel = (1.0,)
        if "channel_seed" in spec:
            channel = signals.random_channel(np.random.default_rng(spec["channel_seed"]))
        r = signals.received(stream, FRAME_SAMPLES, spec["start"], channel=channel, freq=spec["freq"],
                             snr_db=spec["snr"], rng=rng, phase=float(rng.uniform(0.0, 2.0 * np.pi)))
    i, q = signals.quantize(r)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def main():
    out = Path(sys.argv[1])
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    words = ["%x" % len(FRAMES)]
    for spec in FRAMES:
        samples = frame(rng, spec)
        result = detect(samples, spec["threshold"])
        words.append("%x %x" % (spec["threshold"], len(samples)))
        for i, q in samples:
            gap = int(rng.integers(0, 3)) if spec["gaps"] and rng.random() < 0.2 else 0
            words.append("%x %03x %03x" % (gap, i & 0xFFF, q & 0xFFF))
        words.append("%x %03x %06x %04x" % (result["found"], result["pos"],
                                            result["freq"] & 0xFFFFFF, result["metric"]))
        print("frame", spec, result)
    out.write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
