# ------------------------------------------------------------
# generate_cases.py: writes the testbench cases in tests/cases
# ------------------------------------------------------------

import argparse
import contextlib
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model import oneseg_model
from model.channel import Path, Signal, fading_profile
from model.correlator import PrefixCorrelator, block_length, lock_time, phase_step
from model.oneseg_model import (
    FIRST_CYCLE, SAMPLE_SPACING, encode_fft, encode_sample, write_hex, write_outputs,
)
from model.tables import (
    CARRIERS, CORRECTION_DELAY, FFT_SIZE, RESET_LOOP_GAINS, RESET_NOISE, RESET_PROCESS,
    RESET_RATE_GAIN, SETTLE_CYCLES, guard_length,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")
STARTS_FILE = "start_out.hex"
SLIPS_FILE = "slip_out.hex"

ADDRESS_MODE_GUARD = 0
ADDRESS_SYMBOL = 1
ADDRESS_NOISE = 2
ADDRESS_PROCESS = 3
ADDRESS_RATE_GAIN = 4
ADDRESS_LOOP_GAINS = 5
ADDRESS_CONTROL = 6
ADDRESS_RESERVED = 7

QUIET_GAP = 255
CLEAR_MARGIN = 96

FADE = 32
FADE_PERIODS = 3
JUMP = 110
JUMP_MARGIN = 1000

# Second stream of the m1g0 case: seed, start and the blocks with bursts
# on data. It starts one period into its signal, where the model's lock
# lands on the last phase and not on phase 0 beside it.
GUARD_1_16_SEED = 113
GUARD_1_16_START = 136
STRIKE_BLOCKS = (5, 6)

# Later streams with bursts on data: m2g1 at guard 1/32, m3g2 at guard 1/16
GUARD_1_32_SEED = 123
MODE_3_STRIKE_SEED = 133

# Slipping stream of the jumps case, mode 1 at guard 1/16 (B = 4): lock at
# block 3, three blocks away and back, then away for good from block 8.
# The slip flag rises at the end of block 11, the error clear comes in the
# middle of block 12, and block 12 raises the flag again.
SLIP_SEED = 911
SLIP_MODE = 1
SLIP_GUARD = 1
SLIP_JUMP = 68
SLIP_EDITS = ((16, SLIP_JUMP), (28, -SLIP_JUMP), (32, SLIP_JUMP))
SLIP_PERIODS = 53
SLIP_CLEAR_PERIOD = 50

# TU6 case: mode 3, guard 1/8, Rayleigh paths at 80 Hz
TU6_SEED = 1001
TU6_MODE = 3
TU6_GUARD = 2
TU6_BURSTS = 48
DEEP_FADE_DB = 15.0
DEEP_FADE_SYMBOLS = 3

# TU6 case in mode 2: guard 1/4, Rayleigh paths at 80 Hz, whose activity
# level stays at 1, 2 and 3 for runs of bursts
TU6_MODE_2_SEED = 2141
TU6_MODE_2_GUARD = 3
TU6_MODE_2_BURSTS = 40
LEVEL_BURSTS = 8

# Correction link case in mode 1, guard 1/4. Each stall lowers corr_ready
# one edge after a burst's last TMCC or AC1 carrier and raises it again
# after a later one's: one edge before that burst's word comes in, at its
# edge, one edge after it, and twice well before it.
CORR_HOLD_SEED = 1201
CORR_HOLD_BURSTS = 21
CORR_HOLD_STALLS = ((3, 5, CORRECTION_DELAY - 1), (6, 8, CORRECTION_DELAY),
                    (9, 11, CORRECTION_DELAY + 1), (12, 15, 1), (16, 20, 1))
CORR_HOLD_WORDS = 3


def mode_guard(mode, guard):
    return (guard << 2) | mode


def default_settings(mode, guard):
    return [(ADDRESS_MODE_GUARD, mode_guard(mode, guard)),
            (ADDRESS_NOISE, RESET_NOISE),
            (ADDRESS_PROCESS, RESET_PROCESS),
            (ADDRESS_RATE_GAIN, RESET_RATE_GAIN),
            (ADDRESS_LOOP_GAINS, RESET_LOOP_GAINS)]


class FftStream:
    """FFT-port words with their nominal acceptance cycles."""

    def __init__(self, rng):
        self.words = []
        self.rng = rng
        self.last = FIRST_CYCLE - 1
        self.ready = FIRST_CYCLE

    def _push(self, gap, first, config, re, im, settle=False):
        time = max(self.last + 1 + gap, self.ready)
        self.words.append(encode_fft(gap, first, config, re, im))
        self.last = time
        self.ready = time + 1 + (SETTLE_CYCLES if settle else 0)
        return time

    def packet(self, fields, gap=0, reserved=0):
        time = None
        for i, (address, data) in enumerate(fields):
            last = int(i == len(fields) - 1)
            payload = (last << 23) | (address << 20) | (reserved << 16) | data
            time = self._push(gap if i == 0 else 0, 0, 1,
                              payload >> 12, payload & 0xFFF, settle=last)
        return time

    def burst(self, carriers, gap=0, insert=None):
        """Offer one burst; `insert` maps a carrier index to extra words
        (first, config, re, im) offered just before that carrier."""
        insert = insert or {}
        count = len(carriers)
        for c, (re, im) in enumerate(carriers):
            for first, config, xr, xi in insert.get(c, ()):
                self._push(0, first, config, xr, xi)
            self._push(gap if c == 0 else 0, int(c == 0), 0, re, im,
                       settle=(c == count - 1))

    def filler(self, gap=QUIET_GAP):
        re, im = (int(v) for v in self.rng.integers(-600, 600, 2))
        return self._push(gap, 0, 0, re, im)

    def wait_until(self, target):
        """Add discarded carriers so that the next word is offered at `target`."""
        while True:
            earliest = max(self.last + 1, self.ready)
            if target - earliest <= QUIET_GAP:
                return max(0, target - earliest)
            self.filler(min(QUIET_GAP, target - earliest - QUIET_GAP - 1))


class SampleStream:

    def __init__(self):
        self.words = []
        self.last = FIRST_CYCLE - SAMPLE_SPACING

    def add(self, samples, gap, first_gap=None):
        for i, (re, im) in enumerate(samples):
            word_gap = gap if (i > 0 or first_gap is None) else first_gap
            self.last = max(self.last + 1 + word_gap,
                            self.last + SAMPLE_SPACING)
            self.words.append(encode_sample(word_gap, re, im))

    def quiet_midpoint(self):
        return self.last + 1 + QUIET_GAP // 2


def packet_at(fft, fields, target):
    """Place a packet so that its LAST word is accepted at cycle `target`."""
    gap = fft.wait_until(target - (len(fields) - 1))
    return fft.packet(fields, gap=gap)


def check_spacing(name, clears, samples):
    for clear in clears:
        before = [t for t in samples if t < clear]
        after = [t for t in samples if t > clear]
        if before and clear - before[-1] < CLEAR_MARGIN:
            raise RuntimeError("%s: clear at %d too close to sample at %d"
                               % (name, clear, before[-1]))
        if after and after[0] - clear < CLEAR_MARGIN:
            raise RuntimeError("%s: clear at %d too close to sample at %d"
                               % (name, clear, after[0]))


class SlipRecorder(PrefixCorrelator):
    """Notes every sample whose block decision raises the slip flag."""

    def __init__(self):
        self.slip_samples = []
        super().__init__()

    def sample(self, xr, xi):
        slipped = super().sample(xr, xi)
        if slipped:
            self.slip_samples.append(self.taken - 1)
        return slipped


@contextlib.contextmanager
def recording_slips():
    # The model builds its own correlator, so the recorder stands in for
    # the class while one case is played.
    original = oneseg_model.PrefixCorrelator
    oneseg_model.PrefixCorrelator = SlipRecorder
    try:
        yield
    finally:
        oneseg_model.PrefixCorrelator = original


def finish(name, fft, samples, out_dir, ready=()):
    case_dir = os.path.join(out_dir, name)
    os.makedirs(case_dir, exist_ok=True)
    with recording_slips():
        model, clears, sample_cycles = write_outputs(case_dir, fft.words,
                                                     samples.words, ready)
    write_hex(os.path.join(case_dir, STARTS_FILE), model.correlator.symbol_starts, 8)
    write_hex(os.path.join(case_dir, SLIPS_FILE), model.correlator.slip_samples, 8)
    check_spacing(name, clears, sample_cycles)
    return model


def lock_samples(mode, guard):
    """Samples from a clear to the end of the lock time."""
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    return lock_time(size, guard_samples) * (size + guard_samples)


def case_samples(mode, guard, seed, count, start, modify=None, **settings):
    """Samples of the case's own seed, at least as many as the lock time
    takes. A stream that does not lock is kept and listed as a miss."""
    if count < lock_samples(mode, guard):
        raise ValueError("%d samples end before the lock time of mode %d, guard %d"
                         % (count, mode, guard))
    stream = Signal(mode, guard, seed=seed, **settings).samples(count, start=start)
    if modify:
        modify(stream)
    return stream


def seeded(seed):
    return np.random.default_rng(seed)


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

def case_workload(out_dir):
    paths = [Path(0.0, 0.9, 80.0), Path(7.0, 0.4j, 80.0)]
    signal = Signal(3, 3, seed=101, paths=paths, frequency_offset=0.02,
                    clock_offset=20.0, snr_db=28.0, modulation="16qam")
    fft = FftStream(seeded(1))
    fft.packet(default_settings(3, 3) + [(ADDRESS_SYMBOL, 0)])
    for s in range(8):
        fft.burst(signal.burst(s))

    stream = case_samples(3, 3, 102, lock_samples(3, 3), 210,
                          paths=paths, frequency_offset=0.06,
                          snr_db=25.0, modulation="16qam")
    samples = SampleStream()
    samples.add(stream, gap=1)
    return finish("workload", fft, samples, out_dir)


def case_mode(out_dir, name, mode, guard, bursts, sample_count, seed,
              doppler, offset, start, settings=(), amplitude=0.3, follow=None):
    paths = [Path(0.0, 1.0, doppler), Path(2.0, 0.3 - 0.2j, doppler)]
    signal = Signal(mode, guard, seed=seed, paths=paths,
                    frequency_offset=offset, clock_offset=10.0,
                    snr_db=30.0, first_phase=1, amplitude=amplitude)
    fft = FftStream(seeded(seed))
    fft.packet(default_settings(mode, guard) + [(ADDRESS_SYMBOL, 1)]
               + list(settings))
    for s in range(bursts):
        fft.burst(signal.burst(s))

    stream = case_samples(mode, guard, seed + 1, sample_count, start,
                          paths=paths, frequency_offset=-offset,
                          snr_db=28.0)
    samples = SampleStream()
    samples.add(stream, gap=3, first_gap=QUIET_GAP)
    if follow:
        follow(fft, samples)
    return finish(name, fft, samples, out_dir)


def guard_change(fft, samples, mode, guard, stream):
    """A guard change in a pause of the samples, then a stream at the new
    guard."""
    packet_at(fft, [(ADDRESS_MODE_GUARD, mode_guard(mode, guard))],
              samples.quiet_midpoint())
    samples.add(stream, gap=3, first_gap=QUIET_GAP)


def strike_data(stream, size, guard, phase, periods, turn, seed):
    """Strong bursts one FFT length apart, the later one turned by `turn`
    (2^16 per circle), so that the block sums peak at `phase` on data in
    each of the given periods."""
    rng = seeded(seed)
    rotation = np.exp(2j * np.pi * turn / 65536)
    for k in periods:
        end = k * (size + guard) + phase
        for n in range(end - guard + 1, end + 1):
            burst = complex(*(int(v) for v in rng.choice((-1000, 1000), 2)))
            turned = burst * rotation
            stream[n - size] = (int(burst.real), int(burst.imag))
            stream[n] = (int(round(turned.real)), int(round(turned.imag)))


def strike_blocks(stream, mode, guard, start, offset, seed):
    """Bursts on data in STRIKE_BLOCKS, half a period from the stream's
    peak and a quarter turn off its angle."""
    size, guard_samples = FFT_SIZE[mode], guard_length(mode, guard)
    period = size + guard_samples
    blocks = block_length(size, guard_samples)
    peak = (period - start - 1) % period
    phase = (peak + period // 2) % period
    phase -= phase % phase_step(size, guard_samples)
    periods = [1 + block * blocks + stage for block in STRIKE_BLOCKS
               for stage in range(blocks)]
    strike_data(stream, size, guard_samples, phase, periods,
                round(offset * 65536) + 16384, seed)


def m1g0_guard_1_16(fft, samples):
    # The stream starts on a symbol, so T_lock is the last phase and the
    # pulse phase wraps to 0
    mode, guard = 1, 1
    offset = -0.05
    stream = case_samples(mode, guard, GUARD_1_16_SEED, lock_samples(mode, guard),
                          GUARD_1_16_START, paths=[Path(0.0, 1.0, 80.0)],
                          frequency_offset=offset, snr_db=28.0)
    strike_blocks(stream, mode, guard, GUARD_1_16_START, offset, GUARD_1_16_SEED)
    guard_change(fft, samples, mode, guard, stream)


def m2g1_guard_1_32(fft, samples):
    # only even phases are searched here, and the bursts end on one
    mode, guard = 2, 0
    start, offset = 150, 0.1
    stream = case_samples(mode, guard, GUARD_1_32_SEED, lock_samples(mode, guard), start,
                          paths=[Path(0.0, 1.0, 80.0), Path(2.0, 0.3 - 0.2j, 80.0)],
                          frequency_offset=offset, snr_db=28.0)
    strike_blocks(stream, mode, guard, start, offset, GUARD_1_32_SEED)
    guard_change(fft, samples, mode, guard, stream)


def m3g2_guard_1_16(fft, samples):
    mode, guard = 3, 1
    start, offset = 300, -0.15
    stream = case_samples(mode, guard, MODE_3_STRIKE_SEED, lock_samples(mode, guard), start,
                          paths=[Path(0.0, 1.0, 80.0)], frequency_offset=offset,
                          snr_db=28.0)
    strike_blocks(stream, mode, guard, start, offset, MODE_3_STRIKE_SEED)
    guard_change(fft, samples, mode, guard, stream)


def case_packets(out_dir):
    mode, guard = 3, 2
    signal = Signal(mode, guard, seed=301, paths=[Path(0.0, 1.0, 30.0)],
                    frequency_offset=0.01, snr_db=30.0, first_phase=2)
    fft = FftStream(seeded(3))
    carriers = CARRIERS[mode]

    # carriers before any packet are discarded
    for _ in range(5):
        fft.filler(gap=0)

    # packets at the minimum spacing
    fft.packet([(ADDRESS_MODE_GUARD, mode_guard(mode, guard)),
                (ADDRESS_NOISE, 0x0100)])
    fft.packet([(ADDRESS_PROCESS, RESET_PROCESS),
                (ADDRESS_RATE_GAIN, RESET_RATE_GAIN),
                (ADDRESS_NOISE, RESET_NOISE),
                (ADDRESS_RESERVED, 0xFFFF)], reserved=0xF)
    fft.packet([(ADDRESS_SYMBOL, 3), (ADDRESS_SYMBOL, 2)])
    fft.packet([(ADDRESS_MODE_GUARD, mode_guard(0, guard)),
                (ADDRESS_LOOP_GAINS, 0x8421)])

    # stray carriers while waiting for the first carrier
    for _ in range(3):
        fft.filler(gap=0)
    fft.burst(signal.burst(0))
    fft.burst(signal.burst(1))

    # a configuration word inside a burst is discarded
    stray = (1 << 23) | (ADDRESS_MODE_GUARD << 20) | mode_guard(1, 0)
    fft.burst(signal.burst(2),
              insert={200: [(0, 1, stray >> 12, stray & 0xFFF)]})
    fft.burst(signal.burst(3))

    # clear the error flags, then a framing error
    fft.packet([(ADDRESS_CONTROL, 2)])
    burst = signal.burst(4)
    fft._push(0, 1, 0, *burst[0])
    for c in range(1, carriers):
        fft._push(0, int(c == 150), 0, *burst[c], settle=(c == carriers - 1))
    fft.burst(signal.burst(5))

    # new settings between bursts, after the tracker has prefetched the
    # next burst's positions, which must then be read again
    fft.packet([(ADDRESS_PROCESS, 0x0800)], gap=30)
    fft.burst(signal.burst(6))
    fft.packet([(ADDRESS_SYMBOL, 1), (ADDRESS_NOISE, 0x0300)], gap=30)
    fft.burst(signal.burst(7))

    stream = case_samples(mode, guard, 302, lock_samples(mode, guard), 100,
                          paths=[Path(0.0, 1.0, 30.0)],
                          frequency_offset=0.15, snr_db=28.0)
    samples = SampleStream()
    samples.add(stream, gap=1, first_gap=QUIET_GAP)
    return finish("packets", fft, samples, out_dir)


def case_changes(out_dir):
    fft = FftStream(seeded(4))
    samples = SampleStream()
    paths = [Path(0.0, 1.0, 40.0), Path(3.0, 0.25j, 40.0)]

    # mode 2, guard 1/16
    fft.packet(default_settings(2, 1))
    signal = Signal(2, 1, seed=401, paths=paths, frequency_offset=0.03,
                    snr_db=30.0)
    for s in range(3):
        fft.burst(signal.burst(s))
    stream = case_samples(2, 1, 402, lock_samples(2, 1), 60,
                          paths=paths, frequency_offset=0.12,
                          snr_db=28.0)
    samples.add(stream, gap=3, first_gap=QUIET_GAP)

    # guard change to 1/8
    packet_at(fft, [(ADDRESS_MODE_GUARD, mode_guard(2, 2))],
              samples.quiet_midpoint())
    signal = Signal(2, 2, seed=403, paths=paths, frequency_offset=0.03,
                    snr_db=30.0, first_phase=3)
    for s in range(2):
        fft.burst(signal.burst(s))
    stream = case_samples(2, 2, 404, lock_samples(2, 2), 150,
                          paths=paths, frequency_offset=-0.2,
                          snr_db=28.0)
    samples.add(stream, gap=3, first_gap=QUIET_GAP)

    # mode change to 1, symbol phase from the packet
    packet_at(fft, [(ADDRESS_SYMBOL, 2), (ADDRESS_MODE_GUARD, mode_guard(1, 2))],
              samples.quiet_midpoint())
    signal = Signal(1, 2, seed=405, paths=paths, frequency_offset=0.03,
                    snr_db=30.0, first_phase=2)
    for s in range(3):
        fft.burst(signal.burst(s))
    stream = case_samples(1, 2, 406, lock_samples(1, 2), 30,
                          paths=paths, frequency_offset=0.3,
                          snr_db=28.0)
    samples.add(stream, gap=3, first_gap=QUIET_GAP)

    # reacquire
    packet_at(fft, [(ADDRESS_CONTROL, 1)], samples.quiet_midpoint())
    for s in range(3, 6):
        fft.burst(signal.burst(s))
    stream = case_samples(1, 2, 407, lock_samples(1, 2), 90,
                          paths=paths, frequency_offset=0.3,
                          snr_db=28.0)
    samples.add(stream, gap=3, first_gap=QUIET_GAP)
    return finish("changes", fft, samples, out_dir)


def saturating_pairs(stream):
    # equal negative corners one FFT length apart saturate the product
    for n in range(700, 720):
        stream[n] = (-2048, -2048)
        stream[n - 256] = (-2048, -2048)

    # the lowest real part, -2^23 + 4096
    for n in range(900, 910):
        stream[n] = (2047, -2048)
        stream[n - 256] = (-2048, 2047)

    # real parts -2^23 + 63488, 65536 and 67584, on both sides of bit 16
    for n, delayed_im in zip(range(1100, 1106), (2018, 2018, 2017, 2017, 2016, 2016)):
        stream[n] = (2047, -2048)
        stream[n - 256] = (-2048, delayed_im)

    # imaginary parts at their limits of +-(2^23 - 2048)
    delayed = [(-2048, 2047), (-2048, 2047), (2047, -2048), (2047, -2048)]
    for n, pair in zip(range(1300, 1304), delayed):
        stream[n] = (-2048, -2048)
        stream[n - 256] = pair


def case_fullscale(out_dir):
    mode, guard = 2, 3
    paths = [Path(0.0, 1.0, 60.0), Path(5.0, 0.7, 60.0)]
    signal = Signal(mode, guard, seed=501, paths=paths, snr_db=30.0,
                    amplitude=1.4, modulation="16qam")
    fft = FftStream(seeded(5))
    fft.packet(default_settings(mode, guard))
    corners = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)]
    for s in range(5):
        burst = signal.burst(s)
        # extreme words on a pilot position and on the slot carriers
        burst[0] = corners[s % 4]
        burst[3 * (s % 4) + 12] = corners[(s + 1) % 4]
        burst[23] = corners[(s + 2) % 4]
        burst[178] = corners[(s + 3) % 4]
        fft.burst(burst)

    stream = case_samples(mode, guard, 502, lock_samples(mode, guard), 40,
                          modify=saturating_pairs, paths=paths, snr_db=30.0,
                          amplitude=1.2, frequency_offset=-0.05)
    samples = SampleStream()
    samples.add(stream, gap=1, first_gap=QUIET_GAP)
    return finish("fullscale", fft, samples, out_dir)


def case_doppler80(out_dir):
    paths = [Path(0.0, 1.0, 80.0)]
    signal = Signal(3, 0, seed=601, paths=paths, frequency_offset=0.0,
                    snr_db=30.0)
    fft = FftStream(seeded(6))
    fft.packet(default_settings(3, 0))
    for s in range(10):
        fft.burst(signal.burst(s))

    stream = case_samples(3, 0, 602, lock_samples(3, 0), 300,
                          paths=paths, frequency_offset=0.08,
                          snr_db=28.0)

    # the stream again from a point 176 samples off its symbol timing, so
    # the lock holds through the last 4 periods and the slip flag rises
    restart = (len(stream) - 176) % 528
    stream += stream[restart:restart + 2800]
    samples = SampleStream()
    samples.add(stream, gap=1, first_gap=QUIET_GAP)
    return finish("doppler80", fft, samples, out_dir)


def timing_jumps(signal, start, count, edits, fade_periods=FADE_PERIODS):
    """Samples whose symbol timing moves. Each edit (k, shift) acts just
    after the correlation peak of period k, where a positive shift repeats
    the last samples and a negative one skips samples."""
    period = signal.period
    peak = signal.peak_timing(start)
    source = signal.samples(count + JUMP_MARGIN, start=start)

    # faded start
    stream = [(int(round(re / FADE)), int(round(im / FADE)))
              for re, im in source[:fade_periods * period]]
    position = len(stream)

    offset = 0
    for k, shift in edits:
        taken = k * period + peak + offset + 1 - len(stream)
        stream.extend(source[position:position + taken])
        position += taken
        if shift > 0:
            stream.extend(source[position - shift:position])
        else:
            position -= shift
        offset += shift
    stream.extend(source[position:position + count - len(stream)])
    return stream


def case_jumps(out_dir):
    mode, guard = 2, 2
    signal = Signal(mode, guard, seed=901, paths=[Path(0.0, 1.0, 20.0)],
                    frequency_offset=0.02, snr_db=30.0, amplitude=0.2)
    fft = FftStream(seeded(9))
    fft.packet(default_settings(mode, guard))

    # the channel turns by 90 degrees and triples from burst 8 on, so the
    # first pilot of every position after it saturates rho
    for s in range(12):
        burst = signal.burst(s)
        if s >= 8:
            burst = [(max(-2048, -3 * im), min(2047, 3 * re)) for re, im in burst]
        fft.burst(burst)

    # lock, timing 2 samples late for 4 periods, then 2 early for 4,
    # then 3 periods far away and back
    edits = [(7, 2), (11, -4), (15, JUMP), (17, -JUMP)]
    stream = timing_jumps(Signal(mode, guard, seed=902, paths=[Path(0.0, 1.0, 20.0)],
                                 frequency_offset=0.07, snr_db=30.0),
                          100, 6000, edits)
    samples = SampleStream()
    samples.add(stream, gap=0, first_gap=QUIET_GAP)
    jumps_slip(fft, samples)
    return finish("jumps", fft, samples, out_dir)


def jumps_slip(fft, samples):
    mode, guard = SLIP_MODE, SLIP_GUARD
    size, guard_samples = FFT_SIZE[mode], guard_length(mode, guard)
    period = size + guard_samples
    count = SLIP_PERIODS * period
    if count < lock_samples(mode, guard):
        raise ValueError("the slipping stream ends before its lock time")

    # The stream starts on a symbol, so T_lock is the last phase and the
    # edits after periods 16 and 32 fall on block ends. The return after
    # period 28 comes 68 samples into period 29, whose block still peaks at
    # T_lock.
    signal = Signal(mode, guard, seed=SLIP_SEED, paths=[Path(0.0, 1.0, 40.0)],
                    frequency_offset=0.15, snr_db=30.0)
    stream = timing_jumps(signal, 0, count, SLIP_EDITS, fade_periods=0)

    # mode change, then the error clear half a period into its block
    packet_at(fft, [(ADDRESS_MODE_GUARD, mode_guard(mode, guard))],
              samples.quiet_midpoint())
    split = SLIP_CLEAR_PERIOD * period + period // 2
    samples.add(stream[:split], gap=3, first_gap=QUIET_GAP)
    packet_at(fft, [(ADDRESS_CONTROL, 2)], samples.last + 2)
    samples.add(stream[split:], gap=3)


def deep_fade_symbols(signal, bursts):
    """Symbols in which some tracker position's channel power lies
    DEEP_FADE_DB or more below that position's mean over the bursts."""
    positions = np.arange(0, signal.carriers, 3)
    power = np.array([np.abs(signal.response(s)[positions]) ** 2
                      for s in range(bursts)])
    floor = power.mean(axis=0) * 10.0 ** (-DEEP_FADE_DB / 10.0)
    return [s for s in range(bursts) if np.any(power[s] < floor)]


def tu6_signal():
    return Signal(TU6_MODE, TU6_GUARD, seed=TU6_SEED,
                  paths=fading_profile(TU6_MODE, 80.0, TU6_SEED),
                  frequency_offset=0.02, snr_db=25.0)


def case_tu6(out_dir):
    mode, guard = TU6_MODE, TU6_GUARD
    signal = tu6_signal()
    fades = deep_fade_symbols(signal, TU6_BURSTS)
    print("tu6: %d of %d symbols hold a position %.0f dB below its mean"
          % (len(fades), TU6_BURSTS, DEEP_FADE_DB))
    if len(fades) < DEEP_FADE_SYMBOLS:
        raise RuntimeError("tu6: %d deep-fade symbols, at least %d needed"
                           % (len(fades), DEEP_FADE_SYMBOLS))

    fft = FftStream(seeded(TU6_SEED))
    fft.packet(default_settings(mode, guard) + [(ADDRESS_SYMBOL, 0)])
    for s in range(TU6_BURSTS):
        fft.burst(signal.burst(s))

    stream = case_samples(mode, guard, TU6_SEED + 1, lock_samples(mode, guard), 200,
                          paths=signal.paths, frequency_offset=0.08, snr_db=25.0)
    samples = SampleStream()
    samples.add(stream, gap=3, first_gap=QUIET_GAP)
    return finish("tu6", fft, samples, out_dir)


def tu6_mode_2_signal():
    return Signal(2, TU6_MODE_2_GUARD, seed=TU6_MODE_2_SEED,
                  paths=fading_profile(2, 80.0, TU6_MODE_2_SEED), snr_db=25.0)


def level_counts(levels):
    return [list(levels).count(level) for level in range(4)]


def case_tu6m2(out_dir):
    mode, guard = 2, TU6_MODE_2_GUARD
    signal = tu6_mode_2_signal()
    fft = FftStream(seeded(TU6_MODE_2_SEED))
    fft.packet(default_settings(mode, guard) + [(ADDRESS_SYMBOL, 0)])
    for s in range(TU6_MODE_2_BURSTS):
        fft.burst(signal.burst(s))

    stream = case_samples(mode, guard, TU6_MODE_2_SEED + 1, lock_samples(mode, guard), 100,
                          paths=signal.paths, frequency_offset=-0.06, snr_db=25.0)
    samples = SampleStream()
    samples.add(stream, gap=3, first_gap=QUIET_GAP)
    model = finish("tu6m2", fft, samples, out_dir)

    counts = level_counts(model.levels)
    print("tu6m2: %d bursts at level 0, %d at 1, %d at 2, %d at 3" % tuple(counts))
    if min(counts[1], counts[2]) < LEVEL_BURSTS:
        raise RuntimeError("tu6m2: levels 1 and 2 need %d bursts each" % LEVEL_BURSTS)
    return model


def case_reset_a(out_dir):
    paths = [Path(0.0, 1.0, 50.0)]
    signal = Signal(2, 1, seed=701, paths=paths, frequency_offset=0.04,
                    snr_db=30.0)
    fft = FftStream(seeded(7))
    fft.packet(default_settings(2, 1) + [(ADDRESS_LOOP_GAINS, 0x6341)])
    for s in range(6):
        fft.burst(signal.burst(s))
    stream = case_samples(2, 1, 702, lock_samples(2, 1), 20,
                          paths=paths, frequency_offset=0.1,
                          snr_db=28.0)
    samples = SampleStream()
    samples.add(stream, gap=1, first_gap=QUIET_GAP)
    return finish("reset_a", fft, samples, out_dir)


def case_reset_b(out_dir):
    fft = FftStream(seeded(8))

    # the reset_a traffic still arriving: the rest of a burst, then a whole
    # mode-2 burst with its first carrier flagged, all before any packet
    interrupted = Signal(2, 1, seed=701, paths=[Path(0.0, 1.0, 50.0)],
                         frequency_offset=0.04, snr_db=30.0)
    for re, im in interrupted.burst(4)[150:]:
        fft._push(0, 0, 0, re, im)
    for c, (re, im) in enumerate(interrupted.burst(5)):
        fft._push(0, int(c == 0), 0, re, im)

    paths = [Path(0.0, 1.0, 20.0), Path(4.0, 0.3, 20.0)]
    signal = Signal(3, 3, seed=801, paths=paths, frequency_offset=-0.02,
                    snr_db=30.0)
    fft.packet(default_settings(3, 3))
    for s in range(4):
        fft.burst(signal.burst(s))
    stream = case_samples(3, 3, 802, lock_samples(3, 3), 500,
                          paths=paths, frequency_offset=-0.1,
                          snr_db=28.0)
    samples = SampleStream()
    samples.add(stream, gap=1, first_gap=0)
    return finish("reset_b", fft, samples, out_dir)


def corr_hold_changes():
    changes = []
    for fall, rise, edge in CORR_HOLD_STALLS:
        changes += [(0, fall, 1), (1, rise, edge)]
    return changes


def case_corr_hold(out_dir):
    mode, guard = 1, 3
    paths = [Path(0.0, 1.0, 60.0), Path(3.0, 0.4 + 0.2j, 60.0)]
    signal = Signal(mode, guard, seed=CORR_HOLD_SEED, paths=paths,
                    frequency_offset=0.03, snr_db=30.0)
    fft = FftStream(seeded(CORR_HOLD_SEED))
    fft.packet(default_settings(mode, guard))
    for s in range(CORR_HOLD_BURSTS):
        fft.burst(signal.burst(s))

    stream = case_samples(mode, guard, CORR_HOLD_SEED + 1, lock_samples(mode, guard), 70,
                          paths=paths, frequency_offset=-0.08, snr_db=28.0)
    samples = SampleStream()
    samples.add(stream, gap=1, first_gap=QUIET_GAP)
    model = finish("corr_hold", fft, samples, out_dir, corr_hold_changes())

    port = model.port
    print("corr_hold: %d words, %d delivered, stalls over %s words, lost in bursts %s, "
          "pop and push together in bursts %s"
          % (len(model.corrections), len(port.delivered), port.stalls, port.losses,
             port.meetings))
    if max(port.stalls) < CORR_HOLD_WORDS or not port.meetings or not port.losses:
        raise RuntimeError("corr_hold: a stall over %d words, a loss and a pop with a push "
                           "into a full buffer are needed" % CORR_HOLD_WORDS)
    return model


def all_cases(out_dir):
    return {
        "workload": case_workload(out_dir),
        # small noise settings, so the gain floor is in use
        "m1g0": case_mode(out_dir, "m1g0", 1, 0, 10, lock_samples(1, 0), 111, 80.0, 0.05, 50,
                          [(ADDRESS_NOISE, 0x0040), (ADDRESS_PROCESS, 0x0100)],
                          follow=m1g0_guard_1_16),
        # weak carriers, so the magnitude floor is in use
        "m2g1": case_mode(out_dir, "m2g1", 2, 1, 10, lock_samples(2, 1), 121, 80.0, -0.1, 100,
                          amplitude=0.12, follow=m2g1_guard_1_32),
        # largest settings, so the covariance saturates
        "m3g2": case_mode(out_dir, "m3g2", 3, 2, 8, lock_samples(3, 2), 131, 80.0, 0.2, 400,
                          [(ADDRESS_NOISE, 0xFFFF), (ADDRESS_PROCESS, 0xFFFF),
                           (ADDRESS_RATE_GAIN, 0xFFFF), (ADDRESS_LOOP_GAINS, 0x0000)],
                          follow=m3g2_guard_1_16),
        "packets": case_packets(out_dir),
        "changes": case_changes(out_dir),
        "fullscale": case_fullscale(out_dir),
        "doppler80": case_doppler80(out_dir),
        "reset_a": case_reset_a(out_dir),
        "reset_b": case_reset_b(out_dir),
        "jumps": case_jumps(out_dir),
        "tu6": case_tu6(out_dir),
        "tu6m2": case_tu6m2(out_dir),
        "corr_hold": case_corr_hold(out_dir),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=CASES_DIR, help="output directory")
    arguments = parser.parse_args(argv)
    for name, model in all_cases(arguments.out).items():
        print("%-10s estimates %5d  corrections %3d  sync values %3d  "
              "symbol starts %3d  error %x"
              % (name, len(model.estimates), len(model.corrections), len(model.sync_values),
                 len(model.correlator.symbol_starts), model.error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
