# ------------------------------------------------------------
# test_correlator.py: symbol timing, frequency offset and lock
# ------------------------------------------------------------

import os
import random

import pytest

from model.channel import Path, Signal
from model.cordic import cordic_angle
from model.correlator import PrefixCorrelator, circular_distance, pack_sum
from model.fixed import rsh
from model.generate_cases import CASES_DIR, STARTS_FILE
from model.oneseg_model import read_hex, run_streams
from model.tables import FFT_SIZE, guard_length

# Mode 3, guard 1/4, single path, 25 dB SNR, 9 periods per stream. Measured
# over 30 streams: timing candidate within 3 samples in 93% of the periods,
# frequency within 120 LSB (2^16 per carrier spacing) in 90%, at most 270.
TIMING_TOLERANCE = 3
TIMING_SHARE = 0.8
FREQUENCY_TOLERANCE = 400
STREAMS = 20


def wrapped(value, modulus):
    return (value + modulus // 2) % modulus - modulus // 2


def run_stream(seed, mode=3, guard=3):
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    period = size + guard_samples
    offset = 0.37 * ((seed % 5) - 2) / 2
    start = (seed * 97) % period
    signal = Signal(mode, guard, seed=seed, paths=[Path()], snr_db=25.0,
                    frequency_offset=offset)
    correlator = PrefixCorrelator()
    correlator.configure(size, guard_samples)
    results = []
    for n, (re, im) in enumerate(signal.samples(9 * period, start=start)):
        correlator.sample(re, im)
        if n % period == period - 1 and n >= 2 * period - 1:
            results.append((correlator.candidate, correlator.frequency,
                            correlator.locked, correlator.timing))
    return signal.peak_timing(start), offset * 65536, period, results


def test_correlator_finds_timing_and_frequency():
    hits = 0
    periods = 0
    locks = 0
    for seed in range(STREAMS):
        timing, frequency, period, results = run_stream(seed)
        for candidate, measured, locked, reported in results:
            periods += 1
            hits += abs(wrapped(candidate - timing, period)) <= TIMING_TOLERANCE
            assert abs(wrapped(round(measured - frequency), 65536)) <= FREQUENCY_TOLERANCE
            if locked:
                assert abs(wrapped(reported - timing, period)) <= TIMING_TOLERANCE
        locks += results[-1][2]
    assert hits >= TIMING_SHARE * periods
    assert locks >= STREAMS // 2


def test_timing_check_rejects_a_shifted_stream():
    timing, _, period, results = run_stream(1)
    shifted = [(candidate + 8) % period for candidate, _, _, _ in results]
    assert sum(abs(wrapped(c - timing, period)) <= TIMING_TOLERANCE
               for c in shifted) < TIMING_SHARE * len(shifted)


def decide_all(correlator, candidates):
    return [correlator.decide(candidate, (1000, 0), (1000, 0)) for candidate in candidates]


def test_first_block_ends_after_one_period_and_a_block():
    # mode 1 at guard 1/16: blocks of 4 periods
    correlator = PrefixCorrelator()
    correlator.configure(128, 8)
    period = 136
    for n in range(5 * period - 1):
        correlator.sample(100, -100 if n % 3 else 100)
        assert correlator.status() == (0, 0, 0) and correlator.blocks == 0
    correlator.sample(100, 100)
    assert correlator.blocks == 1 and correlator.n == 5 * period


def test_lock_needs_four_agreeing_candidates_and_holds_timing():
    correlator = PrefixCorrelator()
    correlator.configure(128, 4)
    for candidate in (40, 41, 40):
        correlator.decide(candidate, (1000, 0), (1000, 0))
        assert not correlator.locked
    correlator.decide(39, (1000, 0), (1000, 0))
    assert correlator.locked and correlator.timing == 39

    # slips: four blocks away set the flag and keep the lock
    for i, candidate in enumerate((60, 61, 62, 63)):
        slipped = correlator.decide(candidate, (1000, 0), (1000, 0))
        assert slipped == (i == 3)
        assert correlator.locked and correlator.timing == 39


def test_slip_counter_restarts_on_an_agreeing_block():
    correlator = PrefixCorrelator()
    correlator.configure(128, 4)
    decide_all(correlator, (10, 10, 10, 10))
    assert not any(decide_all(correlator, (50, 50, 50, 11, 50, 50, 50)))


def test_peak_across_the_period_boundary_locks():
    correlator = PrefixCorrelator()
    correlator.configure(128, 4)
    decide_all(correlator, (130, 0, 131))
    assert not correlator.locked
    decide_all(correlator, (2,))
    assert correlator.locked and correlator.timing == 2


def test_mode_3_passes_over_one_stray_candidate():
    correlator = PrefixCorrelator()
    correlator.configure(512, 16)
    decide_all(correlator, (100, 102, 300, 101))
    assert not correlator.locked and correlator.count == 2
    decide_all(correlator, (99,))
    assert correlator.locked and correlator.timing == 99


def test_mode_3_restarts_after_two_stray_candidates():
    correlator = PrefixCorrelator()
    correlator.configure(512, 16)
    decide_all(correlator, (100, 102, 103, 300, 400))
    assert correlator.count == 0 and correlator.previous == 400
    decide_all(correlator, (401, 402, 400))
    assert correlator.locked and correlator.timing == 400


def test_modes_1_and_2_pass_over_no_stray_candidate():
    for size, guard in ((128, 32), (256, 16)):
        correlator = PrefixCorrelator()
        correlator.configure(size, guard)
        decide_all(correlator, (100, 102, 103, 20, 101, 100))
        assert not correlator.locked and correlator.count == 1


def test_frequency_while_locked_comes_from_the_held_timing():
    correlator = PrefixCorrelator()
    correlator.configure(256, 64)
    for candidate in (40, 41, 40, 42):
        correlator.decide(candidate, (1000, 1000), (0, 1000))
    assert correlator.locked and correlator.frequency == cordic_angle(1000, 1000)
    correlator.decide(200, (1000, 1000), (0, 1000))
    assert correlator.status() == (1, 42, cordic_angle(0, 1000))


def periodic(size, guard, periods, seed=0):
    """QPSK samples whose every period repeats its last N samples as its
    prefix, without noise."""
    rng = random.Random(seed)
    stream = []
    for _ in range(periods):
        useful = [(rng.choice((-600, 600)), rng.choice((-600, 600))) for _ in range(size)]
        stream += useful[-guard:] + useful
    return stream


@pytest.mark.parametrize("size, guard", [(128, 4), (128, 32), (256, 8), (256, 64), (512, 64)])
def test_earliest_lock_ends_block_4(size, guard):
    correlator = PrefixCorrelator()
    correlator.configure(size, guard)
    period = size + guard
    blocks = correlator.block_periods
    for n, (re, im) in enumerate(periodic(size, guard, 2 + 4 * blocks)):
        correlator.sample(re, im)
        assert correlator.locked == (n >= (1 + 4 * blocks) * period - 1)

    # the peak is the last sample of the useful part or a phase beside it
    assert circular_distance(correlator.timing, period - 1, period) <= 1


@pytest.mark.parametrize("size, guard", [(128, 4), (256, 16), (512, 128)])
def test_symbol_starts_follow_the_locking_block(size, guard):
    correlator = PrefixCorrelator()
    correlator.configure(size, guard)
    period = size + guard
    stream = periodic(size, guard, 4 + 4 * correlator.block_periods)
    last = None
    for n, (re, im) in enumerate(stream):
        correlator.sample(re, im)
        if correlator.locked and last is None:
            last = n

    # every sample after the locking block's last one whose phase follows
    # T_lock, and no other
    phase = (correlator.timing + 1) % period
    expected = [n for n in range(last + 1, len(stream)) if n % period == phase]
    assert correlator.symbol_starts == expected
    assert len(expected) >= 3


def test_symbol_starts_count_samples_across_clears():
    correlator = PrefixCorrelator()
    correlator.configure(128, 32)
    first = periodic(128, 32, 8)
    for re, im in first:
        correlator.sample(re, im)
    before = list(correlator.symbol_starts)
    assert before and correlator.locked

    # the clear drops the lock, and the count of samples goes on
    correlator.configure(128, 32)
    for re, im in first:
        correlator.sample(re, im)
    assert correlator.symbol_starts == before + [n + len(first) for n in before]


CASE_FOLDERS = sorted(entry for entry in os.listdir(CASES_DIR)
                      if os.path.isdir(os.path.join(CASES_DIR, entry)))


@pytest.mark.parametrize("case", CASE_FOLDERS)
def test_stored_symbol_starts_match_a_replay(case):
    folder = os.path.join(CASES_DIR, case)
    model, _, _ = run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                              read_hex(os.path.join(folder, "sample_in.hex")))
    with open(os.path.join(folder, STARTS_FILE)) as handle:
        lines = handle.read().splitlines()
    assert all(len(line) == 8 for line in lines)
    assert [int(line, 16) for line in lines] == model.correlator.symbol_starts


def test_block_sums_saturate_in_delay_memory_1():
    # mode 1 at guard 1/32: S = 4 * (2^23 - 1) at every phase, 8192 per period
    correlator = PrefixCorrelator()
    correlator.configure(128, 4)
    period = 132
    for n in range(17 * period):
        correlator.sample(-2048, -2048)
        if n % period == period - 1 and n >= 2 * period - 1:
            stage = (n // period - 1) % 8
            word = pack_sum((min(8192 * (stage + 1), 32767), 0))
            assert correlator.memory[:period] == [word] * period, n // period
    assert word == 0x00007FFF


def test_block_sums_of_mode_2_take_even_phases():
    # mode 2 at guard 1/32: x turns by -90 degrees every N samples, so
    # p = (0, -1500^2) and S = (0, -8 * 1500^2) at every phase
    correlator = PrefixCorrelator()
    correlator.configure(256, 8)
    correlator.memory = [0x5A5A5A5A] * 256
    turns = ((1500, 0), (0, -1500), (-1500, 0), (0, 1500))
    period = 264
    for n in range(5 * period):
        correlator.sample(*turns[(n // 256) % 4])
    value = rsh(-8 * 1500 * 1500, 12)
    assert value == -4395
    assert correlator.memory[:132] == [pack_sum((0, 4 * value))] * 132
    assert correlator.memory[132:] == [0x5A5A5A5A] * 124
    assert pack_sum((0, 4 * value)) == ((4 * value) & 0xFFFF) << 16
    assert correlator.timing == 0 and correlator.frequency == cordic_angle(0, 4 * value)


@pytest.mark.parametrize("size, guard", [(128, 8), (256, 16)])
def test_memory_contents_before_a_block_do_not_matter(size, guard):
    stream = periodic(size, guard, 30, seed=3)
    rng = random.Random(5)
    results = []
    for fill in ([0] * 256, [rng.getrandbits(32) for _ in range(256)]):
        correlator = PrefixCorrelator()
        correlator.memory = list(fill)
        correlator.configure(size, guard)
        statuses = []
        for n, (re, im) in enumerate(stream):
            correlator.sample(re + (n % 7) - 3, im)
            statuses.append(correlator.status())
        results.append(statuses)
        assert correlator.locked

        # a clear leaves the memory as it is
        memory = list(correlator.memory)
        correlator.configure(size, guard)
        assert correlator.memory == memory and correlator.status() == (0, 0, 0)
    assert results[0] == results[1]


def test_product_saturates_before_the_window():
    correlator = PrefixCorrelator()
    correlator.configure(128, 4)
    top = (1 << 23) - 1
    for _ in range(132):
        correlator.sample(-2048, -2048)
    assert correlator.window == [(top, 0)] * 4

    # the stored value is the added value, so the sum never drifts
    for _ in range(20):
        correlator.sample(-2048, -2048)
        assert correlator.sum == (4 * top, 0)


def test_clear_returns_to_reset_state():
    correlator = PrefixCorrelator()
    correlator.configure(256, 64)
    for n in range(2000):
        correlator.sample((n * 37) % 2000 - 1000, (n * 91) % 2000 - 1000)
    correlator.clear()
    assert correlator.status() == (0, 0, 0)
    assert correlator.n == 0 and correlator.sum == (0, 0)
