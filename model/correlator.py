# ------------------------------------------------------------
# correlator.py: cyclic-prefix correlator and lock detector
# ------------------------------------------------------------

from .cordic import cordic_angle
from .fixed import rsh, sat, to_signed, to_unsigned

LOCK_COUNT = 3
SLIP_COUNT = 4
TOLERANCE_FLOOR = 4
TOLERANCE_DIVISOR = 16
LOCK_TIME_BLOCKS = 8

# Block sums in delay memory 1
BLOCK_SPAN = 32
MEMORY_WORDS = 256
SUM_SHIFT = 12
SUM_WIDTH = 16


def lock_tolerance(guard):
    return max(TOLERANCE_FLOOR, guard // TOLERANCE_DIVISOR)


def circular_distance(a, b, period):
    difference = abs(a - b)
    return min(difference, period - difference)


def block_length(size, guard):
    # A delay line longer than one memory (mode 3) leaves no room for sums
    if size > MEMORY_WORDS or guard >= BLOCK_SPAN:
        return 1
    return BLOCK_SPAN // guard


def lock_time(size, guard):
    """Periods from a clear within which a lock is promised."""
    return 1 + LOCK_TIME_BLOCKS * block_length(size, guard)


def phase_step(size, guard):
    if block_length(size, guard) > 1 and size + guard > MEMORY_WORDS:
        return 2
    return 1


def pack_sum(value):
    return (to_unsigned(value[1], SUM_WIDTH) << SUM_WIDTH) | to_unsigned(value[0], SUM_WIDTH)


def unpack_sum(word):
    return (to_signed(word, SUM_WIDTH), to_signed(word >> SUM_WIDTH, SUM_WIDTH))


class PrefixCorrelator:

    def __init__(self):
        self.size = 512
        self.guard = 128

        # Delay memory 1 holds the block sums; no clear touches it
        self.memory = [0] * MEMORY_WORDS

        # Samples taken since reset, and those that started a symbol
        self.taken = 0
        self.symbol_starts = []
        self.clear()

    def configure(self, size, guard):
        self.size = size
        self.guard = guard
        self.clear()

    @property
    def period(self):
        return self.size + self.guard

    @property
    def tolerance(self):
        return lock_tolerance(self.guard)

    @property
    def block_periods(self):
        return block_length(self.size, self.guard)

    @property
    def phase_step(self):
        return phase_step(self.size, self.guard)

    @property
    def one_stray(self):
        return self.size > MEMORY_WORDS

    def near(self, a, b):
        return circular_distance(a, b, self.period) <= self.tolerance

    def clear(self):
        self.n = 0
        self.blocks = 0
        self.delay = [(0, 0)] * self.size
        self.window = [(0, 0)] * self.guard
        self.sum = (0, 0)
        self.best = -1
        self.candidate = 0
        self.peak = (0, 0)
        self.held_value = (0, 0)
        self.previous = None
        self.count = 0
        self.miss = False
        self.slips = 0
        self.locked = False
        self.held = 0
        self.timing = 0
        self.frequency = 0
        self.symbol_start = False

    def status(self):
        return (int(self.locked), self.timing, self.frequency)

    def sample(self, xr, xi):
        """Take one sample; return True when the slip flag is raised."""
        size = self.size
        guard = self.guard
        n = self.n

        # delayed product
        dr, di = self.delay[n % size] if n >= size else (0, 0)
        self.delay[n % size] = (xr, xi)
        pr = sat(xr * dr + xi * di, 24)
        pi = sat(xi * dr - xr * di, 24)

        # moving sum over the guard length
        old = self.window[n % guard] if n >= guard else (0, 0)
        self.window[n % guard] = (pr, pi)
        self.sum = (self.sum[0] + pr - old[0], self.sum[1] + pi - old[1])

        # A symbol starts one sample after the held peak. The lock counts
        # from the sample after the block that decided it.
        period = size + guard
        index, t = divmod(n, period)
        self.symbol_start = self.locked and t == (self.held + 1) % period
        if self.symbol_start:
            self.symbol_starts.append(self.taken)
        self.taken += 1

        # block sums and peak search from the second period on
        slipped = False
        if index >= 1:
            blocks = self.block_periods
            stage = (index - 1) % blocks
            step = self.phase_step
            value = None
            if blocks == 1:
                value = self.sum
            elif t % step == 0:
                value = self._accumulate(t // step, stage)
            if stage == blocks - 1:
                if value is not None:
                    self._search(t, value)
                if t == period - 1:
                    slipped = self.decide(self.candidate, self.peak, self.held_value)

        self.n = n + 1
        return slipped

    def _accumulate(self, address, stage):
        # The first period of a block writes without reading
        previous = unpack_sum(self.memory[address]) if stage > 0 else (0, 0)
        value = (sat(previous[0] + rsh(self.sum[0], SUM_SHIFT), SUM_WIDTH),
                 sat(previous[1] + rsh(self.sum[1], SUM_SHIFT), SUM_WIDTH))
        self.memory[address] = pack_sum(value)
        return value

    def _search(self, t, value):
        metric = abs(value[0]) + abs(value[1])
        if t == 0 or metric > self.best:
            self.best = metric
            self.candidate = t
            self.peak = value
        if t == self.held:
            self.held_value = value

    def _hunt(self, candidate):
        # Mode 3 alone passes over one stray candidate while unlocked
        if self.previous is not None and self.near(candidate, self.previous):
            self.count += 1
        elif self.previous is not None and self.one_stray and not self.miss:
            self.miss = True
            return
        else:
            self.count = 0
        self.miss = False
        self.previous = candidate

    def decide(self, candidate, peak, held_value):
        """Lock decision at the end of a block, from its candidate, the value
        at the candidate and the value at the held timing. Returns True when
        the slip flag is raised."""
        self.blocks += 1
        slipped = False

        if self.locked:
            value = held_value
            if not self.near(candidate, self.held):
                self.slips += 1
                slipped = self.slips >= SLIP_COUNT
            else:
                self.slips = 0
        else:
            value = peak
            self._hunt(candidate)
            if self.count >= LOCK_COUNT:
                self.locked = True
                self.held = candidate
                self.slips = 0

        self.frequency = cordic_angle(value[0], value[1])
        self.timing = self.held if self.locked else candidate
        return slipped
