# ============================================================================
# make_vectors.py : trellis unit test vectors from the model
# ============================================================================

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import bursts  # noqa: E402
import trellis  # noqa: E402

RECORD = 1 + 10 + 2 * 152 + 2 + 2 * 78


def decoded_bits(soft):
    return [1 if value < 0 else 0 for value in soft]


def record(gaps, taps, samples, expected):
    words = [gaps]
    words += [value & 0x7FF for value in taps]
    for i, q in samples:
        words += [i & 0xFFF, q & 0xFFF]
    words += [expected["state"], expected["metric"]]
    for address, value in expected["writes"]:
        words += [address, value & 0xFF]
    assert len(words) == RECORD
    return words


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    wrong = len(sys.argv) > 3 and sys.argv[3] == "wrong"
    rng = np.random.default_rng(seed)
    cases = []

    # noise-free, noisy, noisy with input gaps, large taps
    for gaps, noise, scale in ((0, 0, 300), (0, 90, 300), (1, 220, 250), (1, 150, 1000)):
        taps = bursts.random_taps(rng, scale)
        data, samples = bursts.linear_burst(rng, taps, noise)
        cases.append(("linear noise %d" % noise, gaps, taps, samples, data, noise == 0))

    # GMSK burst, taps from the training correlation
    data, taps, samples = bursts.gmsk_burst(rng, snr_db=20)
    cases.append(("gmsk", 0, taps, samples, data, True))

    words = []
    for name, gaps, taps, samples, data, must_decode in cases:
        expected = trellis.run(taps, samples)
        errors = sum(a != b for a, b in zip(decoded_bits(trellis.equalize(taps, samples)["soft"]), data))
        print("burst %-16s shift %2d state %2d metric %4d bit errors %d"
              % (name, expected["setup"]["shift"], expected["state"], expected["metric"], errors))
        if must_decode and errors:
            print("UNIT FAIL: %s not decoded to its data bits" % name)
            sys.exit(1)
        words += record(gaps, taps, samples, expected)

    if wrong:
        # deliberately wrong expected soft value of the first burst
        index = 1 + 10 + 2 * 152 + 2 + 1
        words[index] ^= 0x01

    with open(path, "w") as handle:
        handle.write("%08x\n" % len(cases))
        for word in words:
            handle.write("%08x\n" % word)


if __name__ == "__main__":
    main()
