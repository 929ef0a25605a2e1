# ------------------------------------------------------------
# test_cases.py: generated cases are reproducible and consistent
# ------------------------------------------------------------

import collections
import filecmp
import math
import os

import numpy as np
import pytest

from test_lock_rate import FREQUENCY_BOUND, wrapped

from model import oneseg_model
from model.cordic import cordic_angle
from model.correlator import PrefixCorrelator, block_length, circular_distance, lock_time
from model.generate_cases import (
    CASES_DIR, DEEP_FADE_SYMBOLS, LEVEL_BURSTS, SLIP_CLEAR_PERIOD, SLIPS_FILE, STARTS_FILE,
    STRIKE_BLOCKS, TU6_BURSTS, TU6_MODE_2_BURSTS, SlipRecorder, all_cases, deep_fade_symbols,
    level_counts, tu6_signal,
)
from model.oneseg_model import check_case, decode_sample, read_hex, run_streams
from model.tracker import DopplerTracker

CASES = ("workload", "m1g0", "m2g1", "m3g2", "packets", "changes",
         "fullscale", "doppler80", "reset_a", "reset_b", "jumps", "tu6", "tu6m2",
         "corr_hold")
FILES = ("fft_in.hex", "sample_in.hex", "est_out.hex", "corr_out.hex",
         "sync_out.hex", "counts.hex")
GENERATED = FILES + (STARTS_FILE, SLIPS_FILE)

# Streams with bursts on data after their lock, as (case, stream index)
STRUCK = (("m1g0", 1), ("m2g1", 1), ("m3g2", 1))
MODE_OF_SIZE = {128: 1, 256: 2, 512: 3}

# Estimates per case: ten mode-3 bursts, 48 for tu6 and 40 mode-2 bursts
# for tu6m2, which the bench plays in the doppler80 and fullscale runs
ESTIMATE_BUDGET = {"tu6": 60 * 432, "tu6m2": 40 * 216}

# Sample streams that end the lock time unlocked, as (case, stream index);
# the case list names each of them
MISSES = ()


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out_dir = tmp_path_factory.mktemp("cases")
    all_cases(str(out_dir))
    return str(out_dir)


@pytest.mark.parametrize("case", CASES)
def test_regenerating_gives_identical_files(regenerated, case):
    names = sorted(os.listdir(os.path.join(regenerated, case)))
    assert set(GENERATED) <= set(names)
    assert sorted(os.listdir(os.path.join(CASES_DIR, case))) == names
    for name in names:
        stored = os.path.join(CASES_DIR, case, name)
        fresh = os.path.join(regenerated, case, name)
        assert filecmp.cmp(stored, fresh, shallow=False), name


def test_no_stray_case_folders():
    folders = sorted(entry for entry in os.listdir(CASES_DIR)
                     if os.path.isdir(os.path.join(CASES_DIR, entry)))
    assert folders == sorted(CASES)


@pytest.mark.parametrize("case", CASES)
def test_stored_outputs_match_a_replay(case):
    assert check_case(os.path.join(CASES_DIR, case)) == []


def test_replay_detects_a_changed_input(tmp_path):
    source = os.path.join(CASES_DIR, "m2g1")
    for name in FILES:
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        if name == "fft_in.hex":
            lines = text.splitlines()
            # a carrier of the second burst, one LSB up
            word = int(lines[300], 16) + 1
            lines[300] = "%09x" % word
            text = "\n".join(lines) + "\n"
        with open(tmp_path / name, "w") as handle:
            handle.write(text)
    assert "est_out.hex" in check_case(str(tmp_path))


@pytest.mark.parametrize("case", CASES)
def test_counts_and_formats(case):
    folder = os.path.join(CASES_DIR, case)
    counts = read_hex(os.path.join(folder, "counts.hex"))
    assert len(counts) == 6
    digits = (9, 8, 19, 8, 7)
    for name, count, width in zip(FILES, counts, digits):
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().splitlines()
        assert len(lines) == count
        assert all(len(line) == width for line in lines)
    assert counts[0] > 0 and counts[1] > 0
    assert counts[5] >> 16 == 0


def test_case_sizes_fit_the_bench_budget():
    # m2g1 holds the lock times of guard 1/16 and 1/32 in mode 2, 4,624
    # and 8,712 samples, and m1g0 those of guard 1/32 and 1/16 in mode 1,
    # 8,580 and 4,488
    for case in CASES:
        counts = read_hex(os.path.join(CASES_DIR, case, "counts.hex"))
        assert counts[1] <= 13500
        assert counts[2] <= ESTIMATE_BUDGET.get(case, 10 * 432)


class SegmentCorrelator(PrefixCorrelator):
    """Counts the samples after every clear and notes the first lock."""

    segments = []

    def configure(self, size, guard):
        super().configure(size, guard)
        self.segments.append({"size": size, "guard": guard, "samples": 0, "lock": None})

    def sample(self, re, im):
        slipped = super().sample(re, im)
        segment = self.segments[-1]
        segment["samples"] += 1
        if self.locked and segment["lock"] is None:
            segment["lock"] = segment["samples"]
        return slipped


class BlockCorrelator(SegmentCorrelator):
    """Also notes every block's decision: lock, held timing, candidate,
    frequency and the angle of the candidate's value."""

    def configure(self, size, guard):
        super().configure(size, guard)
        self.segments[-1]["blocks"] = []

    def decide(self, candidate, peak, held_value):
        slipped = super().decide(candidate, peak, held_value)
        self.segments[-1]["blocks"].append({
            "locked": self.locked, "held": self.held, "candidate": candidate,
            "frequency": self.frequency, "angle": cordic_angle(*peak), "slipped": slipped})
        return slipped


def case_streams(monkeypatch, case):
    monkeypatch.setattr(oneseg_model, "PrefixCorrelator", BlockCorrelator)
    BlockCorrelator.segments = []
    folder = os.path.join(CASES_DIR, case)
    run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                read_hex(os.path.join(folder, "sample_in.hex")))
    return [segment for segment in BlockCorrelator.segments if segment["samples"]]


def test_cases_search_every_block_length_of_modes_1_and_2(monkeypatch):
    found = set()
    for case in CASES:
        for segment in case_streams(monkeypatch, case):
            found.add((segment["size"], segment["guard"]))
    assert {(128, 4), (128, 8), (128, 16), (256, 8), (256, 16)} <= found
    assert [block_length(*pair) for pair in ((128, 4), (128, 8), (256, 8))] == [8, 4, 4]


def test_m1g0_locks_on_the_last_phase_at_guard_1_16(monkeypatch):
    # the pulse phase then wraps to 0
    segment = case_streams(monkeypatch, "m1g0")[1]
    assert (segment["size"], segment["guard"]) == (128, 8)
    period = 136
    lock = next(block for block in segment["blocks"] if block["locked"])
    assert lock["held"] == period - 1
    assert segment["lock"] == (1 + 4 * 4) * period


@pytest.mark.parametrize("case, index", STRUCK)
def test_bursts_on_data_leave_the_frequency_held(monkeypatch, case, index):
    segment = case_streams(monkeypatch, case)[index]
    period = segment["size"] + segment["guard"]
    bound = FREQUENCY_BOUND[MODE_OF_SIZE[segment["size"]]]
    tolerance = max(4, segment["guard"] // 16)
    blocks = segment["blocks"]
    held = blocks[-1]["held"]
    locked = [block["frequency"] for block in blocks if block["locked"]]
    mean = np.angle(np.mean(np.exp(2j * math.pi * np.array(locked) / 65536))) * 65536 / (2 * math.pi)

    # the lock comes before the struck blocks and holds its timing
    assert blocks[min(STRIKE_BLOCKS) - 1]["locked"]
    assert all(block["held"] == held and not block["slipped"]
               for block in blocks if block["locked"])
    assert max(abs(wrapped(value - mean)) for value in locked) <= bound

    # in the struck blocks the candidate lies on data, and its angle, which
    # the former rule reported, is beyond the bound
    for number in STRIKE_BLOCKS:
        block = blocks[number]
        assert circular_distance(block["candidate"], held, period) > tolerance
        assert abs(wrapped(block["angle"] - mean)) > bound
        assert abs(wrapped(block["frequency"] - mean)) <= bound


def test_every_sample_stream_lasts_the_lock_time(monkeypatch):
    monkeypatch.setattr(oneseg_model, "PrefixCorrelator", SegmentCorrelator)
    misses = []
    for case in CASES:
        folder = os.path.join(CASES_DIR, case)
        SegmentCorrelator.segments = []
        run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                    read_hex(os.path.join(folder, "sample_in.hex")))
        streams = [segment for segment in SegmentCorrelator.segments if segment["samples"]]
        for index, segment in enumerate(streams):
            size, guard = segment["size"], segment["guard"]
            lock_samples = lock_time(size, guard) * (size + guard)
            assert segment["samples"] >= lock_samples, (case, index)
            if segment["lock"] is None or segment["lock"] > lock_samples:
                misses.append((case, index))
    assert tuple(misses) == MISSES


def test_reset_b_discards_the_traffic_before_its_packet():
    folder = os.path.join(CASES_DIR, "reset_b")
    words = read_hex(os.path.join(folder, "fft_in.hex"))
    packet = next(i for i, word in enumerate(words) if (word >> 24) & 1)
    leading = words[:packet]
    firsts = [i for i, word in enumerate(leading) if (word >> 25) & 1]

    # a burst tail, then one whole mode-2 burst
    assert len(firsts) == 1 and firsts[0] > 0
    assert len(leading) - firsts[0] == 216

    # estimates start with carrier 0 of the first burst after the packet
    start = next(i for i in range(packet, len(words))
                 if (words[i] >> 25) & 1 and not (words[i] >> 24) & 1)
    estimate = read_hex(os.path.join(folder, "est_out.hex"))[0]
    assert (estimate >> 60) & 0x1FF == 0
    assert estimate & 0xFFFFFF == ((words[start] & 0xFFF) << 12) | ((words[start] >> 12) & 0xFFF)


def period_results(case, size, guard, count=None):
    words = read_hex(os.path.join(CASES_DIR, case, "sample_in.hex"))[:count]
    correlator = PrefixCorrelator()
    correlator.configure(size, guard)
    results = []
    for word in words:
        _, re, im = decode_sample(word)
        correlator.sample(re, im)
        if correlator.n % correlator.period == 0 and correlator.n > correlator.period:
            results.append((correlator.locked, correlator.held,
                            correlator.candidate, correlator.slips))
    return correlator.period, correlator.tolerance, results


def test_jumps_holds_its_lock_through_the_timing_steps():
    period, tolerance, results = period_results("jumps", 256, 32, count=6000)
    locked = [k for k, result in enumerate(results) if result[0]]
    held = results[locked[0]][1]
    offsets = [(candidate - held + period // 2) % period - period // 2
               for _, _, candidate, _ in results[locked[0] + 1:]]

    # 4 periods late, 4 early, all within the tolerance, then 3 far and back
    assert locked == list(range(locked[0], len(results)))
    assert all(0 < offset <= tolerance for offset in offsets[0:4])
    assert all(-tolerance <= offset < 0 for offset in offsets[4:8])
    assert all(abs(offset) > tolerance for offset in offsets[8:11])
    assert abs(offsets[11]) <= tolerance
    assert max(slips for _, _, _, slips in results) == 3


def test_jumps_slips_by_blocks_of_four_periods(monkeypatch):
    segment = case_streams(monkeypatch, "jumps")[1]
    assert (segment["size"], segment["guard"]) == (128, 8)
    assert block_length(128, 8) == 4
    blocks = segment["blocks"]
    held = blocks[3]["held"]
    away = [circular_distance(block["candidate"], held, 136) > 4 for block in blocks]

    # lock at block 3, three blocks (12 periods) away and back with no
    # slip, then away from block 8, which raises the flag at block 11
    assert [block["locked"] for block in blocks] == [False] * 3 + [True] * 10
    assert away[4:] == [True] * 3 + [False] + [True] * 5
    assert [number for number, block in enumerate(blocks) if block["slipped"]] == [11, 12]
    assert all(block["held"] == held for block in blocks[3:])


def test_jumps_clears_the_slip_flag_between_its_slipping_blocks(monkeypatch):
    folder = os.path.join(CASES_DIR, "jumps")
    slips = read_hex(os.path.join(folder, SLIPS_FILE))
    first_stream = 6000
    assert [sample - first_stream for sample in slips] == [49 * 136 - 1, 53 * 136 - 1]

    # error bits after every sample
    errors = []
    sample = oneseg_model.OnesegModel.sample

    def noting(self, re, im):
        sample(self, re, im)
        errors.append(self.error)

    monkeypatch.setattr(oneseg_model.OnesegModel, "sample", noting)
    run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                read_hex(os.path.join(folder, "sample_in.hex")))

    # set by the first listed block, cleared half a period or more from
    # either, and set again by the second
    cleared = next(n for n in range(slips[0], len(errors)) if errors[n] == 0)
    assert errors[slips[0] - 1] == 0 and errors[slips[0]] == 8
    assert slips[0] + 68 <= cleared <= slips[1] - 68
    assert errors[slips[1] - 1] == 0 and errors[slips[1]] == 8
    assert first_stream + SLIP_CLEAR_PERIOD * 136 <= cleared < first_stream + (SLIP_CLEAR_PERIOD + 1) * 136


def test_doppler80_ends_in_a_timing_slip():
    period, tolerance, results = period_results("doppler80", 512, 16)
    assert results[-1][0] and results[-1][3] >= 4
    counts = read_hex(os.path.join(CASES_DIR, "doppler80", "counts.hex"))
    assert (counts[5] >> 8) & 15 == 8


@pytest.mark.parametrize("case", CASES)
def test_stored_slips_match_a_replay(monkeypatch, case):
    monkeypatch.setattr(oneseg_model, "PrefixCorrelator", SlipRecorder)
    folder = os.path.join(CASES_DIR, case)
    model, _, _ = run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                              read_hex(os.path.join(folder, "sample_in.hex")))
    with open(os.path.join(folder, SLIPS_FILE)) as handle:
        lines = handle.read().splitlines()
    assert all(len(line) == 8 for line in lines)
    assert [int(line, 16) for line in lines] == model.correlator.slip_samples
    assert bool(lines) == (case in ("doppler80", "jumps"))


def test_tu6_passes_several_deep_fades():
    fades = deep_fade_symbols(tu6_signal(), TU6_BURSTS)
    assert len(fades) >= DEEP_FADE_SYMBOLS
    counts = read_hex(os.path.join(CASES_DIR, "tu6", "counts.hex"))
    assert counts[2] == TU6_BURSTS * 432


def replay(case):
    folder = os.path.join(CASES_DIR, case)
    model, _, _ = run_streams(read_hex(os.path.join(folder, "fft_in.hex")),
                              read_hex(os.path.join(folder, "sample_in.hex")))
    return model


def test_tu6m2_holds_levels_1_and_2_for_many_bursts():
    levels = replay("tu6m2").levels
    counts = level_counts(levels)
    assert len(levels) == TU6_MODE_2_BURSTS
    assert counts[1] >= LEVEL_BURSTS and counts[2] >= LEVEL_BURSTS and counts[3] > 0


def test_tu6m2_weighs_followers_at_every_level_and_distance(monkeypatch):
    followers = collections.Counter()
    observe = DopplerTracker._observe

    def noting(self, m, hp):
        if self.pilot is not None:
            followers[(self.level, m - self.pilot[1])] += 1
        return observe(self, m, hp)

    monkeypatch.setattr(DopplerTracker, "_observe", noting)
    replay("tu6m2")

    # 17 or 18 followers at each distance in a mode-2 burst
    for level in (1, 2):
        for distance in (1, 2, 3):
            assert followers[(level, distance)] >= 17 * LEVEL_BURSTS
    assert all(followers[(3, distance)] > 0 for distance in (1, 2, 3))


def delayed_products(case, size):
    words = read_hex(os.path.join(CASES_DIR, case, "sample_in.hex"))
    samples = [decode_sample(word)[1:] for word in words]
    return [(xr * dr + xi * di, xi * dr - xr * di)
            for (xr, xi), (dr, di) in zip(samples[size:], samples)]


def test_fullscale_takes_the_delayed_product_to_its_limits():
    # the only packet comes before the samples, so sample n meets n - N
    words = read_hex(os.path.join(CASES_DIR, "fullscale", "fft_in.hex"))
    packet = [i for i, word in enumerate(words) if (word >> 24) & 1]
    assert packet == list(range(len(packet)))

    real, imaginary = zip(*delayed_products("fullscale", 256))
    top = 1 << 23

    # 2^23 saturates, the lowest real part does not
    assert max(real) == top
    assert min(real) == -top + 4096

    # real parts within 2^17 of -2^23, with bit 16 clear and set
    offsets = {value + top for value in real if value < -top + (1 << 17)}
    assert {offset >> 16 & 1 for offset in offsets} == {0, 1}

    # the imaginary part reaches +-(2^23 - 2048) and never saturates
    assert max(imaginary) == top - 2048
    assert min(imaginary) == -(top - 2048)
