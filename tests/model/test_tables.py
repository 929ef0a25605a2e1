# ------------------------------------------------------------
# test_tables.py: carrier positions, PRBS seeds and constants
# ------------------------------------------------------------

import math
from fractions import Fraction

import pytest

from model import tables
from model.fixed import round_ratio
from model.oneseg_model import pilot_signs

MODES = (1, 2, 3)


def band_seed(mode, segment_position):
    """PRBS register at the first carrier of a segment of the full band,
    started from all ones at the lowest carrier."""
    register = 0x7FF
    for _ in range(segment_position * tables.CARRIERS[mode]):
        feedback = ((register >> 10) ^ (register >> 8)) & 1
        register = ((register << 1) | feedback) & 0x7FF
    return register


@pytest.mark.parametrize("mode", MODES)
def test_prbs_seed_is_segment_0_of_the_band(mode):
    # segment 0 is the seventh segment from the low band edge
    assert tables.PRBS_SEED[mode] == band_seed(mode, 6)


def test_prbs_seed_differs_from_all_ones():
    assert all(tables.PRBS_SEED[mode] != 0x7FF for mode in MODES)


@pytest.mark.parametrize("mode", MODES)
def test_pilot_sign_of_carrier_0_is_seed_bit_10(mode):
    signs = pilot_signs(mode)
    assert signs[0] == (-1 if tables.PRBS_SEED[mode] >> 10 else 1)
    assert len(signs) == tables.CARRIERS[mode]


@pytest.mark.parametrize("mode,tmcc,ac1", [(1, 1, 2), (2, 2, 4), (3, 4, 8)])
def test_slot_counts(mode, tmcc, ac1):
    assert len(tables.TMCC_CARRIERS[mode]) == tmcc
    assert len(tables.AC1_CARRIERS[mode]) == ac1
    slots = sorted(tables.TMCC_CARRIERS[mode] + tables.AC1_CARRIERS[mode])
    assert tuple(slots) == tables.SLOT_CARRIERS[mode]
    assert len(set(slots)) == tmcc + ac1


@pytest.mark.parametrize("mode", MODES)
def test_slots_are_never_pilot_positions(mode):
    for c in tables.SLOT_CARRIERS[mode]:
        assert 0 < c < tables.CARRIERS[mode]
        assert c % 3 != 0


@pytest.mark.parametrize("mode", MODES)
def test_common_weight(mode):
    count = len(tables.SLOT_CARRIERS[mode])
    assert tables.COMMON_WEIGHT[mode] == round_ratio(65536, count)


@pytest.mark.parametrize("mode", MODES)
def test_slope_weights(mode):
    carriers = tables.SLOT_CARRIERS[mode]
    mean = Fraction(sum(carriers), len(carriers))
    spread = sum((k - mean) ** 2 for k in carriers)
    for k, weight in zip(carriers, tables.SLOPE_WEIGHTS[mode]):
        exact = Fraction(1 << 24) * (k - mean) / spread
        assert weight == round_ratio(exact.numerator, exact.denominator)
        assert -(1 << 19) <= weight < (1 << 19)


def test_cordic_angles():
    expected = tuple(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)
                     for i in range(16))
    assert tables.CORDIC_ANGLES == expected
    assert tables.CORDIC_ANGLES[0] == 8192


def test_reset_values_fit_their_fields():
    for value in (tables.RESET_NOISE, tables.RESET_PROCESS,
                  tables.RESET_RATE_GAIN, tables.RESET_LOOP_GAINS):
        assert 0 <= value < 1 << 16
    gains = tables.RESET_LOOP_GAINS
    kp_frequency, ki_frequency = gains & 15, (gains >> 4) & 15
    kp_timing, ki_timing = (gains >> 8) & 15, (gains >> 12) & 15
    for kp, ki in ((kp_frequency, ki_frequency), (kp_timing, ki_timing)):
        proportional = 2.0 ** -kp
        integral = 2.0 ** -ki
        # closed loop z^2 - (1 - Kp - Ki) z - Kp, the word applied one step later
        roots = [abs(r) for r in _roots(1.0, -(1 - proportional - integral), -proportional)]
        assert max(roots) < 1.0


def _roots(a, b, c):
    disc = complex(b * b - 4 * a * c) ** 0.5
    return ((-b + disc) / (2 * a), (-b - disc) / (2 * a))


# ------------------------------------------------------------
# Figures stated in the specification
# ------------------------------------------------------------

USEFUL_SYMBOL_S = 1008e-6


@pytest.mark.parametrize("guard, doppler_hz", [(0, 120), (3, 99)])
def test_doppler_limit_of_half_a_turn_between_pilots(guard, doppler_hz):
    size = tables.FFT_SIZE[3]
    symbol = USEFUL_SYMBOL_S * (size + tables.guard_length(3, guard)) / size
    assert round(0.5 / (4 * symbol)) == doppler_hz


def test_random_agreement_in_mode_3_stays_under_the_stated_chance():
    from model.correlator import lock_tolerance
    size = tables.FFT_SIZE[3]
    chances = []
    for guard in range(4):
        guard_samples = tables.guard_length(3, guard)
        chances.append((2 * lock_tolerance(guard_samples) + 1) / (size + guard_samples))
    assert max(chances[:3]) < 0.02
    assert round(100 * chances[3], 1) == 2.7
