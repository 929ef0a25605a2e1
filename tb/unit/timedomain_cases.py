#!/usr/bin/env python3
# ------------------------------------------------------------
# timedomain_cases.py: unit-bench files from the testbench cases
# ------------------------------------------------------------
"""Replay a testbench case through the reference model and write the
time-domain unit-bench files for it: the sample stream with the clears in
model order for the correlator bench, and the slot carriers, settings and
loop outputs for the phase-slope bench. The expected status sequence,
symbol starts and correction words are the case's own files."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import oneseg_model  # noqa: E402
from model.tables import RESET_LOOP_GAINS  # noqa: E402


def hex_word(value, width):
    return format(value & ((1 << width) - 1), "0%dx" % ((width + 3) // 4))


class Recorder:
    """Wraps the model's clears and phase-slope calls to log them in order."""

    def __init__(self, model):
        self.model = model
        self.samples = []
        self.events = []
        self.errors = []
        self.gains = RESET_LOOP_GAINS
        self.pending = {"tracker": False, "loops": False}

        slope = model.phase_slope
        loop = model.frequency_loop
        slope_clear, loop_clear = slope.clear, loop.clear
        burst_end = slope.burst_end

        def on_slope_clear():
            self.pending["tracker"] = True
            slope_clear()

        def on_loop_clear():
            self.pending["loops"] = True
            loop_clear()

        def on_burst_end(mode, slots):
            self.flush_settings()
            for re, im in slots:
                self.events.append(hex_word((im & 0xFFF) << 12 | (re & 0xFFF), 28))
            self.events.append(hex_word(1 << 24, 28))
            result = burst_end(mode, slots)
            if result is not None:
                self.errors.append(hex_word(result[0], 16) + hex_word(result[1], 16))
            return result

        slope.clear = on_slope_clear
        loop.clear = on_loop_clear
        slope.burst_end = on_burst_end

    def flush_settings(self):
        model = self.model
        if self.pending["tracker"] or self.pending["loops"]:
            data = (self.pending["loops"] << 3) | (self.pending["tracker"] << 2) | model.mode
            self.events.append(hex_word(2 << 24 | data, 28))
            self.pending = {"tracker": False, "loops": False}
        if model.loop_gains != self.gains:
            self.gains = model.loop_gains
            self.events.append(hex_word(4 << 24 | self.gains, 28))


def replay(case_dir):
    fft_words = oneseg_model.read_hex(os.path.join(case_dir, "fft_in.hex"))
    sample_words = oneseg_model.read_hex(os.path.join(case_dir, "sample_in.hex"))
    model = oneseg_model.OnesegModel()
    recorder = Recorder(model)

    # The same interleaving of the two streams as the model's own replay
    fft_index = 0
    sample_index = 0
    fft_ready = oneseg_model.FIRST_CYCLE
    fft_last = oneseg_model.FIRST_CYCLE - 1
    sample_last = oneseg_model.FIRST_CYCLE - oneseg_model.SAMPLE_SPACING
    while fft_index < len(fft_words) or sample_index < len(sample_words):
        fft_time = None
        if fft_index < len(fft_words):
            word = oneseg_model.decode_fft(fft_words[fft_index])
            fft_time = max(fft_last + 1 + word["gap"], fft_ready)
        sample_time = None
        if sample_index < len(sample_words):
            gap, re, im = oneseg_model.decode_sample(sample_words[sample_index])
            sample_time = max(sample_last + 1 + gap,
                              sample_last + oneseg_model.SAMPLE_SPACING)
        if sample_time is None or (fft_time is not None and fft_time <= sample_time):
            clears = model.clear_count
            error = model.error
            settle = model.fft_word(word["first"], word["config"], word["re"], word["im"])
            cleared = model.clear_count != clears
            error_cleared = error != 0 and model.error == 0
            if cleared or error_cleared:
                marker = (1 << 24) | (int(error_cleared) << 5) | (int(cleared) << 4) \
                    | (model.mode << 2) | model.guard
                recorder.samples.append(hex_word(marker, 28))
            fft_last = fft_time
            fft_ready = fft_time + 1 + (oneseg_model.SETTLE_CYCLES if settle else 0)
            fft_index += 1
        else:
            model.sample(re, im)
            recorder.samples.append(hex_word((re & 0xFFF) << 12 | (im & 0xFFF), 28))
            sample_last = sample_time
            sample_index += 1
    return model, recorder


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for case_dir in args.cases:
        name = os.path.basename(os.path.normpath(case_dir))
        model, recorder = replay(case_dir)
        prefix = os.path.join(args.out, name)

        statuses = oneseg_model.read_hex(os.path.join(case_dir, "sync_out.hex"))
        words = oneseg_model.read_hex(os.path.join(case_dir, "corr_out.hex"))
        final = oneseg_model.read_hex(os.path.join(case_dir, "counts.hex"))[5]
        slip = (final >> 11) & 1
        starts = oneseg_model.read_hex(os.path.join(case_dir, "start_out.hex"))

        write_lines(prefix + "_in.hex", recorder.samples)
        write_lines(prefix + "_status.hex", [hex_word(v, 28) for v in statuses])
        write_lines(prefix + "_starts.hex", [hex_word(v, 32) for v in starts] or ["00000000"])
        write_lines(prefix + "_counts.hex", [hex_word(len(recorder.samples), 32),
                                             hex_word(len(statuses), 32),
                                             hex_word(slip, 32),
                                             hex_word(len(starts), 32)])

        write_lines(prefix + "_slope_events.hex", recorder.events)
        write_lines(prefix + "_slope_errors.hex", recorder.errors or ["00000000"])
        write_lines(prefix + "_slope_words.hex", [hex_word(v, 32) for v in words] or ["00000000"])
        write_lines(prefix + "_slope_counts.hex", [hex_word(len(recorder.events), 32),
                                                   hex_word(len(recorder.errors), 32),
                                                   hex_word(len(words), 32)])
        print("%s: %d samples, %d status values, %d slot events, %d words"
              % (name, len(recorder.samples), len(statuses), len(recorder.events), len(words)))


if __name__ == "__main__":
    main()
