#!/usr/bin/env python3
# ------------------------------------------------------------
# timedomain_vectors.py: time-domain unit stimuli and expectations
# ------------------------------------------------------------
"""Write stimulus and expected-result files for the time-domain unit
testbenches. The arithmetic is written out here from the specification
rather than taken from the reference model, so that the two can be
compared."""

import argparse
import cmath
import math
import os
import random

import numpy

# ------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------


def rsh(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    magnitude = (abs(value) + half) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def rs(value, shift, width):
    return sat(rsh(value, shift), width)


def hex_word(value, width):
    digits = (width + 3) // 4
    return format(value & ((1 << width) - 1), "0%dx" % digits)


ARCTANGENT = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


def cordic_angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, -32768
    for i, step in enumerate(ARCTANGENT):
        if y < 0:
            x, y, z = x - rsh(y, i), y + rsh(x, i), z - step
        else:
            x, y, z = x + rsh(y, i), y - rsh(x, i), z + step
    return ((z + 32768) & 0xFFFF) - 32768


# ------------------------------------------------------------
# Mode tables
# ------------------------------------------------------------

FFT_SIZE = {1: 128, 2: 256, 3: 512}
SLOT_CARRIERS = {
    1: (35, 49, 79),
    2: (23, 98, 101, 118, 136, 178),
    3: (7, 89, 101, 131, 206, 209, 226, 244, 286, 349, 377, 407),
}


def guard_length(mode, guard):
    return FFT_SIZE[mode] >> (5 - guard)


def slope_weights(mode):
    carriers = SLOT_CARRIERS[mode]
    mean = sum(carriers) / len(carriers)
    spread = sum((k - mean) ** 2 for k in carriers)
    return [round((1 << 24) * (k - mean) / spread) for k in carriers]


def common_weight(mode):
    return round(65536 / len(SLOT_CARRIERS[mode]))


# ------------------------------------------------------------
# CORDIC vectors
# ------------------------------------------------------------


def cordic_vectors(width, count, rng):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    corners = [bottom, bottom + 1, -1, 0, 1, top - 1, top]
    pairs = [(x, y) for x in corners for y in corners]
    while len(pairs) < count:
        scale = rng.randrange(1, width)
        limit = 1 << scale
        x = rng.randrange(-limit, limit)
        y = rng.randrange(-limit, limit)
        pairs.append((max(bottom, min(top, x)), max(bottom, min(top, y))))
    lines = []
    for x, y in pairs[:count]:
        lines.append(hex_word(x, 36) + hex_word(y, 36) + hex_word(cordic_angle(x, y), 16))
    return lines


# ------------------------------------------------------------
# Correlator
# ------------------------------------------------------------


class Correlator:

    def __init__(self, mode, guard):
        self.slip = False
        self.taken = 0
        self.starts = []
        self.memory = [(0, 0)] * 256
        self.configure(mode, guard)

    def configure(self, mode, guard):
        self.size = FFT_SIZE[mode]
        self.guard = guard_length(mode, guard)
        self.tolerance = max(4, self.guard // 16)
        # Blocks of 32 / G periods summed in delay memory 1 in modes 1
        # and 2, on even phases where the period exceeds 256 words
        self.blocks = 32 // self.guard if mode != 3 and self.guard < 32 else 1
        self.step = 2 if self.blocks > 1 and self.size + self.guard > 256 else 1
        self.one_stray = mode == 3
        self.n = 0
        self.delay = {}
        self.window = {}
        self.sum = (0, 0)
        self.best = None
        self.best_phase = 0
        self.best_value = (0, 0)
        self.held_value = (0, 0)
        self.previous = None
        self.count = 0
        self.miss = False
        self.slips = 0
        self.locked = False
        self.held = 0
        self.status = (0, 0, 0)

    def sample(self, xr, xi):
        size, guard, n = self.size, self.guard, self.n
        period = size + guard
        index, phase = divmod(n, period)

        # Pulse one sample after the held peak, once a block has locked
        if self.locked and phase == (self.held + 1) % period:
            self.starts.append(self.taken)
        self.taken += 1

        dr, di = self.delay.get(n % size, (0, 0)) if n >= size else (0, 0)
        self.delay[n % size] = (xr, xi)
        pr = sat(xr * dr + xi * di, 24)
        pi = sat(xi * dr - xr * di, 24)
        old = self.window.get(n % guard, (0, 0)) if n >= guard else (0, 0)
        self.window[n % guard] = (pr, pi)
        self.sum = (self.sum[0] + pr - old[0], self.sum[1] + pi - old[1])

        if index >= 1 and phase % self.step == 0:
            stage = (index - 1) % self.blocks
            if self.blocks == 1:
                value = self.sum
            else:
                address = phase // self.step
                prior = self.memory[address] if stage > 0 else (0, 0)
                value = (sat(prior[0] + rsh(self.sum[0], 12), 16),
                         sat(prior[1] + rsh(self.sum[1], 12), 16))
                self.memory[address] = value
            if stage == self.blocks - 1:
                metric = abs(value[0]) + abs(value[1])
                if phase == 0 or metric > self.best:
                    self.best = metric
                    self.best_phase = phase
                    self.best_value = value
                if phase == self.held:
                    self.held_value = value
        if index >= 1 and (index - 1) % self.blocks == self.blocks - 1 and phase == period - 1:
            self.block_end()
        self.n = n + 1

    def near(self, a, b):
        distance = abs(a - b)
        return min(distance, self.size + self.guard - distance) <= self.tolerance

    def block_end(self):
        candidate = self.best_phase
        if self.locked:
            frequency = cordic_angle(*self.held_value)
            if not self.near(candidate, self.held):
                self.slips += 1
                if self.slips >= 4:
                    self.slip = True
            else:
                self.slips = 0
        else:
            frequency = cordic_angle(*self.best_value)
            if self.previous is not None and self.near(candidate, self.previous):
                self.count += 1
                self.miss = False
                self.previous = candidate
            elif self.previous is not None and self.one_stray and not self.miss:
                self.miss = True
            else:
                self.count = 0
                self.miss = False
                self.previous = candidate
            if self.count >= 3:
                self.locked = True
                self.held = candidate
                self.slips = 0
        timing = self.held if self.locked else candidate
        self.status = (int(self.locked), timing, frequency)


def ofdm_stream(mode, guard, symbols, offset, amplitude, noise, rng, jump=None):
    """Random QPSK OFDM symbols with a cyclic prefix, a carrier frequency
    offset in carrier spacings and complex noise, as 12-bit words. A jump
    (symbol, samples) drops samples once to move the symbol timing."""
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    used = size * 27 // 32
    stream = []
    for s in range(symbols):
        spectrum = [0j] * size
        for k in range(-used // 2, used // 2):
            spectrum[k % size] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
        body = list(numpy.fft.ifft(spectrum) * size / math.sqrt(used))
        symbol = body[-guard_samples:] + body
        if jump is not None and s == jump[0]:
            symbol = symbol[jump[1]:]
        stream.extend(symbol)
    words = []
    for index, value in enumerate(stream):
        value *= cmath.exp(2j * math.pi * offset * index / size)
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        re = max(-2048, min(2047, int(round(value.real * amplitude))))
        im = max(-2048, min(2047, int(round(value.imag * amplitude))))
        words.append((re, im))
    return words


def prefix_stream(mode, guard, symbols, offset, amplitude, rng, shifts, silent=0):
    """Symbols that are silent apart from the samples copied into the
    prefix, so the metric has one sharp peak at the end of each copy.
    shifts maps a symbol to a count of zeros put in front of it (moving
    every later peak that much later) or, when negative, of its own
    samples dropped. The first `silent` samples of the prefix are zero,
    so a drop up to that length leaves the peak whole. Each copy is
    turned by a further quarter turn, so every period reports a new angle
    and the metric, which is not rotation invariant, stays the same."""
    size = FFT_SIZE[mode]
    guard_samples = guard_length(mode, guard)
    stream = []
    for s in range(symbols):
        tail = [0j] * silent + [complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
                                for _ in range(guard_samples - silent)]
        turn = 1j ** s
        symbol = tail + [0j] * (size - guard_samples) + [v * turn for v in tail]
        shift = shifts.get(s, 0)
        stream.extend([0j] * shift + symbol[max(0, -shift):])
    words = []
    for index, value in enumerate(stream):
        value *= cmath.exp(2j * math.pi * offset * index / size)
        words.append((int(round(value.real * amplitude)), int(round(value.imag * amplitude))))
    return words


def correlator_segments(rng, kind):
    """(mode, guard, samples) of each segment. The first set has a timing
    jump that must raise the slip flag, and blocks of 4 periods in modes 1
    and 2, which the testbench cases lack. The wrap set moves sharp peaks
    by set amounts around the tolerance and across the period boundary,
    and must leave the flag clear."""
    if kind == "wrap":
        # mode 3, guard 1/4 (tolerance 8): peaks 633, 639, 0, 1 lock at 1,
        # then 7 and 635 for four periods each
        pattern = {2: 6, 3: 2, 5: 6, 9: 628}
        first = prefix_stream(3, 3, 14, 0.17, 900.0, rng, pattern)
        # mode 2, guard 1/16 (blocks of two periods on even phases,
        # tolerance 4): candidates 150, then 10 earlier from the second
        # block on, so the lock waits for four agreeing candidates at 140
        second = prefix_stream(2, 1, 12, -0.08, 700.0, rng, {3: -10}, silent=10)
        # the first pattern again, after a clear rather than the reset
        third = prefix_stream(3, 3, 14, -0.29, 900.0, rng, pattern)
        return [(3, 3, first[6:]), (2, 1, second[121:]), (3, 3, third[6:])]
    segments = [
        (3, 3, 9, 0.23, 600.0, 0.05, None, 200),
        (3, 2, 8, -0.31, 600.0, 0.05, None, 333),
        (1, 3, 34, 0.12, 700.0, 0.0, (20, 40), 50),
        (2, 1, 12, 0.05, 500.0, 0.03, None, 0),
        (2, 0, 36, -0.21, 500.0, 0.03, None, 100),
        (1, 1, 36, 0.34, 600.0, 0.03, None, 20),
    ]
    if kind == "full":
        segments = [
            (1, 3, 10, 0.4, 2048.0 * 8, 0.0, None, 70),
            (1, 1, 10, 0.0, 2048.0 * 8, 0.0, None, 9),
        ]
    return [(mode, guard,
             ofdm_stream(mode, guard, symbols, offset, amplitude, noise, rng, jump)[skip:])
            for mode, guard, symbols, offset, amplitude, noise, jump, skip in segments]


def correlator_case(rng, kind):
    """Samples in segments with a clear between them. Marker words carry
    {1, clear error, clear, mode[1:0], guard[1:0]}."""
    correlator = Correlator(3, 3)
    samples = []
    statuses = [(0, 0, 0)]
    first = True
    for mode, guard, stream in correlator_segments(rng, kind):
        if not first or (mode, guard) != (3, 3):
            correlator.configure(mode, guard)
            if statuses[-1] != correlator.status:
                statuses.append(correlator.status)
            samples.append((1, 16 | mode << 2 | guard, 0))
        first = False
        for re, im in stream:
            correlator.sample(re, im)
            samples.append((0, re, im))
            if correlator.status != statuses[-1]:
                statuses.append(correlator.status)
    lines = []
    for kind, a, b in samples:
        if kind:
            lines.append(hex_word((1 << 24) | a, 28))
        else:
            lines.append(hex_word((a & 0xFFF) << 12 | (b & 0xFFF), 28))
    status_lines = [hex_word(locked << 26 | timing << 16 | (frequency & 0xFFFF), 28)
                    for locked, timing, frequency in statuses]
    start_lines = [hex_word(index, 32) for index in correlator.starts]
    return lines, status_lines, int(correlator.slip), start_lines


# ------------------------------------------------------------
# Phase slope and loops
# ------------------------------------------------------------


def loop_step(integrator, error, kp, ki):
    integrator = sat(integrator + rsh(error * 256, ki), 24)
    return integrator, sat(rsh(integrator, 8) + rsh(error, kp), 16)


def phase_slope_case(rng, bursts):
    """Bursts of slot carriers with events between them. Event words:
    {kind[3:0], data[23:0]}: 0 carrier {im, re}, 1 burst end, 2 settings
    {clear loops, clear previous symbol, mode[1:0]}, 4 loop gains."""
    mode = 3
    gains = 0x7352
    previous = None
    integrators = [0, 0]
    events = []
    errors = []
    words = []
    for burst in range(bursts):
        roll = rng.random()
        if burst > 0 and roll < 0.12:
            mode = rng.choice((1, 2, 3))
            previous = None
            events.append((2, 4 | mode))
        elif burst > 0 and roll < 0.2:
            previous = None
            integrators = [0, 0]
            events.append((2, 12 | mode))
        elif burst > 0 and roll < 0.3:
            gains = rng.randrange(0, 1 << 16)
            events.append((4, gains))
        slots = len(SLOT_CARRIERS[mode])
        phase = rng.uniform(-math.pi, math.pi)
        slope = rng.uniform(-0.02, 0.02)
        amplitude = rng.choice((300, 1200, 2047, 2900))
        carriers = []
        for k in SLOT_CARRIERS[mode]:
            angle = phase + slope * k + rng.gauss(0, 0.05)
            bit = rng.choice((0, 1)) * math.pi
            value = amplitude * cmath.exp(1j * (angle + bit))
            re = max(-2048, min(2047, int(round(value.real))))
            im = max(-2048, min(2047, int(round(value.imag))))
            carriers.append((re, im))
            events.append((0, (im & 0xFFF) << 12 | (re & 0xFFF)))
        events.append((1, 0))
        if previous is not None:
            angles = []
            for (yr, yi), (pr, pi) in zip(carriers, previous):
                zr = sat(yr * pr + yi * pi, 24)
                zi = sat(yi * pr - yr * pi, 24)
                if zr < 0:
                    zr, zi = sat(-zr, 24), sat(-zi, 24)
                angles.append(cordic_angle(zr, zi))
            alpha = rs(sum(a * common_weight(mode) for a in angles), 16, 16)
            beta = rs(sum(a * c for a, c in zip(angles, slope_weights(mode))), 16, 16)
            errors.append((alpha, beta))
            integrators[0], frequency = loop_step(integrators[0], alpha, gains & 15, (gains >> 4) & 15)
            integrators[1], timing = loop_step(integrators[1], beta, (gains >> 8) & 15, (gains >> 12) & 15)
            words.append((frequency, timing))
        previous = carriers
    event_lines = [hex_word(kind << 24 | data, 28) for kind, data in events]
    error_lines = [hex_word(a, 16) + hex_word(b, 16) for a, b in errors]
    word_lines = [hex_word(f, 16) + hex_word(t, 16) for f, t in words]
    return event_lines, error_lines, word_lines


def pi_loop_vectors(count, rng):
    lines = []
    integrator = 0
    for _ in range(count):
        clear = rng.random() < 0.05
        if clear:
            integrator = 0
        error = rng.choice((rng.randrange(-32768, 32768), 32767, -32768, rng.randrange(-8, 8)))
        kp = rng.randrange(16)
        ki = rng.randrange(16)
        integrator, out = loop_step(integrator, error, kp, ki)
        lines.append(hex_word(int(clear), 4) + hex_word(error, 16) + hex_word(kp, 4)
                     + hex_word(ki, 4) + hex_word(out, 16))
    return lines


def correction_vectors(episodes, rng):
    """Loop steps for the correction port, in episodes that either leave
    the buffer room or hold the port until words are lost. Kinds: 0 a word
    into a buffer with room, 1 the word that a held port keeps, 2 a word
    that a newer one replaces in the spare, 3 the newest word, which the
    spare keeps. Line: {kind, clear, gains, alpha, beta, frequency,
    timing}."""
    lines = []
    integrators = [0, 0]
    for _ in range(episodes):
        if rng.random() < 0.5:
            kinds = [0] * rng.randint(1, 4)
        else:
            kinds = [1] + [2] * rng.randint(1, 3) + [3]
        for kind in kinds:
            clear = rng.random() < 0.1
            if clear:
                integrators = [0, 0]
            shifts = [rng.randrange(16), rng.randrange(4, 16), rng.randrange(16), rng.randrange(4, 16)]
            gains = shifts[0] | shifts[1] << 4 | shifts[2] << 8 | shifts[3] << 12
            errors = [rng.choice((rng.randrange(-32768, 32768), rng.randrange(-600, 600), 32767, -32768))
                      for _ in range(2)]
            integrators[0], frequency = loop_step(integrators[0], errors[0], shifts[0], shifts[1])
            integrators[1], timing = loop_step(integrators[1], errors[1], shifts[2], shifts[3])
            lines.append(hex_word(kind, 4) + hex_word(int(clear), 4) + hex_word(gains, 16)
                         + hex_word(errors[0], 16) + hex_word(errors[1], 16)
                         + hex_word(frequency, 16) + hex_word(timing, 16))
    return lines


# ------------------------------------------------------------
# Files
# ------------------------------------------------------------


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    write_lines(os.path.join(args.out, "cordic_33.hex"), cordic_vectors(33, 4000, rng))
    write_lines(os.path.join(args.out, "cordic_24.hex"), cordic_vectors(24, 4000, rng))
    write_lines(os.path.join(args.out, "pi_loop.hex"), pi_loop_vectors(3000, rng))

    for name, kind in (("correlator", "ofdm"), ("correlator_full", "full"),
                       ("correlator_wrap", "wrap")):
        samples, statuses, slip, starts = correlator_case(rng, kind)
        write_lines(os.path.join(args.out, name + "_in.hex"), samples)
        write_lines(os.path.join(args.out, name + "_status.hex"), statuses)
        write_lines(os.path.join(args.out, name + "_starts.hex"), starts or ["00000000"])
        write_lines(os.path.join(args.out, name + "_counts.hex"),
                    [hex_word(len(samples), 32), hex_word(len(statuses), 32),
                     hex_word(slip, 32), hex_word(len(starts), 32)])

    events, errors, words = phase_slope_case(rng, 100)
    write_lines(os.path.join(args.out, "slope_events.hex"), events)
    write_lines(os.path.join(args.out, "slope_errors.hex"), errors)
    write_lines(os.path.join(args.out, "slope_words.hex"), words)
    write_lines(os.path.join(args.out, "slope_counts.hex"),
                [hex_word(len(events), 32), hex_word(len(errors), 32), hex_word(len(words), 32)])

    write_lines(os.path.join(args.out, "correction.hex"), correction_vectors(300, rng))


if __name__ == "__main__":
    main()
