# ------------------------------------------------------------
# tables.py: carrier positions, constants and reset values
# ------------------------------------------------------------

# Mode geometry
CARRIERS = {1: 108, 2: 216, 3: 432}
FFT_SIZE = {1: 128, 2: 256, 3: 512}
GUARD_DIVISOR = {0: 32, 1: 16, 2: 8, 3: 4}


def guard_length(mode, guard):
    return FFT_SIZE[mode] // GUARD_DIVISOR[guard]


# Segment 0, synchronous modulation, from ARIB STD-B31 (carrier
# arrangement of TMCC and AC for synchronous modulation, segment No. 0).
# The same positions follow from the 13-segment tables by subtracting
# 6 * K, segment 0 being the seventh segment from the low band edge.
TMCC_CARRIERS = {
    1: (49,),
    2: (23, 178),
    3: (101, 131, 286, 349),
}
AC1_CARRIERS = {
    1: (35, 79),
    2: (98, 101, 118, 136),
    3: (7, 89, 206, 209, 226, 244, 377, 407),
}

KIND_DATA = 0
KIND_SCATTERED = 1
KIND_CONTINUAL = 2
KIND_TMCC = 3
KIND_AC1 = 4
KIND_UNUSABLE = 8

# Phase-slope slots, in increasing carrier order
SLOT_CARRIERS = {
    1: (35, 49, 79),
    2: (23, 98, 101, 118, 136, 178),
    3: (7, 89, 101, 131, 206, 209, 226, 244, 286, 349, 377, 407),
}

# Pilot PRBS initial value for segment 0, as d[10:0] with d[i] holding
# stage i+1 of the x^11 + x^9 + 1 generator. The standard lists stages
# 1 to 11 left to right: 11001000010, 01110001001, 00100001011.
PRBS_SEED = {1: 0x213, 2: 0x48E, 3: 0x684}

# CORDIC angles, round(atan(2^-i) * 65536 / (2 * pi))
CORDIC_ANGLES = (
    8192, 4836, 2555, 1297, 651, 326, 163, 81,
    41, 20, 10, 5, 3, 1, 1, 0,
)

# Phase-slope weights, round(65536 / M)
COMMON_WEIGHT = {1: 21845, 2: 10923, 3: 5461}

# Phase-slope weights, round(2^24 * (k_i - kbar) / sum (k_j - kbar)^2)
SLOPE_WEIGHTS = {
    1: (-320936, -88534, 409470),
    2: (-109705, -14032, -10205, 11481, 34442, 88019),
    3: (-21441, -13161, -11949, -8920, -1346, -1043,
        673, 2491, 6732, 13093, 15921, 18950),
}

# Register reset values
RESET_MODE = 3
RESET_GUARD = 3
RESET_SYMBOL = 0
RESET_NOISE = 0x0200
RESET_PROCESS = 0x0400
RESET_RATE_GAIN = 0x2666
RESET_LOOP_GAINS = 0x7352

SETTLE_CYCLES = 24

# Edges from the one that accepts a burst's last TMCC or AC1 carrier to the
# one that loads the burst's correction word into the buffer
CORRECTION_DELAY = 46


def carrier_kinds(mode):
    kinds = {}
    for c in TMCC_CARRIERS[mode]:
        kinds[c] = KIND_TMCC
    for c in AC1_CARRIERS[mode]:
        kinds[c] = KIND_AC1
    return kinds


def slot_of(mode):
    return {c: i for i, c in enumerate(SLOT_CARRIERS[mode])}
