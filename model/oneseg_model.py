# ------------------------------------------------------------
# oneseg_model.py: bit-exact reference model of oneseg_sync
# ------------------------------------------------------------

import argparse
import os
import sys

from .correction_port import CorrectionPort, decode_ready, encode_ready
from .correlator import PrefixCorrelator
from .fixed import to_signed
from .phase_slope import PhaseSlope, PiLoop
from .tables import (
    CARRIERS, FFT_SIZE, KIND_CONTINUAL, KIND_DATA, KIND_SCATTERED,
    KIND_UNUSABLE, PRBS_SEED, RESET_GUARD, RESET_LOOP_GAINS, RESET_MODE,
    RESET_NOISE, RESET_PROCESS, RESET_RATE_GAIN, RESET_SYMBOL,
    SETTLE_CYCLES, SLOT_CARRIERS, carrier_kinds, guard_length, slot_of,
)
from .tracker import DopplerTracker, interpolate

UNCONFIGURED = 0
WAIT_FIRST = 1
BURST = 2

ERROR_CONFIG_IN_BURST = 1
ERROR_FRAMING = 2
ERROR_CORRECTION_LOST = 4
ERROR_TIMING_SLIP = 8

# Cycle of the first possible FFT or sample transfer after reset
FIRST_CYCLE = 4
SAMPLE_SPACING = 2


def pilot_signs(mode):
    register = PRBS_SEED[mode]
    signs = []
    for _ in range(CARRIERS[mode]):
        signs.append(-1 if (register >> 10) & 1 else 1)
        feedback = ((register >> 10) ^ (register >> 8)) & 1
        register = ((register << 1) | feedback) & 0x7FF
    return signs


class OnesegModel:

    def __init__(self, observation=True, ready=()):
        # observation=False leaves out the second observation of section
        # 3.3, which gives release 1.0's estimates for comparison
        self.observation = observation
        self.ready = ready
        self.levels = []
        self.lowest_rate = 65536
        self.estimates = []
        self.corrections = []
        self.sync_values = []
        self.reset()

    # Reset and configuration
    def reset(self):
        self.mode = RESET_MODE
        self.guard = RESET_GUARD
        self.symbol = RESET_SYMBOL
        self.noise = RESET_NOISE
        self.process = RESET_PROCESS
        self.rate_gain = RESET_RATE_GAIN
        self.loop_gains = RESET_LOOP_GAINS

        self.state = UNCONFIGURED
        self.staged = {}
        self.phase = RESET_SYMBOL
        self.burst = []
        self.error = 0

        self.tracker = DopplerTracker(observation=self.observation)
        self.phase_slope = PhaseSlope()
        self.frequency_loop = PiLoop()
        self.timing_loop = PiLoop()
        self.port = CorrectionPort(self.ready)
        self.correlator = PrefixCorrelator()
        self.correlator.configure(FFT_SIZE[self.mode],
                                  guard_length(self.mode, self.guard))

        # clear events, used to check the spacing of the two streams
        self.clear_count = 0
        self._status(force=True)

    def _status(self, force=False):
        value = self.correlator.status()
        if force or not self.sync_values or self.sync_values[-1] != value:
            self.sync_values.append(value)

    def _apply_packet(self):
        staged = self.staged
        self.staged = {}
        old_mode = self.mode
        old_guard = self.guard
        control = 0

        for address, data in staged.items():
            if address == 0:
                if data & 3:
                    self.mode = data & 3
                self.guard = (data >> 2) & 3
            elif address == 1:
                self.symbol = data & 3
                self.phase = self.symbol
            elif address == 2:
                self.noise = data
            elif address == 3:
                self.process = data
            elif address == 4:
                self.rate_gain = data
            elif address == 5:
                self.loop_gains = data
            elif address == 6:
                control = data

        mode_changed = self.mode != old_mode
        guard_changed = self.guard != old_guard
        reacquire = bool(control & 1)

        # clears
        if mode_changed:
            self.tracker.clear()
            self.phase_slope.clear()
            self.phase = self.symbol
        if reacquire:
            self.tracker.clear()
            self.phase_slope.clear()
            self.frequency_loop.clear()
            self.timing_loop.clear()
        if mode_changed or guard_changed or reacquire:
            self.correlator.configure(FFT_SIZE[self.mode],
                                      guard_length(self.mode, self.guard))
            self.clear_count += 1
            self._status()
        if control & 2:
            self.error = 0

    # FFT port
    def fft_word(self, first, config, re, im):
        """Take one accepted FFT-port word; return True when it ends a burst or packet."""
        if config:
            if self.state == BURST:
                self.error |= ERROR_CONFIG_IN_BURST
                return False
            payload = ((re & 0xFFF) << 12) | (im & 0xFFF)
            address = (payload >> 20) & 7
            self.staged[address] = payload & 0xFFFF
            if payload >> 23:
                self._apply_packet()
                self.state = WAIT_FIRST
                return True
            return False

        if self.state == UNCONFIGURED:
            return False
        if self.state == WAIT_FIRST:
            if not first:
                return False
            self.state = BURST
            self.burst = []
        elif first:
            self.error |= ERROR_FRAMING

        self.burst.append((re, im))
        if len(self.burst) == CARRIERS[self.mode]:
            self._burst_end()
            self.state = WAIT_FIRST
            return True
        return False

    def _burst_end(self):
        mode = self.mode
        carriers = self.burst
        count = CARRIERS[mode]
        phase = self.phase
        signs = pilot_signs(mode)

        # tracker, one step per position
        self.tracker.begin_burst()
        estimates = []
        for m in range(count // 3):
            pilot = m % 4 == phase
            y = None
            if pilot:
                sign = signs[3 * m]
                y = (sign * carriers[3 * m][0] * 32,
                     sign * carriers[3 * m][1] * 32)
            estimates.append(self.tracker.step(m, pilot, y, self.noise,
                                               self.process, self.rate_gain))
        channel = interpolate(estimates, count)
        self.levels.append(self.tracker.level)
        self.lowest_rate = min([self.lowest_rate] + [state.w[0] for state in self.tracker.states
                                                     if state.valid])

        # estimate words
        kinds = carrier_kinds(mode)
        for c in range(count):
            if c == 0:
                kind = KIND_CONTINUAL
            elif c in kinds:
                kind = kinds[c]
            elif c % 12 == 3 * phase:
                kind = KIND_SCATTERED
            else:
                kind = KIND_DATA
            value = channel[c]
            if value is None:
                kind |= KIND_UNUSABLE
                value = (0, 0)
            self.estimates.append((kind, c, value, carriers[c]))

        # phase slope and loops
        slots = [carriers[c] for c in SLOT_CARRIERS[mode]]
        errors = self.phase_slope.burst_end(mode, slots)
        word = None
        if errors is not None:
            gains = self.loop_gains
            frequency = self.frequency_loop.step(errors[0], gains & 15,
                                                 (gains >> 4) & 15)
            timing = self.timing_loop.step(errors[1], (gains >> 8) & 15,
                                           (gains >> 12) & 15)
            word = (frequency, timing)
            self.corrections.append(word)

        # correction port
        losses = len(self.port.losses)
        self.port.burst(word)
        if len(self.port.losses) > losses:
            self.error |= ERROR_CORRECTION_LOST

        self.phase = (phase + 1) % 4
        self.burst = []

    # Sample port
    def sample(self, re, im):
        if self.correlator.sample(re, im):
            self.error |= ERROR_TIMING_SLIP
        self._status()

    # Final status
    def final_status(self):
        return self.error, self.mode, self.guard


# ------------------------------------------------------------
# Case files
# ------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def decode_fft(word):
    return {
        "gap": (word >> 26) & 0xFF,
        "first": (word >> 25) & 1,
        "config": (word >> 24) & 1,
        "re": to_signed(word >> 12, 12),
        "im": to_signed(word, 12),
    }


def encode_fft(gap, first, config, re, im):
    return ((gap & 0xFF) << 26) | (first << 25) | (config << 24) \
        | ((re & 0xFFF) << 12) | (im & 0xFFF)


def decode_sample(word):
    return (word >> 24) & 0xFF, to_signed(word >> 12, 12), to_signed(word, 12)


def encode_sample(gap, re, im):
    return ((gap & 0xFF) << 24) | ((re & 0xFFF) << 12) | (im & 0xFFF)


def encode_estimate(kind, index, channel, carrier):
    return (kind << 70) | (int(index == 0) << 69) | (index << 60) \
        | ((channel[1] & 0x3FFFF) << 42) | ((channel[0] & 0x3FFFF) << 24) \
        | ((carrier[1] & 0xFFF) << 12) | (carrier[0] & 0xFFF)


def encode_correction(frequency, timing):
    return ((frequency & 0xFFFF) << 16) | (timing & 0xFFFF)


def encode_sync(locked, timing, frequency):
    return (locked << 26) | ((timing & 0x3FF) << 16) | (frequency & 0xFFFF)


def encode_final(error, mode, guard):
    return (error << 8) | (mode << 4) | guard


def run_streams(fft_words, sample_words, ready=()):
    """Play both streams in their nominal order and return the model and the
    acceptance cycles of every clear and every sample."""
    model = OnesegModel(ready=ready)
    fft_index = 0
    sample_index = 0
    fft_ready = FIRST_CYCLE
    fft_last = FIRST_CYCLE - 1
    sample_last = FIRST_CYCLE - SAMPLE_SPACING
    clear_cycles = []
    sample_cycles = []

    while fft_index < len(fft_words) or sample_index < len(sample_words):
        fft_time = None
        if fft_index < len(fft_words):
            word = decode_fft(fft_words[fft_index])
            fft_time = max(fft_last + 1 + word["gap"], fft_ready)
        sample_time = None
        if sample_index < len(sample_words):
            gap, re, im = decode_sample(sample_words[sample_index])
            sample_time = max(sample_last + 1 + gap,
                              sample_last + SAMPLE_SPACING)

        if sample_time is None or (fft_time is not None
                                   and fft_time <= sample_time):
            clears = model.clear_count
            settle = model.fft_word(word["first"], word["config"],
                                    word["re"], word["im"])
            if model.clear_count != clears:
                clear_cycles.append(fft_time)
            fft_last = fft_time
            fft_ready = fft_time + 1 + (SETTLE_CYCLES if settle else 0)
            fft_index += 1
        else:
            model.sample(re, im)
            sample_cycles.append(sample_time)
            sample_last = sample_time
            sample_index += 1

    return model, clear_cycles, sample_cycles


def expected_outputs(model, fft_count, sample_count):
    estimates = [encode_estimate(kind, index, channel, carrier)
                 for kind, index, channel, carrier in model.estimates]
    corrections = [encode_correction(*word) for word in model.port.delivered]
    sync = [encode_sync(*value) for value in model.sync_values]
    counts = [fft_count, sample_count, len(estimates), len(corrections),
              len(sync), encode_final(*model.final_status())]
    return estimates, corrections, sync, counts


def read_ready(case_dir):
    """The case's corr_ready changes, none where it has no ready_in.hex."""
    path = os.path.join(case_dir, "ready_in.hex")
    if not os.path.exists(path):
        return ()
    return [decode_ready(word) for word in read_hex(path)]


def write_outputs(case_dir, fft_words, sample_words, ready=()):
    model, clears, samples = run_streams(fft_words, sample_words, ready)
    if model.port.unplayed():
        raise ValueError("ready changes after the last burst: %s" % model.port.unplayed())
    estimates, corrections, sync, counts = expected_outputs(
        model, len(fft_words), len(sample_words))
    write_hex(os.path.join(case_dir, "fft_in.hex"), fft_words, 9)
    write_hex(os.path.join(case_dir, "sample_in.hex"), sample_words, 8)
    write_hex(os.path.join(case_dir, "est_out.hex"), estimates, 19)
    write_hex(os.path.join(case_dir, "corr_out.hex"), corrections, 8)
    write_hex(os.path.join(case_dir, "sync_out.hex"), sync, 7)
    write_hex(os.path.join(case_dir, "counts.hex"), counts, 8)
    if ready:
        write_hex(os.path.join(case_dir, "ready_in.hex"),
                  [encode_ready(*change) for change in ready], 8)
        write_hex(os.path.join(case_dir, "lost_out.hex"), model.port.losses, 8)
    return model, clears, samples


def check_case(case_dir):
    fft_words = read_hex(os.path.join(case_dir, "fft_in.hex"))
    sample_words = read_hex(os.path.join(case_dir, "sample_in.hex"))
    ready = read_ready(case_dir)
    model, _, _ = run_streams(fft_words, sample_words, ready)
    produced = expected_outputs(model, len(fft_words), len(sample_words))
    names = ("est_out.hex", "corr_out.hex", "sync_out.hex", "counts.hex")
    if ready:
        produced += (model.port.losses,)
        names += ("lost_out.hex",)
    failures = []
    for name, values in zip(names, produced):
        stored = read_hex(os.path.join(case_dir, name))
        if stored != values:
            failures.append(name)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Replay test cases through the reference model")
    parser.add_argument("cases", nargs="+", help="case directories")
    arguments = parser.parse_args(argv)
    status = 0
    for case_dir in arguments.cases:
        failures = check_case(case_dir)
        if failures:
            status = 1
            print("%s: MISMATCH %s" % (case_dir, " ".join(failures)))
        else:
            print("%s: match" % case_dir)
    return status


if __name__ == "__main__":
    sys.exit(main())
