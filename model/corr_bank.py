# ============================================================================
# corr_bank.py : bit-accurate correlator bank and peak search
# ============================================================================

from gsm import FRAME_SAMPLES, SB_TRAINING, TSC, reference_symbols

ENERGY_SHIFT_SB = 7
ENERGY_SHIFT_TSC = 6
FRACTION_LIMIT = 31


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

def reference_codes(tsc_mode=False, tsc=0):
    """Rotation code of conj(c_k) for each symbol k: 0 is 1, 1 is -j, 2 is -1, 3 is j."""
    bits = TSC[tsc] if tsc_mode else SB_TRAINING
    symbols = reference_symbols(bits)
    return [(k + (2 if symbol < 0 else 0)) % 4 for k, symbol in enumerate(symbols)]


def rotate(i, q, code):
    if code == 0:
        return i, q
    if code == 1:
        return q, -i
    if code == 2:
        return -i, -q
    return -q, i


def pass_count(lags):
    return -(-FRAME_SAMPLES // lags)


def pass_length(lags, tsc_mode=False):
    symbols = 26 if tsc_mode else 64
    return lags + 2 * symbols - 2


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def correlations(rotated, lags, tsc_mode=False, tsc=0, passes=None):
    """Exact C(p) = sum of r(p + 2k) * conj(c_k) for every position of the search."""
    if passes is None:
        passes = pass_count(lags)
    codes = reference_codes(tsc_mode, tsc)
    result = []
    for position in range(passes * lags):
        sum_i = 0
        sum_q = 0
        for k, code in enumerate(codes):
            sample_i, sample_q = rotated[position + 2 * k]
            term_i, term_q = rotate(sample_i, sample_q, code)
            sum_i += term_i
            sum_q += term_q
        result.append((sum_i, sum_q))
    return result


def rounded(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Fraction
# ----------------------------------------------------------------------------

def fraction(w_before, w_peak, w_after):
    difference = w_after - w_before
    magnitude = abs(difference)
    denominator = 2 * w_peak - w_before - w_after
    if denominator <= 0:
        return 0
    if magnitude >= denominator:
        quotient = FRACTION_LIMIT
    else:
        quotient = (32 * magnitude) // denominator
    return -quotient if difference < 0 else quotient


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def search(rotated, lags, tsc_mode=False, tsc=0, passes=None):
    """Peak search over every judged position; rotated[n] is the (i, q) sample at unwrapped index n."""
    correlation = correlations(rotated, lags, tsc_mode, tsc, passes)
    shift = ENERGY_SHIFT_TSC if tsc_mode else ENERGY_SHIFT_SB
    scaled = [(rounded(ci, shift), rounded(cq, shift)) for ci, cq in correlation]
    energy = [si * si + sq * sq for si, sq in scaled]

    positions = len(energy)
    window = [sum(energy[p + 2 * i] for i in range(5)) for p in range(positions - 8)]

    # A position is judged when its right neighbour's window exists.
    best = 0
    for position in range(1, positions - 9):
        if window[position] > window[best]:
            best = position

    before = window[best - 1] if best > 0 else 0
    taps = []
    for i in range(5):
        si, sq = scaled[best + 2 * i]
        taps.append(saturate(si, 11))
        taps.append(saturate(sq, 11))

    return dict(
        pos=best,
        frac=fraction(before, window[best], window[best + 1]),
        taps=taps,
        metric=window[best],
    )


def pack_taps(taps):
    word = 0
    for index, value in enumerate(taps):
        word |= (value & 0x7FF) << (11 * index)
    return word
