# ============================================================================
# check.py : compares the sequencer unit test log with the model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import sequencer  # noqa: E402

LAGS = 32
FB_POS = 300
FB_FREQ = 0xFF1234
PEAK_POS = 1184
PEAK_FRAC = 21
PEAK_METRIC = 0x12345
EQ_STATE = 9
EQ_METRIC = 0x5A3
FN_VALUE = 0x23456
TAPS = sum(((k * 97 + 5) & 0x7FF) << (11 * k) for k in range(10))

errors = []


def expect(what, got, want):
    if got != want:
        errors.append("%s: got %s, expected %s" % (what, got, want))


def main():
    lines = [line.split() for line in open(sys.argv[1]) if line.startswith("OBS")]
    searches = [l for l in lines if l[1] == "search"]
    freezes = [l for l in lines if l[1] == "freeze"]
    adjusts = [l for l in lines if l[1] == "adjust"]
    loads = [l for l in lines if l[1] == "fnload"]
    beats = [int(l[6], 16) for l in lines if l[1] == "beat"]
    tables = [int(l[4], 16) for l in lines if l[1] == "table"]
    latencies = [int(l[2]) for l in lines if l[1] == "latency"]

    # search schedule length and latency
    expect("searches", [(int(l[6]), int(l[8])) for l in searches],
           [(sequencer.search_cycles(LAGS), 0), (sequencer.search_cycles(LAGS, True), 1),
            (sequencer.search_cycles(LAGS), 0)])
    expect("handoff latency", latencies[0], 16)

    # window placement: FB found in the second frame
    base = sequencer.fb_window(2)
    expect("ACQUIRE freeze count", int(freezes[0][3]), sequencer.freeze_count(base, FB_POS, 1))
    expect("NB_ESTIMATE freeze count", int(freezes[1][3]), 2500)
    expect("SB_ONLY freeze count", int(freezes[2][3]), 2500)

    # timebase correction of the ACQUIRE
    qf = int(freezes[0][5])
    ticks = int(adjusts[0][6]) - int(freezes[0][7])
    now = int(adjusts[0][4])
    corr = sequencer.timebase_correction(qf // 625, qf % 625, PEAK_POS, ticks, now)
    expect("correction allowed", sequencer.correction_allowed(now, corr["sb_qbit"]), True)
    expect("adjust pulses", [int(l[2]) for l in adjusts], corr["pulses"])
    expect("frame load", [(int(l[2]), int(l[4])) for l in loads], [(FN_VALUE, corr["frames"])])

    # ACQUIRE records and table
    flags = sequencer.record_flags(True, True, False)
    timing = sequencer.timing_record(PEAK_POS, PEAK_FRAC, TAPS)
    state = sequencer.state_record(FB_FREQ, FB_POS, 2, EQ_STATE, EQ_METRIC, flags, FN_VALUE,
                                   corr["sb_qbit"], corr["frames"])
    expect("ACQUIRE beats", beats[0:4], list(timing) + list(state))
    words = sequencer.table_words(FB_FREQ, FB_POS, PEAK_POS, PEAK_FRAC, TAPS, PEAK_METRIC, EQ_STATE,
                                  EQ_METRIC, flags, corr["frames"], FN_VALUE, corr["sb_qbit"])
    expect("cell 2 after ACQUIRE", tables[0:10], words)

    # NB_ESTIMATE: the timing record only
    expect("NB_ESTIMATE beats", beats[4:6], list(timing))

    # HANDOFF of cell 5 after the write of word 3 in the cycle of its read
    cell5 = [0x110000 + w for w in range(10)]
    cell5[3] = 0x2AAAAA
    expect("cell 5", tables[10:20], cell5)
    f = sequencer.fields_from_table(cell5)
    handoff = list(sequencer.timing_record(f["pos"], f["frac"], f["taps"]))
    handoff += list(sequencer.state_record(f["freq"], f["fb_pos"], 5, f["eq_state"], f["eq_metric"], f["flags"],
                                           f["fn"], f["sb_qbit"], f["frames"]))
    expect("HANDOFF beats", beats[6:10], handoff)

    # SB_ONLY with the frame number missing
    flags = sequencer.record_flags(False, False, True)
    state = sequencer.state_record(FB_FREQ, FB_POS, 2, EQ_STATE, EQ_METRIC, flags, 0, 0, 0)
    expect("SB_ONLY beats", beats[10:14], list(timing) + list(state))
    words = sequencer.table_words(FB_FREQ, FB_POS, PEAK_POS, PEAK_FRAC, TAPS, PEAK_METRIC, EQ_STATE,
                                  EQ_METRIC, flags, 0, 0, 0)
    expect("cell 2 after SB_ONLY", tables[20:30], words)
    expect("beat count", len(beats), 14)

    for e in errors:
        print("ERROR " + e)
    print("CHECK PASS" if not errors else "CHECK FAIL")


if __name__ == "__main__":
    main()
