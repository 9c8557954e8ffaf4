#!/usr/bin/env python3
# ============================================================================
# fb_accuracy.py : FB detector accuracy table and start-phase sweep
# ============================================================================

import argparse
import importlib.util
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

MODEL = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL)

import signals  # noqa: E402
from gsm import FB_LENGTH, FRAME_SAMPLES, SAMPLES_PER_SYMBOL  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

HZ_PER_WORD     = signals.SAMPLE_RATE / 2 ** 24
MAX_OFFSET_HZ   = 20000.0
MULTIFRAMES     = 26 * 2048
BSIC_COUNT      = 64
FB_SAMPLES      = FB_LENGTH * SAMPLES_PER_SYMBOL
WORKERS         = 4

TABLE_SEED      = 535
TABLE_SIGNALS   = 120
TABLE_TRIES     = 3
TABLE_FB_FRAME  = 1
LARGE_ERROR_HZ  = 1000.0

# label, SNR in dB (None without noise), channel taps
ROWS = (
    ("no noise, 1 tap",   None, 1),
    ("0 dB SNR, 1 tap",   0.0,  1),
    ("10 dB SNR, 5 taps", 10.0, 5),
    ("20 dB SNR, 5 taps", 20.0, 5),
    ("30 dB SNR, 5 taps", 30.0, 5),
)

SWEEP_SEED      = 808
SWEEP_SIGNALS   = 8
SWEEP_TRIES     = 12
SWEEP_FB_FRAME  = 2
FB_REPEAT       = 10
EARLY_PHASES    = 300
CHUNK           = 100
OFFSET_RANGE    = (0, 44)
FIRST_BLOCK     = 32
FREQ_LIMIT_HZ   = 200.0

# sample of the sweep signal that holds the first FB's first sample
SWEEP_LEAD      = FRAME_SAMPLES + 100
SWEEP_LENGTH    = SWEEP_LEAD + EARLY_PHASES + SWEEP_TRIES * FRAME_SAMPLES
REPEAT_SAMPLES  = FB_REPEAT * FRAME_SAMPLES

# ----------------------------------------------------------------------------
# Detector under test
# ----------------------------------------------------------------------------

detector_module = None
sweep_signals = {}


def load_detector(path):
    global detector_module
    spec = importlib.util.spec_from_file_location("fb_detector", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not hasattr(module, "Detector") and not hasattr(module, "detect"):
        raise RuntimeError(f"{path} has neither Detector nor detect")
    detector_module = module


def search(samples, tries, threshold):
    """Absolute position and frequency word of the first FB reported in up to tries frames."""
    # A one-frame detector reads every try alone.
    detector = detector_module.Detector(threshold) if hasattr(detector_module, "Detector") else None
    for t in range(tries):
        frame = samples[FRAME_SAMPLES * t:FRAME_SAMPLES * (t + 1)]
        if detector is not None:
            result = detector.frame(frame, follows=t > 0)
        else:
            result = detector_module.detect(frame, threshold)
        if result["found"]:
            return FRAME_SAMPLES * (t - result.get("before", 0)) + result["pos"], result["freq"]
    return None


def bcch(frames, fb_frame, rng):
    """BCCH stream with a random BSIC and an FB frame number of 0 modulo 51."""
    # BSIC 0 at a small frame number codes the SB's first half mostly as zero
    # bits, which reads as a tone, so both are drawn at random.
    bsic = int(rng.integers(0, BSIC_COUNT))
    fn = 51 * int(rng.integers(0, MULTIFRAMES))
    return signals.bcch_stream(frames, fb_frame, rng, bsic=bsic, fn=fn), bsic, fn


def to_pairs(r):
    i, q = signals.quantize(r)
    return list(zip(i.tolist(), q.tolist()))


# ----------------------------------------------------------------------------
# Accuracy table
# ----------------------------------------------------------------------------


def table_case(task):
    threshold, row, index = task
    _, snr_db, taps = ROWS[row]
    rng = np.random.default_rng((TABLE_SEED, row, index))

    at = int(rng.integers(0, FRAME_SAMPLES))
    timing = rng.uniform(0.0, 1.0)
    phase = rng.uniform(0.0, 2.0 * math.pi)
    offset = rng.uniform(-MAX_OFFSET_HZ, MAX_OFFSET_HZ)
    channel = signals.random_channel(rng) if taps > 1 else (1.0,)
    stream, _, _ = bcch(TABLE_FB_FRAME + TABLE_TRIES + 1, TABLE_FB_FRAME, rng)

    # With timing in [0, 1) the FB's first sample on the first tap is sample at.
    first_symbol = stream.bursts[(TABLE_FB_FRAME, 0)]["first"] - at / 2.0
    r = signals.received(stream, TABLE_TRIES * FRAME_SAMPLES, first_symbol, channel=channel,
                         timing=timing, freq=offset, snr_db=snr_db, rng=rng, phase=phase)
    found = search(to_pairs(r), TABLE_TRIES, threshold)
    if found is None:
        return row, None
    pos, freq = found
    return row, (pos - at, abs(freq * HZ_PER_WORD - offset))


def hertz(value):
    return f"{value:.0f} Hz" if value < 999.5 else f"{value / 1000.0:.1f} kHz"


def frequency_text(taps, errors):
    large = int(np.sum(errors > LARGE_ERROR_HZ))
    if taps == 1:
        return f"median {hertz(np.median(errors))}, max {hertz(np.max(errors))}"
    if large:
        return f"above 1 kHz in {large} frame{'s' if large > 1 else ''}"
    return f"max {hertz(np.max(errors))}"


def print_table(results, threshold):
    print(f"Accuracy: {TABLE_SIGNALS} signals a row, seed {TABLE_SEED}, threshold {threshold}, "
          f"up to {TABLE_TRIES} frames")
    print()
    rule = "==================  =====  ============================  ==========================="
    print(rule)
    print(f"{'Frames':<18}  {'Found':<5}  {'Offset, min / median / max':<28}  Frequency error")
    print(rule)
    details = []
    for row, (label, _, taps) in enumerate(ROWS):
        found = [value for value in results[row] if value is not None]
        offsets = np.array([value[0] for value in found])
        errors = np.array([value[1] for value in found])
        if not found:
            print(f"{label:<18}  {0:<5}  {'-':<28}  -")
            continue
        span = f"{offsets.min()} / {np.median(offsets):g} / {offsets.max()}"
        print(f"{label:<18}  {len(found):<5}  {span:<28}  {frequency_text(taps, errors)}")
        details.append((label, len(found), np.median(errors), np.max(errors),
                        int(np.sum(errors > LARGE_ERROR_HZ))))
    print(rule)
    print()
    print(f"{'Frames':<18}  {'Found':>5}  {'Median error':>12}  {'Max error':>10}  {'Above 1 kHz':>11}")
    for label, count, median, largest, large in details:
        print(f"{label:<18}  {count:>5}  {median:>9.0f} Hz  {largest:>7.0f} Hz  {large:>11}")
    print()


def run_table(pool, threshold):
    tasks = [(threshold, row, index) for row in range(len(ROWS)) for index in range(TABLE_SIGNALS)]
    results = {row: [] for row in range(len(ROWS))}
    for row, value in pool.map(table_case, tasks, chunksize=10):
        results[row].append(value)
    print_table(results, threshold)


# ----------------------------------------------------------------------------
# Start-phase sweep
# ----------------------------------------------------------------------------


def sweep_signal(seed):
    """Clean one-path signal with the FB at sample SWEEP_LEAD and again ten frames on."""
    if seed in sweep_signals:
        return sweep_signals[seed]
    rng = np.random.default_rng((SWEEP_SEED, seed))
    offset = rng.uniform(-MAX_OFFSET_HZ, MAX_OFFSET_HZ)
    timing = rng.uniform(0.0, 1.0)
    phase = rng.uniform(0.0, 2.0 * math.pi)

    # bcch_stream places one FB and its SB, so the repeat is placed here
    later = SWEEP_FB_FRAME + FB_REPEAT
    stream, bsic, fn = bcch(later + 3, SWEEP_FB_FRAME, rng)
    stream.place(later, 0, "fb", signals.fb_bits())
    t1, t2, t3p = signals.reduced_frame_number(fn + FB_REPEAT + 1)
    coded = signals.sch_encode(bsic, t1, t2, t3p)
    stream.place(later + 1, 0, "sb", signals.sb_bits(coded), coded=coded, bsic=bsic,
                 fn=fn + FB_REPEAT + 1, t1=t1, t2=t2, t3p=t3p)

    first_symbol = stream.bursts[(SWEEP_FB_FRAME, 0)]["first"] - SWEEP_LEAD / 2.0
    r = signals.received(stream, SWEEP_LENGTH, first_symbol, timing=timing, freq=offset, phase=phase)
    sweep_signals[seed] = dict(offset=offset, timing=timing, samples=to_pairs(r))
    return sweep_signals[seed]


def judge(phase, found, offset):
    """Fault of one phase, or None when the result is right.

    An FB that began before sample 0 may be reported only from a window that
    lies wholly inside it, and one that begins within the first block may be
    left to the FB ten frames on, since the first window is never reported.
    """
    low, high = OFFSET_RANGE
    if found is None:
        return "missed" if phase >= 0 else None
    pos, freq = found
    error = abs(freq * HZ_PER_WORD - offset)
    if phase < 0 and pos < phase + FB_SAMPLES:
        if low <= pos - phase <= high and error <= FREQ_LIMIT_HZ:
            return None
        return "early"
    target = phase if phase >= 0 else phase + REPEAT_SAMPLES
    if phase >= 0 and low <= pos - phase - REPEAT_SAMPLES <= high:
        if phase >= FIRST_BLOCK:
            return "missed"
        target = phase + REPEAT_SAMPLES
    if not low <= pos - target <= high:
        return "offset"
    if error > FREQ_LIMIT_HZ:
        return "freq"
    return None


def sweep_chunk(task):
    threshold, seed, phases = task
    signal = sweep_signal(seed)
    length = SWEEP_TRIES * FRAME_SAMPLES
    rows = []
    for phase in phases:
        start = SWEEP_LEAD - phase
        found = search(signal["samples"][start:start + length], SWEEP_TRIES, threshold)
        fault = judge(phase, found, signal["offset"])
        if found is None:
            rows.append((phase, fault, None, None))
        else:
            pos, freq = found
            rows.append((phase, fault, pos, freq * HZ_PER_WORD - signal["offset"]))
    return seed, signal["offset"], signal["timing"], rows


def run_sweep(pool, threshold, step):
    phases = list(range(-EARLY_PHASES, 0, step)) + list(range(0, FRAME_SAMPLES, step))
    tasks = [(threshold, seed, phases[k:k + CHUNK])
             for seed in range(SWEEP_SIGNALS) for k in range(0, len(phases), CHUNK)]
    summary = {}
    for seed, offset, timing, rows in pool.imap_unordered(sweep_chunk, tasks):
        entry = summary.setdefault(seed, dict(offset=offset, timing=timing, rows=[]))
        entry["rows"].extend(rows)

    faults = ("missed", "offset", "freq", "early")
    print(f"Start-phase sweep: phases {-EARLY_PHASES} to {FRAME_SAMPLES - 1} in steps of {step}, "
          f"threshold {threshold}, up to {SWEEP_TRIES} frames, FB every {FB_REPEAT} frames, no noise, 1 tap")
    print(f"wrong: FB missed, offset outside {OFFSET_RANGE[0]} to {OFFSET_RANGE[1]}, frequency error above "
          f"{FREQ_LIMIT_HZ:.0f} Hz, or an FB that began before sample 0 reported from a window not wholly inside it")
    print()
    print(f"{'Signal':>6}  {'Offset':>9}  {'Timing':>6}  {'Phases':>6}  {'Missed':>6}  {'Offset':>6}  "
          f"{'Freq':>4}  {'Early':>5}  {'Wrong':>5}  {'Offsets':>9}  {'Max error':>9}")
    total = dict(phases=0, wrong=0, **{fault: 0 for fault in faults})
    for seed in sorted(summary):
        entry = summary[seed]
        rows = sorted(entry["rows"])
        counts = {fault: sum(1 for row in rows if row[1] == fault) for fault in faults}
        wrong = sum(counts.values())
        right = [row for row in rows if row[1] is None and row[2] is not None]
        offsets = [row[2] - row[0] - (REPEAT_SAMPLES if row[2] - row[0] > REPEAT_SAMPLES // 2 else 0)
                   for row in right]
        errors = [abs(row[3]) for row in right]
        span = f"{min(offsets)} to {max(offsets)}" if right else "-"
        largest = f"{max(errors):.0f} Hz" if right else "-"
        print(f"{seed + 1:>6}  {entry['offset']:>6.0f} Hz  {entry['timing']:>6.2f}  {len(rows):>6}  "
              f"{counts['missed']:>6}  {counts['offset']:>6}  {counts['freq']:>4}  {counts['early']:>5}  "
              f"{wrong:>5}  {span:>9}  {largest:>9}")
        total["phases"] += len(rows)
        total["wrong"] += wrong
        for fault in faults:
            total[fault] += counts[fault]
    print(f"{'all':>6}  {'':>9}  {'':>6}  {total['phases']:>6}  {total['missed']:>6}  {total['offset']:>6}  "
          f"{total['freq']:>4}  {total['early']:>5}  {total['wrong']:>5}")
    print()

    # Every wrong phase is listed, the offset taken from the first FB.
    wrong_phases = sorted((seed + 1, *row) for seed, entry in summary.items()
                          for row in entry["rows"] if row[1] is not None)
    for seed, phase, fault, pos, error in wrong_phases:
        found = "not found" if pos is None else f"pos {pos}, offset {pos - phase}, error {error:.0f} Hz"
        print(f"wrong: signal {seed}, phase {phase}, {fault}: {found}")
    if wrong_phases:
        print()
    if total["phases"] != SWEEP_SIGNALS * len(phases):
        raise RuntimeError("the sweep lost phases")
    return total["wrong"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--detector", default=os.path.join(MODEL, "fb_detector.py"),
                        help="fb_detector.py to test")
    parser.add_argument("--check", action="store_true", help="sweep only, exit 1 on any wrong phase")
    parser.add_argument("--table-threshold", type=int, default=None)
    parser.add_argument("--sweep-threshold", type=int, default=0x40)
    parser.add_argument("--step", type=int, default=1)
    args = parser.parse_args()

    load_detector(args.detector)
    table_threshold = args.table_threshold
    if table_threshold is None:
        table_threshold = detector_module.DEFAULT_THRESHOLD
    print(f"detector: {os.path.abspath(args.detector)}")
    print()

    with Pool(WORKERS, initializer=load_detector, initargs=(args.detector,)) as pool:
        if not args.check:
            began = time.time()
            run_table(pool, table_threshold)
            print(f"table: {time.time() - began:.0f} s")
            print()
        began = time.time()
        wrong = run_sweep(pool, args.sweep_threshold, args.step)
        print(f"sweep: {time.time() - began:.0f} s")

    if wrong:
        print(f"FAIL: {wrong} wrong phases")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
