# ------------------------------------------------------------
# tracker.py: per-position Doppler tracker and interpolator
# ------------------------------------------------------------

from .fixed import cmul, recip, rs, rsh, sat

ONE = 65536
GAIN_FLOOR = 4096
MAGNITUDE_FLOOR = 4096
RATE_FLOOR = 36864
RESTART_FLOOR = 16384
THREE = 3 * ONE
THIRD = 43691

# Second observation: weights in sixteenths by activity level (rows) and
# distance to the pilot below (columns, 1 to 3 positions)
ACTIVITY_SHIFT = 5
OBSERVATION_WEIGHTS = ((0, 0, 0),
                       (8, 4, 4),
                       (12, 12, 8),
                       (15, 15, 14))


class PositionState:
    __slots__ = ("valid", "h", "w", "p")

    def __init__(self):
        self.valid = False
        self.h = (0, 0)
        self.w = (ONE, 0)
        self.p = 0


class DopplerTracker:

    def __init__(self, positions=144, observation=True):
        self.states = [PositionState() for _ in range(positions)]
        self.observation = observation
        self.innovation = 0
        self.pilot_level = 0
        self.spread = 0
        self.level = 0
        self.pilot = None
        self.earlier = []

    def clear(self):
        for state in self.states:
            state.valid = False
        self.innovation = 0
        self.pilot_level = 0
        self.spread = 0

    def begin_burst(self):
        # the level is fixed for the burst from the sums before it; the
        # innovation counts in excess of half the pilots' spread
        excess = 2 * self.innovation - self.spread
        b = self.pilot_level
        if 2 * excess > 3 * b:
            self.level = 3
        elif excess > b:
            self.level = 2
        elif 2 * excess > b:
            self.level = 1
        else:
            self.level = 0
        self.pilot = None
        self.earlier = []

    def _take_pilot(self, m, y):
        self.pilot = (y, m)
        self.earlier = (self.earlier + [y])[-3:]

    def _activity(self, error):
        # a pilot update with two pilots before it in the burst
        if len(self.earlier) < 3:
            return
        y2, y1, y = self.earlier
        a = abs(error[0]) + abs(error[1])
        b = abs(y[0]) + abs(y[1])
        n = sum(abs(y2[i] - 2 * y1[i] + y[i]) for i in (0, 1))
        self.innovation += a - rsh(self.innovation, ACTIVITY_SHIFT)
        self.pilot_level += b - rsh(self.pilot_level, ACTIVITY_SHIFT)
        self.spread += n - rsh(self.spread, ACTIVITY_SHIFT)

    def _observe(self, m, hp):
        if not self.observation or self.pilot is None:
            return hp
        y, pilot_position = self.pilot
        weight = OBSERVATION_WEIGHTS[self.level][m - pilot_position - 1]
        # K is at most 15/16, so H lies between hp and y and needs no
        # saturation
        return tuple(hp[i] + rsh(weight * (y[i] - hp[i]), 4) for i in (0, 1))

    def step(self, m, pilot, y, noise, process, rate_gain):
        state = self.states[m]

        # first pilot of a position
        if not state.valid:
            if not pilot:
                return None
            self._take_pilot(m, y)
            state.valid = True
            state.h = y
            state.w = (ONE, 0)
            state.p = noise
            return y

        # prediction
        hp = cmul(state.h, state.w)
        pp = sat(state.p + process, 18)
        if not pilot:
            state.h = hp
            state.p = pp
            return self._observe(m, hp)

        # innovation and gain
        error = (sat(y[0] - hp[0], 18), sat(y[1] - hp[1], 18))
        self._take_pilot(m, y)
        self._activity(error)
        denominator = max(sat(pp + noise, 18), GAIN_FLOOR)
        gain = rs(pp * recip(denominator), 12, 18)

        # channel and covariance update
        h_new = (sat(hp[0] + rs(gain * error[0], 16, 18), 18),
                 sat(hp[1] + rs(gain * error[1], 16, 18), 18))
        p_new = sat(pp - rs(gain * pp, 16, 18), 18)

        # rate update from the relative error
        u = cmul((hp[0], -hp[1]), error)
        magnitude = max(rs(hp[0] * hp[0] + hp[1] * hp[1], 16, 18),
                        MAGNITUDE_FLOOR)
        inverse = recip(magnitude)
        rho = (rs(u[0] * inverse, 12, 18), rs(u[1] * inverse, 12, 18))
        t = cmul(state.w, rho)

        # rate magnitude held within [0.75, 1.0] by one Newton step
        w = state.w
        square = rs(w[0] * w[0] + w[1] * w[1], 16, 18)
        scale = ONE
        if not RATE_FLOOR <= square <= ONE:
            scale = rs(THREE - square, 1, 18)
        base = (rs(scale * w[0], 16, 18), rs(scale * w[1], 16, 18))
        w_new = (sat(base[0] + rs(rate_gain * t[0], 16, 18), 18),
                 sat(base[1] + rs(rate_gain * t[1], 16, 18), 18))

        # A rotation beyond 45 degrees per symbol aliases at the pilot
        # spacing of four symbols, and a rate with a real part below 0.25
        # climbs back slowly, or never from 0, so either restarts from 1.0.
        if w_new[0] < RESTART_FLOOR or abs(w_new[1]) > w_new[0]:
            w_new = (ONE, 0)

        state.h = h_new
        state.w = w_new
        state.p = p_new
        return h_new


def interpolate(estimates, carriers):
    last = len(estimates) - 1
    held = []
    current = None
    for value in estimates:
        if value is not None:
            current = value
        held.append(current)

    channel = []
    for c in range(carriers):
        m, j = divmod(c, 3)
        a = held[m]
        if a is None:
            channel.append(None)
        elif j == 0 or m == last:
            channel.append(a)
        else:
            b = held[m + 1]
            if j == 1:
                channel.append((rs((2 * a[0] + b[0]) * THIRD, 17, 18),
                                rs((2 * a[1] + b[1]) * THIRD, 17, 18)))
            else:
                channel.append((rs((a[0] + 2 * b[0]) * THIRD, 17, 18),
                                rs((a[1] + 2 * b[1]) * THIRD, 17, 18)))
    return channel
