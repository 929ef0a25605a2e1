#!/usr/bin/env python3
# ------------------------------------------------------------
# tracker_cases.py: stimuli and expected outputs for the tracker bench
# ------------------------------------------------------------
"""Writes stimulus.txt and expected.txt for doppler_tracker_tb.

Stimulus lines:
  C gap index pilot y_re y_im    carrier after gap idle cycles
  S phase                        burst phase for the next burst
  K mode noise process gain clear  configuration change
Expected lines:
  index usable re im
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.tables import CARRIERS  # noqa: E402
from model.tracker import DopplerTracker  # noqa: E402

SETTLE_GAP = 24
CONFIG_GAP = 25


class Case:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.stimulus = []
        self.expected = []
        self.tracker = DopplerTracker()
        self.mode = 3
        self.noise = 0x0200
        self.process = 0x0400
        self.gain = 0x2666
        self.phase = 0
        self.pending_gap = CONFIG_GAP
        self.symbol = 0
        self.fading = {}

    def configure(self, mode=None, noise=None, process=None, gain=None, clear=False):
        if mode is not None:
            if mode != self.mode:
                clear = True
            self.mode = mode
        if noise is not None:
            self.noise = noise
        if process is not None:
            self.process = process
        if gain is not None:
            self.gain = gain
        if clear:
            self.tracker.clear()
        self.stimulus.append("K %d %d %d %d %d" % (self.mode, self.noise, self.process,
                                                  self.gain, int(clear)))
        self.pending_gap = max(self.pending_gap, CONFIG_GAP)

    def set_phase(self, phase):
        self.phase = phase
        self.stimulus.append("S %d" % phase)

    def pilot_value(self, m, style):
        if style == "wild":
            return (self.random.randint(-131072, 131071), self.random.randint(-131072, 131071))
        if style == "zero":
            return (0, 0)
        if style == "flip":
            return (100000 if self.symbol % 2 else -100000, 0)
        if style == "fading":
            return self.fading_value(m)

        # With RATE_GAIN = 0x8000 a position's second pilot gives w' = 0,
        # 768, 16384 and 16382 LSB for m mod 4 = 0 to 3, on both sides of
        # the restart below 0.25
        if style == "rise":
            return (16384 if m % 4 < 2 else 32768, 0)
        if style == "fall":
            return ((-16384, -16000, -16384, -16385)[m % 4], 0)
        amplitude = 0.55 + 0.3 * math.cos(0.07 * m)
        angle = 0.9 * m / 7.0 + 2 * math.pi * 80e-4 * self.symbol * 3
        noise = 0.04 if style == "channel" else 0.3
        values = []
        for part in (math.cos(angle), math.sin(angle)):
            sample = amplitude * part + self.random.gauss(0, noise)
            word = max(-2048, min(2047, int(round(sample * 2048 * 0.75))))
            values.append(word * 32)
        return tuple(values)

    def fading_value(self, m):
        # A Gaussian channel per position that decorrelates between its
        # pilots, which drives the rate's magnitude below the band
        old = self.fading.get(m, complex(0.4, 0.0))
        new = 0.3 * old + 0.95 * complex(self.random.gauss(0, 0.28), self.random.gauss(0, 0.28))
        self.fading[m] = new
        values = []
        for part in (new.real, new.imag):
            values.append(max(-2048, min(2047, int(round(part * 2048)))) * 32)
        return tuple(values)

    def burst(self, style="channel", gaps=0, next_phase=None):
        carriers = CARRIERS[self.mode]
        last = carriers // 3 - 1
        self.tracker.begin_burst()
        if next_phase is None:
            next_phase = (self.phase + 1) % 4
        for c in range(carriers):
            gap = self.pending_gap if c == 0 else 0
            self.pending_gap = 0
            if gaps and c > 0:
                gap = self.random.choice([0, 0, 0, 1, 2, 5, gaps])
            m, j = divmod(c, 3)
            pilot = c % 12 == 3 * self.phase
            if pilot:
                y = self.pilot_value(m, style)
            else:
                y = (self.random.randint(-131072, 131071), self.random.randint(-131072, 131071))
            if c == carriers - 1:
                # the phase moves on ahead of the last carrier, as framing does
                self.stimulus.append("S %d" % next_phase)
            self.stimulus.append("C %d %d %d %d %d" % (gap, c, int(pilot), y[0], y[1]))
            if j == 0:
                estimate = self.tracker.step(m, pilot, y if pilot else None, self.noise,
                                             self.process, self.gain)
                if estimate is None:
                    self.expected.append("%d 0 0 0" % m)
                else:
                    self.expected.append("%d 1 %d %d" % (m, estimate[0], estimate[1]))
        assert m == last
        self.phase = next_phase
        self.symbol += 1
        self.pending_gap = SETTLE_GAP


def build(seed):
    case = Case(seed)
    case.configure(mode=3)
    for _ in range(9):
        case.burst()
    for _ in range(3):
        case.burst(gaps=9)
    case.burst(style="noisy")
    case.burst(style="wild")
    case.configure(noise=0x1800, process=0x0040, gain=0x8000)
    case.burst(style="noisy", gaps=3)
    case.burst()
    case.configure(clear=True)
    case.set_phase(2)
    case.burst(next_phase=2)
    case.burst(next_phase=0)
    case.burst(style="zero")
    case.configure(noise=0xFFFF, process=0xFFFF, gain=0xFFFF)
    for _ in range(4):
        case.burst(style="wild")
    case.configure(noise=0, process=0, gain=0x0100)
    for _ in range(4):
        case.burst(style="noisy")
    case.configure(mode=1, noise=0x0200, process=0x0400, gain=0x2666)
    for _ in range(8):
        case.burst()
    case.burst(gaps=20)
    case.configure(mode=2)
    case.set_phase(3)
    for _ in range(8):
        case.burst()
    case.configure(clear=True)
    for _ in range(3):
        case.burst(style="noisy", gaps=4)
    case.configure(mode=3)
    for _ in range(6):
        case.burst(style="channel")

    # fading
    for _ in range(9):
        case.burst()
    for _ in range(40):
        case.burst(style="fading", gaps=5)
    for _ in range(12):
        case.burst()

    # zero and near-zero rates
    case.configure(gain=0x8000, clear=True)
    for _ in range(4):
        case.burst(style="rise")
    for _ in range(4):
        case.burst(style="fall")
    for _ in range(8):
        case.burst()
    case.configure(gain=0x2666)
    for _ in range(4):
        case.burst()

    # One pilot phase after a clear, so that three positions in four stay
    # without state while pilots that change sign every symbol drive the
    # second observation to its top level
    case.configure(clear=True)
    case.set_phase(1)
    for _ in range(6):
        case.burst(style="flip", next_phase=1)
    case.set_phase(2)
    for _ in range(4):
        case.burst()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    case = build(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(case.stimulus) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("\n".join(case.expected) + "\n")
    print("%d stimulus lines, %d positions" % (len(case.stimulus), len(case.expected)))


if __name__ == "__main__":
    main()
