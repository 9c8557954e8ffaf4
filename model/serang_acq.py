# ============================================================================
# serang_acq.py : top-level acquisition composed from the unit models
# ============================================================================

import importlib

from gsm import FRAME_SAMPLES, SB_TRAINING_START

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

EQ_SAMPLES = 152

# samples from the SB's first symbol, index p0 - 84, to the last one written
SB_FIRST_TO_FREEZE = FRAME_SAMPLES + 2 * SB_TRAINING_START - 1


class MissingUnitModel(RuntimeError):
    pass


def unit(name):
    """Import a unit model, failing loudly rather than substituting anything."""
    try:
        return importlib.import_module(name)
    except ModuleNotFoundError as error:
        if error.name != name:
            raise
        raise MissingUnitModel(f"model/{name}.py is not present, so the acquisition cannot be modelled") from None


# ----------------------------------------------------------------------------
# Ring and read path
# ----------------------------------------------------------------------------


class FrozenRing:
    """The 2,500 samples [last - 2,500, last) in write order, read by unwrapped index."""

    def __init__(self, samples, last):
        if last > len(samples):
            raise ValueError(f"the case holds {len(samples)} samples, the ring needs {last}")
        self.samples = samples
        self.first = last - FRAME_SAMPLES

    def count(self, index):
        """Sample count held at unwrapped index; indices of 2,500 and above wrap."""
        return self.first + index % FRAME_SAMPLES

    def read(self, index):
        return self.samples[self.count(index)]


def read_path(ring, indices, freq):
    derotator = unit("derotator")
    out = []
    for n in indices:
        i, q = ring.read(n)
        out.append(derotator.derotate(i, q, n, freq))
    return out


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------


def fb_step(samples, threshold, tries):
    """Frames read at zero frequency, oldest first, until the FB is found."""
    fb_detector = unit("fb_detector")
    sequencer = unit("sequencer")
    detector = fb_detector.Detector(threshold)
    made = 0
    for t in range(1, tries + 1):
        base = sequencer.fb_window(t)
        if base + FRAME_SAMPLES > len(samples):
            break
        made = t
        ring = FrozenRing(samples, base + FRAME_SAMPLES)
        frame = read_path(ring, range(FRAME_SAMPLES), 0)
        result = detector.frame(frame, follows=t > 1)
        if result["found"]:
            # a window that began in the frame before counts from that frame's first sample
            return dict(result, tries=t, base=base - FRAME_SAMPLES * result["before"])
    return dict(found=False, tries=made)


def search_step(ring, freq, lags, tsc_mode=False, tsc=0):
    corr_bank = unit("corr_bank")
    passes = corr_bank.pass_count(lags)
    length = corr_bank.pass_length(lags, tsc_mode)
    rotated = read_path(ring, range((passes - 1) * lags + length), freq)
    return corr_bank.search(rotated, lags, tsc_mode=tsc_mode, tsc=tsc)


def equalize_step(ring, freq, peak):
    trellis = unit("trellis")
    sequencer = unit("sequencer")
    if not sequencer.eq_range_ok(peak["pos"]):
        return None
    indices = [index for _, index, _ in sequencer.eq_reads(peak["pos"])]
    assert len(indices) == EQ_SAMPLES
    return trellis.equalize(peak["taps"], read_path(ring, indices, freq))


def timing_record(peak):
    corr_bank = unit("corr_bank")
    sequencer = unit("sequencer")
    return sequencer.timing_record(peak["pos"], peak["frac"], corr_bank.pack_taps(peak["taps"]))


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------


def acquire(samples, lags=32, threshold=0x40, tries=12, sb_frames=1, cell=0, fn=None):
    """ACQUIRE on samples[k] = (i, q), the k-th sample written after ring start.

    fn is the reduced frame number that the decoder returns, or None when
    none is returned.
    """
    result = dict(command="ACQUIRE")
    fb = fb_step(samples, threshold, tries)
    result["fb"] = fb
    if not fb["found"]:
        result["error"] = "FB_FAIL"
        return result

    freeze = unit("sequencer").freeze_count(fb["base"], fb["pos"], sb_frames)
    result["fb_absolute"] = fb["base"] + fb["pos"]
    result["freeze"] = freeze
    ring = FrozenRing(samples, freeze)
    return sb_steps(result, ring, fb["freq"], fb["pos"], lags, cell, fn, False)


def sb_only(samples, freq, fb_pos, lags=32, cell=0, fn=None):
    """SB_ONLY with the frequency and FB position of the cell's table words."""
    result = dict(command="SB_ONLY", freeze=FRAME_SAMPLES)
    ring = FrozenRing(samples, FRAME_SAMPLES)
    return sb_steps(result, ring, freq, fb_pos, lags, cell, fn, True)


def nb_estimate(samples, freq, tsc, lags=32):
    result = dict(command="NB_ESTIMATE", freeze=FRAME_SAMPLES)
    ring = FrozenRing(samples, FRAME_SAMPLES)
    peak = search_step(ring, freq, lags, tsc_mode=True, tsc=tsc)
    result["peak"] = peak
    result["timing_record"] = timing_record(peak)
    return result


def sb_steps(result, ring, freq, fb_pos, lags, cell, fn, dedicated):
    peak = search_step(ring, freq, lags)
    result["peak"] = peak
    result["timing_record"] = timing_record(peak)

    eq = equalize_step(ring, freq, peak)
    if eq is None:
        result["error"] = "EQ_RANGE"
        return result
    result["eq"] = eq
    result["soft"] = eq["soft"]
    result["qsb_back"] = 2 * (SB_FIRST_TO_FREEZE - peak["pos"])

    # The SB's quarter bit and the frame count need the timebase at the
    # freeze, so they are left 0 here and formed by the testbench.
    if fn is not None:
        sequencer = unit("sequencer")
        flags = sequencer.record_flags(True, False, dedicated)
        result["state_record"] = sequencer.state_record(freq, fb_pos, cell, eq["state"], eq["metric"],
                                                        flags, fn, 0, 0)
    return result
