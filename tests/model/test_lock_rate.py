# ------------------------------------------------------------
# test_lock_rate.py: correlator lock rate on OFDM and noise
# ------------------------------------------------------------

import functools
import math
import sys

import numpy as np

from model.channel import Path, Signal
from model.cordic import cordic_angle
from model.correlator import (
    LOCK_TIME_BLOCKS, SUM_SHIFT, SUM_WIDTH, PrefixCorrelator, block_length, lock_time,
    lock_tolerance, phase_step,
)
from model.tables import FFT_SIZE, guard_length

PAIRS = [(mode, guard) for mode in (1, 2, 3) for guard in range(4)]
STREAMS = 12
RELIABLE = 11
NOISE_PERIODS = 100
NOISE_WINDOWS = 40
FALSE_LOCKS = 1
SNRS = (30.0, 10.0)

# Blocks of every study stream
STUDY_BLOCKS = 16

# sync_frequency while locked, largest distance from its mean (LSB): the
# largest spread of the study at 30 dB, rounded up to a multiple of 512
FREQUENCY_BOUND = {1: 2048, 2: 3072, 3: 4096}


def lock_periods(mode, guard):
    return lock_time(FFT_SIZE[mode], guard_length(mode, guard))


def study_stream(mode, guard, index, periods, snr_db=30.0):
    """Two paths (an echo of 0.4 within half the guard), random timing and
    frequency offset, QPSK."""
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    period = size + guard_samples
    rng = np.random.default_rng(1000 * mode + 100 * guard + index)
    start = int(rng.integers(period))
    offset = float(rng.uniform(-0.45, 0.45))
    delay = float(rng.uniform(0.0, guard_samples / 2))
    echo = 0.4 * complex(np.exp(2j * math.pi * rng.uniform()))
    signal = Signal(mode, guard, seed=index + 50 * mode + 7 * guard,
                    paths=[Path(), Path(delay, echo)], snr_db=snr_db,
                    frequency_offset=offset)
    return signal.samples(periods * period, start=start)


def noise_stream(mode, guard, seed, periods):
    period = FFT_SIZE[mode] + guard_length(mode, guard)
    rng = np.random.default_rng(seed)
    values = rng.standard_normal((periods * period, 2)) * 0.3 * 2048 / math.sqrt(2.0)
    return np.clip(np.round(values), -2048, 2047).astype(np.int64)


def noise_windows(mode, guard):
    stream = noise_stream(mode, guard, 77 + 10 * mode + guard,
                          NOISE_PERIODS * NOISE_WINDOWS)
    return stream.reshape(NOISE_WINDOWS, -1, 2)


# ------------------------------------------------------------
# Block search in numpy
# ------------------------------------------------------------

def running_sums(x, size, guard):
    """Exact running sums S of streams along the second-last axis."""
    x = np.asarray(x, dtype=np.int64)
    xr, xi = x[..., 0], x[..., 1]
    dr = np.zeros_like(xr)
    di = np.zeros_like(xi)
    dr[..., size:] = xr[..., :-size]
    di[..., size:] = xi[..., :-size]
    top = (1 << 23) - 1
    sums = []
    for product in (xr * dr + xi * di, xi * dr - xr * di):
        total = np.cumsum(np.clip(product, -top - 1, top), axis=-1)
        total[..., guard:] -= total[..., :-guard].copy()
        sums.append(total)
    return sums


def block_values(x, size, guard, blocks=None):
    """Values at every stored phase at each block end, as the model forms
    them, and the stored phases. `blocks` overrides the block length."""
    blocks = block_length(size, guard) if blocks is None else blocks
    step = phase_step(size, guard) if blocks > 1 else 1
    period = size + guard
    sum_re, sum_im = running_sums(x, size, guard)
    searched = (sum_re.shape[-1] // period - 1) // blocks
    lead = sum_re.shape[:-1]
    values = []
    for total in (sum_re, sum_im):
        periods = total[..., period:period * (1 + searched * blocks)]
        periods = periods.reshape(lead + (searched, blocks, period))[..., ::step]
        if blocks == 1:
            values.append(periods[..., 0, :])
            continue
        half = 1 << (SUM_SHIFT - 1)
        scaled = np.sign(periods) * ((np.abs(periods) + half) >> SUM_SHIFT)
        top = (1 << (SUM_WIDTH - 1)) - 1
        accumulated = scaled[..., 0, :]
        for stage in range(1, blocks):
            accumulated = np.clip(accumulated + scaled[..., stage, :], -top - 1, top)
        values.append(accumulated)
    return values[0], values[1], np.arange(0, period, step)


def replay(mode, guard, value_re, value_im, phases):
    """Candidates and statuses at every block end, through the model's own
    lock detector."""
    correlator = PrefixCorrelator()
    correlator.configure(FFT_SIZE[mode], guard_length(mode, guard))
    step = phases[1] - phases[0]
    found = np.argmax(np.abs(value_re) + np.abs(value_im), axis=-1)
    candidates = []
    statuses = []
    for block, index in enumerate(found):
        held = correlator.held // step
        correlator.decide(int(phases[index]),
                          (int(value_re[block, index]), int(value_im[block, index])),
                          (int(value_re[block, held]), int(value_im[block, held])))
        candidates.append(int(phases[index]))
        statuses.append(correlator.status())
    return candidates, statuses


def lock_block(statuses):
    return next((block for block, status in enumerate(statuses) if status[0]), None)


def wrapped(value, modulus=65536):
    return (value + modulus // 2) % modulus - modulus // 2


def frequency_spread(statuses):
    """Largest distance of sync_frequency from its circular mean while locked."""
    locked = [status[2] for status in statuses if status[0]]
    if not locked:
        return None
    mean = np.angle(np.mean(np.exp(2j * math.pi * np.array(locked) / 65536)))
    centre = mean * 65536 / (2 * math.pi)
    return max(abs(wrapped(value - centre)) for value in locked)


# ------------------------------------------------------------
# Study
# ------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def study_pair(mode, guard, snr_db, blocks=None):
    """Lock period of every stream (None for no lock within the lock time)
    and the frequency spread of every locked stream."""
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    length = block_length(size, guard_samples) if blocks is None else blocks
    locks = []
    spreads = []
    for index in range(STREAMS):
        stream = study_stream(mode, guard, index, 1 + STUDY_BLOCKS * length, snr_db)
        _, statuses = replay(mode, guard, *block_values(stream, size, guard_samples, blocks))
        block = lock_block(statuses)
        locks.append(None if block is None or block >= LOCK_TIME_BLOCKS
                     else 1 + (block + 1) * length)
        spreads.append(frequency_spread(statuses))
    return locks, spreads


@functools.lru_cache(maxsize=None)
def noise_locks(mode, guard):
    """Noise windows that lock anywhere in their 100 periods."""
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    value_re, value_im, phases = block_values(noise_windows(mode, guard), size, guard_samples)
    return sum(lock_block(replay(mode, guard, value_re[w], value_im[w], phases)[1])
               is not None for w in range(NOISE_WINDOWS))


def table():
    lines = ["Streams of %d that lock within the lock time, with the latest lock period and"
             % STREAMS,
             "the largest frequency spread while locked (LSB), and noise windows of %d that lock"
             % NOISE_WINDOWS,
             "                          %s" % "".join("%-22s" % ("%g dB" % snr) for snr in SNRS),
             "mode  guard  B  lock time" + "  locked  latest  spread" * len(SNRS) + "  noise"]
    for mode, guard in PAIRS:
        cells = ""
        for snr_db in SNRS:
            locks, spreads = study_pair(mode, guard, snr_db)
            found = [period for period in locks if period is not None]
            cells += "  %6d  %6s  %6.0f" % (len(found), max(found) if found else "-",
                                             max(s for s in spreads if s is not None))
        lines.append("%4d  1/%-3d %2d  %9d%s  %5d"
                     % (mode, 32 >> guard,
                        block_length(FFT_SIZE[mode], guard_length(mode, guard)),
                        lock_periods(mode, guard), cells, noise_locks(mode, guard)))
    return "\n".join(lines)


# ------------------------------------------------------------
# Tests
# ------------------------------------------------------------

def model_blocks(mode, guard, stream):
    correlator = PrefixCorrelator()
    correlator.configure(FFT_SIZE[mode], guard_length(mode, guard))
    candidates = []
    statuses = []
    for re, im in stream:
        blocks = correlator.blocks
        correlator.sample(int(re), int(im))
        if correlator.blocks != blocks:
            candidates.append(correlator.candidate)
            statuses.append(correlator.status())
    return candidates, statuses


def test_block_search_matches_the_model():
    # B = 8 and 2 in mode 1, 4 and 2 on even phases in mode 2, B = 1 in
    # mode 2, and mode 3 streams that lock past a stray candidate
    cases = [(1, 0, 0, 30.0), (1, 2, 5, 30.0), (2, 0, 3, 30.0), (2, 1, 7, 10.0),
             (2, 3, 1, 30.0), (3, 0, 8, 30.0), (3, 2, 1, 30.0)]
    for mode, guard, index, snr_db in cases:
        size = FFT_SIZE[mode]
        guard_samples = guard_length(mode, guard)
        stream = study_stream(mode, guard, index,
                              1 + STUDY_BLOCKS * block_length(size, guard_samples), snr_db)
        expected = model_blocks(mode, guard, stream)
        assert replay(mode, guard, *block_values(stream, size, guard_samples)) == expected
        assert lock_block(expected[1]) is not None, (mode, guard, index)
        if mode == 3:
            assert stray_before_lock(expected[0][:lock_block(expected[1]) + 1],
                                     size + guard_samples, lock_tolerance(guard_samples))


def stray_before_lock(candidates, period, tolerance):
    """True when the candidates before the lock would not have locked as
    early without the one-stray rule."""
    count = 0
    for k in range(1, len(candidates)):
        distance = abs(candidates[k] - candidates[k - 1])
        count = count + 1 if min(distance, period - distance) <= tolerance else 0
        if count >= 3:
            return False
    return True


def test_block_lengths_and_phases():
    lengths = [block_length(FFT_SIZE[mode], guard_length(mode, guard)) for mode, guard in PAIRS]
    steps = [phase_step(FFT_SIZE[mode], guard_length(mode, guard)) for mode, guard in PAIRS]
    assert lengths == [8, 4, 2, 1, 4, 2, 1, 1, 1, 1, 1, 1]
    assert steps == [1, 1, 1, 1, 2, 2, 1, 1, 1, 1, 1, 1]
    assert [lock_periods(mode, guard) for mode, guard in PAIRS] == \
        [65, 33, 17, 9, 33, 17, 9, 9, 9, 9, 9, 9]


def test_tolerance_per_guard():
    assert [lock_tolerance(guard_length(mode, guard)) for mode, guard in PAIRS] == [4] * 11 + [8]


def test_locks_within_the_lock_time_at_30_db():
    for mode, guard in PAIRS:
        locks, _ = study_pair(mode, guard, 30.0)
        found = sum(period is not None for period in locks)
        assert found >= RELIABLE, (mode, guard, locks)


def test_noise_rarely_locks():
    for mode, guard in PAIRS:
        false = noise_locks(mode, guard)
        assert false <= FALSE_LOCKS, (mode, guard, false)


def test_frequency_stays_near_its_mean_while_locked():
    for mode, guard in PAIRS:
        _, spreads = study_pair(mode, guard, 30.0)
        assert max(s for s in spreads if s is not None) <= FREQUENCY_BOUND[mode], (mode, guard)


def interfere(stream, size, guard, phase, periods, turn):
    """Equal strong bursts one FFT length apart, the later one turned by
    `turn` (2^16 per circle), whose correlation peaks at `phase` in each of
    the given periods."""
    rng = np.random.default_rng(11)
    rotation = np.exp(2j * math.pi * turn / 65536)
    for k in periods:
        end = k * (size + guard) + phase
        for n in range(end - guard + 1, end + 1):
            burst = complex(*rng.choice((-1000, 1000), 2))
            turned = burst * rotation
            stream[n - size] = (int(burst.real), int(burst.imag))
            stream[n] = (int(round(turned.real)), int(round(turned.imag)))


def test_frequency_while_locked_ignores_a_peak_on_data():
    for mode, guard, index in ((1, 0, 0), (2, 1, 0), (3, 0, 1), (3, 3, 0)):
        size = FFT_SIZE[mode]
        guard_samples = guard_length(mode, guard)
        period = size + guard_samples
        blocks = block_length(size, guard_samples)
        stream = study_stream(mode, guard, index, 1 + STUDY_BLOCKS * blocks)
        _, clean = model_blocks(mode, guard, stream)
        locked = lock_block(clean)
        held = clean[locked][1]
        mean = np.angle(np.mean([np.exp(2j * math.pi * status[2] / 65536)
                                 for status in clean[locked:]])) * 65536 / (2 * math.pi)

        # a quarter turn away, half a period from the held timing, in 2 blocks
        struck = range(locked + 2, locked + 4)
        phase = (held + period // 2) // 2 * 2 % period
        interfere(stream, size, guard_samples, phase,
                  [1 + block * blocks + stage for block in struck for stage in range(blocks)],
                  mean + 16384)

        correlator = PrefixCorrelator()
        correlator.configure(size, guard_samples)
        seen = 0
        for re, im in stream:
            ended = correlator.blocks
            slipped = correlator.sample(re, im)
            block = correlator.blocks - 1
            if correlator.blocks == ended or block < locked:
                continue
            assert correlator.locked and correlator.timing == held and not slipped
            assert abs(wrapped(correlator.frequency - mean)) <= FREQUENCY_BOUND[mode]
            if block in struck:
                # the former rule, the candidate's angle, fails the bound
                assert not correlator.near(correlator.candidate, held)
                former = cordic_angle(*correlator.peak)
                assert abs(wrapped(former - mean)) > FREQUENCY_BOUND[mode], (mode, guard)
                seen += 1
        assert seen == len(struck)


def test_lock_bar_fails_on_a_search_of_single_periods():
    # The bar's own negative test: the same streams of mode 1 at guard
    # 1/32 searched in blocks of one period must fail it
    locks, _ = study_pair(1, 0, 30.0, blocks=1)
    assert sum(period is not None for period in locks) < RELIABLE


def test_print_the_study(capsys):
    with capsys.disabled():
        print()
        print(table())


if __name__ == "__main__":
    print(table())
    sys.exit(0)
