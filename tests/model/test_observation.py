# ------------------------------------------------------------
# test_observation.py: second observation from the same symbol's pilots
# ------------------------------------------------------------

import math
import multiprocessing

import numpy as np
import pytest

from model.channel import Path, Signal, fading_profile
from model.generate_cases import ADDRESS_RATE_GAIN, FftStream, default_settings, seeded
from model.oneseg_model import OnesegModel, decode_fft
from model.tables import CARRIERS
from model.tracker import (
    ACTIVITY_SHIFT, OBSERVATION_WEIGHTS, DopplerTracker,
)
from test_tracker import run_bursts

# Bars of release 1.1, mode 3, every guard, data RMS 0.1, 0.3 and 0.6 of
# full scale. Release 1.0 is the same model without the observation.
TU6_WHOLE_BAR_DB = -9.0
TU6_WORST_BAR_DB = -7.0
ROW_SLACK_DB = 1.0
ACQUISITION_SLACK_SYMBOLS = 2
STATIC_ECHO_SLACK_DB = 1.0

AMPLITUDES = (0.1, 0.3, 0.6)
GUARDS = (0, 1, 2, 3)
WORKERS = 4

FADING_BURSTS = 1100
FADING_SETTLED = 100
SEGMENT = 100
FADE_SYMBOLS = 400
ACQUISITION_BOUND_DB = -20.0

# Static echoes beside a static main path, at the guards that hold them
STATIC_ECHOES = {30.0: (1, 2, 3), 43.0: (2, 3), 85.0: (3,)}


# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

def row_kind(row):
    # "mode 1 TU6", "static echo at 43, 13 dB": mode prefix and SNR suffix
    return row.split(" ", 2)[2] if row.startswith("mode ") else row.split(",")[0]


def row_mode(row):
    return int(row.split()[1]) if row.startswith("mode ") else 3


def row_snr(row):
    if row.endswith(" dB"):
        return float(row.rsplit(" ", 2)[-2])
    return 25.0


def row_paths(row, seed):
    kind = row_kind(row)
    if kind in ("one path +80 Hz", "acquisition +80 Hz"):
        return [Path(0.0, 1.0, 80.0)]
    if kind in ("one path -80 Hz", "acquisition -80 Hz"):
        return [Path(0.0, 1.0, -80.0)]
    if kind == "one path":
        return [Path(0.0, 1.0, 80.0)]
    if kind == "static path":
        return [Path(0.0, 1.0, 0.0)]
    if kind == "two paths 80 Hz":
        return [Path(0.0, 0.9, 80.0), Path(7.0, 0.4j, 80.0)]
    if kind == "static echo beside 80 Hz":
        return [Path(0.0, 0.9, 80.0), Path(7.0, 0.4j, 0.0)]
    if kind.startswith("static echo at"):
        return [Path(0.0, 0.9, 0.0), Path(float(kind.split()[-1]), 0.4j, 0.0)]
    if kind.startswith(("TU6", "recovery")):
        return fading_profile(row_mode(row), 80.0, seed)
    raise ValueError(row)


ROWS = ["one path +80 Hz", "one path -80 Hz", "two paths 80 Hz",
        "one path, RATE_GAIN 0", "static echo beside 80 Hz",
        "TU6, 25 dB", "TU6, 10 dB", "recovery +80 Hz", "recovery -80 Hz"]
ROWS += ["static echo at %d" % delay for delay in STATIC_ECHOES]
# the same echoes and a static path where noise dominates the innovation
LOW_SNR_ROWS = ["static echo at 43, %d dB" % snr for snr in (10, 13, 16)]
LOW_SNR_ROWS += ["static echo at 30, 13 dB", "static echo at 85, 13 dB", "static path, 10 dB"]
# modes 1 and 2
MODE_ROWS = ["mode %d %s" % (mode, kind) for mode in (1, 2)
             for kind in ("TU6, 25 dB", "TU6, 10 dB", "static echo beside 80 Hz",
                          "one path +80 Hz")]
ROWS += LOW_SNR_ROWS + MODE_ROWS


def run_guards(row):
    kind = row_kind(row)
    if kind.startswith("static echo at"):
        return STATIC_ECHOES[float(kind.split()[-1])]
    return GUARDS


def run_seed(row, guard, amplitude):
    # every run its own fixed seed
    return 1000 + 100 * ROWS.index(row) + 10 * AMPLITUDES.index(amplitude) + guard


def errors(signal, mode, guard, bursts, observation, extra_fields=()):
    model = run_bursts(signal, mode, guard, bursts, extra_fields, observation)
    count = CARRIERS[mode]
    estimates = np.array([complex(*word[2]) for word in model.estimates])
    estimates = estimates.reshape(bursts, count) / 65536
    truth = np.array([signal.amplitude * 4.0 / 3.0 * signal.response(s)
                      for s in range(bursts)])
    error = np.sum(np.abs(estimates - truth) ** 2, axis=1)
    power = np.sum(np.abs(truth) ** 2, axis=1)
    return error, power, model


def db(value):
    return 10.0 * math.log10(value)


def tracking_run(arguments):
    row, guard, amplitude, observation = arguments
    seed = run_seed(row, guard, amplitude)
    mode = row_mode(row)
    kind = row_kind(row)
    signal = Signal(mode, guard, seed=seed, snr_db=row_snr(row), amplitude=amplitude,
                    paths=row_paths(row, seed))
    if kind.startswith("TU6"):
        error, power, model = errors(signal, mode, guard, FADING_BURSTS, observation)
        error, power = error[FADING_SETTLED:], power[FADING_SETTLED:]
        window = np.ones(SEGMENT)
        segments = (np.convolve(error, window, "valid")
                    / np.convolve(power, window, "valid"))
        result = {"whole": db(error.sum() / power.sum()),
                  "worst": db(segments.max())}
    elif kind.startswith("recovery"):
        doppler = 80.0 if "+" in row else -80.0
        signal.paths = [_Change(fading_profile(mode, 80.0, seed),
                                [Path(0.0, 1.0, doppler)],
                                FADE_SYMBOLS * signal.symbol_seconds)]
        error, power, model = errors(signal, mode, guard, FADE_SYMBOLS + 200, observation)
        first = FADE_SYMBOLS + 100
        result = {"whole": db(error[first:].sum() / power[first:].sum())}
    else:
        extra = [(ADDRESS_RATE_GAIN, 0)] if "RATE_GAIN 0" in row else []
        steady = kind.startswith("one path")
        bursts, settled = (100, 60) if steady else (140, 100)
        error, power, model = errors(signal, mode, guard, bursts, observation, extra)
        result = {"whole": db(error[settled:].sum() / power[settled:].sum())}
        if kind in ("one path +80 Hz", "one path -80 Hz"):
            # acquisition: first symbol from which every symbol stays below -20 dB
            limit = 10.0 ** (ACQUISITION_BOUND_DB / 10.0)
            above = np.nonzero(error > limit * power)[0]
            first = int(above[-1]) + 1 if len(above) else 0
            result["acquired"] = first if first < bursts else None
    if observation:
        result["levels"] = tuple(model.levels)
    result["rate"] = model.lowest_rate / 65536
    return result


class _Change:

    def __init__(self, before, after, seconds):
        self.before = before
        self.after = after
        self.seconds = seconds

    def spectrum(self, offsets, size, seconds):
        paths = self.before if seconds < self.seconds else self.after
        return sum(path.spectrum(offsets, size, seconds) for path in paths)


RUNS = [(row, guard, amplitude, observation)
        for row in ROWS for guard in run_guards(row) for amplitude in AMPLITUDES
        for observation in (False, True)]


@pytest.fixture(scope="module")
def study():
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        results = dict(zip(RUNS, pool.map(tracking_run, RUNS)))
    print()
    print("%-34s %5s %4s  %-24s %-24s %s" % ("run", "guard", "RMS", "release 1.0",
                                              "release 1.1", "levels 0-3 from burst 20"))
    shown = ("whole", "worst", "acquired")
    for row, guard, amplitude, observation in RUNS:
        if observation:
            continue
        old = results[(row, guard, amplitude, False)]
        new = results[(row, guard, amplitude, True)]
        text = lambda r: " ".join("%s %s" % (key, "%.1f" % r[key] if isinstance(r[key], float)
                                             else r[key]) for key in shown if key in r)
        levels = np.bincount(new["levels"][20:], minlength=4).tolist()
        print("%-34s %5d %4.1f  %-24s %-24s %s" % (row, guard, amplitude, text(old),
                                                   text(new), levels))
    print("lowest stored rate, real part: %.3f" % min(r["rate"] for r in results.values()))
    return results


def keys(prefix=None, exclude=()):
    return [(row, guard, amplitude) for row in ROWS for guard in run_guards(row)
            for amplitude in AMPLITUDES
            if (prefix is None or row.startswith(prefix)) and row not in exclude]


# ------------------------------------------------------------
# Bars
# ------------------------------------------------------------

@pytest.mark.parametrize("guard,amplitude", [(g, a) for g in GUARDS for a in AMPLITUDES])
def test_tu6_at_25_db_meets_the_bars(study, guard, amplitude):
    result = study[("TU6, 25 dB", guard, amplitude, True)]
    assert result["whole"] <= TU6_WHOLE_BAR_DB
    assert result["worst"] <= TU6_WORST_BAR_DB


@pytest.mark.parametrize("guard,amplitude", [(g, a) for g in GUARDS for a in AMPLITUDES])
def test_tu6_at_10_db_is_no_worse_than_release_1_0(study, guard, amplitude):
    old = study[("TU6, 10 dB", guard, amplitude, False)]
    new = study[("TU6, 10 dB", guard, amplitude, True)]
    assert new["whole"] <= old["whole"]
    assert new["worst"] <= old["worst"]


STATIC_ROWS = keys("static echo at") + keys("static path")
OTHER_ROWS = [key for key in keys(exclude=("TU6, 25 dB", "TU6, 10 dB"))
              if key not in STATIC_ROWS]


@pytest.mark.parametrize("row,guard,amplitude", OTHER_ROWS)
def test_other_rows_are_within_1_db_of_release_1_0(study, row, guard, amplitude):
    old = study[(row, guard, amplitude, False)]
    new = study[(row, guard, amplitude, True)]
    assert new["whole"] <= old["whole"] + ROW_SLACK_DB


ACQUISITION_ROWS = keys("one path +80") + keys("one path -80")


@pytest.mark.parametrize("row,guard,amplitude", ACQUISITION_ROWS)
def test_acquisition_is_within_2_symbols_of_release_1_0(study, row, guard, amplitude):
    old = study[(row, guard, amplitude, False)]["acquired"]
    new = study[(row, guard, amplitude, True)]["acquired"]
    if old is not None:
        assert new is not None and new <= old + ACQUISITION_SLACK_SYMBOLS


@pytest.mark.parametrize("row,guard,amplitude", STATIC_ROWS)
def test_static_echoes_are_within_1_db_of_release_1_0(study, row, guard, amplitude):
    old = study[(row, guard, amplitude, False)]
    new = study[(row, guard, amplitude, True)]
    assert abs(new["whole"] - old["whole"]) <= STATIC_ECHO_SLACK_DB


def test_the_stored_rate_stays_above_the_restart(study):
    # the restart below a real part of 0.25 does not act in normal tracking
    assert min(result["rate"] for result in study.values()) > 0.25


# ------------------------------------------------------------
# Cases of the second observation
# ------------------------------------------------------------

def tracker_states(tracker):
    return [(s.valid, s.h, s.w, s.p) for s in tracker.states]


def test_observation_changes_no_state():
    # covariance, rate and channel state change at pilots only, as in 1.0
    seed = 61
    runs = []
    for observation in (False, True):
        signal = Signal(3, 1, seed=seed, snr_db=25.0,
                        paths=fading_profile(3, 80.0, seed))
        model = run_bursts(signal, 3, 1, 200, observation=observation)
        runs.append(model)
    assert tracker_states(runs[0].tracker) == tracker_states(runs[1].tracker)
    assert runs[1].tracker.level == 3
    count = CARRIERS[3]
    pilots = [i for i in range(200 * count)
              if (i % count) % 12 == 3 * ((i // count) % 4) and (i % count) % 3 == 0]
    assert all(runs[0].estimates[i] == runs[1].estimates[i] for i in pilots)
    assert runs[0].estimates != runs[1].estimates


def test_a_covariance_update_at_every_symbol_drives_the_gain_to_one_half():
    # why the observation leaves P alone: with P updated at every symbol by
    # the same Kalman step, d reaches the floor and every pilot's gain 0.5
    tracker = DopplerTracker(positions=1)
    process, noise = 0x0400, 0x0200
    tracker.step(0, True, (20000, 0), noise, process, 0x2666)
    gains = []
    for s in range(1, 200):
        state = tracker.states[0]
        pp = state.p + process
        d = max(pp + noise, 4096)
        k = pp * 65536 // d
        gains.append(k)
        state.p = pp - pp * k // 65536
    assert state.p + process < 4096 - noise
    assert abs(gains[-1] / 65536 - 0.5) < 0.05


STATIC_CHANNELS = [("single", [Path(0.0, 1.0, 0.0)], 0)]
STATIC_CHANNELS += [("echo %d" % d, [Path(0.0, 0.9, 0.0), Path(float(d), 0.4j, 0.0)], 3)
                    for d in (43, 85, 128)]


def burst_levels(signal, guard, bursts):
    fft = FftStream(seeded(1))
    fft.packet(default_settings(3, guard))
    for s in range(bursts):
        fft.burst(signal.burst(s))
    model = OnesegModel()
    levels = []
    for word in fft.words:
        fields = decode_fft(word)
        model.fft_word(fields["first"], fields["config"], fields["re"], fields["im"])
        if len(model.estimates) == (len(levels) + 1) * CARRIERS[3]:
            levels.append(model.tracker.level)
    return levels


@pytest.mark.parametrize("name,paths,guard", STATIC_CHANNELS)
@pytest.mark.parametrize("amplitude", AMPLITUDES)
@pytest.mark.parametrize("snr", [25.0, 10.0])
def test_a_static_channel_gives_the_observation_no_weight(name, paths, guard, amplitude, snr):
    signal = Signal(3, guard, seed=31, snr_db=snr, amplitude=amplitude, paths=paths)
    levels = burst_levels(signal, guard, 60)
    assert len(levels) == 60
    assert set(levels[10:]) == {0}


def test_a_fading_channel_gives_the_observation_full_weight():
    signal = Signal(3, 0, seed=32, snr_db=25.0, paths=fading_profile(3, 80.0, 32))
    levels = burst_levels(signal, 0, 60)
    assert levels.count(3) >= 50


@pytest.mark.parametrize("delay", [43, 85, 128])
def test_a_long_static_echo_aliases_at_the_pilot_spacing(delay):
    # it turns by whole cycles over 12 carriers, so pilots see a flat
    # channel, while the pilot 3 carriers below is a poor estimate
    paths = [Path(0.0, 0.9, 0.0), Path(float(delay), 0.4j, 0.0)]
    signal = Signal(3, 3, seed=31, paths=paths)
    response = signal.response(0)
    turns = 12 * delay / 512
    assert abs(turns - round(turns)) < 0.1
    power = np.mean(abs(response) ** 2)
    pilot_change = np.mean([abs(response[c + 12] - response[c]) ** 2
                            for c in range(0, 420, 12)]) / power
    assert db(pilot_change) < -15.0
    errors = [db(np.mean([abs(response[c + 3 * d] - response[c]) ** 2
                          for c in range(0, 420, 12)]) / power) for d in (1, 2, 3)]
    assert -5.5 <= errors[0] <= -1.5
    assert max(errors) >= -5.5


def feed(tracker, pilots):
    # pilot values and innovations of consecutive pilots of one burst
    tracker.begin_burst()
    for m, (y, e) in enumerate(pilots):
        tracker._take_pilot(4 * m, y)
        tracker._activity(e)


def test_the_activity_level_does_not_depend_on_the_signal_level():
    levels = []
    pilots = [((3000, -1000), (900, 400)), ((3010, -990), (-700, 600)),
              ((3020, -980), (300, -900))] * 20
    for scale in (1, 2, 4):
        tracker = DopplerTracker(positions=1)
        feed(tracker, [((scale * y[0], scale * y[1]), (scale * e[0], scale * e[1]))
                       for y, e in pilots])
        tracker.begin_burst()
        levels.append(tracker.level)
    assert levels == [levels[0]] * 3 and levels[0] > 0


def test_the_first_two_pilots_of_a_burst_add_to_no_sum():
    tracker = DopplerTracker(positions=1)
    feed(tracker, [((3000, 0), (3000, 0))] * 2)
    assert (tracker.innovation, tracker.pilot_level, tracker.spread) == (0, 0, 0)
    feed(tracker, [((3000, 0), (3000, 0))] * 3)
    assert (tracker.innovation, tracker.pilot_level, tracker.spread) == (3000, 3000, 0)


def test_the_spread_is_the_second_difference_of_the_pilots():
    tracker = DopplerTracker(positions=1)
    feed(tracker, [((100, -50), (0, 0)), ((400, 10), (0, 0)), ((-300, 90), (0, 0))])
    assert tracker.spread == abs(100 - 800 - 300) + abs(-50 - 20 + 90)


@pytest.mark.parametrize("excess,b,level", [(0, 0, 0), (1, 2, 0), (2, 2, 1), (3, 3, 1),
                                            (3, 2, 2), (4, 3, 2), (4, 2, 3), (2, 1, 3),
                                            (-5, 1, 0)])
def test_level_thresholds(excess, b, level):
    # levels above (2A - N) / 2B = 1/4, 1/2 and 3/4, each strictly
    tracker = DopplerTracker(positions=1)
    # 2A - N = 1000 excess
    tracker.innovation, tracker.spread, tracker.pilot_level = 500 + 500 * excess, 1000, 1000 * b
    tracker.begin_burst()
    assert tracker.level == level


def test_activity_sums_stay_within_their_widths():
    tracker = DopplerTracker(positions=1)
    edge = [((-65536, 65536), (-131072, -131072)), ((65536, -65536), (-131072, -131072))]
    for _ in range(300):
        feed(tracker, edge * 3)
    assert tracker.innovation <= 1 << 23 and tracker.pilot_level <= 1 << 22
    assert tracker.spread <= 1 << 25
    assert tracker.innovation > (1 << 23) - 64


def test_the_sums_decay_with_rounding():
    # A = 48: rsh(48, 5) = 2 (1.5 away from zero), where a floor gives 1
    tracker = DopplerTracker(positions=1)
    tracker.innovation = 48
    feed(tracker, [((0, 0), (0, 0))] * 3)
    assert tracker.innovation == 46


def test_the_observation_lies_between_prediction_and_pilot():
    rng = np.random.default_rng(5)
    tracker = DopplerTracker(positions=8)
    for _ in range(20000):
        y = tuple(int(v) for v in rng.integers(-131072, 131072, 2))
        hp = tuple(int(v) for v in rng.integers(-131072, 131072, 2))
        tracker.level = int(rng.integers(0, 4))
        tracker.pilot = (y, 0)
        h = tracker._observe(int(rng.integers(1, 4)), hp)
        for i in (0, 1):
            assert min(hp[i], y[i]) <= h[i] <= max(hp[i], y[i])


def test_weights_are_two_term_shift_adds():
    def terms(value):
        # signed-digit form: fewest powers of two, added or subtracted
        count = 0
        while value:
            if value & 1:
                value -= 1 if value & 3 == 1 else -1
                count += 1
            value >>= 1
        return count
    assert OBSERVATION_WEIGHTS[0] == (0, 0, 0)
    for row in OBSERVATION_WEIGHTS:
        for weight in row:
            assert 0 <= weight <= 16 and terms(weight) <= 2
    for low, high in zip(OBSERVATION_WEIGHTS, OBSERVATION_WEIGHTS[1:]):
        assert all(a <= b for a, b in zip(low, high))


def test_observation_formula_and_rounding():
    tracker = DopplerTracker(positions=8)
    tracker.level = 3
    tracker.pilot = ((1000, -1000), 4)
    hp = (0, 7)
    # 15 * 1000 / 16 = 937.5 rounds away from zero; -15 * 1007 / 16 = -944.06
    assert tracker._observe(5, hp) == (938, 7 - 944)
    assert tracker._observe(7, hp) == (875, 7 - round(14 * 1007 / 16))
    tracker.level = 0
    assert tracker._observe(5, hp) == hp


def test_positions_below_the_first_pilot_take_no_observation():
    tracker = DopplerTracker(positions=8)
    for m in range(8):
        tracker.states[m].valid = True
        tracker.states[m].h = (10000, 0)
    tracker.innovation, tracker.pilot_level = 4, 4
    tracker.begin_burst()
    assert tracker.level == 3
    out = [tracker.step(m, m % 4 == 2, (30000, 0) if m % 4 == 2 else None, 0x200, 0x400, 0x2666)
           for m in range(8)]
    assert out[0] == out[1] == (10000, 0)
    assert out[3][0] > 20000


def test_clear_forgets_the_activity():
    tracker = DopplerTracker(positions=1)
    feed(tracker, [((3000, 0), (3000, 0))] * 3)
    tracker.clear()
    tracker.begin_burst()
    assert (tracker.innovation, tracker.pilot_level, tracker.spread, tracker.level) == (0, 0, 0, 0)
