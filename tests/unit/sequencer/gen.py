# ============================================================================
# gen.py : read schedules for the sequencer unit test
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import sequencer  # noqa: E402

LAGS = 32


def write_schedule(path, tsc_mode):
    with open(path, "w") as out:
        for cycle, index, tags in sequencer.search_reads(LAGS, tsc_mode):
            flags = (int(tags["search_first"]) << 3 | int(tags["search_last"]) << 2
                     | int(tags["pass_first"]) << 1 | int(tags["pass_last"]))
            out.write("%04x%03x%01x\n" % (cycle, index, flags))


def main():
    build = sys.argv[1]
    write_schedule(os.path.join(build, "sched_sb.hex"), False)
    write_schedule(os.path.join(build, "sched_tsc.hex"), True)
    with open(os.path.join(build, "sched_len.txt"), "w") as out:
        out.write("%d %d\n" % (len(sequencer.search_reads(LAGS, False)), len(sequencer.search_reads(LAGS, True))))


if __name__ == "__main__":
    main()
