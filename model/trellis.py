# ============================================================================
# trellis.py : bit-accurate 16-state MLSE equalizer
# ============================================================================

SYMBOLS = 148
SAMPLES = 152
STATES = 16
METRIC_MODULO = 4096
START_METRIC = 4096 - 512
DATA_RANGES = ((3, 41, 3), (106, 144, 67))
FIRST_TRACE_WORD = 6


# ----------------------------------------------------------------------------
# Support functions
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def unpack_taps(taps):
    return [(taps[2 * i], taps[2 * i + 1]) for i in range(5)]


def soft_address(symbol):
    for first, last, offset in DATA_RANGES:
        if first <= symbol <= last:
            return symbol - offset
    return None


# ----------------------------------------------------------------------------
# Matched filter
# ----------------------------------------------------------------------------

def coefficients(tap, phase):
    a, b = tap
    for _ in range(phase):
        a, b = -b, a
    return a, b


def filter_output(pairs, window, phase):
    """Re z for one output; window holds the five samples y_k..y_(k+4)."""
    total = 0
    for tap, (yi, yq) in zip(pairs, window):
        a, b = coefficients(tap, phase)
        total += a * yi + b * yq
    return total


def matched_filter(taps, samples):
    pairs = unpack_taps(taps)
    return [filter_output(pairs, samples[k:k + 5], (k + 2) % 4) for k in range(SYMBOLS)]


# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

def setup(taps):
    pairs = unpack_taps(taps)
    line = [(2 * hi, 2 * hq) for hi, hq in pairs] + [(0, 0)] * 5
    q = [filter_output(pairs, line[m:m + 5], m) for m in range(5)]
    shift = max(0, q[0].bit_length() - 6) if q[0] > 0 else 0
    r = [q[m] >> shift for m in range(1, 5)]
    constants = []
    for state in range(STATES):
        total = 0
        for m in range(4):
            total += -r[m] if (state >> m) & 1 else r[m]
        constants.append(total)
    return dict(q=q, shift=shift, r=r, constants=constants)


def branch_metrics(z, shift, constants):
    x = clamp(z >> shift, -1024, 1023)
    return [clamp(x - t, -127, 127) for t in constants]


# ----------------------------------------------------------------------------
# Trellis
# ----------------------------------------------------------------------------

def best_state(metrics):
    nodes = list(range(STATES))
    while len(nodes) > 1:
        level = []
        for e, f in zip(nodes[0::2], nodes[1::2]):
            level.append(f if signed12(metrics[f] - metrics[e]) > 0 else e)
        nodes = level
    return nodes[0]


def forward(taps, samples):
    """ACS over the burst; returns survivor words and the end state."""
    setting = setup(taps)
    z = matched_filter(taps, samples)
    pm = [0] + [START_METRIC] * (STATES - 1)
    words = []
    best = 0
    for k in range(SYMBOLS):
        u = branch_metrics(z[k], setting["shift"], setting["constants"])
        new = [0] * STATES
        diff = [0] * STATES
        decisions = 0
        for t in range(STATES):
            sign = -1 if t & 1 else 1
            q0 = t >> 1
            q1 = q0 + 8
            m0 = (pm[q0] + sign * u[q0]) % METRIC_MODULO
            m1 = (pm[q1] + sign * u[q1]) % METRIC_MODULO
            d = signed12(m0 - m1)
            if d < 0:
                decisions |= 1 << t
                new[t] = m1
            else:
                new[t] = m0
            diff[t] = d
        pm = new
        best = best_state(pm)
        margin = min(255, abs(diff[best]))
        words.append(decisions | (margin << 16))
    return dict(words=words, state=best, metric=pm[best], setup=setting, z=z)


def traceback(words, state):
    """Soft writes as (address, value) in write order."""
    writes = []
    previous_margin = 0
    for k in range(SYMBOLS - 1, FIRST_TRACE_WORD - 1, -1):
        word = words[k]
        margin = (word >> 16) & 0xFF
        magnitude = min(127, margin if k == SYMBOLS - 1 else previous_margin)
        bit = (state >> 3) & 1
        address = soft_address(k - 3)
        if address is not None:
            writes.append((address, -magnitude if bit else magnitude))
        state = (state >> 1) | (((word >> state) & 1) << 3)
        previous_margin = margin
    return writes


# ----------------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------------

def run(taps, samples):
    """Every intermediate result, for tests."""
    assert len(taps) == 10 and len(samples) == SAMPLES
    result = forward(taps, samples)
    result["writes"] = traceback(result["words"], result["state"])
    return result


def equalize(taps, samples):
    result = run(taps, samples)
    soft = [0] * 78
    for address, value in result["writes"]:
        soft[address] = value
    return dict(soft=soft, state=result["state"], metric=result["metric"])
