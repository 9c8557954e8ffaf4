# ============================================================================
# gsm.py : GSM burst constants used by the model and tests
# ============================================================================

# SB extended training sequence, 3GPP TS 45.002, section 5.2.5
SB_TRAINING = (
    1, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0,
    0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1,
    0, 0, 1, 0, 1, 1, 0, 1, 0, 1, 0, 0, 0, 1, 0, 1,
    0, 1, 1, 1, 0, 1, 1, 0, 0, 0, 0, 1, 1, 0, 1, 1,
)

# Normal burst training sequence codes 0 to 7, 3GPP TS 45.002, section 5.2.3
TSC = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
    (0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0),
    (0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0),
    (0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    (0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0),
    (1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0),
)

# Burst layout in symbols
TAIL = 3
SB_DATA = 39
SB_LENGTH = 148
SB_TRAINING_START = TAIL + SB_DATA
FB_LENGTH = 148
SAMPLES_PER_SYMBOL = 2
FRAME_SAMPLES = 2500


def reference_symbols(bits):
    """Training symbols as +1 or -1 in the linearized GMSK signal.

    The transmitter's differential encoding (3GPP TS 45.004, section 2.3) cancels in the
    Laurent approximation of GMSK, so the symbol of bit t is 1 - 2t, rotated by j^k.
    """
    return tuple(1 - 2 * bit for bit in bits)
