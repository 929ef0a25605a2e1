# ------------------------------------------------------------
# test_fading.py: Doppler tracking on a Rayleigh fading channel
# ------------------------------------------------------------

import math
import multiprocessing

import numpy as np
import pytest

from model.channel import (
    FadingPath, Path, Signal, TYPICAL_URBAN, fading_profile,
)
from model.tables import CARRIERS, guard_length
from test_tracker import TRACKING_BOUND_DB, run_bursts

# Fading bounds: mode 3, TU6 profile with an 80 Hz maximum Doppler, errors
# after the first 100 symbols as in the tracking table. The whole run must
# stay at -2 dB or below, 1.7 dB above the best prediction from a
# position's last pilot alone at guard 1/4 (-3.7 dB), and no 100-symbol
# segment may be worse than the channel's own power.
FADING_DOPPLER = 80.0
FADING_BURSTS = 1100
FADING_SETTLED = 100
SEGMENT = 100
FADING_BOUND_DB = -2.0
SEGMENT_BOUND_DB = 0.0
SNRS = (25.0, 10.0)

# Recovery: after FADE_SYMBOLS of fading the channel turns into one 80 Hz
# path, which must be tracked to the tracking bound from 100 symbols on.
FADE_SYMBOLS = 400
RECOVERY_START = 100
RECOVERY_END = 200

WORKERS = 4


class ChannelChange:

    def __init__(self, before, after, seconds):
        self.before = before
        self.after = after
        self.seconds = seconds

    def spectrum(self, offsets, size, seconds):
        paths = self.before if seconds < self.seconds else self.after
        return sum(path.spectrum(offsets, size, seconds) for path in paths)


def error_per_symbol(signal, guard, bursts):
    model = run_bursts(signal, 3, guard, bursts)
    count = CARRIERS[3]
    estimates = np.array([complex(*word[2]) for word in model.estimates])
    estimates = estimates.reshape(bursts, count) / 65536
    truth = np.array([signal.amplitude * 4.0 / 3.0 * signal.response(s)
                      for s in range(bursts)])
    error = np.sum(np.abs(estimates - truth) ** 2, axis=1)
    power = np.sum(np.abs(truth) ** 2, axis=1)
    return error, power


def fading_run(arguments):
    guard, snr_db = arguments
    seed = 60 + guard
    signal = Signal(3, guard, seed=seed, snr_db=snr_db,
                    paths=fading_profile(3, FADING_DOPPLER, seed))
    error, power = error_per_symbol(signal, guard, FADING_BURSTS)
    error = error[FADING_SETTLED:]
    power = power[FADING_SETTLED:]
    window = np.ones(SEGMENT)
    segments = (np.convolve(error, window, "valid")
                / np.convolve(power, window, "valid"))
    whole = 10.0 * math.log10(error.sum() / power.sum())
    worst = 10.0 * math.log10(segments.max())
    return whole, worst, FADING_SETTLED + int(segments.argmax())


def recovery_run(arguments):
    guard, doppler = arguments
    seed = 70 + guard
    signal = Signal(3, guard, seed=seed, snr_db=25.0)
    change = FADE_SYMBOLS * signal.symbol_seconds
    signal.paths = [ChannelChange(fading_profile(3, FADING_DOPPLER, seed),
                                  [Path(0.0, 1.0, doppler)], change)]
    bursts = FADE_SYMBOLS + RECOVERY_END
    error, power = error_per_symbol(signal, guard, bursts)
    first = FADE_SYMBOLS + RECOVERY_START
    return 10.0 * math.log10(error[first:].sum() / power[first:].sum())


FADING_CASES = [(guard, snr) for snr in SNRS for guard in range(4)]
RECOVERY_CASES = [(guard, doppler) for doppler in (80.0, -80.0)
                  for guard in range(4)]


@pytest.fixture(scope="module")
def runs():
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        fading = pool.map(fading_run, FADING_CASES)
        recovery = pool.map(recovery_run, RECOVERY_CASES)
    for (guard, snr), (whole, worst, at) in zip(FADING_CASES, fading):
        print("fading guard %d %4.1f dB: whole %6.2f dB, worst segment "
              "%6.2f dB from symbol %d" % (guard, snr, whole, worst, at))
    for (guard, doppler), error in zip(RECOVERY_CASES, recovery):
        print("recovery guard %d %+5.1f Hz: %6.2f dB" % (guard, doppler, error))
    return dict(zip(FADING_CASES, fading)), dict(zip(RECOVERY_CASES, recovery))


# Channel model
def bessel_j0(x):
    return sum((-1) ** k * (x / 2) ** (2 * k) / math.factorial(k) ** 2
               for k in range(40))


@pytest.mark.parametrize("lag", [0.5e-3, 1e-3, 2e-3, 4e-3])
def test_fading_path_has_the_jakes_correlation(lag):
    # Ensemble over the path seeds, so only the start angle varies
    total = 0.0
    for seed in range(200):
        path = FadingPath(doppler=FADING_DOPPLER, seed=seed)
        total += np.mean(np.exp(2j * math.pi * path.shifts * lag)).real
    assert abs(total / 200 - bessel_j0(2 * math.pi * FADING_DOPPLER * lag)) < 0.02


def test_fading_profile_is_in_the_block_samples():
    # 512-point samples of 1.969 us in mode 3, not the full band's 0.123 us
    delays = [path.delay for path in fading_profile(3, FADING_DOPPLER, 1)]
    expected = [0.0, 0.1016, 0.2540, 0.8127, 1.1683, 2.5397]
    assert all(abs(d - e) < 1e-3 for d, e in zip(delays, expected))


def test_fading_profile_has_unit_power_within_the_guard():
    paths = fading_profile(3, FADING_DOPPLER, 1)
    assert len(paths) == len(TYPICAL_URBAN)
    assert abs(sum(path.power for path in paths) - 1.0) < 1e-12
    assert max(path.delay for path in paths) < guard_length(3, 0) / 4


# Tracker on the fading channel
@pytest.mark.parametrize("guard,snr", FADING_CASES)
def test_fading_error_over_the_whole_run(runs, guard, snr):
    whole, _, _ = runs[0][(guard, snr)]
    assert whole <= FADING_BOUND_DB


@pytest.mark.parametrize("guard,snr", FADING_CASES)
def test_fading_error_over_the_worst_segment(runs, guard, snr):
    _, worst, _ = runs[0][(guard, snr)]
    assert worst <= SEGMENT_BOUND_DB


@pytest.mark.parametrize("guard,doppler", RECOVERY_CASES)
def test_rate_recovers_after_fading(runs, guard, doppler):
    assert runs[1][(guard, doppler)] <= TRACKING_BOUND_DB
