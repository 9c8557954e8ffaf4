# ============================================================================
# make_vectors.py : derotator unit test vectors from the model
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from derotator import derotate  # noqa: E402

# ----------------------------------------------------------------------------
# Read-outs
# ----------------------------------------------------------------------------

# The file holds the read count, then one line per read: idle cycles before
# it, index, NCO word, sample and expected result, all in hex.


def readouts(rng):
    frequencies = [0, 1, -1, 0x7FFFFF, -0x800000, 0x200000, -0x200000,
                   round(20000 / 541666.667 * 2 ** 24), round(-20000 / 541666.667 * 2 ** 24)]
    frequencies += [rng.randint(-0x800000, 0x7FFFFF) for _ in range(12)]
    for freq in frequencies:
        start = rng.randint(0, 4095)
        count = rng.randint(60, 200)
        consecutive = rng.random() < 0.5
        reads = []
        for k in range(count):
            index = (start + k) % 4096 if consecutive else rng.randint(0, 4095)
            if rng.random() < 0.1:
                i, q = rng.choice((-2048, 2047)), rng.choice((-2048, 2047))
            else:
                i, q = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
            gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
            reads.append((gap, index, i, q))
        yield freq, reads


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    lines = []
    for freq, reads in readouts(rng):
        for number, (gap, index, i, q) in enumerate(reads):
            if number == 0:
                gap = 12
            ri, rq = derotate(i, q, index, freq)
            lines.append("%02x %03x %06x %03x %03x %03x %03x" % (
                gap, index, freq & 0xFFFFFF, i & 0xFFF, q & 0xFFF, ri & 0xFFF, rq & 0xFFF))
    out.write_text("%x\n" % len(lines) + "\n".join(lines) + "\n")
    print("vectors", len(lines))


if __name__ == "__main__":
    main()
