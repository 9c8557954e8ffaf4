# ============================================================================
# timebase.py : quarter-bit, timeslot and frame counter model
# ============================================================================

PRESCALE = 72
QBITS = 625
SLOTS = 8
FRAME_QBITS = QBITS * SLOTS
T1_PERIOD = 2048
T2_PERIOD = 26
T3_PERIOD = 51
SUPERFRAME = T2_PERIOD * T3_PERIOD
HYPERFRAME = T1_PERIOD * SUPERFRAME


# ----------------------------------------------------------------------------
# Frame number
# ----------------------------------------------------------------------------

def frame_number(t1, t2, t3):
    """FN from its parts, 3GPP TS 45.002, section 3.3.2.2."""
    return T3_PERIOD * ((t3 - t2) % T2_PERIOD) + t3 + SUPERFRAME * t1


def frame_parts(fn):
    """(T1, T2, T3) of a frame number."""
    fn %= HYPERFRAME
    return fn // SUPERFRAME, fn % T2_PERIOD, fn % T3_PERIOD


def advance_frame(t1, t2, t3):
    """One frame advance of the counters, also defined for values out of range."""
    wrap = t2 >= T2_PERIOD - 1 and t3 >= T3_PERIOD - 1
    t1 = (t1 + 1) % T1_PERIOD if wrap else t1
    t2 = 0 if t2 >= T2_PERIOD - 1 else t2 + 1
    t3 = 0 if t3 >= T3_PERIOD - 1 else t3 + 1
    return t1, t2, t3


def load_value(fn_value):
    """(T1, T2, T3) of a reduced frame number {T1, T2, T3'}, T3 = 10 T3' + 1 in six bits."""
    return (fn_value >> 8) & 0x7FF, (fn_value >> 3) & 0x1F, (10 * (fn_value & 0x7) + 1) & 0x3F


def reduced_value(t1, t2, t3):
    """Reduced frame number of an SB frame (T3 = 1, 11, 21, 31 or 41)."""
    return (t1 << 8) | (t2 << 3) | ((t3 - 1) // 10)


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value >= 2048 else value


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

def reset():
    """Register state after reset."""
    return dict(p=0, qbit=0, slot=0, t1=0, t2=0, t3=0, pending=0,
                wake_reg=0, wake_prev=0,
                adj1_valid=0, adj1_d=0, adj2_valid=0, adj2_slots=0, adj2_qbits=0,
                qbit_strobe=0, slot_strobe=0, frame_strobe=0, frame_tick=0)


def outputs(state):
    """Unit outputs in the cycle that holds this state."""
    return dict(wake=state["wake_reg"] & (1 - state["wake_prev"]),
                qbit=state["qbit"], slot=state["slot"],
                t1=state["t1"], t2=state["t2"], t3=state["t3"],
                frame_tick=state["frame_tick"], qbit_strobe=state["qbit_strobe"],
                slot_strobe=state["slot_strobe"], frame_strobe=state["frame_strobe"])


def step(state, wake_in=0, fn_load=0, fn_value=0, fn_frames=0, adjust=0, adjust_qbits=0):
    """State of the next cycle from the state and the inputs of this cycle."""
    s = 1 if state["p"] == PRESCALE - 1 else 0
    boundary = s and state["qbit"] == QBITS - 1 and state["slot"] == SLOTS - 1
    new = dict(state)

    # count and correction
    new["p"] = 0 if s else state["p"] + 1
    slots = state["adj2_slots"] if state["adj2_valid"] else 0
    qbits = state["adj2_qbits"] if state["adj2_valid"] else 0
    total = state["qbit"] + qbits + s
    carry = 1 if total >= QBITS else 0
    new["qbit"] = total - QBITS * carry
    new["slot"] = (state["slot"] + slots + carry) % SLOTS

    # correction pipeline
    new["adj1_valid"] = adjust
    if adjust:
        new["adj1_d"] = (-signed12(adjust_qbits)) % FRAME_QBITS
    new["adj2_valid"] = state["adj1_valid"]
    if state["adj1_valid"]:
        new["adj2_slots"] = state["adj1_d"] // QBITS
        new["adj2_qbits"] = state["adj1_d"] % QBITS

    # frame counters and pending frames
    frame = (state["t1"], state["t2"], state["t3"])
    if fn_load:
        frame = load_value(fn_value)
        new["pending"] = (fn_frames & 0xFF) + boundary
    elif state["pending"] or boundary:
        frame = advance_frame(*frame)
        if state["pending"] and not boundary:
            new["pending"] = state["pending"] - 1
    new["t1"], new["t2"], new["t3"] = frame

    # strobes and wake
    new["qbit_strobe"] = s
    new["slot_strobe"] = 1 if s and state["qbit"] == QBITS - 1 else 0
    new["frame_strobe"] = 1 if boundary else 0
    new["frame_tick"] = 1 if boundary else 0
    new["wake_reg"] = wake_in
    new["wake_prev"] = state["wake_reg"]
    return new
