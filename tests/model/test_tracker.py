# ------------------------------------------------------------
# test_tracker.py: Doppler tracking and frequency interpolation
# ------------------------------------------------------------

import math
import random

import pytest

from model.channel import Path, Signal
from model.generate_cases import (
    ADDRESS_RATE_GAIN, FftStream, default_settings, seeded,
)
from model.oneseg_model import OnesegModel, decode_fft
from model.fixed import cmul
from model.tables import CARRIERS, KIND_UNUSABLE
from model.tracker import DopplerTracker, interpolate

# Tracking bound: RMS error of every carrier's estimate after acquisition
# against the true channel (times the pilot amplitude), relative to the
# channel power, mode 3, data-carrier SNR 25 dB. Measured -27.6 to
# -27.8 dB.
TRACKING_BOUND_DB = -24.0
TRACKING_SNR_DB = 25.0

# A static echo beside a moving path is a listed limit of one rate per
# position (measured -8.0 to -7.1 dB), held so that it gets no worse.
STATIC_ECHO_BOUND_DB = -6.0

# Acquisition: the per-symbol error on one path stays below -20 dB from
# this symbol on (measured 23 to 31)
ACQUISITION_SYMBOLS = 40
ACQUISITION_BOUND_DB = -20.0

# RATE_GAIN operating range at the reset NOISE and PROCESS, where the
# channel's steady-state gain is k = 0.90. The lower end, (1 - sqrt(1 - k))^2
# / 4 = 0.117, puts both poles of the rate loop at sqrt(1 - k), and the upper
# end, 45 / (4 * 36.3) = 0.31, keeps the first correction from 1.0 at 80 Hz
# and guard 1/4 below the 45-degree restart.
RATE_GAIN_RANGE = (0x1E00, 0x4F00)


def run_bursts(signal, mode, guard, bursts, extra_fields=(), observation=True):
    fft = FftStream(seeded(1))
    fft.packet(default_settings(mode, guard) + list(extra_fields))
    for s in range(bursts):
        fft.burst(signal.burst(s))
    model = OnesegModel(observation=observation)
    for word in fft.words:
        fields = decode_fft(word)
        model.fft_word(fields["first"], fields["config"], fields["re"],
                       fields["im"])
    return model


def tracking_error_db(guard, paths, bursts=100, settled=60, extra_fields=(),
                      seed=5, observation=True):
    signal = Signal(3, guard, seed=seed, paths=paths,
                    snr_db=TRACKING_SNR_DB)
    model = run_bursts(signal, 3, guard, bursts, extra_fields, observation)
    count = CARRIERS[3]
    error = 0.0
    power = 0.0
    for s in range(settled, bursts):
        truth = signal.amplitude * 4.0 / 3.0 * signal.response(s)
        for c in range(count):
            kind, _, channel, _ = model.estimates[s * count + c]
            assert not kind & KIND_UNUSABLE
            estimate = complex(channel[0], channel[1]) / 65536
            error += abs(estimate - truth[c]) ** 2
            power += abs(truth[c]) ** 2
    return 10.0 * math.log10(error / power)


@pytest.mark.parametrize("guard", [0, 1, 2, 3])
@pytest.mark.parametrize("doppler", [80.0, -80.0])
def test_tracker_follows_80_hz_single_path(guard, doppler):
    assert tracking_error_db(guard, [Path(0.0, 1.0, doppler)]) <= TRACKING_BOUND_DB


@pytest.mark.parametrize("guard", [0, 1, 2, 3])
@pytest.mark.parametrize("doppler", [80.0, -80.0])
def test_tracker_acquires_80_hz_from_unit_rate(guard, doppler):
    signal = Signal(3, guard, seed=5, paths=[Path(0.0, 1.0, doppler)],
                    snr_db=TRACKING_SNR_DB)
    model = run_bursts(signal, 3, guard, 100)
    count = CARRIERS[3]
    limit = 10.0 ** (ACQUISITION_BOUND_DB / 10.0)
    for s in range(ACQUISITION_SYMBOLS, 100):
        truth = signal.amplitude * 4.0 / 3.0 * signal.response(s)
        words = model.estimates[s * count:(s + 1) * count]
        error = sum(abs(complex(*word[2]) / 65536 - value) ** 2
                    for word, value in zip(words, truth))
        assert error <= limit * sum(abs(truth) ** 2)


@pytest.mark.parametrize("guard", [0, 3])
def test_tracker_follows_80_hz_with_echo(guard):
    paths = [Path(0.0, 0.9, 80.0), Path(7.0, 0.4j, 80.0)]
    assert tracking_error_db(guard, paths, 140, 100) <= TRACKING_BOUND_DB


@pytest.mark.parametrize("guard", [0, 1, 2, 3])
def test_static_echo_beside_an_80_hz_path(guard):
    paths = [Path(0.0, 0.9, 80.0), Path(7.0, 0.4j, 0.0)]
    assert tracking_error_db(guard, paths, 140, 100) <= STATIC_ECHO_BOUND_DB


def test_tracking_bound_rejects_a_tracker_without_rate():
    paths = [Path(0.0, 1.0, 80.0)]
    error = tracking_error_db(3, paths, extra_fields=[(ADDRESS_RATE_GAIN, 0)])
    assert error > TRACKING_BOUND_DB


# Rate gain range. The rate loop is judged on the prediction alone
# (observation=False, release 1.0's estimate), since the second observation
# changes no state and would hide a slow or noisy rate.
def late_acquisition(guard, doppler, gain, observation=True):
    """Last symbol from ACQUISITION_SYMBOLS on above the acquisition bound, or None."""
    signal = Signal(3, guard, seed=5, paths=[Path(0.0, 1.0, doppler)],
                    snr_db=TRACKING_SNR_DB)
    model = run_bursts(signal, 3, guard, 100, [(ADDRESS_RATE_GAIN, gain)], observation)
    count = CARRIERS[3]
    limit = 10.0 ** (ACQUISITION_BOUND_DB / 10.0)
    late = None
    for s in range(ACQUISITION_SYMBOLS, 100):
        truth = signal.amplitude * 4.0 / 3.0 * signal.response(s)
        words = model.estimates[s * count:(s + 1) * count]
        error = sum(abs(complex(*word[2]) / 65536 - value) ** 2
                    for word, value in zip(words, truth))
        if error > limit * sum(abs(truth) ** 2):
            late = s
    return late


@pytest.mark.parametrize("gain", RATE_GAIN_RANGE)
@pytest.mark.parametrize("guard", [0, 1, 2, 3])
@pytest.mark.parametrize("doppler", [80.0, -80.0])
def test_rate_gain_range_meets_the_tracking_bounds(gain, guard, doppler):
    fields = [(ADDRESS_RATE_GAIN, gain)]
    paths = [Path(0.0, 1.0, doppler)]
    for observation in (False, True):
        assert tracking_error_db(guard, paths, extra_fields=fields,
                                 observation=observation) <= TRACKING_BOUND_DB
        assert late_acquisition(guard, doppler, gain, observation) is None


def test_rate_gain_below_the_range_acquires_late():
    # 0x1999 (0.10) leaves one pole of the rate loop at 0.5
    assert any(late_acquisition(guard, 80.0, 0x1999, observation=False) is not None
               for guard in range(4))


def test_rate_gain_above_the_range_misses_the_tracking_bound():
    # 0x5999 (0.35) overshoots toward the restart and lets noise into the rate
    fields = [(ADDRESS_RATE_GAIN, 0x5999)]
    errors = [tracking_error_db(guard, [Path(0.0, 1.0, 80.0)], extra_fields=fields,
                                observation=False)
              for guard in range(4)]
    assert max(errors) > TRACKING_BOUND_DB


# Interpolator
def test_interpolation_weights_and_rounding():
    a = (3000, -3000)
    b = (-6001, 9001)
    channel = interpolate([a, b, b], 9)
    assert channel[0] == a
    assert channel[1] == (0, 1000)
    assert channel[2] == (-3001, 5001)
    assert channel[3] == b


def independent_third(total):
    product = total * 43691
    magnitude = (abs(product) + (1 << 16)) >> 17
    value = magnitude if product >= 0 else -magnitude
    return max(-(1 << 17), min((1 << 17) - 1, value))


def test_interpolation_against_the_formula():
    rng = random.Random(3)
    for _ in range(2000):
        a = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
        b = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
        channel = interpolate([a, b], 6)
        assert channel[1] == (independent_third(2 * a[0] + b[0]),
                              independent_third(2 * a[1] + b[1]))
        assert channel[2] == (independent_third(a[0] + 2 * b[0]),
                              independent_third(a[1] + 2 * b[1]))


def test_interpolation_holds_the_last_position_below():
    a = (1000, 2000)
    c = (4000, -2000)
    channel = interpolate([None, a, None, c], 12)
    assert channel[0:3] == [None, None, None]
    assert channel[3] == a
    assert channel[4] == a and channel[5] == a
    assert channel[6] == a
    assert channel[7] == (2000, 667)
    assert channel[8] == (3000, -667)


@pytest.mark.parametrize("mode", [1, 2, 3])
def test_carriers_above_the_last_position_copy_it(mode):
    count = CARRIERS[mode]
    estimates = [(100 * m, -7 * m) for m in range(count // 3)]
    channel = interpolate(estimates, count)
    assert channel[count - 2] == estimates[-1]
    assert channel[count - 1] == estimates[-1]
    assert channel[count - 3] == estimates[-1]


@pytest.mark.parametrize("mode", [1, 2, 3])
def test_last_carriers_in_the_model_output(mode):
    signal = Signal(mode, 2, seed=9, paths=[Path(0.0, 1.0, 50.0)])
    model = run_bursts(signal, mode, 2, 6)
    count = CARRIERS[mode]
    for s in range(6):
        words = model.estimates[s * count:(s + 1) * count]
        assert [w[1] for w in words] == list(range(count))
        assert words[count - 1][2] == words[count - 3][2]
        assert words[count - 2][2] == words[count - 3][2]


def test_first_burst_marks_carriers_below_the_first_pilot_unusable():
    signal = Signal(3, 3, seed=3, first_phase=2)
    model = run_bursts(signal, 3, 3, 1, [(1, 2)])
    kinds = [w[0] for w in model.estimates]
    # positions 0 and 1 have no pilot yet; position 2 (carrier 6) is the first
    assert all(kind & KIND_UNUSABLE for kind in kinds[:6])
    assert all(w[2] == (0, 0) for w in model.estimates[:6])
    assert not any(kind & KIND_UNUSABLE for kind in kinds[6:])


# Tracker steps
def test_first_pilot_initialises_the_position():
    tracker = DopplerTracker(4)
    assert tracker.step(0, False, None, 512, 1024, 9830) is None
    assert tracker.step(0, True, (20000, -5000), 512, 1024, 9830) == (20000, -5000)
    state = tracker.states[0]
    assert state.valid and state.w == (65536, 0) and state.p == 512


def test_prediction_rotates_by_the_rate():
    tracker = DopplerTracker(1)
    tracker.step(0, True, (32768, 0), 512, 1024, 9830)
    tracker.states[0].w = (0, 65536)
    assert tracker.step(0, False, None, 512, 1024, 9830) == (0, 32768)
    assert tracker.states[0].p == 512 + 1024


def rate_after_exact_pilot(w, h=(32768, 0)):
    tracker = DopplerTracker(1)
    tracker.step(0, True, h, 512, 1024, 9830)
    tracker.states[0].w = w
    tracker.step(0, True, cmul(h, w), 512, 1024, 9830)
    return tracker.states[0].w


def test_rate_inside_the_band_is_kept():
    assert rate_after_exact_pilot((52429, 0)) == (52429, 0)
    assert rate_after_exact_pilot((46341, -46341)) == (46341, -46341)


def test_small_rate_takes_a_newton_step_up():
    # |w|^2 = 0.25, so w' = 0.5 (3 - 0.25) / 2
    assert rate_after_exact_pilot((32768, 0)) == (45056, 0)


def test_rate_above_one_takes_a_newton_step_down():
    # round(70000 (3 - 1.1409) / 2) = 65070
    assert rate_after_exact_pilot((70000, 0)) == (65070, 0)


def test_rate_beyond_45_degrees_restarts_at_one():
    assert rate_after_exact_pilot((42125, 50203)) == (65536, 0)
    assert rate_after_exact_pilot((-40000, 20000)) == (65536, 0)


def rate_after_second_pilot(first, second, gain=0x8000):
    tracker = DopplerTracker(1)
    tracker.step(0, True, first, 512, 1024, gain)
    for _ in range(3):
        tracker.step(0, False, None, 512, 1024, gain)
    tracker.step(0, True, second, 512, 1024, gain)
    return tracker.states[0].w


def test_zero_rate_restarts_at_one():
    # e = -0.5 on hp = 0.25 gives rho = -2.0 and w' = 1.0 - 0.5 * 2.0 = 0,
    # which the 45-degree test alone leaves at 0 for good
    assert rate_after_second_pilot((16384, 0), (-16384, 0)) == (65536, 0)


def test_rate_near_zero_restarts_at_one():
    # w' would be 768 LSB
    assert rate_after_second_pilot((16384, 0), (-16000, 0)) == (65536, 0)


def test_rate_restarts_below_a_real_part_of_one_quarter():
    assert rate_after_second_pilot((32768, 0), (-16384, 0)) == (16384, 0)
    assert rate_after_second_pilot((32768, 0), (-16385, 0)) == (65536, 0)


def test_clear_drops_every_position():
    tracker = DopplerTracker(3)
    for m in range(3):
        tracker.step(m, True, (1000, 1000), 512, 1024, 9830)
    tracker.clear()
    assert all(tracker.step(m, False, None, 512, 1024, 9830) is None
               for m in range(3))
