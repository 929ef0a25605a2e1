# ------------------------------------------------------------
# channel.py: one-segment OFDM signal and channel simulator
# ------------------------------------------------------------

import math

import numpy as np

from .oneseg_model import pilot_signs
from .tables import (
    AC1_CARRIERS, CARRIERS, FFT_SIZE, TMCC_CARRIERS, guard_length,
)

USEFUL_SECONDS = {1: 252e-6, 2: 504e-6, 3: 1008e-6}
FULL_SCALE = 2048
PILOT_AMPLITUDE = 4.0 / 3.0


def quantize(values, limit=FULL_SCALE):
    real = np.clip(np.round(values.real * FULL_SCALE), -limit, limit - 1)
    imag = np.clip(np.round(values.imag * FULL_SCALE), -limit, limit - 1)
    return [(int(r), int(i)) for r, i in zip(real, imag)]


class Path:

    def __init__(self, delay=0.0, gain=1.0, doppler=0.0):
        self.delay = delay
        self.gain = gain
        self.doppler = doppler

    def spectrum(self, offsets, size, seconds):
        return (self.gain
                * np.exp(-2j * math.pi * offsets * self.delay / size)
                * np.exp(2j * math.pi * self.doppler * seconds))


class FadingPath:
    """Rayleigh-fading path with the Jakes (U-shaped) Doppler spectrum.

    The path gain is a sum of equal sinusoids at the maximum Doppler times
    cos(a), with the angles a spread evenly around the circle from a random
    start and with random phases, both drawn from the path's own seed.
    """

    def __init__(self, delay=0.0, power=1.0, doppler=80.0, seed=0,
                 sinusoids=32):
        rng = np.random.default_rng(seed)
        angles = (2 * math.pi * np.arange(sinusoids)
                  + rng.uniform(-math.pi, math.pi)) / sinusoids
        self.delay = delay
        self.power = power
        self.doppler = doppler
        self.shifts = doppler * np.cos(angles)
        self.phases = rng.uniform(-math.pi, math.pi, sinusoids)
        self.scale = math.sqrt(power / sinusoids)

    def gain_at(self, seconds):
        return self.scale * np.sum(np.exp(1j * (2 * math.pi * self.shifts
                                                * seconds + self.phases)))

    def spectrum(self, offsets, size, seconds):
        return (self.gain_at(seconds)
                * np.exp(-2j * math.pi * offsets * self.delay / size))


# COST 207 typical urban (TU6), delays in microseconds and powers in dB
TYPICAL_URBAN = ((0.0, -3.0), (0.2, 0.0), (0.5, -2.0), (1.6, -6.0),
                 (2.3, -8.0), (5.0, -10.0))


def fading_profile(mode, doppler, seed, taps=TYPICAL_URBAN):
    """Independent fading paths of a profile, scaled to unit total power."""
    sample_seconds = USEFUL_SECONDS[mode] / FFT_SIZE[mode]
    powers = np.array([10.0 ** (level / 10.0) for _, level in taps])
    powers = powers / powers.sum()
    return [FadingPath(delay * 1e-6 / sample_seconds, power, doppler,
                       seed=(seed, index))
            for index, ((delay, _), power) in enumerate(zip(taps, powers))]


class Signal:
    """Transmitted symbols of segment 0 and the channel they pass through.

    Symbol s has scattered-pilot phase (first_phase + s) mod 4. Path delays
    are in samples of the mode's FFT rate, the carrier-frequency offset in
    carrier spacings and the sampling-clock offset in parts per million.
    """

    def __init__(self, mode, guard, seed, paths=None, frequency_offset=0.0,
                 clock_offset=0.0, snr_db=30.0, amplitude=0.3,
                 modulation="qpsk", first_phase=0):
        self.mode = mode
        self.carriers = CARRIERS[mode]
        self.size = FFT_SIZE[mode]
        self.guard_samples = guard_length(mode, guard)
        self.period = self.size + self.guard_samples
        self.symbol_seconds = USEFUL_SECONDS[mode] * self.period / self.size
        self.rng = np.random.default_rng(seed)
        self.paths = paths or [Path()]
        self.frequency_offset = frequency_offset
        self.clock_offset = clock_offset
        self.snr_db = snr_db
        self.amplitude = amplitude
        self.modulation = modulation
        self.first_phase = first_phase
        self.bins = np.array([(c - self.carriers // 2) % self.size
                              for c in range(self.carriers)])
        self.offsets = np.array([c - self.carriers // 2
                                 for c in range(self.carriers)])
        self.signs = np.array(pilot_signs(mode), dtype=float)
        self.control = np.array(sorted(TMCC_CARRIERS[mode]
                                       + AC1_CARRIERS[mode]))
        self.differential = self.signs[self.control].copy()
        self.symbols = []

    # Transmitted carriers
    def _data(self, count):
        if self.modulation == "16qam":
            levels = np.array([-3.0, -1.0, 1.0, 3.0]) / math.sqrt(10.0)
            return (self.rng.choice(levels, count)
                    + 1j * self.rng.choice(levels, count))
        levels = np.array([-1.0, 1.0]) / math.sqrt(2.0)
        return (self.rng.choice(levels, count)
                + 1j * self.rng.choice(levels, count))

    def transmitted(self, s):
        while len(self.symbols) <= s:
            index = len(self.symbols)
            phase = (self.first_phase + index) % 4
            values = self._data(self.carriers)
            c = np.arange(self.carriers)

            # scattered and continual pilots
            pilot = (c % 12) == 3 * phase
            pilot[0] = True
            values[pilot] = PILOT_AMPLITUDE * self.signs[pilot]

            # TMCC and AC1 as DBPSK
            if index > 0:
                flips = self.rng.integers(0, 2, len(self.control)) * 2 - 1
                self.differential = self.differential * flips
            values[self.control] = PILOT_AMPLITUDE * self.differential
            self.symbols.append(values)
        return self.symbols[s]

    # Channel at symbol s, including frequency and clock offsets
    def response(self, s):
        seconds = s * self.symbol_seconds
        response = np.zeros(self.carriers, dtype=complex)
        for path in self.paths:
            response += path.spectrum(self.offsets, self.size, seconds)
        rotation = 2 * math.pi * s * self.period / self.size
        response *= np.exp(1j * rotation * self.frequency_offset)
        response *= np.exp(1j * rotation * self.offsets
                           * self.clock_offset * 1e-6)
        return response

    def noise(self, count):
        sigma = self.amplitude / math.sqrt(2.0 * 10.0 ** (self.snr_db / 10.0))
        return sigma * (self.rng.standard_normal(count)
                        + 1j * self.rng.standard_normal(count))

    def received(self, s):
        clean = self.amplitude * self.transmitted(s) * self.response(s)
        return clean + self.noise(self.carriers)

    def burst(self, s):
        return quantize(self.received(s))

    # Time-domain samples, starting `start` samples into symbol 0
    def samples(self, count, start=0, scale=1.0):
        symbols = (start + count) // self.period + 1
        pieces = []
        for s in range(symbols):
            spectrum = np.zeros(self.size, dtype=complex)
            spectrum[self.bins] = self.transmitted(s) * self.response(s)
            useful = np.fft.ifft(spectrum) * self.size
            pieces.append(np.concatenate((useful[-self.guard_samples:],
                                          useful)))
        stream = np.concatenate(pieces)

        # common frequency offset, level and noise
        n = np.arange(len(stream))
        stream = stream * np.exp(2j * math.pi * self.frequency_offset * n
                                 / self.size)
        stream = stream / math.sqrt(self.carriers)
        stream = self.amplitude * scale * stream + self.noise(len(stream))
        return quantize(stream[start:start + count])

    def peak_timing(self, start):
        """Expected correlator candidate for a stream starting at `start`."""
        return (self.period - start - 1) % self.period
