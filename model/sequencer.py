# ============================================================================
# sequencer.py : window placement, read order and record packing
# ============================================================================

import gsm

RING = gsm.FRAME_SAMPLES
WINDOW_OFS = 1400
SB_LEAD = 2 * gsm.SB_TRAINING_START
SB_READS = 152
QBITS_PER_FRAME = 5000
SLOT_QBITS = 625
PULSE_MAX = 2047


# ----------------------------------------------------------------------------
# Ring placement
# ----------------------------------------------------------------------------

def ring_address(oldest, index):
    return (oldest + index) % RING


def fb_window(attempt):
    """Sample count of the oldest sample read by FB try attempt (1, 2, ...)."""
    return RING * (attempt - 1)


def freeze_count(window_base, fb_pos, sb_frames):
    """Sample count at which the ring freezes for the SB search."""
    frames = max(sb_frames, 1)
    return window_base + fb_pos + WINDOW_OFS + RING * frames


def eq_range_ok(p0):
    return SB_LEAD <= p0 <= RING - 1 + SB_LEAD - 2 * (SB_READS - 1)


# ----------------------------------------------------------------------------
# Read order
# ----------------------------------------------------------------------------

def search_passes(lags):
    return -(-RING // lags)


def search_reads(lags, tsc_mode=False):
    """Reads of a search as (cycle, index, tags), cycle 0 being the first read."""
    last_t = lags + (49 if tsc_mode else 125)
    passes = search_passes(lags)
    reads = []
    for m in range(passes):
        for t in range(last_t + 1):
            cycle = m * (last_t + 5) + t
            tags = {
                "search_first": m == 0 and t == 0,
                "search_last": m == passes - 1 and t == last_t,
                "pass_first": t == 0,
                "pass_last": t == last_t,
            }
            reads.append((cycle, m * lags + t, tags))
    return reads


def search_cycles(lags, tsc_mode=False):
    last_t = lags + (49 if tsc_mode else 125)
    return search_passes(lags) * (last_t + 5)


def fb_reads():
    return [(n, n, {"first": n == 0, "last": n == RING - 1}) for n in range(RING)]


def eq_reads(p0):
    first = p0 - SB_LEAD
    return [(k, first + 2 * k, {"first": k == 0, "last": k == SB_READS - 1}) for k in range(SB_READS)]


# ----------------------------------------------------------------------------
# Records and table words
# ----------------------------------------------------------------------------

def timing_record(pos, frac, taps):
    value = (taps << 18) | ((frac & 0x3F) << 12) | (pos & 0xFFF)
    return value & (2**64 - 1), value >> 64


def state_record(freq, fb_pos, cell, eq_state, eq_metric, flags, fn, sb_qbit, frames):
    beat0 = ((freq & 0xFFFFFF)
             | (fb_pos & 0xFFF) << 24
             | (cell & 0xF) << 36
             | (eq_state & 0xF) << 40
             | (eq_metric & 0xFFF) << 44
             | (flags & 0xFF) << 56)
    beat1 = (fn & 0x7FFFF) | (sb_qbit & 0x1FFF) << 19 | (frames & 0xFF) << 32
    return beat0, beat1


def record_flags(fn_ok, fn_early, sb_only):
    return (int(fn_ok)
            | int(fn_ok) << 1
            | int(not fn_ok) << 2
            | int(fn_early) << 3
            | int(sb_only) << 4)


def table_words(freq, fb_pos, pos, frac, taps, metric, eq_state, eq_metric, flags, frames, fn, sb_qbit):
    words = [
        freq & 0xFFFFFF,
        (pos & 0xFFF) | (frac & 0x3F) << 12 | (fb_pos & 0xFFF) << 18,
    ]
    for k in range(5):
        words.append((taps >> (22 * k)) & 0x3FFFFF)
    words.append(metric & 0xFFFFFFFF)
    words.append((eq_state & 0xF) | (eq_metric & 0xFFF) << 4 | (flags & 0xFF) << 16 | (frames & 0xFF) << 24)
    words.append((fn & 0x7FFFF) | (sb_qbit & 0x1FFF) << 19)
    return words


def fields_from_table(words):
    taps = 0
    for k in range(5):
        taps |= (words[2 + k] & 0x3FFFFF) << (22 * k)
    return {
        "freq": words[0] & 0xFFFFFF,
        "pos": words[1] & 0xFFF,
        "frac": (words[1] >> 12) & 0x3F,
        "fb_pos": (words[1] >> 18) & 0xFFF,
        "taps": taps,
        "metric": words[7],
        "eq_state": words[8] & 0xF,
        "eq_metric": (words[8] >> 4) & 0xFFF,
        "flags": (words[8] >> 16) & 0xFF,
        "frames": (words[8] >> 24) & 0xFF,
        "fn": words[9] & 0x7FFFF,
        "sb_qbit": (words[9] >> 19) & 0x1FFF,
    }


# ----------------------------------------------------------------------------
# Timebase correction
# ----------------------------------------------------------------------------

def timebase_correction(freeze_slot, freeze_qbit, p0, ticks, now):
    """Quarter bit of the SB, frame count at the load and adjustment pulses.

    now is the uncorrected position 625 x slot + quarter bit when the
    correction starts, and ticks the frame ticks since the freeze.
    """
    qf = SLOT_QBITS * freeze_slot + freeze_qbit
    before = 2 * (RING + SB_LEAD - 1 - p0)
    d0 = qf - before
    negative = d0 < 0
    sb_qbit = d0 % QBITS_PER_FRAME
    frames = ticks + int(negative) - int(now < sb_qbit)
    frames = min(max(frames, 0), 255)
    if sb_qbit <= PULSE_MAX:
        pulses = [sb_qbit]
    elif sb_qbit >= QBITS_PER_FRAME - PULSE_MAX:
        pulses = [sb_qbit - QBITS_PER_FRAME]
    else:
        pulses = [PULSE_MAX, sb_qbit - PULSE_MAX]
    return {"sb_qbit": sb_qbit, "frames": frames, "pulses": pulses}


def correction_allowed(now, sb_qbit):
    """The correction starts only away from both frame boundaries."""
    return now not in (QBITS_PER_FRAME - 1, 0, (sb_qbit - 1) % QBITS_PER_FRAME)
