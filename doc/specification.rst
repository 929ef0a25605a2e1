.. ------------------------------------------------------------
.. specification.rst: oneseg_sync design specification
.. ------------------------------------------------------------

=====================================
oneseg_sync Design Specification
=====================================

==========
1 Design
==========

oneseg_sync is the OFDM synchronizer and Doppler-tracking channel estimator
of a handheld ISDB-T one-segment receiver. It is a flat hard macro in IHP
SG13G2 with one clock of 137.5 MHz (7.27 ns) and five single-port SRAMs.
The plan allowed about 32,000 standard cells, and the netlist of run r06
has 51,565 without synthesis buffers and ties (section 12.1). It takes
time-domain samples from the front-end decimator and the carriers of the
FFT (2 x 12 bits) in modes 1 to 3 at all four guard ratios. It returns
frequency and sampling-clock correction words and the sync status to the
front end, and passes every carrier on to the equalizer with a channel
estimate beside it.

Two streams run through the block. The time-domain stream enters on the west
edge, is correlated against its own copy one FFT length earlier, and leaves
as sync status toward the north. The carrier stream enters on the west edge,
passes pilot extraction, tracking and interpolation, and leaves on the east
edge. The streams meet only in the configuration registers. The TMCC and AC1
carriers of the carrier stream also feed the phase-slope estimator, whose
correction words leave on the north edge.

The units are listed in the table below. Every module is one file. SRAMs,
clock gates and the reset synchronizer are used only through their wrappers
(``sram_single_port``, ``clock_gate``, ``reset_synchronizer``).

==========================  ==========================================  ==============================
Module                      Function                                    Memories
==========================  ==========================================  ==============================
``carrier_input``           FFT link register, burst framing, packet    none
                            parsing, sticky errors, credits
``config_registers``        staged configuration registers and clears   none
``pilot_extractor``         PRBS, carrier kind, least-squares pilot     none
                            value, TMCC/AC1 slot
``doppler_tracker``         channel, rotation and covariance per        tracker state 0, 1
                            scattered-pilot position, with
                            ``tracker_sequencer``, ``register_file``,
                            two ``mac_unit``, ``complex_multiplier``
                            and ``reciprocal_unit``
``frequency_interpolator``  estimate beside every carrier               none
``estimate_output``         east link buffer and credit return          none
``sample_input``            sample link register, one sample in two     none
                            cycles
``prefix_correlator``       cyclic-prefix correlation, block sums,      delay 0, delay 1 (block sums
                            peak search, lock, fractional frequency     in modes 1 and 2), window
``angle_cordic``            vectoring CORDIC angle (two instances)      none
``phase_slope``             symbol-to-symbol TMCC/AC1 products, common  none (flip-flop bank)
                            phase and phase slope
``correction_loops``        two ``pi_loop`` instances, correction       none
                            word buffer
``oneseg_sync``             top level                                   none
==========================  ==========================================  ==============================

Release 1.4 is the block's next full layout, in the outline and with the
pins of release 1.0. It differs from release 1.3 in two points and no
other. The correction buffer keeps the newest word by its RTL (section
5.2), where release 1.3 made the same change as a metal-only ECO on
release 1.2's layout (section 10.7). Every clock gate is open while the
internal reset is asserted (sections 7 and 8). The behaviour at the ports
is that of release 1.3.

Release 1.5 adds a speed grade of 150 MHz with the function, the outline
and the pins of release 1.4. Its period is 6.666 ns, rounded down so that
no figure is kinder than 150 MHz, and it is the fastest grade at which an
SRAM read still takes one cycle (section 12.3). The grade is tighter
than 137.5 MHz in every setup budget and equal in hold, in the shift mode
and in the port flip-flops' clock window (section 12.2). One layout is
therefore closed against the grade's constraints and must pass the
sign-off under the limits of both grades. The behaviour at the ports is
that of release 1.4.

=====================================
2 Modes, Number Formats and Rounding
=====================================

2.1 Transmission modes
======================

The mode fixes the carrier count K of a burst, the FFT size N and the number
of scattered-pilot positions. The guard code fixes the guard length
G = N/32, N/16, N/8 or N/4 for codes 0 to 3. Position m (m = 0 to K/3 - 1)
is carrier 3m, and it carries a scattered pilot in symbol s when
m mod 4 = s. The figures per mode are listed in the following table.

======  =====  =====  ==========  ===========  ==========  ============
Mode    K      N      Positions   Last         TMCC/AC1    G range
                                  position     slots M
======  =====  =====  ==========  ===========  ==========  ============
1       108    128    36          35           3           4 to 32
2       216    256    72          71           6           8 to 64
3       432    512    144         143          12          16 to 128
======  =====  =====  ==========  ===========  ==========  ============

2.2 Number formats
==================

Every value at a port or between units has one of the formats below. A
complex value is stored as {im, re}.

==========================  =======  ========  ===================================
Quantity                    Bits     Format    Value
==========================  =======  ========  ===================================
Carrier, sample             12       Q1.11     int / 2^11, in [-1, 1)
Pilot value, channel,       18       s2.16     int / 2^16, in [-2, 2)
prediction, rotation
Covariance P, gain k        18       s2.16     int / 2^16
NOISE R, PROCESS q,         16       u0.16     int / 2^16, zero-extended to 18
RATE_GAIN g
Reciprocal                  18       s5.12     int / 2^12, 2048 to 65536
Squared rate magnitude a    18       s2.16     int / 2^16, 0 to 131071
Band factor s               18       s2.16     int / 2^16, 32769 to 98304
Tracker sums A, B, N        24, 24,  integer   unsigned, at most 2^23, 2^22, 2^25
                            26
Observation difference e2   19       s3.16     int / 2^16, exact
Observation weight K        4        u0.4      int / 16, 0 to 15
Activity level L            2        integer   0 to 3
Delayed product p           24 + 24  integer   saturated to 24 bits signed
Running sum S               33 + 33  integer   exact
Block sum A                 16 + 16  integer   saturated to 16 bits signed
Angle, sync_frequency,      16       integer   2^16 = 2 pi (one carrier spacing
alpha, beta                                    for sync_frequency)
PI integrator               24       integer   signed
Correction words            16       integer   signed
==========================  =======  ========  ===================================

2.3 Rounding and saturation
===========================

Three operators define every reduction of width. For a shift s >= 1, rsh
rounds to nearest with ties away from zero, and sat clamps to a W-bit signed
range::

    rsh(v, s)   = sign(v) * floor((|v| + 2^(s-1)) / 2^s)      rsh(v, 0) = v
    sat(v, W)   = min(max(v, -2^(W-1)), 2^(W-1) - 1)
    rs(v, s, W) = sat(rsh(v, s), W)

No result anywhere is truncated. The CORDIC shifts round with rsh as well.
The following table lists every rounding and saturation point of the block.

=======================  ==================================  ============================
Unit                     Quantity                            Operation
=======================  ==================================  ============================
pilot_extractor          pilot value y = sign * Y * 32       exact
doppler_tracker          complex products (cmul)             rs(exact sum, 16, 18) each
doppler_tracker          Pp = P + q                          sat(18)
doppler_tracker          innovation e = y - hp               sat(18) each
doppler_tracker          d = Pp + R                          sat(18), then floor 4096
doppler_tracker          reciprocal                          round(2^28 / x), ties away
doppler_tracker          gain k = Pp * rd                    rs(12, 18)
doppler_tracker          k * e, k * Pp, g * t                rs(16, 18) each
doppler_tracker          h', P', w' sums                     sat(18) each
doppler_tracker          magnitude hp_re^2 + hp_im^2         rs(16, 18), then floor 4096
doppler_tracker          rho = u * rm                        rs(12, 18) each
doppler_tracker          rate magnitude a = w_re^2 + w_im^2  rs(16, 18)
doppler_tracker          band factor s = (196608 - a) / 2    rs(1, 18)
doppler_tracker          wb = s * w                          rs(16, 18) each
doppler_tracker          restart test on w'                  exact, on 19 bits
doppler_tracker          sums A, B, N: decay by rsh(., 5)    exact sums, at most 2^23,
                                                             2^22 and 2^25
doppler_tracker          level from 2A - N against B         exact compares
doppler_tracker          e2 = y - hp                         exact, 19 bits
doppler_tracker          observation hp + K * e2 / 16        rsh(4), sum within 18 bits
frequency_interpolator   (2a + b) * 43691, (a + 2b) * 43691  rs(17, 18) each
prefix_correlator        p = x * conj(x[n-N])                sat(24) each, once
prefix_correlator        S, metric                           exact
prefix_correlator        block sum A' + rsh(S, 12)           sat(16) each
angle_cordic             shifted x and y per iteration       rsh
angle_cordic             z                                   modulo 2^16
phase_slope              z = Y(s) * conj(Y(s-1))             sat(24) each
phase_slope              negation of z (DBPSK decision)      sat(24) each
phase_slope              alpha, beta                         rs(16, 16)
pi_loop                  e * 256 shifted by ki               rsh
pi_loop                  integrator                          sat(24)
pi_loop                  output                              sat(16) of rsh sums
=======================  ==================================  ============================

The delayed product p is saturated once, before both the running-sum add and
the store in the window memory, so the value subtracted G samples later is
exactly the value that was added. Only x[n] = x[n-N] = -2048-2048j
saturates, in the real part (2^23). The imaginary part never reaches 2^23.

==============
3 Carrier Path
==============

3.1 Burst framing
=================

``carrier_input`` frames the FFT stream into bursts with four states. After
reset it is UNCONFIGURED and discards every carrier until a complete
configuration packet has been accepted. A packet's LAST word moves it to
SETTLE. SETTLE holds ``fft_ready`` low for exactly 24 cycles and then moves to
WAIT_FIRST. In WAIT_FIRST a carrier with ``fft_first`` high starts a burst as
index 0, and a carrier with ``fft_first`` low is discarded without a flag.
In BURST the carriers take indexes 0 to K-1 in order of acceptance. After
index K-1 the state is SETTLE again.

A carrier with ``fft_first`` high at an index above 0 sets ``sync_error[1]``
and is taken as the next carrier of the running burst. A configuration word
inside a burst is discarded and sets ``sync_error[0]``.

The symbol phase s of a burst (symbol number mod 4) advances by 1 at the end
of every burst. A packet that writes SYMBOL, or that changes the mode, loads
the phase from the SYMBOL register for the next burst.

3.2 Pilot extractor
===================

The pilot PRBS is the x^11 + x^9 + 1 generator of ARIB STD-B31, section 3.13.
Its register d[10:0] (d[i] is stage i+1) is loaded at carrier 0 of every
burst with the segment 0 initial value of the active mode. The bit of
carrier c is w_c = d[10] after c advances, and one advance is
f = d[10] xor d[8], d = {d[9:0], f}. The pilot sign is +1 for w_c = 0 and -1
for w_c = 1. The register is not loaded with all ones, which is the initial
value of segment 11 at the low band edge. The segment 0 values below agree
with a generator for the whole band started from all ones and advanced by
6K carriers (segment 0 is the seventh segment from the low band edge), and
the model's tests hold them to it. The initial values are listed below.

======  =============================  ============
Mode    Stages 1 to 11 (standard)      d[10:0]
======  =============================  ============
1       11001000010                    0x213
2       01110001001                    0x48E
3       00100001011                    0x684
======  =============================  ============

Each carrier gets a kind, reported in ``est_kind[2:0]`` in this order of
precedence:

1. Carrier 0 is kind 2 (continual pilot) in every burst.
2. A carrier with c mod 12 = 3s is kind 1 (scattered pilot).
3. A TMCC carrier is kind 3 and an AC1 carrier is kind 4.
4. Every other carrier is kind 0 (data).

The tracker takes carrier 0 as a scattered pilot when s = 0 and as data
otherwise. Note that ARIB STD-B31 places no continual pilot inside segment 0
in synchronous modulation, so on air carrier 0 carries a pilot only when
s = 0. Kind 2 on carrier 0 is only a label, and the equalizer must not take
carrier 0 as a pilot when s is not 0.

The TMCC and AC1 carriers of segment 0 in synchronous modulation follow the
carrier arrangement tables of ARIB STD-B31, section 3.13. None of them is a
multiple of 3, so none is ever a pilot position. Slot i is the i-th of them
in increasing carrier order, as listed in the following table.

======  =======================  ====================================================
Mode    TMCC                     AC1
======  =======================  ====================================================
1       49                       35, 79
2       23, 178                  98, 101, 118, 136
3       101, 131, 286, 349       7, 89, 206, 209, 226, 244, 377, 407
======  =======================  ====================================================

The least-squares pilot value of a scattered pilot is y = sign * Y * 32 per
component, which converts Q1.11 to s2.16 exactly. The transmitted pilot has
amplitude 4/3, so every estimate is the channel scaled by 4/3. The equalizer
divides by the estimate and takes the factor with it.

3.3 Doppler tracker
===================

The tracker keeps, per position m, a channel value h, a rotation per symbol w
(both complex s2.16), a covariance P (s2.16) and a valid flag. The valid
flags are flip-flops, cleared by reset, by a mode change and by a reacquire.
h, w and P are held in the tracker state memories, which reset does not
clear. Every position is read and written back once per burst in increasing
m. cmul(a, b) is the complex product with rs(., 16, 18) applied to each exact
36-bit sum (re = ar*br - ai*bi, im = ar*bi + ai*br). q, R and g come from
PROCESS, NOISE and RATE_GAIN.

A valid position is predicted every burst, and a pilot position corrects the
prediction. H[m] is the position's estimate for the burst::

    hp  = cmul(h, w)                               every valid position
    Pp  = sat(P + q, 18)

    not a pilot:  h <- hp,  P <- Pp,  w unchanged,  H[m] = hp or the
                  second observation's estimate below

    pilot:
    e   = (sat(y_re - hp_re, 18), sat(y_im - hp_im, 18))
    d   = max(sat(Pp + R, 18), 4096)
    k   = rs(Pp * recip(d), 12, 18)
    h'  = sat(hp + rs(k * e, 16, 18), 18)          per component
    P'  = sat(Pp - rs(k * Pp, 16, 18), 18)
    u   = cmul(conj(hp), e)
    mg  = max(rs(hp_re^2 + hp_im^2, 16, 18), 4096)
    rho = rs(u * recip(mg), 12, 18)                per component, e / hp
    t   = cmul(w, rho)
    a   = rs(w_re^2 + w_im^2, 16, 18)
    s   = 65536 if 36864 <= a <= 65536, otherwise rs(196608 - a, 1, 18)
    wb  = rs(s * w, 16, 18)                        per component
    w'  = sat(wb + rs(g * t, 16, 18), 18)          per component
    w'  = (65536, 0) if w'_re < 16384 or |w'_im| > w'_re
    h <- h',  P <- P',  w <- w',  H[m] = h'

An invalid position at a pilot is initialised with h = y, w = 1.0 (65536, 0),
P = R and valid = 1, and H[m] = y. An invalid position that is not a pilot
keeps its state and has no estimate for the burst.

recip(x) for x in [4096, 131071] returns round(2^28 / x) with ties away from
zero, exactly. ``reciprocal_unit`` normalizes x to [1, 2), takes a seed of
12 fraction bits from a table (round(2^21 / (513 + 2i)), the reciprocal of
each interval's midpoint), refines it by a Newton step on its own multiplier
and rounds it back. A final correction on the remainder 2^29 + x - 2xr
chooses between r - 1, r and r + 1, which makes the result exact.

The rate w is a damped rotation. A rate whose squared magnitude a lies
outside 36864 to 65536 (a magnitude of 0.75 to 1.0) when its pilot arrives
is first scaled by s = (3 - a) / 2, one Newton step toward a magnitude of
1.0. Inside that band s = 1.0, wb = w exactly and the update is w + g t. A
magnitude below 1.0 lets a position predict the decorrelation of a fading
channel, and the Newton step pulls a rate that has left the band back
toward it. The band and the restart act on w alone, and h' and P' are as
before.

A w' that turns by more than 45 degrees per symbol is replaced by 1.0, the
rate of a new position. Such a rate turns by more than 180 degrees between
two pilots of the position, where the pilots cannot tell it from a rate 90
degrees per symbol away. A w' whose real part is below 0.25 is replaced by
1.0 as well. A rate of exactly 0 would otherwise never recover, because hp,
u, t and wb are then 0 at every later pilot and the position's estimates
stay 0. A rate near 0 grows by at most a factor of 1.5 per pilot. The
real part of the stored rate stayed at 0.377 or above in every run of the
tracking study below (run r10), which asserts that it stays above 0.25, so
this test does not act in normal tracking. The 45-degree test is made exactly on 19 bits, as
w'_re - w'_im < 0 or w'_re + w'_im < 0, so w'_im = -131072, which a large g
can reach, does not wrap.

The band acts on the rate that a pilot reads, before g t is added, so a
stored rate can lie outside the band until the position's next pilot. Up
to rounding w' = w (s + g rho), and each component of rho is at least -2,
so one pilot can lower a rate from inside the band to a magnitude of
0.75 (1 - 2g), which is 0.525 with the reset gain. A run of such pilots
takes it no lower than about 0.38 at that gain, and at a larger gain only
the restart below 0.25 bounds it. The fading runs stored magnitudes from
0.53 to 1.33. A rate of 0.525 makes the next pilot's prediction h' w^4
22 dB weaker than h', so the magnitude floor then scales down that pilot's
rate step even where the channel is strong.

The reset values of NOISE, PROCESS and RATE_GAIN (R = 2^-7, q = 2^-6,
g = 0.15) give a steady-state gain of about 0.90 for the channel. A position
is measured once every four symbols, so its phase may turn by up to 180
degrees between two pilots. That is 99 Hz of Doppler in mode 3 at guard 1/4
and 120 Hz at guard 1/32. At 80 Hz and guard 1/4 the phase turns by 145
degrees between pilots.

For small errors the channel and rate updates of a position form a loop
with one step per pilot. A rate error of delta per symbol and a relative
channel error epsilon left by the last pilot give rho = -(epsilon + 4 delta)
at the next pilot, so delta' = (1 - 4g) delta - g epsilon and
epsilon' = (1 - k)(epsilon + 4 delta). The poles of this loop solve
z^2 - (2 - k - 4g) z + (1 - k) = 0, and the loop is stable for
0 < g < 1 - k/2, which is 0.55 at k = 0.90. Both poles lie at the smallest
radius, sqrt(1 - k) = 0.32, for g from (1 - sqrt(1 - k))^2 / 4 = 0.117 to
(1 + sqrt(1 - k))^2 / 4 = 0.43. Below that range one pole rises toward 1,
to about 1 - 4g/k for a small g, and acquisition slows. From w = 1.0 the first pilot leaves the
rate at about 4g times the true turn per symbol, which must stay below the
45-degree restart, so g must be below 45 / (4 x 36.3) = 0.31 at 80 Hz and
guard 1/4. The operating range of RATE_GAIN at the reset NOISE and PROCESS
is therefore 0x1E00 to 0x4F00 (0.117 to 0.309). For other values of NOISE
and PROCESS the lower end follows from their k by the same formula.

The model's figures at the ends of this range and outside it are listed
in the following table. They judge the rate loop, so they are taken from
the prediction alone, without the second observation below, which changes
no state of a position and would hide a slow or noisy rate. They come from the single-path runs of the
tracking table (one path at +80 Hz and -80 Hz, every guard) with RATE_GAIN
set. Acquisition is given as the symbol from which the per-symbol error
stays below -20 dB.

=================  =====================  ===========================
RATE_GAIN          Tracking error (dB)    Below -20 dB from symbol
=================  =====================  ===========================
0x1999 (0.100)     -28.4 to -28.3         34 to 43
0x1E00 (0.117)     -28.2 to -28.1         31 to 37
0x2666 (0.150)     -27.7 to -27.6         23 to 31
0x4F00 (0.309)     -25.0 to -24.6         15 to 23
0x5999 (0.350)     -23.6 to -23.1         16 to 34
0x6666 (0.400)     -19.6 to -10.2         after 99
0x8000 (0.500)     -1.4 to -0.4           after 99
=================  =====================  ===========================

The model's first steps are smaller than the linear ones, so at 0x5999 it
still acquires, but noise on the rate then raises the error above the
tracking bound. From 0x6666 on the rate passes the restart tests again and
again, and at 0x8000 the error is that of a tracker without rate.

The fading channel is the COST 207 typical urban profile (TU6). It has six
independent Rayleigh paths at 0, 0.2, 0.5, 1.6, 2.3 and 5.0 us with powers
of -3, 0, -2, -6, -8 and -10 dB, scaled to unit total power. Each path is a
sum of 32 sinusoids at 80 Hz times the cosine of angles spread evenly
around the circle, with random phases, which gives the Jakes spectrum.
Every echo delay in this section is given in the block's own samples. A
mode-3 symbol holds N = 512 of them in 1,008 us, so a sample lasts
1.969 us, and the TU6 paths lie at 0, 0.10, 0.25, 0.81, 1.17 and
2.54 samples. The last one lies at 16% of the guard at 1/32 (16 samples).
The echo of the two-path and static-echo channels lies at 7 samples
(13.8 us). The tracker fills every third carrier, so its grid resolves a
delay spread of up to N/3 = 170.7 samples (336 us) in mode 3. The linear
interpolation of section 3.5 is the tighter limit. From its weights alone,
the error for one echo at delay d relative to the echo's power is -42 dB
at d = 8, -30 dB at d = 16 and -22 dB at d = 25 samples. It is -44 dB at
7 samples and -62 dB at 2.54 samples, so TU6 lies well within both limits.

A static echo beside a moving path gives every position two rotations, which
one rate per position cannot follow. From w = 1.0 the per-symbol error of
the prediction alone (release 1.0) on one path stays below -20 dB from
symbol 27, 27, 23 and 31 at guard 1/32, 1/16, 1/8 and 1/4, and the tests
hold it from symbol 40.

Second observation
------------------

A position is measured once every four symbols, and between its pilots
its estimate is a prediction in time alone. The same symbol's pilots, one
every 12 carriers, arrive beside it. The TU6 delay spread of 2.54 samples
lies far inside what that spacing resolves (N/12 = 42.7 samples in mode 3),
so at a position without a pilot the nearest pilot below it in the same
symbol is a second observation of its channel. Release 1.0 used only the
prediction and followed TU6 at 80 Hz to about -3 dB (table below).

At a valid position m without a pilot, whose nearest pilot below in the
same burst is position m - d (d = 1, 2 or 3) with pilot value y, the
estimate is::

    e2   = y - hp                                  exact, 19 bits
    H[m] = hp + rsh(K * e2, 4)                     per component

with K from the table below, in sixteenths, by the burst's activity level
L and by d. rsh is the rounding shift of section 2.3 (ties away from
zero). K is at most 15, so rsh(K e2, 4) is no larger than e2 in size, and
H lies between hp and y, both 18-bit values: the sum needs no saturation
and is kept at 18 bits.
The state is untouched: the position still writes h <- hp, P <- Pp and
keeps w, so h, w and P of every position are those of release 1.0 bit for
bit, and the pilot update, its gain floor of 4096 and the loop analysis
above stay valid as they are. Only H[m], and through it the interpolated
carriers of section 3.5, changes. A position below the burst's first pilot
(m < phase), an invalid position and every pilot keep their estimate as
before.

"The nearest pilot below in the same burst" is the last pilot position
taken in the burst, valid or not: a first pilot of a position also
provides y. Position 0 starts the count of the burst's pilots, so a pilot
of the previous burst never serves.

=====  ===========  ===========  ===========
L      d = 1        d = 2        d = 3
=====  ===========  ===========  ===========
0      0            0            0
1      8 (0.5)      4 (0.25)     4 (0.25)
2      12 (0.75)    12 (0.75)    8 (0.5)
3      15 (0.94)    15 (0.94)    14 (0.88)
=====  ===========  ===========  ===========

Every weight is a sum or difference of at most two powers of two
(12 = 8 + 4, 14 = 16 - 2, 15 = 16 - 1), so K e2 is one adder beside a
shift and takes none of the four arithmetic units (section 3.4). The
weights fall with d, because the pilot is further away, while the
prediction they correct is d symbols younger (the position's last pilot was
4 - d symbols before).

The level follows how well the channel is tracked in time, less what noise
alone explains. Three sums run over the pilot updates of valid positions
that have two pilots before them in the same burst (pilot values y2, y1
and y, innovation e of the update)::

    A <- A - rsh(A, 5) + |e_re| + |e_im|                          24 bits
    B <- B - rsh(B, 5) + |y_re| + |y_im|                          24 bits
    N <- N - rsh(N, 5) + |y2_re - 2 y1_re + y_re|
                       + |y2_im - 2 y1_im + y_im|                 26 bits

All three are unsigned and start at 0 after reset, a mode change and a
reacquire. A first pilot of a position (which has no e) and the first two
pilots of a burst add to none of them. The terms are at most 2^18, 2^17
and 2^20, so A, B and N stay at or below 2^23, 2^22 and 2^25. Before a
burst's first position the level is set from them, with X = 2A - N, and
held for the burst::

    L = 3 if 2X > 3B,  2 if X > B,  1 if 2X > B,  0 otherwise

that is, by (A - N/2) / B against 3/4, 1/2 and 1/4. N, the pilots' second
difference across 24 carriers, holds their noise and the channel's
curvature. A long static echo that aliases at the pilot spacing looks flat
to it as to the pilots, so N stays at the noise. The second difference of
independent noise has 6 times the variance of one pilot's noise, and the
innovation about 1.8 times (the prediction carries the last pilot's noise
through a gain of 0.90), so N/2 takes out most of the noise in A. Every sum
is relative to the pilots' own level B, so the level does not follow the
signal level, except where the magnitude floor of 4096 slows the rate at
an RMS of 0.1 and the innovation really is larger.

Without N, noise alone raised the level on static channels below about
17 dB: a static 0.9 beside 0.4j at 43 samples, guard 1/8, at 13 dB fell
from -14.6 to -11.8 dB. With N every static row of the study below, at 10
to 25 dB, keeps level 0 from burst 10 on and equals release 1.0.

A static channel must give the observation no weight. A long static echo
aliases at the 12-carrier pilot spacing: at 43, 85 or 128 samples it turns
by whole cycles between two pilots of a symbol and looks flat to them (the
pilot-to-pilot change is -34 dB of the channel power with 0.9 beside 0.4j),
while the observation's real error at distance 1 to 3 is -4.8, -1.8 and
-5.0 dB at 43 samples, -1.8, -40 and -1.8 dB at 85 and -4.8, -1.8 and
-4.8 dB at 128 (tests/model/test_observation.py). A weight taken from the
pilots' own spread would therefore trust it. The innovation in time does
not alias and stays at the noise on a static channel.

Updating P at the observation as well was rejected. With the same Kalman
step at every symbol, Pp + R falls to the gain floor, Pp settles at about
2048 and every pilot's gain is 0.5 against 0.90 today, which slows the
pilot update and breaks the rate loop's analysis (the model test of that
case). Correcting the state h with the observation, and not only H[m], was
also considered. It was not taken, because the pilot's innovation would
then span one symbol and not four, which changes the rate loop above and
the level's measure, and because every position's state write would wait
for its carrier's arithmetic.

Tracking figures
----------------

The model's tracking study (tests/model/test_observation.py, part of
``make model-tests``) gives the error of each run below, in mode 3 at every
guard unless a mode is named, with data at an RMS of 0.1, 0.3 and 0.6 of
full scale and a data-carrier SNR of 25 dB unless stated. The error is the
RMS error of every carrier's estimate against the true channel times 4/3,
relative to the channel power, over bursts 60 to 99 on one path and 100 to
139 on two. A fading run lasts 1100 symbols, and its error is taken over
symbols 100 to 1099 and over its worst 100 consecutive symbols, each
relative to the channel power of the same symbols. A recovery run changes
the channel from TU6 fading to one path after 400 symbols and takes the
error over symbols 100 to 199 after the change. Acquisition is the symbol
from which the per-symbol error on one path stays below -20 dB. Every run
has its own fixed seed, and none is left out. Release 1.0 is the same
model without the observation (``OnesegModel(observation=False)``), whose
estimates are those of release 1.0. Each cell gives the range over the
guards. The figures are those of run r10 (runs section of the README),
which also lists every run with its levels.

================================  =====  ====================  ====================
Run                               RMS    Release 1.0 (dB)      Release 1.1 (dB)
================================  =====  ====================  ====================
one path at +80 Hz or -80 Hz      0.1    -8.7 to -5.0          -20.6 to -18.6
                                  0.3    -27.8 to -27.6        -27.8 to -27.6
                                  0.6    -28.0 to -27.6        -28.0 to -27.6
acquisition on one path           0.1    none in 100           98 at 1/4, none
(symbol)                                                       in 100 at others
                                  0.3    23 to 31              12 to 30
                                  0.6    15 to 19              8 to 12
two paths (0.9 and 0.4j at 7      0.1    -13.2 to -9.6         -13.9 to -13.5
samples), 80 Hz                   0.3    -28.0 to -27.5        -28.0 to -27.5
                                  0.6    -27.7 to -27.3        -27.7 to -27.3
one path at 80 Hz, RATE_GAIN 0    all    -1.4 to -0.4          -17.5 to -16.7
0.9 at 80 Hz beside a static      0.1    -7.7 to -5.3          -13.7 to -12.8
0.4j at 7 samples                 0.3    -8.0 to -7.1          -13.1 to -12.7
                                  0.6    -7.4 to -5.0          -14.1 to -12.8
TU6 at 25 dB, whole run           0.1    -4.6 to -3.0          -19.1 to -18.8
                                  0.3    -3.9 to -3.1          -19.1 to -18.6
                                  0.6    -3.5 to -3.0          -14.8 to -13.0
TU6 at 25 dB, worst 100 symbols   0.1    -4.0 to -2.4          -18.2 to -17.9
                                  0.3    -3.0 to -2.3          -18.1 to -17.7
                                  0.6    -2.8 to -2.0          -13.3 to -10.6
TU6 at 10 dB, whole run           0.1    -4.5 to -3.3          -12.0 to -11.7
                                  0.3    -3.5 to -2.7          -12.7 to -12.1
                                  0.6    -3.2 to -2.6          -11.0 to -10.5
TU6 at 10 dB, worst 100 symbols   0.1    -3.5 to -2.7          -10.5 to -9.4
                                  0.3    -2.9 to -2.2          -11.1 to -10.3
                                  0.6    -2.6 to -2.2          -10.1 to -9.0
one path at +-80 Hz after TU6     0.1    -13.4 to -1.7         -20.2 to -15.6
fading                            0.3    -27.9 to -27.7        -27.9 to -27.7
                                  0.6    -27.8 to -27.6        -27.8 to -27.6
static 0.9 beside 0.4j at 30      0.1    -24.7 to -24.6        -24.7 to -24.6
samples (guards 1/16 to 1/4)      0.3    -24.3 to -24.0        -24.3 to -24.0
                                  0.6    -23.7 to -23.4        -23.7 to -23.4
static 0.9 beside 0.4j at 43      0.1    -20.3 to -20.2        -20.3 to -20.2
samples (guards 1/8 and 1/4)      0.3    -20.1                 -20.1
                                  0.6    -19.8                 -19.8
static 0.9 beside 0.4j at 85      all    -10.6                 -10.6
samples (guard 1/4)
the same at 43 samples, 10 dB     all    -13.2 to -12.2        -13.2 to -12.2
the same at 43 samples, 13 dB     all    -15.6 to -14.4        -15.6 to -14.4
the same at 43 samples, 16 dB     all    -17.5 to -16.5        -17.5 to -16.5
the same at 30 samples, 13 dB     all    -16.8 to -15.3        -16.8 to -15.3
the same at 85 samples, 13 dB     all    -9.8 to -9.5          -9.8 to -9.5
one static path, 10 dB            all    -14.5 to -12.5        -14.5 to -12.5
mode 1, TU6 at 25 dB, whole run   all    -16.0 to -11.2        -17.3 to -12.5
mode 1, TU6 at 10 dB, whole run   all    -12.0 to -9.8         -12.8 to -10.5
mode 1, 0.9 at 80 Hz beside a     all    -21.2 to -17.0        -21.2 to -17.0
static 0.4j at 7 samples
mode 1, one path at +80 Hz        all    -28.9 to -27.3        -28.9 to -27.3
mode 2, TU6 at 25 dB, whole run   all    -9.7 to -6.2          -17.8 to -13.6
mode 2, TU6 at 10 dB, whole run   all    -8.2 to -6.5          -13.2 to -10.6
mode 2, 0.9 at 80 Hz beside a     all    -13.7 to -11.6        -13.7 to -11.6
static 0.4j at 7 samples
mode 2, one path at +80 Hz        all    -27.8 to -23.4        -27.8 to -23.4
================================  =====  ====================  ====================

The study asserts the bars of this release in every run: TU6 at 25 dB in
mode 3 at most -9 dB over the whole run and -7 dB over the worst 100
symbols; TU6 at 10 dB no worse than release 1.0 over both; every other row
within 1 dB of release 1.0 and acquisition within 2 symbols of it; the
static rows within 1 dB of it. It also asserts that the real part of every
stored rate stays above the restart floor of 0.25 (its lowest is 0.377 in
run r10). The model's older tests (tests/model/test_tracker.py and
tests/model/test_fading.py, at an RMS of 0.3 and their own seeds) keep
their bounds.

Modes 1 and 2 have shorter symbols (252 and 504 us), so 80 Hz turns less
between a position's pilots and the prediction alone already follows TU6
there to about -12 to -16 dB in mode 1 and -6 to -10 dB in mode 2. The
level is then lower in mode 1 (mostly 0 and 1) and the observation adds
about 1 dB there, and 5 to 9 dB in mode 2.

At an RMS of 0.1 the pilots' power (0.018) lies below the magnitude floor
of 0.0625, which scales down every rate step, so release 1.0 acquires one
path only late or not at all there; the observation makes up most of it. At
an RMS of 0.6 the fading peaks clip at the FFT port's full scale, which
limits TU6 at 25 dB to about -13 to -15 dB. With the observation, TU6 at
80 Hz is limited by the pilots' noise and by the frequency selectivity over
3 to 9 carriers, and no longer by the prediction in time, whose best form
from a position's last pilot alone gives -4.7 to -3.7 dB without noise
(J0(2 pi f T) over four symbols is 0.17 at guard 1/32 and -0.07 at 1/4).

The band and the restart of the rate were added for the fading channel. With
the plain update w' = w + g t, the rate of a position took up the
decorrelation between pilots, and its magnitude fell far below 1.0. At a
pilot, hp was then a small fraction of the channel, so the magnitude floor
scaled the rate step down by the squared magnitude of hp over 0.0625, and
the rate loop all but stopped. Its phase was free to pass 45 degrees per
symbol and settle 90 degrees per symbol away from the true rate once the
channel was steady again. The runs of release 1.0's tracking table (RMS
0.3, prediction alone) with the plain update and with the present one gave
the figures below.

============================================  ==============  ==============
Run (guard 1/32 to 1/4)                       plain update    present update
============================================  ==============  ==============
TU6 fading at 25 dB, whole run                -3.7 to -2.4    -3.9 to -3.1
TU6 fading at 25 dB, worst 100 symbols        -3.4 to -2.0    -3.3 to -2.3
TU6 fading at 10 dB, whole run                -3.5 to -2.4    -3.7 to -2.9
TU6 fading at 10 dB, worst 100 symbols        -3.3 to -2.1    -3.2 to -2.3
one path at +-80 Hz after TU6 fading          -16.3 to -2.2   -27.8 to -26.6
two paths (0.9 and 0.4j at 7 samples)         -27.7 to -25.5  -27.7 to -27.6
symbols to -20 dB on one path                 27 to 47        23 to 31
============================================  ==============  ==============

The two floors of 4096 (0.0625) bound the divisions. The gain floor limits k
to Pp / 4096 while Pp + R is below 4096, which a small NOISE and PROCESS can
cause. With the reset values Pp + R is above 4096 at every pilot after a
position's first. With NOISE and PROCESS both at 0x0080 the gain floor holds
k down so far that the model no longer follows 80 Hz. The magnitude floor
scales down the rate step of a position whose prediction has a magnitude
below 0.25, so such a position pulls in more slowly.

Note that k stays within [0, 1.0] and P stays at or above 0 only for
NOISE >= 31. For smaller R the rounding of the reciprocal lets k exceed 1.0
by up to 16 LSB, and P' can fall to -32 LSB. The block and the reference
model then still agree, because P is kept as a signed 18-bit value, but the
covariance is no longer meaningful. NOISE below 31 is outside the operating
range.

3.4 Tracker schedule, register file and state memory
====================================================

The order of positions in a burst is known before the burst, so the tracker
prefetches state and runs the covariance-only part of an update (prediction,
Pp, d, reciprocal, gain) before the pilot carrier arrives. Only the
innovation, the gain-times-innovation products and the state add lie on the
carrier's latency path. The prefetch never writes the state memory. A
position's new state enters the write-back queue only when its carrier
arrives, and a change of mode, phase, q or R, or a clear, before the burst's
first carrier restarts the prefetch from position 0, so every position is
predicted exactly once per burst. ``tracker_sequencer`` runs a fixed 12-cycle schedule
per scattered pilot, and one position is predicted every 3 cycles. A
position's output leaves the tracker exactly TRACKER_DELAY = 7 cycles after
its carrier 3m is presented.

``register_file`` holds REGFILE_ENTRIES entries of 36 bits (one complex
value) with four read ports and two write ports. Every depth from 16 to 32
runs the same schedule. The depth is 16. It was set after trial synthesis
(run r01), which gave 54,991 cells at the planned 24 entries and 53,206 at
16, both above the planned 32,000, so the smaller file was kept. The
testbench passes bit-exact at 16 and at 32 entries. Entries 0 to 7 serve two pilot slots,
and slot j holds w, hp, {k, Pp} and the reciprocal of the magnitude in
entries 4j to 4j+3. The remaining entries form a ring in which every other
position takes two consecutive entries, hp then Pp. The ring has 8 entries
at the depth of 16 and up to 24 at 32, so a deeper file prefetches further
ahead. A write presented
in cycle t is held for one cycle in a write register, so that each entry's
clock-gate enable comes from a flip-flop, and lands in the entry at the end
of cycle t+1. A read reaches its operand register in one cycle through a
three-way selection (write register 1, write register 0, entry), so a result
written in cycle t is read in cycle t+1 with no stall. The multiply-accumulate
units are 18 x 18 with a 48-bit accumulator, and the complex multiplier is
18 x 18 with four real products.

The file is built from standard cells. Its 576 storage bits are scan
flip-flops, each entry has its own clock gate (``sg13g2_slgcp_1``) enabled
from the write registers, and the read multiplexers, the bypass selection,
the write registers and the operand registers are logic cells in one region
(section 10.4). Synthesis keeps 126 operand-register bits, because nothing
reads the upper half of read port 3. The operand registers feed the two
MACs, and the complex multiplier and the reciprocal unit write their
results through the write registers. Every read, write and bypass path is a
single-cycle check of ``clk`` in the functional mode with no timing
exception, and the functional constraints hold path exceptions only from
``rst_n``. The worst slack of each path class in run r06 is listed in the
following table. The paths were timed by ``make regfile-paths`` on the
routed layout with the sign-off's parasitics, setup at the slow corner and
hold at the fast corner.

=============  ==========================  ==========================  =========  =========  =========
Paths          From                        To                          Endpoints  Setup      Hold
                                                                                  (ns)       (ns)
=============  ==========================  ==========================  =========  =========  =========
read           entries                     operand registers           126        +4.368     +0.165
read address   sequencer registers         operand registers           126        +0.877     +0.551
bypass         write registers             operand registers           126        +1.250     +0.251
write          write registers             entries and their clock     592        +1.500     +0.241
                                           gates
operand        operand registers           MAC operand registers       72         +0.461     +0.475
result         multiplier and reciprocal   write registers             36         +4.077     +0.336
               results
=============  ==========================  ==========================  =========  =========  =========

The sign-off's timing of run r06 gives the same worst slack at these
endpoints within 2.4 ps at the slow corner. At the fast corner the router's
timer reads up to 16.6 ps less hold slack than the sign-off, at an input of
entry 14.

The prefetch of a pilot position in slot j runs the steps below, counted
from its state-memory read (step 0) in the first cycle of a frame. The
complex multiplier and the reciprocal unit take every prefetch product,
and each result is written to the register file in the step given. The
multiplier starts hp in step 3, the squared magnitude of hp in step 7 and
the gain in step 11, one in each cycle of a frame, so the pilot's products
never meet the prediction of another position. A position without a pilot
runs only step 3 and writes hp and Pp to its two ring entries in step 6.

======  ========================  ===============  ===========================
Step    Complex multiplier        Reciprocal unit  Register file write
======  ========================  ===============  ===========================
3       hp = cmul(h, w)           recip(d)
4                                                  w to entry 4j
6                                                  hp to entry 4j+1
7       conj(hp) hp
10                                recip(mg)
11      k = Pp recip(d)
14                                                 {k, Pp} to entry 4j+2
19                                                 rm to entry 4j+3
======  ========================  ===============  ===========================

The two multiply-accumulate units take no part in the prefetch. They run
the products of a pilot update in the cycles below, counted from the cycle
in which the pilot's carrier is taken (cycle 1). A product started in cycle
c is in the accumulator in cycle c + 3. Only the two products of a row that
spans two cycles (1 and 2, 6 and 7, 8 and 9) accumulate into one sum. Every
other product starts a new sum, so wb and rs(g t) are rounded separately.

=======  ===================  ===================
Cycle    Unit 0               Unit 1
=======  ===================  ===================
1, 2     Re(conj(hp) e)       Im(conj(hp) e)
3        k e_re               k e_im
4        k Pp                 idle
5        u_re rm              u_im rm
6, 7     w_re^2 + w_im^2      idle
8, 9     Re(w rho)            Im(w rho)
10       idle                 idle
11       s w_re               s w_im
12       g t_re               g t_im
=======  ===================  ===================

The band factor s is registered in cycle 10 and s w in cycle 14. In cycle
15 the sum wb + rs(g t) and the restart tests give w', which enters the
write-back queue of memory 1. The real-part test is one compare with 16384
beside the two 19-bit sums of the 45-degree test, so it stays in cycle 15.
The schedule ends in its 12th cycle, so two pilots 12 cycles apart never
share a unit. The rate band changes neither TRACKER_DELAY nor the state
memory layout.

A pipeline register in the tracker needs this table and the occupancy
table below redone before the RTL changes. A register after the
multiply-accumulate units' operand selection adds a cycle to every
product. The rate chain's last product then moves into the next pilot's
cycle 3, where both units are busy, and the schedule collides. A register
on the register-file side of the selection, at the saturated innovation,
shifts the whole update by one cycle and still fits the 12-cycle
schedule. Because the innovation lies on the carrier's latency path, such
a register adds a cycle to TRACKER_DELAY, to the latency of section 6 and
to the distance that sets the estimate buffer's depth (section 12.4).
Release 1.5 adds no register to the tracker.

The four arithmetic units are used as below over the 12 cycles of one
pilot's schedule, at one carrier per cycle, so that the pilot and its three
followers are taken in cycles 1, 4, 7 and 10. The reciprocal unit's own
multiplier works two, four and six cycles after each start, and its two
starts per pilot (steps 3 and 10 of the prefetch) lie 7 cycles apart.

===================  ========================================  ====  ====
Unit                 Work in one pilot's 12 cycles             Busy  Free
===================  ========================================  ====  ====
complex multiplier   hp of four positions, conj(hp) hp and k    6     6
reciprocal unit      recip(d) and recip(mg), three multiplier   6     6
                     cycles each
MAC unit 0           cycles 1 to 9, 11 and 12                   11    1
MAC unit 1           cycles 1 to 3, 5, 8, 9, 11 and 12          8     4
===================  ========================================  ====  ====

The second observation of section 3.3 takes none of them. The sums A, B
and N are adders one cycle after a pilot's take, and K e2 is one adder
beside a shift. Six more products for three positions would not have fitted the
five free MAC unit-cycles, and their cycles would have followed each
follower's take, which a gap in the carrier stream moves against the
pilot's fixed schedule.

The observation adds these registers to ``doppler_tracker``. At every
pilot's take (a first pilot of a position included) the pilot value y
(36 bits) and the position's two low bits are loaded, and the two pilot
values before it move into two more registers (72 bits). A count of the
burst's pilots (0 to 3) restarts at the take of position 0, at 1 if that
position is a pilot and at 0 if not, and counts the burst's later pilots
up to 3. A position takes the observation when it is valid, not a pilot,
not position 0 and the count is not 0. The sums A, B and N (24, 24 and 26
bits) are cleared by reset and by a tracker clear and are updated one
cycle after the take of a pilot update whose count is 3, from the
registered innovation of the update (the MAC operands of cycle 2) and from
the three pilot registers; the next pilot's take comes at least three
cycles after, so the registers still hold them. The level L (2 bits) is
loaded at the take of position 0 from A, B and N before any update of that
burst. In the position's output line the weight K (4 bits) and e2 = y - hp
(19 bits a component) are registered at the take, rsh(K e2, 4) (20 bits)
one stage later, and hp + rsh(K e2, 4) replaces hp in the third stage.
TRACKER_DELAY stays 7 cycles and the latency of section 6 stays 16 cycles.

The two pilot slots are used in turn. The pilot in slot j copies w, hp, k
and Pp into its own registers in cycle 1 and reads rm from entry 4j+3 in
cycle 4, for its product in cycle 5. Slot j is released when the pilot's
carrier is taken, so the prefetch of the next pilot for slot j can read
the state memory from cycle 2 on. Its first write, w to entry 4j in its
step 4, is then presented in cycle 6 at the earliest and its rm write in
cycle 21, so no entry of slot j is written before the last read of the
pilot that held it.

The tracker state of position m is held at address m of the two 256 x 64
state memories, in the layout below. The unused bits are written as 0.

=============  ===========  ===========  ===========  ==========
Memory         [17:0]       [35:18]      [53:36]      [63:54]
=============  ===========  ===========  ===========  ==========
state 0        h_re         h_im         P            0
state 1        w_re         w_im         0            0
=============  ===========  ===========  ===========  ==========

Both memories are read together, in the first cycle of a three-cycle frame
only. The read data are registered at the pins and held for a second cycle.
Each memory has a write-back queue of four entries, which writes in the
cycles without a read. A valid position without a pilot writes {Pp, hp} to
memory 0 only. A pilot writes {P', h'} to memory 0 and w' to memory 1 later
in its schedule, and a first pilot writes {R, y} and w = 1.0. Reads of two
pilots stay four frames (12 cycles) apart, which keeps the reciprocal unit's
multiplier free of overlapping operations.

3.5 Frequency interpolator
==========================

Each position's estimate H[m], with the second observation of section 3.3
at a position without a pilot, is first held forward. H'[m] is H[m] when the
position has an estimate in this burst, and otherwise H' of the nearest
position below m that has one. If there is none, the carrier's estimate is
unusable, ``est_channel`` is 0 and ``est_kind[3]`` is set.

For a usable carrier c = 3m + j with a = H'[m] and b = H'[m+1], the estimate
per component is::

    j = 0                   a
    m = K/3 - 1 (last)      a
    j = 1                   rs((2a + b) * 43691, 17, 18)
    j = 2                   rs((a + 2b) * 43691, 17, 18)

43691 is round(2^17 / 3). Carriers K-2 and K-1 take the last position's
estimate and never wait for a position above them.

3.6 Estimate output and credits
===============================

``estimate_output`` writes every estimate into a buffer of DEPTH = 18 entries
of 74 bits, ahead of the east port register. ``est_ready`` drives only the
port register's load enable and the buffer's read pointer. ``carrier_input``
counts every carrier that has been framed, is held in its port register or
can still arrive under the registered ``fft_ready``, less the estimates
delivered to the east port register. It lowers ``fft_ready`` before that
count would exceed 18, so the count is at most 18, the buffer never
overflows and nothing is lost or reordered when ``est_ready`` falls. With
``est_ready`` low, at most 19 carriers are accepted and not yet taken on
the estimate link: the 18 entries and the east port register (interface
description, section 3.4). Section 12.4 derives the depth and the
credits from the whole distance between the framing register and the east
port register.

====================
4 Time-Domain Path
====================

4.1 Cyclic-prefix correlator
============================

A sample counter n counts accepted samples from the last clear (reset, a
mode or guard change, or a reacquire). The delay line keeps the last N
samples at address n mod N, split over the two 256 x 32 delay memories by
bit 8 of n mod N, which is 0 in modes 1 and 2, with bits 7:0 as the word
address. The window memory keeps the last G products at address n mod G.
For every sample::

    d      = x[n-N]                     (0 for n < N)
    p[n]   = (sat(xr*dr + xi*di, 24), sat(xi*dr - xr*di, 24))
    S[n]   = S[n-1] + p[n] - p[n-G]     (p[n-G] = 0 for n < G), 33 bits exact
    t      = n mod (N + G)

The period is P = N + G and t is the phase of the sample. The search periods
are the periods whose first sample has n >= P, that is every period from the
second on. They are grouped into blocks of B consecutive periods, so that
block j (j = 0, 1, ...) holds search periods 1 + jB to jB + B counted from
the clear. B = 32/G in modes 1 and 2 while G < 32, and B = 1 otherwise, so
that B x G = 32 in every block of more than one period. The block lengths
are listed below.

======  ===========  ===========  ===========  ===========
Mode    Guard 1/32   Guard 1/16   Guard 1/8    Guard 1/4
======  ===========  ===========  ===========  ===========
1       8            4            2            1
2       4            2            1            1
3       1            1            1            1
======  ===========  ===========  ===========  ===========

With B = 1 the value V at phase t is S[n] itself. With B > 1 it is the block
sum A[t], formed in every period i = 0 to B-1 of the block and kept in delay
memory 1::

    A[t] = (sat(A'_re + rsh(S_re[n], 12), 16), sat(A'_im + rsh(S_im[n], 12), 16))
    A'   = (0, 0) for i = 0, otherwise the word stored at t in period i-1

The delay line of modes 1 and 2 (N <= 256) lies wholly in delay memory 0, so
delay memory 1 is free for the block sums. Its word is {A_im[15:0],
A_re[15:0]} at address t in mode 1 (P <= 160). In mode 2 the period (264 or
272 samples) exceeds the 256 words, so only the even phases are stored, at
address t/2, and only they are searched. The timing then has a resolution
of 2 samples, against the tolerance of 4 in section 4.2. Mode 3 has no block
sums. Its delay line of 512 samples fills both delay memories, and the
window memory's read of p[n-G] and write of p[n] already take both access
slots of a sample at one sample in two cycles, so no memory is free.

The first period of a block writes A[t] without reading, so no clear or reset
touches delay memory 1 and no word is read before the block has written it.
While B > 1 the memory takes one write per stored sample, and one read for
every stored sample outside a block's first period. It is not used
otherwise.

The shift of 12 serves every block length because B x G = 32. At an input
RMS of r times full scale the peak of A is about 32 x (2048 r)^2 / 2^12 =
2^15 r^2, which is 2,949 at r = 0.3, so only an input near full scale
saturates A.

The candidate is searched in the last period of every block. The metric is
``M = |V_re| + |V_im|`` at every stored phase, exact (34 bits for S and 17
bits for A). The candidate T is the first stored phase with the largest M,
and V at T is kept. The peak marks the last sample of a symbol's useful
part, so the sample at t = T + 1 starts the next guard interval.

At the end of every block ``angle_cordic`` takes the angle of one value,
which becomes ``sync_frequency`` (2^16 is one carrier spacing). While the
correlator is unlocked this is V at the candidate T. While it is locked it is
V at t = T_lock in the block's last period, and never the candidate's value,
so a block whose peak falls on data does not move the frequency. The block
that locks takes V at T, which is then T_lock.

The stages of the correlator are listed below. Stage 0 is the cycle after
the edge that accepts the sample, and a sample moves one stage a cycle.

=======  ======================================================================
Stage    Work
=======  ======================================================================
0        read x[n-N]
1        write x[n]
2        xr*dr + xi*di
3        xi*dr - xr*di, saturate the real part
4        saturate the imaginary part, read p[n-G]
5        write p[n]
6        S[n]
7        A[t] from A' and rsh(S[n], 12), V registered, read the next stored A'
8        write A[t], metric M
9        compare M with the largest so far, take V at t = T_lock
10       block end: the angle unit starts, offset of the candidate
11       offset wrapped into one period
12       distance compared with W and P - W, lock decision, pulse decision
=======  ======================================================================

A' is read one stored sample ahead. A stored sample reads the word of the
next stored phase in stage 7 and writes its own A in stage 8. A read of its
own A' in stage 7 would reach the pin register only at the end of stage 8,
too late for that write. The pin register then holds A' until the next
stored sample uses it in its own stage 7, because no other read of the
memory comes between.

4.2 Lock and status
===================

Lock is decided at the end of every block from its candidate T. Two phases T
and T' agree when their distance around the period,
``min(|T - T'|, P - |T - T'|)``, is at most the tolerance W = max(4, G/16).
W is 4 samples everywhere except mode 3 at guard 1/4, where it is 8. It
covers the jitter of the candidate on OFDM data, 3 to 4 samples from period
to period in blocks of one period, because the metric is not normalized.

* In modes 1 and 2, while unlocked, a counter increments when T agrees with
  the previous candidate and returns to 0 otherwise. The first candidate
  after a clear has no predecessor and leaves the counter at 0.
* In mode 3, while unlocked, one stray candidate is passed over. The first
  candidate after a clear sets the hypothesis H = T, the counter to 0 and
  the miss flag to 0. A later T that agrees with H increments the counter
  and sets H = T and the miss flag to 0. A T that does not agree sets the
  miss flag and keeps H and the counter if the flag was 0, and otherwise
  sets H = T, the counter to 0 and the flag to 0.
* When the counter reaches 3, the correlator locks and holds T_lock = T.
  ``sync_locked`` follows when the block's angle is ready.
* While locked, T_lock never moves. A slip counter counts consecutive
  blocks whose T does not agree with T_lock and returns to 0 after an
  agreeing block. When it reaches 4, ``sync_error[3]`` is set and the lock
  stays. Every further slipping block sets it again.
* Only a reacquire, or a mode or guard change, clears the lock. The clear
  returns the correlator's counters, flags and status outputs to their
  reset values (locked 0, timing 0, frequency 0), the block index
  included. Its data registers are overwritten before they are used again.

Mode 3 alone passes over a stray candidate, because only its long periods
make a random agreement of two candidates rare, with a chance of (2W+1)/P
that is at most 2.7% there (guard 1/4, 17/640) and up to 6.8% in mode 1.
The lock detector takes the distance in three pipeline stages after the
block's end (difference, wrap, comparison with W and P - W).

``sync_timing`` is T_lock while locked and the latest candidate otherwise.
``sync_locked``, ``sync_timing`` and ``sync_frequency`` change together, at
most once per block, when the angle is ready.

``sync_symbol_start`` is a one-cycle pulse for every sample with
t = (T_lock + 1) mod P, the first sample of a guard interval, that is
accepted after the last sample of the block whose decision locked. It is
loaded at the 13th edge (D = 13) after the edge that accepts the sample. The decision is
registered at the end of stage 12 of the block's last sample, and the pulse
of a sample is decided in its own stage 12 from that lock flag, not from
``sync_locked``. The last sample of the block therefore sees the flag clear,
and the next sample, accepted two or more edges later, sees it set, so the
pulses depend only on the order of the samples. A clear drops the flag with
the lock.

A lock needs four candidates, so it comes at the end of block 3 at the
earliest, 1 + 4B periods after the clear. The lock time is 1 + 8B periods
after the clear (eight blocks). It is listed below as periods times the
period P in samples.

======  ===========  ===========  ===========  ===========
Mode    Guard 1/32   Guard 1/16   Guard 1/8    Guard 1/4
======  ===========  ===========  ===========  ===========
1       65 x 132     33 x 136     17 x 144     9 x 160
2       33 x 264     17 x 272     9 x 288      9 x 320
3       9 x 528      9 x 544      9 x 576      9 x 640
======  ===========  ===========  ===========  ===========

The lock rate is promised on the streams of the reference model's lock
study (tests/model/test_lock_rate.py). Each stream has a main path and an
echo of 0.4 at a random phase and a delay up to G/2, a random start, a
frequency offset up to 0.45 carrier spacings and QPSK at a data SNR of
30 dB, and lasts 1 + 16B periods. The 12 streams of each mode and guard
and the 40 noise windows (100 periods each of Gaussian noise at an RMS of
0.3 of full scale, each from a clear) have fixed seeds counted from a fixed
start. At 30 dB at least 11 of the 12 streams lock within the lock time at
every mode and guard, and at most 1 of the 40 noise windows locks. The same
streams at 10 dB are given for information and are not promised.

The results of the model's lock-rate test are listed below as the streams
of 12 that lock within the lock time, the latest lock in periods after the
clear, the largest spread of ``sync_frequency`` while locked (LSB, from the
stream's circular mean over its locked blocks) and the noise windows of 40
that lock.

======  ======  ====  ======  ======  ======  ======  ======  ======
Mode    Guard   B     30 dB                   10 dB           Noise
------  ------  ----  ----------------------  --------------  ------
                      Locked  Latest  Spread  Locked  Spread  Locked
======  ======  ====  ======  ======  ======  ======  ======  ======
1       1/32    8     12      33      1,975   12      2,340   0
1       1/16    4     12      17      1,481   12      1,723   0
1       1/8     2     12      9       825     12      1,702   0
1       1/4     1     12      6       1,087   12      1,758   1
2       1/32    4     12      21      2,419   12      2,851   0
2       1/16    2     12      11      2,617   12      3,573   0
2       1/8     1     11      8       1,067   11      2,606   1
2       1/4     1     12      6       705     11      1,125   0
3       1/32    1     11      9       3,817   10      5,284   0
3       1/16    1     12      7       1,085   12      2,597   0
3       1/8     1     12      7       410     12      1,151   0
3       1/4     1     12      6       223     12      883     0
======  ======  ====  ======  ======  ======  ======  ======  ======

At 30 dB the stream that misses in mode 2 at guard 1/8 locks in period 13.
The one that misses in mode 3 at guard 1/32 has the candidates 284, 285, 84,
456, 285, 408, 285 and 285 in its eight blocks. Each pair of disagreeing
candidates restarts the hunt (84 and 456, then 285 and 408, then the last
two), so the counter is 0 at the end of the lock time.

The bar holds for these 12 streams. It is not a rate for other streams of
that description, which lock less often in mode 3 at guard 1/32. Streams 12
to 203 of the study's generator, 192 at each mode and guard at 30 dB
(``make lock-draw``, run r34), locked within the lock time 161 times in mode
3 at guard 1/32 (84%), and 186 to 192 times (at least 96.9%) at every other
mode and guard. No requirement gives a lock rate.

The lock bar has its own negative test. The same 12 streams of mode 1 at
guard 1/32, searched in blocks of one period, lock fewer than 11 times, and
the lock-rate test checks that they fail the bar.

While locked, ``sync_frequency`` stays within 2,048 LSB of its mean in mode
1, 3,072 LSB in mode 2 and 4,096 LSB in mode 3, at 30 dB on the streams of
the lock study. The mean and the distance from it are taken modulo 2^16
(circular), because offsets up to 0.45 carrier spacings lie close to the
wrap of ``sync_frequency``. The bounds are the largest spreads of the table
per mode, rounded up to a multiple of 512. The spread comes mostly from streams whose
T_lock is 1 to 5 samples off the ideal peak (and in mode 2 at B > 1 from the
even phases), so that a few products of the window fall on data. A
candidate on data can take any angle, and the model's test shows that a
strong burst on data away from T_lock moves the candidate's angle beyond the
bound while ``sync_frequency`` stays within it.

A clear is applied only after every sample accepted before it has left the
correlator pipeline and the block's angle is out. ``sample_ready`` stays low
meanwhile, so every sample belongs wholly to one setting. A clear that
arrives while another waits, or in the cycle in which that wait ends, is
applied with it: the correlator restarts once, with the settings then in
force (interface description, section 3.3).

4.3 CORDIC angle
================

``angle_cordic`` computes the angle of (x, y) in vectoring mode with 16
iterations, one per cycle. If x < 0, the vector is negated first and z starts
at -32768 (pi). Otherwise z starts at 0. Iteration i (0 to 15) then applies::

    y < 0:   x, y, z = x - rsh(y, i), y + rsh(x, i), z - a_i
    y >= 0:  x, y, z = x + rsh(y, i), y - rsh(x, i), z + a_i

z is kept modulo 2^16 and is the result. Note that the angle of (0, 0) is
18182, the sum of the a_i, so a silent sample stream reports that frequency. The registers are 3 bits wider than
the input (36 bits for the correlator's 33-bit sums, 27 bits for the
phase-slope products), which covers the negation, the CORDIC gain of 1.65 and
the diagonal, so nothing saturates. The angles a_i = round(atan(2^-i) *
65536 / (2 pi)) are listed below. Note that a_15 is 0.

=====  ======  =====  ======  =====  ======  =====  ======
i      a_i     i      a_i     i      a_i     i      a_i
=====  ======  =====  ======  =====  ======  =====  ======
0      8192    4      651     8      41      12     3
1      4836    5      326     9      20      13     1
2      2555    6      163     10     10      14     1
3      1297    7      81      11     5       15     0
=====  ======  =====  ======  =====  ======  =====  ======

=====================================
5 Phase Slope and Correction Loops
=====================================

5.1 Phase-slope estimator
=========================

``phase_slope`` keeps the raw TMCC and AC1 carriers Y_i (12 bits) of the
previous burst in a shift-register bank of 12 entries, with a previous-symbol
flag that reset, a mode change and a reacquire clear, and that the end of
every burst sets. Each slot carrier of the current burst meets its
previous-symbol value at the head of the bank and takes its place. While the
flag is set, the pair enters a two-entry queue and is processed as it
arrives::

    z_i   = (sat(Yr*Pr + Yi*Pi, 24), sat(Yi*Pr - Yr*Pi, 24))   Y = Y_i(s), P = Y_i(s-1)
    z_i   = (sat(-z_re, 24), sat(-z_im, 24))  if z_re < 0      (DBPSK decision)
    phi_i = cordic_angle(z_i)
    alpha = rs(sum_i phi_i * A, 16, 16)
    beta  = rs(sum_i phi_i * C_i, 16, 16)

phi_i is taken as signed, -32768 to 32767, in both sums.

One multiplier forms each product in four steps. One CORDIC takes the angle,
and a shift-and-add over the 16 angle bits adds phi_i * A and phi_i * C_i to
the sums before the next angle is ready. A pair leaves the queue within 21
cycles of reaching its head. The closest slots are 3 carriers apart and come
in clusters of two, so two entries never overflow. alpha and beta are ready
about 45 cycles after the burst's last TMCC or AC1 carrier.

A = round(65536 / M) and
C_i = round(2^24 * (k_i - kbar) / sum_j (k_j - kbar)^2), with k_i the slot's
carrier index and kbar their mean. The weights are listed below. Every C_i
fits in 20 bits signed, and the C_i of a mode sum to 0.

======  =======  ==========================================================
Mode    A        C_i, slots in increasing carrier order
======  =======  ==========================================================
1       21845    -320936, -88534, 409470
2       10923    -109705, -14032, -10205, 11481, 34442, 88019
3       5461     -21441, -13161, -11949, -8920, -1346, -1043,
                 673, 2491, 6732, 13093, 15921, 18950
======  =======  ==========================================================

alpha is the common phase step between symbols and drives the frequency
loop. beta is the phase slope across the segment in angle units per 256
carriers and drives the timing loop.

5.2 PI loops
============

Each ``pi_loop`` steps once per (alpha, beta) pair, with error e and the
shifts kp and ki of LOOP_GAINS. The frequency loop's error e is alpha and
the timing loop's is beta::

    I   <- sat(I + rsh(e * 256, ki), 24)
    out =  sat(rsh(I, 8) + rsh(e, kp), 16)      with the new I

The two outputs form one correction word {``corr_frequency``,
``corr_timing``}. The front end subtracts each word, so the next alpha
measures the remaining offset less ``corr_frequency``, and the next beta
the remaining slope less ``corr_timing``. One LSB of ``corr_frequency`` is
one LSB of alpha, a common phase step of 2 pi / 2^16 per symbol, and one
LSB of ``corr_timing`` is one LSB of beta, a phase slope of 2 pi / 2^16
per 256 carriers. The pole figures below assume that the front end
applies each word with unit gain in these units, so that the next error
sees the whole correction. A front-end
gain above 1 scales Kp and Ki and must keep the stability condition below.
A step uses the gains in force during its burst.
A reacquire that arrives while a step is pending clears the integrators
after that step. The reset gains (frequency kp 2, ki 5, timing kp 3, ki 7)
place the closed-loop poles at 0.975 and -0.256 for frequency and at 0.993
and -0.126 for timing, assuming that the front end applies each word as its
new correction before the next error is measured. With Kp = 2^-kp and
Ki = 2^-ki the closed loop is z^2 - (1 - Kp - Ki) z - Kp = 0, which is stable
for 0 < Kp < 1 and 2 - 2 Kp - Ki > 0.

Correction words leave through a two-entry buffer (the port register and one
spare). A word that finds both full replaces the spare word and sets
``sync_error[2]``. The port register's word does not change while
``corr_valid`` is high, so the word that is lost is the older one in the
spare, and the front end receives the newest correction once ``corr_ready``
returns. A pop and a push in one cycle with both entries full move the spare
to the port register and the new word into the spare, and nothing is lost.
In release 1.2 a word that found both entries full was dropped, and the two
older words left in order.

The buffer's registers are listed below.

===================  =====  ==========================================================
Register             Bits   Load condition
===================  =====  ==========================================================
``corr_valid``       1      set on a push into an empty buffer, cleared on a pop with
                            no spare and no push
port word            32     a push into an empty buffer, a pop with a push and no
                            spare (the new word), or a pop with a spare (the spare)
``spare_valid``      1      set on a push with the port full and no pop, and on a pop
                            with a spare kept set only by a push in the same cycle
spare word           32     a push with a pop and a spare, or a push with the port
                            full and no pop (release 1.2: only with no spare)
===================  =====  ==========================================================

========================
6 Pipeline and Latency
========================

A carrier's estimate leaves a fixed number of cycles L after the carrier is
accepted, when the carriers of a burst arrive in consecutive cycles and
``est_ready`` is held high. The stages are listed in the following table,
counted in clock edges after the edge that accepts the carrier.

=====  ===========================================  ========================
Edge   Stage                                        Unit
=====  ===========================================  ========================
0      FFT port register (two entries)              carrier_input
1      framing register: index, phase, first/last   carrier_input
2      kind, PRBS sign, pilot value                 pilot_extractor
3-9    tracker, with the carrier in an alignment    doppler_tracker,
       line of TRACKER_DELAY = 7                    frequency_interpolator
10-11  wait for position m+1 (two carriers later)   frequency_interpolator
12     interpolation sum 2a + b or a + 2b           frequency_interpolator
13     sum times 85                                 frequency_interpolator
14     times 514, plus the sum, round, saturate     frequency_interpolator
15     east port register                           estimate_output
16     transfer on the east link                    equalizer
=====  ===========================================  ========================

L is 16 cycles, as planned, against the limit of 20. The weighting by
43691 = 85 x 514 + 1 is split over two stages to meet the clock. The
testbench measures the worst carrier of every run that holds ``est_ready``
high (``FIGURE estimate_latency_cycles``).

Carrier 3m+1 needs position m+1, whose carrier 3m+3 arrives two cycles
later, so every carrier waits in the interpolator until the carrier two
places later has arrived. The last two carriers of a burst are pushed out
without waiting, at the same latency. A gap of g cycles inside a burst
therefore delays the two carriers before the gap by g cycles. A gap just
before carrier K-1 can cost one cycle more than its length, because
``fft_ready`` is then high only at every other edge until K-1 is taken
(interface description, section 3.2). A gap of an odd number of cycles
there delays K-1, and carriers K-3 and K-2 with it, by one more cycle. A
configuration word discarded inside a burst is a gap of one cycle. While
only K-1 is to come, each discarded word takes the next edge at which
``fft_ready`` is high, so n words there delay K-1, and carriers K-3 and K-2
with it, by 2n cycles. The packets run discards its words away from K-1
and measures 17 cycles. A word discarded just before K-1 gives 18 cycles
for carriers K-3 and K-2, two words 20 and three 22 (runs r34 and r37).
Words inside a burst are a framing error (``sync_error[0]``). The
customer's requirements deliver a symbol's carriers at one per cycle, and
the latency limit applies to such bursts.

The latency reserve is therefore 2 cycles, counted from the 18 cycles of one
word discarded just before K-1 and not from the nominal 16. Every stage
added between the FFT port register (edge 0) and the east port register
(edge 15) counts against it, in whichever unit, so a third added stage, not
a fourth, would take that case to 21 cycles and exceed the limit. No bench
run discards a word just before K-1, so the testbench would not see that
third stage: the packets run would measure 20. Such a stage also lengthens
the distance that sets the estimate buffer's depth and credits (section
12.4).

The settle time of 24 cycles covers the deepest dependence between two
bursts. The next word after a burst's last carrier is accepted 26 edges
later at the earliest (interface description, section 3.2). The last pilot
of a burst (at most carrier K-3) and the first pilot of the next burst
(carrier 0) are therefore at least 28 cycles apart, against the 12-cycle
schedule plus TRACKER_DELAY (19 cycles). Every carrier of the previous burst
has also left the interpolator (edge 14) before the first carrier of the next
one enters it. After a packet, the settle time lets the registered clears
and settings reach every unit before the next burst. The tracker restarts
its prefetch from them at the second or third edge after the LAST word, and
at the fourth edge after a burst's last carrier, both inside the settle
time. The framing logic's input for the tracker's readiness is tied high,
so the prefetch never holds ``fft_ready`` (interface description, section
3.2).

At one carrier per cycle a mode-3 burst of 432 carriers is accepted in 432
consecutive cycles (``FIGURE symbol_accept_cycles``). In operation bursts
are at least 35,000 cycles apart, so the settle time costs no throughput.

=========
7 Reset
=========

``rst_n`` asserts asynchronously and is released through
``reset_synchronizer`` (two flip-flops), whose output ``reset_n`` is the
asynchronous reset of every other flip-flop. In scan mode ``scan_mode``
selects ``rst_n`` directly. The block has one clock domain and one reset.

Reset clears every control flip-flop, so every valid output and every ready
output is low while ``rst_n`` is low and for the two cycles of the
synchronizer. Data registers without a reset are qualified by a valid bit
that reset clears. The SRAMs keep unknown data. The tracker's valid flags,
the correlator's fill flags and the phase-slope flag mask it, and a block's
first period writes the block sums without reading them, so no SRAM word is
used before it has been written. The configuration registers return to
their reset values (interface description, section 4.2) and
``carrier_input`` returns to UNCONFIGURED, so carriers are discarded until a
complete packet has been accepted and then until the next ``fft_first``.
Reset also clears both PI integrators, drops the words staged by an
incomplete packet and sets the symbol phase of the next burst to 0.

The minimum reset length is 4 cycles of ``clk`` with ``rst_n`` low. The
flip-flops clear when ``rst_n`` falls, so the length is set by the
neighbours, not by the block. Four rising edges with every ready and valid
output low let the FFT, the front end and the equalizer see the reset even
where they register a ready or valid before using it, and drop any transfer
in progress. An SRAM access started at the edge of
assertion completes within its own access time, well inside the first cycle,
and its result is masked as above.

After ``rst_n`` rises, ``reset_n`` is released at the second rising edge.
``fft_ready`` and ``sample_ready`` are loaded high at the fourth rising edge
at the earliest, so the first transfer on either input link takes place at
the fifth. A word offered in the first cycle after reset waits until then
and is not lost.

Every clock gate is open while ``reset_n`` is low. The gates' test enable
is ``scan_en | ~reset_n`` (section 8), so every gated clock runs during
reset, and every register behind a gate sees at least six rising edges
with its reset asserted, the 4 of the minimum reset length and the 2 of
the synchronizer. The gates close at the edge after ``reset_n`` rises,
when the enables that reset cleared take over. The first transfer is
still at the fifth rising edge, the behaviour at the ports does not
change, and the minimum reset length stays 4 cycles.

In silicon the asynchronous reset clears a register by its level,
whatever its clock does. In simulation a register behind a closed gate
that starts from a random state sees neither a clock edge nor a falling
edge of a reset that starts low, and keeps its random value. With
``scan_en`` alone as the test enable (release 1.3) the gated RTL failed
the workload from a random start in two of ten seeds for that reason
(run r20). The open gates make the simulated RTL leave reset as the
silicon does, nested gates and the register file's entries included.

The open gates clock the whole tree for about 10 more cycles per reset,
which adds about 0.02 mW on the workload. A cycle with every gate open
draws about 265 pC, below the charge of the busiest window of section
11.1, so the decap budget holds.

Two assertions in the RTL hold the rule in every testbench run.
``gates_open_in_reset``, beside the reset synchronizer, requires the test
enable high at every rising edge with ``reset_n`` low.
``test_enable_passes_edge``, in ``clock_gate``, requires the gated clock
high at a falling edge when the test enable was high at that falling edge
and at the one before, so the rising edge between them has passed. An
edge at which the test enable changes within the cycle, such as a
scan-mode reset released at a falling edge, is not judged.
``closed_gate_holds_edge``, also in ``clock_gate``, requires the gated
clock low at a falling edge when the enable and the test enable were both
low at the rising edge before it. A gate whose SCE pin takes the inverted
test enable, open in the functional mode and shut in reset, fails it.

``make random-start`` runs the workload in the simulator from a random
start state of the whole design, for seeds 1 to 20, and every seed must
pass bit-exact. CI runs seeds 1, 2, 8 and 12 (``make random-start-ci``).
``make random-start-test`` shows the check failing on release 1.3's test
enable, on a gate wrapper whose SCE pin is tied low, where the wrapper's
assertion fires, and on wrappers whose SCE pin takes the inverted test
enable, where the closed-gate assertion fires. With the inversion in the
first place of the frequency interpolator's alignment line alone, the
workload passes bit-exact and only the wrapper's assertions fail it. On release 1.3's test enable seeds 2, 8, 11,
12, 14 and 15 fail and the other fourteen pass, seed 1 among them. Run
r20 did not record its draw of seeds, so its seed 1 is not seed 1 of this
check. The sign-off's gate-level runs from random starts still apply to
the netlists.

The sign-off's mutant check simulates the RTL flattened and without its
assertions, so neither ``clock_gate`` nor the three assertions above take
part there. Its configuration therefore adds a second bench,
``gate_test_enable_tb``, which runs the top-level testbench with a checker
bound to every gate cell (``sg13g2_slgcp_1``), because the cell keeps its
name in the flattened RTL. The checker requires the cell's SCE pin high
at every rising edge with ``rst_n`` low at that edge and at the one
before, and low at every rising edge with ``scan_en`` and ``scan_mode``
low once ``rst_n`` has been high at the two edges of the synchronizer.
The first edge of a reset is not judged, because from a random start the
synchronizer clears only at that edge. The bench runs the workload twice,
from the defined start and from a random start of the whole design
(``+verilator+rand+reset+2 +verilator+seed+2``). It counts for the
coverage and mutant checks but not at a release, and its two runs add
about 0.4 s to the 8.5 s of the twelve runs of the top-level testbench.

The top-level testbench's m1g0 and m2g1 runs also start from a random
state of the whole design (``+verilator+rand+reset+2``, seeds 2 and 5),
so that the design's own bench, the only one that counts at a release,
meets a register behind a gate that keeps its random value. From seeds 2
and 5 the frequency loop's gated registers start from values that a
closed gate would keep into the first correction word. The sign-off's
gate-level runs append their own random starts after these arguments, so
they keep their three seeds.

The mutant check's default draw gives the following results with the
top-level testbench alone from defined starts, with its two random-start
runs, and with the second bench beside it (design, bench, coverage and
mutant checks of the sign-off, runs ``mut`` and r29a).

======================================  ===========  =============  ====================
Benches                                 All modules  Control logic  Survivors
======================================  ===========  =============  ====================
Top-level only, defined starts          28 of 30     17 of 20       14, 21, 95, 104, 108
Top-level only, two random-start runs   28 of 30     18 of 20       14, 21, 95, 104
Both                                    29 of 30     18 of 20       21, 95, 104
======================================  ===========  =============  ====================

Mutant 14 inverts the SCE pin of the first place of the frequency
interpolator's alignment line and mutant 108 drops ``~reset_n`` from the
test enable. The checker fails both in the workload run at the second
rising edge of the reset. From a random start the top-level testbench
alone fails mutant 108 for seeds 2 and 5 in each of the nine runs tried
(workload, m1g0, m2g1, m3g2, packets, changes, jumps, fullscale and
doppler80, seeds 1 to 6, and 1 to 8 for the workload), and passes without
a mutant for all of them. It
never fails mutant 14, in any of its twelve runs from a defined start or
from the random start of seed 2, because an alignment place that loads
on every cycle holds only carriers that are marked invalid wherever they
go. At a release the count over all modules therefore stays at 28 of 30.
Mutants 21, 95 and 104 survive with both benches in run r30a as well, at
29 of 30 and 18 of 20, or 28 and 18 at the release bars. No traffic at
the ports can show any of them, so no case was written for them. Run r30b
simulated the RTL with mutant 95 and with mutant 104 made by hand, with
the RTL's assertions, beside the unchanged RTL in 27 runs. These were the
twelve runs of the top-level testbench, the stalls run with seeds 2 to
13, and the tu6, tu6m2 and corr_hold cases each alone. The simulator
takes no random start from the m1g0 and m2g1 runs' arguments, so these
started from unknown values, as the others did. Every output matched in
every one of the 664,554 cycles of each mutant.

======  ===========================================  ==========================================  ================
Mutant  Change                                       Internal difference                         Outputs
======  ===========================================  ==========================================  ================
21      bit 16 of ``product_raw`` inverted in the    none at any of the 2^25 product values      never differ
        lower saturation test of ``lag_re_early``
95      ``~in_burst`` stuck at 1 in the tracker      682 extra restarts in run r30b, each two    equal in r30b
        sequencer's ``restart``                      cycles before a burst's end
104     ``head_valid`` stuck at 1 in                 7,474 extra state-memory writes in run      equal in r30b
        ``predict_only``                             r30b, for positions not yet initialized
======  ===========================================  ==========================================  ================

Mutant 21 is equivalent. The test ``value < -25'sh0800000`` on 25 bits
holds exactly when bit 24 is set and bit 23 is clear, because -2^23 has
its 23 low bits clear. Inverting bit 16, or any other bit below 23, never
moves a value across it, so the fullscale case's products from
-2^23 + 63,488 to -2^23 + 67,584 saturate alike with and without the
inversion. A scratch simulation of the saturation function over all 2^25
values of its input found no difference, and 16,777,215 with bit 23
inverted instead. The mutant check does not prove this within its time
on the whole design, so the mutant stays a survivor.

Mutant 95 restarts the prefetch whenever ``changed`` is set inside a
burst. The settings and the tracker clear change only when a packet
commits, which ``carrier_input`` does only outside a burst and at least
the settle time after one, so inside a burst only the phase can differ.
The phase steps when the burst's last carrier K-1 passes the framing,
two cycles before the sequencer's ``burst_done``, and carrier K-3 of the
last position passes at least two cycles before K-1. The extra restart
therefore comes with the last take or after it, and loads the settings
that ``burst_done`` loads two cycles later. Between the two restarts at
most one prefetch read starts, which is flushed before it writes the
register file, and the write-back queue waits one cycle. Only the
readiness flags differ, and they feed nothing but the assertion
``inverse_in_time``, which failed 148 times in run r30b. The mutant check
simulates without assertions. Of the 682 extra restarts, 598 came with
the last take, 106 of these with a pilot's update, and 84 followed it
after a gap in the FFT words.

Mutant 104 also counts a position that no pilot has initialized since
the last clear as predicted. Its prediction then enters state memory 0,
and the position line may weigh it as a follower. Such a position leaves
the tracker unusable with a zero estimate whatever its line holds. Its
memory words reach only predictions that nothing uses until its pilot's
initialization rewrites both words. The write-back queue then carries
what it carries once every position is initialized, as it does in every
burst after the first four of a stream. In run r30b these predictions
also put 2,270 other values into the register file, and none of them
reached an output.

A reset of the block alone, while its neighbours keep running, loses every
carrier, estimate, sample and correction word in flight, and the status
outputs return to their reset values. A reset of a neighbour alone is not visible to the
block. If the FFT restarts in the middle of a burst, the block takes its next
words as the rest of the running burst, so the chip must reset the FFT and
this block together.

=====================================
8 Clocking, Modes and Scan
=====================================

``clk`` is the only clock. Its tree starts at the south centre pin and keeps
the kit's fanout limit of 8. The arrival at every port flip-flop stays within
500 ps of the mean, except at the ``fft_ready`` flip-flop, which is clocked
early as the sign-off's one listed timing offset (section 12.2). In the
sign-off of release 1.5.2 the other 286 port flip-flops are clocked within
0.216 ns of their mean of 1.678 ns at the slow corner (run r34, integration
notes, section 6).
Clock gates come only from ``clock_gate`` (an ``sg13g2_slgcp_1``, whose
SCE pin is the test enable): one per register-file entry and one per
enabled group of pipeline registers.

The test enable of all 129 gates is ``scan_en | ~reset_n``, formed at the
top level beside the reset synchronizer. Each unit's ``test_enable`` input
carries it and feeds only that unit's gates. In the functional mode
``scan_en`` is held at 0, so the test enable is a path from the
synchronizer's second flip-flop, through the scan-mode multiplexer, to
every gate's SCE pin. It falls in the high phase after the edge that
releases ``reset_n``, has a full period to the gates' latches, and is
timed as a gating check at both corners. In scan mode ``reset_n`` is
``rst_n`` itself, so a reset from the tester opens every gate as well. In
the shift mode ``scan_en`` is 1, the case analysis holds the test enable
at 1, and every gate stays open. The recovery and removal checks of the
synchronizer and of every register's reset are those of release 1.3.

The tree builder counts each gate's own delay and the levels below it, so
every gated subtree is balanced against the ungated tree. No skew bound is
given to the builder, because a bound holds the gates' clock pins low in the
tree and the deepest gated branch then delays every flip-flop. A gated clock
of at most 3 flip-flops gets one buffer at its gate before the tree is built,
so that the builder counts that buffer too. The builder aims at 0.10 ns of
slew at the register pins at the slow corner. Its own aim gave release
1.4's first layout sharper edges than the sign-off's limit of 150 ps asks
for, with larger buffers and 0.7 mW more on the workload than release
1.3's tree (run r25). A gentler aim of 0.12 ns saved more power but
delayed the tree so far that the outputs, whose budgets count from the
clock pin, missed setup. After the tree and on the routed
layout, the clock report (``make clock-report``) lists each gate's clock
arrival and the least, mean and greatest arrival of the flip-flops behind it
at the slow and the fast corner, the gating setup and hold slack at each
gate's enable and test enable, the tree's buffers and insertion delay, and
the clock network's power at the typical corner. A test enable that the
mode holds constant is listed by its value. ``make clock-gates`` fails
where a gate's flip-flops arrive more than 0.2 ns from the ungated mean at
either corner, where a gate's enable is untimed or misses setup or hold in
either mode, where a test enable in the functional mode is untimed or
misses setup or hold at either corner, or where a test enable in the shift
mode is not held at 1. ``make clock-gates-test`` shows the check failing
on copies of the reports with a late gate, an untimed enable, an enable
that misses hold, a test enable that is untimed and misses hold, and a
timed test enable in the shift mode.

The block has two modes, set by case analysis on the scan pins. The
functional mode has one period for each grade.

======  ===========  ========  ========  ============================================
Mode    scan_mode    scan_en   Period    Use
======  ===========  ========  ========  ============================================
func    0            0         7.27 ns   operation at 137.5 MHz
func    0            0         6.666 ns  operation at the 150 MHz grade
shift   1            1         40 ns     scan shift at 25 MHz
======  ===========  ========  ========  ============================================

Full scan uses eight chains from ``scan_in[k]`` to ``scan_out[k]``, balanced
by length and stitched by location after the first global placement. The
8,026 flip-flops of the delivered netlist form chains of 1,003, except
chains 3 and 7, which have 1,004 (run r34). The
flip-flops are replaced by scan flip-flops after the floorplan, so
``scan_out`` is tied low in the RTL. No chain ends on the first stage of the
reset synchronizer, and the SRAMs are outside the chains. ``scan_mode``
holds every SRAM enable off and bypasses the reset synchronizer.

=============
9 Memories
=============

The five SRAMs are the kit's single-port macros, each behind
``sram_single_port`` with ``A_DLY`` tied to 1 and the BIST inputs tied off.
Read data are registered at the macro pins with no logic ahead of the
flip-flop. The memories and their access patterns are listed below.

==============================  ===========================  ===================  ====================================
Instance                        Macro                        Size (um)            Access
==============================  ===========================  ===================  ====================================
u_doppler_tracker/              RM_IHPSG13_1P_256x64         784.48 x 118.78      one read and one write every
u_state_memory_0, _1            _c2_bm_bist                                       3 cycles of a burst
u_prefix_correlator/            RM_IHPSG13_1P_256x32         416.64 x 118.78      read x[n-N] in stage 0, write x[n]
u_delay_memory_0                _c2_bm_bist                                       in stage 1
u_prefix_correlator/            RM_IHPSG13_1P_256x32         416.64 x 118.78      mode 3: as delay memory 0. Modes 1
u_delay_memory_1                _c2_bm_bist                                       and 2 at B > 1: read A' of the next
                                                                                  stored phase in stage 7, write A in
                                                                                  stage 8 (section 4.1)
u_prefix_correlator/            RM_IHPSG13_1P_256x48         596.48 x 118.78      read p[n-G] in stage 4, write p[n]
u_window_memory                 _c2_bm_bist                                       in stage 5
==============================  ===========================  ===================  ====================================

A sample enters the correlator pipeline in stage 0 and moves one stage a
cycle. Each read and write pair of delay memory 0 and the window memory
uses one address, and the read returns the old word. The block sums read
the next stored phase, one address ahead of the write. Every sample's
write comes exactly one stage after its read, and samples are at least two
cycles apart, so the accesses of one sample never meet another sample's
access at any spacing. The SRAM area is 2 x 93,180.5 + 2 x 49,488.5 +
70,849.9 = 356,188 um2.

==============
10 Floorplan
==============

10.1 Outline
============

The core is a rectangle of 1.6:1 (width to height) sized for 53% starting
utilization, holding the synthesized cell area plus 356,188 um2 of SRAM. The
width is snapped to the 0.48 um site and the height to the 3.78 um row. The
die adds 12.0 um on the west and east and 7.56 um (two rows) on the south and
north. Until the first RTL freeze the floorplan script derived the outline
from the netlist it was given. At that freeze the outline was fixed from the
frozen netlist, and the flow settings now give the core size directly.

The plan sized the outline for 32,000 cells at an average of 18.75 um2
(600,000 um2). The placed netlist of run r02b has 53,189 cells with
synthesis buffers and ties and 799,553.5 um2 of cells before the scan
flip-flops are swapped in, an average of 15.0 um2. The outline for the
planned area, for the range around it and for the trial netlist is derived
in the following table. The core area is (cells + 356,188) / 0.53, the width
is the square root of 1.6 times that area, and the south gap is the core
width less 1,589 um (section 10.2).

================  ============  ================  ======  ==========  ===========
Cell area         Core area     Core W x H        Rows    South gap   Utilization
(um2)             (um2)         (um)                      (um)
================  ============  ================  ======  ==========  ===========
480,000           1,577,713     1589.3 x 994.1    263     0.3         52.9%
523,000           1,658,845     1629.6 x 1020.6   270     40.6        52.9%
600,000 (plan)    1,804,128     1699.2 x 1062.2   281     110.2       53.0%
799,554 (r02b)    2,180,644     1868.2 x 1168.0   309     279.2       53.0%
================  ============  ================  ======  ==========  ===========

The floorplan of run r02b agrees with the last row. Its core is
1,868.16 x 1,168.02 um, its die 1,892.16 x 1,183.14 um and its starting
utilization 52.97%.

The outline was fixed at the first RTL freeze (RTL of commit 6de1958) to the
figures of the following table. The die area is the outline's locked
figure.

==========  ===============  ===============  ==============
Outline     Width (um)       Height (um)      Area (um2)
==========  ===============  ===============  ==============
Die         1,892.16         1,183.14         2,238,690
Core        1,868.16         1,168.02         2,182,048
==========  ===============  ===============  ==============

The RTL changed after that freeze and is frozen again at commit f1e5c5d.
The outline stayed fixed, so the starting utilization follows the netlist.
It is reported by the floorplan check and is not restored by resizing the
die. The netlist of run r06 starts at 53.5%, its placement fills 60.4% of
the core, and after clock-tree synthesis, repair and routing the layout
fills 61.7%.

For release 1.1 the RTL is frozen at commit 0239aa3. The reason for that
freeze is the tracker's second observation (design review, section 8,
finding W0), which adds the pilot registers, the activity sums and the
observation's stages of the output line to ``doppler_tracker``. The
outline, the pins and the supply pins stay those of release 1.0, and
``make footprint-check`` compares the hand-off LEF with release 1.0's.
Release 1.4 is a new layout in the same outline, with the same pins and
supply pins, and the same check holds it to them.

10.2 SRAM strips
================

The three correlator SRAMs form a strip flush with the north-west corner of
the core, west to east (delay memory 0, delay memory 1, window memory), in
R0 so that their pins face the correlator logic below. Neighbouring macros
keep both halos between them, so the strip is 2 x 416.64 + 596.48 + 2 x 20 =
1,469.8 um long. The two tracker SRAMs form a strip flush with the south
core edge in MX so that their pins face up, one at each end. Between them
lies the gap for the clock, reset and scan pins::

    gap = W - (2 x 784.48 + 2 x 10)  =  W - 1,589 um

The gap must be at least 40 um, which needs a core width of 1,629 um and
about 523,000 um2 of cells at 53%. Below that the south strip is re-planned
(one tracker SRAM turned R90 against the east edge below the ``est_`` pins)
and this section records why. The floorplan script stops below the floor.
At the fixed outline the gap is 279.2 um. Every macro keeps a 10 um halo,
and a channel narrower than 20 um takes a placement blockage. The floorplan
of run r06 needs none.

No signal crosses a strip. Metal1 to Metal4 are blocked over the SRAMs, and
Metal5 carries only horizontal wires and power there. The logic band between
the strips is H - 2 x (118.78 + 10) high, which is 910.5 um at the fixed
outline (804.6 um at the planned area).

10.3 Pins
=========

The pins are placed by edge as listed below. Pins on the west and east edges
are on Metal3 and pins on the north and south edges on Metal2. Every segment
keeps the 10 um halo from the SRAMs. The segment lengths are those of the
fixed outline.

=======  ==============================  =====  =============================  ==========
Edge     Ports                           Pins   Segment                        Length
                                                                               (um)
=======  ==============================  =====  =============================  ==========
West     ``fft_*``, ``sample_*``         54     logic band less two halos      910.5
East     ``est_*``                       76     logic band less two halos      910.5
North    ``corr_*``, ``sync_*``          70     east of the north strip        398.4
South    ``clk``, ``rst_n``, ``scan_*``  20     south gap                      279.2
=======  ==============================  =====  =============================  ==========

The north segment runs from the strip's halo to 2 um short of the die's
north-east corner. Its length is the core width less the strip, because the
die margin of 12 um equals the halo plus the 2 um. That is
1,868.2 - 1,469.8 = 398.4 um, or 5.7 um per pin (3.3 um at the planned
area). At the gap's floor of 40 um the south pins would still have 2 um
each.

10.4 Register-file region
=========================

The register file is one exclusive region at the centre of the logic band.
The fence is a square sized from the cells of ``u_register_file`` after the
scan swap at a fill factor of 0.60. At 16 entries the 576 storage bits as
scan flip-flops (``sg13g2_sdfrbpq_1``, 63.5 um2) take about 37,000 um2. The
four 16-to-1 read multiplexers of 36 bits add about 29,000 um2 and the
bypass and clock gates about 6,000 um2, so the estimate is about 72,000 um2
of cells and a fence of 120,000 um2. The fence of run r06 holds 4,177 cells
with buffers, about 81,200 um2, in 368.16 x 370.44 um (136,400 um2), so the
estimate was 11% low. The routed timing of the file's paths is given in
section 3.4.

The execution units (the two MACs, the complex multiplier and the
reciprocal unit) must border the region. The floorplan check measures, for
each unit, the rectilinear gap between the bounding box of the register
file's cells and that of the unit's cells, and holds it to 147 um.

Timing bounds the gap only loosely. The worst read path of run r06, from an
entry to an operand register, spends 2.57 ns with the derates on the
entry's clock-to-output, three gates of read multiplexer and the register's
setup, and has +4.368 ns at the slow corner. An unrepeated wire after the
multiplexer's last gate (``sg13g2_nand4_1``, about 4.3 ns/pF at the slow
corner) at the slow corner's 0.19 fF/um reaches the 0.3 pF capacitance
limit at about 1,500 um, where it adds about 1.9 ns. The read path would
therefore allow nearly any placement in the 1,868 x 910.5 um logic band,
and the bound comes from the region layout instead. A unit borders the
region when no other unit's worth of logic fits between them. The four
units hold 188,300 um2 of cells in the placed layout of run r06, which take
303,700 um2 at the placement density of 0.62. Packed round the fence, they
fill a ring of width w::

    (368.2 + 2w) (370.4 + 2w) - 136,400 = 303,700,  so  w = 147 um

Left to the placer, the complex multiplier and the reciprocal unit settle
at the west end of the band near the west state memory, beyond the bound.
They therefore take exclusive fences of their own west of the register
file. Together they are of the file's height and abut the file's fence on
its west edge, and their width is the area of their cells at a fill of 0.55
divided by that height, snapped to the site. Since release 1.1 the strip
is split across its height, the complex multiplier south and the
reciprocal unit north, each with a share of the height in proportion to
its area, so both abut the file along their whole width. With one fence
for both, the release 1.1 netlist put the reciprocal unit at the fence's
west end, 367.7 um from the file (run r12). In run r06 it spans x = 98.88 to 761.76 um and y = 404.46 to
774.90 um (662.88 x 370.44 um) and holds 11,151 cells, about 135,000 um2.
The two MACs are not fenced. The placer puts them south of the two fences, where
``u_mac_unit_1`` reaches the file's south-west corner.

The gaps in the placed layout of run r06 are listed in the following table.
The check reads the placed layout, and the routed one was not measured.

========================  ===========  ========  ====================
Unit                      Cells        Gap       Against 147 um
                          (um2)        (um)
========================  ===========  ========  ====================
``u_mac_unit_0``          28,693       75.6      borders
``u_mac_unit_1``          27,826       0.0       borders
``u_complex_multiplier``  83,223       0.0       borders
``u_reciprocal_unit``     48,581       75.4      borders
========================  ===========  ========  ====================

All four units lie within the bound, so the check lists no miss and fails
if any unit moves beyond it. The complex multiplier reaches the file's west
edge, and the reciprocal unit lies beside it in the same fence. The results
of both reach the write registers with +4.077 ns of setup slack, and the
operand registers reach the MACs with +0.461 ns (section 3.4).

In the placed layout of release 1.1 (run r12) all four gaps are 0.0 um.

10.5 FFT port region
====================

The FFT link leaves 2.32 ns inside the block (section 12.2). Left to the
placer, ``carrier_input``, with the two-entry FFT port register and
``fft_ready``, follows the tracker east, and on the release 1.1 netlist its
port registers lay 600 to 800 um from their west pins. The wire then took
the port's budget, and hold repair at the fast corner padded the inputs
beyond what the slow corner's setup allowed: ``fft_ready`` ended at
+0.020 ns at sign-off (run r12). ``carrier_input`` therefore takes an
inclusive region at the west edge of the core, from 50 um below the lowest
FFT pin to 50 um above the highest, snapped to the rows, and as wide as its
cells at a fill of 0.7. In run r12 it spans x = 12.00 to 132.96 um and
y = 846.72 to 994.14 um and holds its 554 cells. Other cells may share it.

10.6 Routed ECO
===============

Hold is repaired at the clock-tree stage on placement estimates and again
on global routes, with a margin of 0.15 ns. At the input ports those
estimates put the capturing clock later than the extraction does (0.748
against 0.625 ns at the fast corner at ``carrier_input``'s port register
in run r18a), and a delay cell adds about 0.24 ns at the fast corner and
0.65 ns at the slow one. With the pins at release 1.0's positions the FFT
inputs kept 0.44 to 0.60 ns of hold at the fast corner and lost the same
padding two and a half times over in setup at the slow one: +0.094 ns at
sign-off (run r17). The ``fft_ready`` output, whose budget counts from the
clock pin (section 12.2), then bound at +0.139 ns, its flip-flop's clock
arriving 1.56 ns after the edge.

A stage between routing and the final views (``flow/eco.tcl``) mends both
on the routed database, with each corner's extracted wires:

- It takes a hold buffer out where setup slack through it is under
  0.5 ns and hold through it stays at least 0.10 ns without it, at most
  one buffer per cone of logic in each round, so that every choice sees
  the ones before it.
- It moves the clock pin of the register of an output port with less than
  0.3 ns of setup slack up the tree, one buffer's input net at a time,
  until the port has 0.3 ns. Each step must find room under the fanout
  limit of 8, keep the move within 0.45 ns in all, leave the register's
  inputs 0.3 ns of setup and the paths it launches 0.07 ns of hold.
- It routes the changed nets again, repairs antennas if any appear, and
  fills the freed sites.

The stage's extraction, like the final report's, takes each via layer's
resistance from the technology LEF, as the sign-off's does. Until run r29
it took the platform's estimate value, a tenth of the LEF's, which put the
clock tree's wires about 0.08 ns early at the fast corner, so that hold
at the input ports and setup at the output ports read that much above
the sign-off, and run r27e had raised the floor to 0.18 ns to cover it.
With the LEF's vias, the flow's hold at the input ports lies within
-0.011 to +0.009 ns of the sign-off's on run r28's layout, and output
setup within 0.016 ns. Loading three corners in one session was found to
change none of these figures.

In run r18 it took out 66 hold buffers, moved ``fft_ready``'s flip-flop
0.165 ns earlier at the slow corner, and routed 58 nets with no violation.
Sign-off setup rose to +0.252 ns with hold at +0.118 ns, and the port
flip-flops stay within 0.155 ns of their mean arrival against the
sign-off's 0.5 ns.

The gated tree of release 1.2 balances 129 gated subtrees and puts the
port flip-flops' mean at 1.67 ns, and ``fft_ready``'s leaf at 1.74 ns,
with chains of small balancing buffers above it. One level earlier left
``fft_ready`` at +0.116 ns at sign-off (run r21b). The next level up was
refused by the hold of the scan path from ``fft_ready``'s flip-flop to its
chain neighbour's SCD pin, a shift path with 18 ns of setup slack, which
kept 0.25 ns at the flow's fast corner against the 0.10 ns floor of the
hold-buffer removal. The advance therefore takes a floor of its own,
0.07 ns. In run r21c the flip-flop moved 0.446 ns earlier at the slow
corner, sign-off setup rose to +0.290 ns and hold fell to +0.071 ns on
that scan path in the shift mode, both above release 1.0's +0.148 and
+0.040 ns. The port flip-flops span -0.330 to +0.164 ns round their mean
at the flow, and the sign-off's port skew is 0.322 ns.

From release 1.5 the clock stage clocks late output port flip-flops early
(section 12.2), and this stage only trims them, to no earlier than
0.45 ns before the port flip-flops' mean.

10.7 Correction buffer and later changes
========================================

The correction buffer's rule (section 5.2) is part of the design. In the
RTL the spare word's load condition is::

    spare_load = pop ? spare_valid : corr_valid

where release 1.2 had ``corr_valid & ~spare_valid`` in the second arm. The
rule adds no register, and the spare's clock gate keeps its enable
(``push``). Release 1.4 is synthesized, placed and routed from this RTL as
a new layout in release 1.0's outline, with the same pins.

Release 1.3 (commit 099ca7e) made the change as a metal-only ECO on
release 1.2's routed layout (commit 2869463). In release 1.2's mapped
netlist the condition was one AOI21, with ``spare_valid`` on A1,
``~corr_ready`` on A2 and, on B1, the output of an OAI21 that is the
inverse of the new condition. The ECO moved the A2 pin from
``~corr_ready`` onto ``~spare_valid``, the output of an inverter that
``spare_valid``'s flip-flop already drove. The AND term became
``spare_valid & ~spare_valid``, zero for every value of the inputs, so
the cell gave the new condition in every state and not only in reachable
ones, as the register-by-register proof needs. Two nets were routed again
and no cell changed (runs r23 and r24). The patch, the ECO script, the
ECO's sign-off configuration and its make rules are not part of release
1.4, and release 1.3 stays buildable at its own commit.

``make stall-test`` shows the stalls run, which plays corr_hold after the
workload case (section 13.2), failing on release 1.2's load condition of
the spare word, and every other testbench run passing on it.

The layout has no spare cells, because every cell must serve the function
(design review, section 11). A later change is made metal-only where the
mapped netlist can be rewired, as release 1.3 was, and otherwise as the
smallest change of cells in free sites.

10.8 Metal fill
===============

From release 1.5.1 the flow's last stage fills the routed layout on
Metal1 to Metal5 and TopMetal1, after the routed ECO, so that no cell,
wire or via moves for it. The rules stand in ``flow/settings.tcl``:
shapes of 2 to 5 um a side on Metal1 to Metal5, 0.6 um apart, 0.42 um
from other metal and 0.5 um inside the outline, and shapes of 5 and
10 um on TopMetal1, 3 um from everything. TopMetal2 stays the chip's.
Every 800 x 800 um window of these layers then holds at least 25% of
metal and fill, the kit's local density rule.

Metal1, Metal4, Metal5 and TopMetal1 take squares on one grid per
layer. From release 1.5.2 Metal2 and Metal3 take rectangles between the
wires instead (``flow/channel_fill.py``): every pair of sides from 5 to
2 um in steps of 0.25 um, the larger first, each pass aligned to every
free polygon on its own, and kept 1.0 um from the wires of the clock
tree's trunk, the 467 clock nets that drive no register or gate. Over
the outline Metal2 then reaches 37.97% and Metal3 35.72%, above the
kit's global 35%, where the grid left 29.2% and 30.4% (runs r31 and
r33; integration notes, section 10).

The sign-off's extraction and the hand-off's read no fill. The flow's
final report extracts with it, and ``make fill-timing`` holds that
report to met setup and hold in both modes: at 150 MHz the worst setup
slack falls from +0.321 to +0.222 ns, at the output ``sync_guard[1]``,
since the fill slows the clock tree as well as the data, and hold reads
+0.085 ns (run r33; integration notes, section 10). Without the space to
the clock trunk the root buffer ``clkbuf_1_0__f_clk`` drove 0.302 pF in
that extraction, over its limit of 0.300 pF (run r33b).

=======================================
11 Power Grid and IR Drop
=======================================

The grid has Metal1 followpin rails (0.44 um), horizontal Metal5 straps of
2.0 um at a pitch of 60.48 um, and vertical TopMetal1 straps of 2.2 um at a
pitch of 75.6 um. The TopMetal1 straps are also the macro's supply pins.
Over the SRAMs the Metal5 straps are 2.0 um at a pitch of 20 um and cross
the macros' vertical Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD,
``VSS!`` on VSS). TopMetal2 is left to the chip.

The static drop limit is 3% of the 1.2 V supply per rail, 36 mV on VDD and
36 mV on VSS, at the cells. The chip's drop from its pads to the macro's
TopMetal1 pins adds to the macro's own drop from those pins, so the limit is
shared between the two levels. The macro takes 0.5% (6 mV) per rail,
measured from its TopMetal1 pins taken as ideal sources, and leaves 2.5%
(30 mV) to the chip's grid up to those pins. Run r06 measured 1.36 mV
(0.113%) on VDD and 1.56 mV (0.130%) on VSS, within the macro's share. The
sign-off check holds the macro's drop to the whole 3%, so the 0.5% share is
held only by this budget and the recorded figures.

11.1 Decoupling capacitance
===========================

In run r09f the sign-off's workload draws 65.54 mW at 1.2 V and 137.5 MHz,
which is a charge of 397 pC per cycle (P / V f). The clock network
(16.06 mW) and the flip-flops (38.24 mW) draw 83% of it while the edge
passes through the tree, within about 2 ns of the edge at the typical
corner. The package and the chip's supply follow only the average current
within a cycle, so the charge drawn in those 2 ns above the average,
1 - 2.0 / 7.27 = 72.5% of the cycle's charge or 288 pC, must come from
on-die capacitance. The dynamic droop is held to 5% of the supply (60 mV),
so the block's bursts need 288 pC / 60 mV = 4.80 nF.

Part of this is in the cells. A node that does not toggle in a cycle holds
its load between the rails through its driver, and half of that load is
counted as decoupling. From each instance's switching power and its
output load at the typical corner with the sign-off's parasitics, the
quiet loads of run r09f give 0.45 nF. The wells' junctions and the SRAMs'
own capacitance are not counted.

The kit's decap cells are thin-oxide MOS capacitors between the rails.
Their netlists give ``sg13g2_decap_4`` an NMOS of 0.42 x 1.0 um and a PMOS
of 1.0 x 1.0 um, and ``sg13g2_decap_8`` twice that. The kit's models give
an oxide thickness of 2.24 nm (NMOS) and 1.97 nm (PMOS), or 15.4 and
17.5 fF/um2, which bounds the cells at 24 and 48 fF. A small-signal
simulation of their netlists at 1.2 V with the typical models
(``make decap-capacitance``) gives 17.9 and 35.5 fF. ``sg13g2_decap_8``
(3.36 x 3.78 um) thus holds 2.8 fF/um2 of row.

The macro cannot hold its whole share. Its 806,000 um2 of free rows
before detailed routing would give 2.25 nF as decap, which with the quiet
loads is about 2.7 nF. The chip's on-die capacitance behind the TopMetal1
pins must supply the rest within the cycle. The macro's own decap goes
beside the units whose bursts it serves, each held to the same budget on
its own: the unit's share of its charge at 60 mV, less the unit's own
quiet loads. The clock root is the port's buffer and the two levels below
it (seven buffers). The budget from run r09f (``make decap-budget``) and
the decap placed in run r11 are listed below.

===================  ======  ======  ======  ======  ======  ======  ======
Unit                 Power   Charge  Needed  Quiet   Decap   Cells   Placed
                     (mW)    (pC)    (pF)    (pF)    (pF)
===================  ======  ======  ======  ======  ======  ======  ======
Register file        1.512   9.16    110.7   23.8    86.9    2,449   2,449
MAC 0                0.845   5.12    61.9    11.2    50.7    1,428   1,428
MAC 1                0.805   4.88    59.0    11.1    47.9    1,349   1,349
Complex multiplier   1.795   10.88   131.4   37.3    94.1    2,651   2,651
Reciprocal unit      2.072   12.56   151.7   18.2    133.5   3,761   3,761
Clock root           0.280   1.70    20.5    0.0     20.5    579     526
Total                7.309   44.30   535.2   101.6   433.6   12,217  12,164
===================  ======  ======  ======  ======  ======  ======  ======

The decap is placed after antenna repair and ahead of detailed routing.
Each unit takes ``sg13g2_decap_8`` cells, spread evenly over the free
sites of a box that spans its cells from the 2nd to the 98th percentile of
their places and reaches 30 um beyond them. Each clock-root buffer takes a
square of 30 um around it, and a cell inside a fence joins the fence's
group. The clock root is placed first. Its squares overlap, and the port
buffer's square lies partly outside the rows, so it holds 526 cells
(18.7 pF), which leaves its droop at 66 mV. In all, run r11 placed
12,164 cells, 431.8 pF.

Placed before detailed routing, the decap cells leave rule M1.b and every
other rule of the kit's deck clean, extra rules included (run r11). As
fill after routing they had broken M1.b, so the rows still take plain
fill after routing. The signal routing and the grid of run r11 are those
of run r09f, and so is its slack. The static drop on VDD reads 2.51 mV
(0.21%) against 1.51 mV without the decap, within the macro's 6 mV. The
decap cells draw 9.6 uW of leakage, and the difference comes from the
solver's model, which has a node at every cell pin (392,137 resistors
against 325,685). VSS reads 1.60 mV in both runs.

Release 1.2's gates take most of the registers' clocks away in idle
cycles, so the average over the workload no longer describes the cycles
that draw the most (design review, finding P1). ``make decap-budget``
therefore takes each unit's charge from its busiest window of 64 cycles.
It runs the workload on the RTL with a trace of every register, finds
each flip-flop of the sign-off's netlist in the trace and follows its
clock through the tree to the clock port or its gate. For each unit and
cycle the trace gives the flip-flops that receive an edge, the bits that
change and the SRAMs selected. The sign-off's power of the unit is split
into a clock part (the flip-flops' internal power, the gates and the
clock buffers), a data part (output switching and all other cells) and
an SRAM part, and each is scaled by its own ratio of the window to the
workload's average. Release 1.1's decap is the floor. Every unit's
busiest window overlaps a mode-3 burst with 32 samples in it, and the
whole block draws 61.4 mW (372 pC a cycle) in its busiest window against
32.2 mW on average. The budget of the gated layout of run r21a is listed
below, with release 1.1's decap.

===================  ======  ======  ======  ======  ======  ======  ======  ======
Unit                 Window  Clock   Data    Charge  Needed  Decap   Cells   Release
                     (mW)    ratio   ratio   (pC)    (pF)    (pF)            1.1
===================  ======  ======  ======  ======  ======  ======  ======  ======
Register file        1.749   1.37    4.87    10.60   128.1   106.5   2,999   2,449
MAC 0                1.946   6.58    7.96    11.79   142.5   134.8   3,798   1,428
MAC 1                1.582   6.47    8.49    9.59    115.9   108.1   3,046   1,349
Complex multiplier   3.032   3.53    7.67    18.37   222.0   192.1   5,411   2,651
Reciprocal unit      2.360   1.40    8.05    14.30   172.8   161.9   4,560   3,761
Clock root           0.144   1.00    1.00    0.87    10.5    10.5    579     579
Total                                                                20,393  12,217
===================  ======  ======  ======  ======  ======  ======  ======  ======

The clock root keeps its floor of 579 cells. Twice release 1.1's decap
does not fit within 30 um of the units, so each unit's box reaches 200 um
beyond its cells, and every cell of the budget is placed (run r21c,
20,393 cells, 724 pF). The window's length was tried from 16 cycles to a
whole burst on release 1.1's layout (run r19), and the budget moved by
less than 10% over that range (23,097 to 26,758 cells against 24,483 at
64 cycles).

11.2 Workload power
===================

The sign-off measures power at the typical corner (1.2 V, 25 C) over the
whole workload run of the testbench (12,532 cycles, 91.1 us) in the
functional mode, with every pin's toggle rate from that run and the
routed layout's parasitics. The activity comes from a simulation without
cell delays, so glitch power is not counted. Release 1.1 draws 66.48 mW
on the workload (run r19), 6,057 nJ in all. The limit of release 1.2 is
50.0 mW on the same workload.

``make power-table`` sums the sign-off's power by instance into units and
classes of cell. The clock buffers are the cells that the clock reaches
from ``clk`` through buffers and gates in the final netlist, which are
exactly the cells named ``clkbuf_*`` by the clock tree (1,393, the routed
ECO's ``clkbuf_own*`` buffer among them). The classes add up to the
sign-off's own sequential, clock, combinational and macro figures, and the
rows to its total. Release 1.1's power by unit and class is given in the
following table (run r19, mW).

==============================  =====  ==========  =====  ==============  ======  ======  =====
Unit                            Flops  Flops (mW)  Gates  Combinational   SRAMs   Total   Share
                                                          (mW)            (mW)    (mW)    (%)
==============================  =====  ==========  =====  ==============  ======  ======  =====
``doppler_tracker``             3,641  17.741      16     1.061           0.378   19.215  28.9
  register file                 784    1.380       16     0.085                   1.501   2.3
  MAC 0 and MAC 1               252    1.440              0.208                   1.647   2.5
  complex multiplier            258    1.547              0.252                   1.799   2.7
  reciprocal unit               315    1.867              0.207                   2.074   3.1
  sequencer                     185    1.115              0.018                   1.133   1.7
  state memories                                          0.022           0.378   0.400   0.6
  queues, lines, pilots         1,847  10.392             0.270                   10.662  16.0
``prefix_correlator``           821    4.968              1.362           6.113   12.444  18.7
``estimate_output``             1,427  7.719              0.099                   7.818   11.8
``frequency_interpolator``      732    4.556              0.218                   4.773   7.2
``correction_loops``            208    1.172              0.001                   1.173   1.8
``carrier_input``               138    0.955              0.046                   1.002   1.5
``config_registers``            154    0.915              0.024                   0.939   1.4
``phase_slope``                 774    0.793       9      0.126                   0.939   1.4
``pilot_extractor``             102    0.672              0.034                   0.706   1.1
``sample_input``, reset         29     0.216              0.016                   0.231   0.3
Clock tree                                                                        15.162  22.8
Repair, hold and port buffers                             1.975                   1.975   3.0
Top-level logic, fill, decap                              0.100                   0.100   0.2
Total                           8,026  39.708      25     5.061           6.491   66.477  100.0
==============================  =====  ==========  =====  ==============  ======  ======  =====

The gates' own power is 0.056 mW and is included in the total of each
unit. By class, the flip-flops draw 39.71 mW (59.7%), the clock tree
15.16 mW (22.8%), the SRAMs 6.49 mW (9.8%) and the combinational cells
5.05 mW (7.6%). The flip-flops and the clock network draw 54.93 mW, 82.6%
of the total. Of the clock tree's figure, about 4.7 mW is the charge of
the flip-flops' clock pins (8,026 x 2.94 fF at 1.2 V and 137.5 MHz),
which the sign-off books to the buffer that drives them.

11.3 Register groups
====================

A register group is the set of flip-flops of one RTL register, named by
the instance without its bit indices and its synthesized type. Two
figures are taken from the workload's activity for every group. The
clocked rate is the toggle rate of the group's clock pins over that of
``clk``, which is 1 for a flip-flop on the ungated tree. The load rate is
the largest bit's Q toggle rate over the cycle rate. A load of an equal
value changes no bit, so the load rate is a lower bound of the fraction of
cycles in which the group loads. One toggle over the run is 0.0001.

Release 1.1 has 8,026 flip-flops in 386 groups. Only the register file's
16 entries (576 flip-flops) and nine groups of ``phase_slope`` (675
flip-flops) sit behind clock gates, clocked in 1.4% and 2.6% of cycles.
Those 1,251 flip-flops draw 0.42 mW, 0.33 uW each. The other 6,775
flip-flops are clocked in every cycle and draw 39.29 mW, 5.8 uW each. The
largest groups of release 1.1 are listed in the following table (run
r19), where the type says whether synthesis gave the register a load
enable or loads it in every cycle.

====================================================  =====  =====  ==========  ===========
Register group                                        Flops  Power  Load rate   Type
                                                             (mW)   (at least)
====================================================  =====  =====  ==========  ===========
``u_estimate_output.entry[][]``                       1,332  7.120  0.0153      enable
``u_doppler_tracker.g_queue[].entry_data[][]``        512    2.812  0.0118      enable
``u_frequency_interpolator.g_delay.line[][]``         280    1.767  0.2757      every cycle
``u_doppler_tracker.valid_flags[]``                   144    0.803  0.0001      enable
``u_doppler_tracker.u_register_file.read_data[]``     126    0.703  0.0576      every cycle
``u_doppler_tracker.line_im[][]``                     90     0.546  0.1094      every cycle
``u_doppler_tracker.line_re[][]``                     90     0.539  0.1082      every cycle
``u_doppler_tracker.state_held[]``                    90     0.500  0.0397      every cycle
``u_doppler_tracker.state_pin[]``                     90     0.494  0.0397      every cycle
``u_estimate_output.port_word[]``                     74     0.466  0.2757      enable
``u_doppler_tracker.u_register_file.pending_data[]``  72     0.426  0.0622      enable
``u_carrier_input.entry[][]``                         52     0.403  0.4299      enable
``u_doppler_tracker.g_queue[].entry_address[][]``     64     0.341  0.0159      enable
``u_prefix_correlator.window_data[]``                 48     0.312  0.2119      every cycle
``u_doppler_tracker.u_mac_unit_0.accumulator[]``      48     0.276  0.0693      enable
``u_doppler_tracker.u_mac_unit_1.accumulator[]``      48     0.267  0.0430      enable
====================================================  =====  =====  ==========  ===========

Of the 6,775 ungated flip-flops, 5,047 (28.02 mW) load in less than 10% of
cycles by the lower bound, 1,589 (10.18 mW) in 10% to 30%, 123 (0.88 mW)
in 30% to 50% and 16 (0.21 mW) in more. Synthesis gave 5,408 of them
(30.87 mW) a load enable and 1,367 (8.42 mW) none. The groups that load
in 30% to 50% of cycles are the sample path of ``prefix_correlator``
(46%, one sample in 5,760 of the 12,532 cycles) and
``u_carrier_input.entry`` (43%). 149 ungated groups have fewer than four
flip-flops (189 flip-flops, 1.23 mW).

11.4 Smallest group worth a gate
================================

A gate costs energy in every cycle and saves the clock energy of its
flip-flops only in the cycles in which it is closed. The figures are read
from the kit's typical Liberty at a clock slew of 79 ps (the sign-off's
largest clock slew in run r19), and between 19 and 97 ps they change by
less than 5%. Internal energy is summed over the rise and fall of the
clock pin, and a pin's capacitance C costs C V^2 per cycle at 1.2 V. The
energies per cycle are listed in the following table.

=======================================================  ===========  ========
Item                                                     Liberty      Energy
                                                                      (fJ)
=======================================================  ===========  ========
``sg13g2_sdfrbpq_1``, CLK pin, D held, SCE low           10.7 + 10.6  21.3
``sg13g2_sdfrbpq_1``, CLK pin capacitance                2.94 fF      4.2
Flip-flop held, E_f                                                   25.5
``sg13g2_slgcp_1``, CLK pin                              7.4 + 7.3    14.7
``sg13g2_slgcp_1``, CLK pin capacitance                  4.98 fF      7.2
Gate closed, every cycle, E_c                                         21.9
``sg13g2_slgcp_1``, GCLK from CLK                        8.6 + 5.6    14.2
Gated net up to the buffer (3.70 fF pin, 2 fF wire)      5.70 fF      8.2
``sg13g2_buf_4``, X from A, 23.4 fF load                 18.1 + 18.2  36.2
Gate open, more per open cycle, E_o                                   58.6
=======================================================  ===========  ========

A held flip-flop thus costs 25.5 fJ a cycle (3.5 uW at 137.5 MHz). The
buffer is the one that the clock tree places on every gated net of at most
ten flip-flops (``sg13g2_buf_4``), taken at a load of 23.4 fF, four
flip-flops' clock pins and about 12 fF of wire. A larger gated net takes a tree of its
own under the gate, whose buffers replace those of the ungated tree.

A group of n flip-flops that loads in a fraction r of cycles saves
n (1 - r) E_f and costs E_c + r E_o, so the gate pays when::

    n > (E_c + r E_o) / ((1 - r) E_f)

The break-even size at three load rates is given in the following table.
``sg13g2_buf_2`` in place of the buffer is given beside it.

=========  =========  ==============  ==========  ==============  ================
Load rate  Cost       Saving per      Break-even  Smallest group  With
           (fJ)       flip-flop (fJ)              that saves      ``sg13g2_buf_2``
=========  =========  ==============  ==========  ==============  ================
10%        27.7       22.9            1.21        2               1.13
30%        39.4       17.8            2.21        3               1.90
50%        51.2       12.7            4.01        5               3.30
=========  =========  ==============  ==========  ==============  ================

Four flip-flops break even at a load rate of 50% and save at any lower
rate, so four is the smallest group worth a gate. Smaller groups save
only at lower rates (three flip-flops below 40%, two below 27%), and the
149 ungated groups of one to three flip-flops draw 1.23 mW in all. Every
group of four or more flip-flops in release 1.1 loads in less than 50% of
cycles by the lower bound of section 11.3, the correlator's stages at 46%
among them, where the break-even is 3.55. A group that may load in more
than half its cycles is left ungated whatever its size.

The figures leave out the gate's enable pin, about 19 fJ on a rise and
24 fJ on a fall, paid once per edge of the enable, and the hold
multiplexers that the gate replaces, whose select pins the same enable
drove before. The two were not weighed against each other.

The sign-off's figures of run r19 suggest that gating saves more than the
clock share. A held flip-flop of ``u_estimate_output.entry`` draws 5.35 uW
(38.9 fJ a cycle, its clock pin's charge not counted), while a flip-flop
of the register file's gated entries, clocked in 1.4% of cycles, draws
0.33 uW. The break-even sizes above therefore lean towards larger groups.

11.5 Clock gating
=================

Release 1.2 stops the clock of every register group that idles, so that
the workload's power falls from 66.5 mW (run r19) to at most 50.0 mW with
the function, latency and throughput of release 1.1. Every gate is an
instance of ``clock_gate`` (``sg13g2_slgcp_1``, a latch-based gate). Its
test enable is 1 in scan shift, so scan shift clocks every flip-flop, and
since release 1.4 it is also 1 while the internal reset is asserted
(sections 7 and 8).
Gates are chosen by these rules:

1. A register group with a load condition is gated by that same
   condition, in place of its hold multiplexer, and loads on every edge
   of its gated clock. A stuck enable then loads wrong data, which the
   testbench sees.
2. A group that loads in every cycle stops only under the valid bit that
   enters it, one gate for each stage of a line.
3. An enable comes from registers or from logic with the margins of any
   path. A register whose load depends on a port input in the same cycle
   keeps its enable as data, or takes a registered condition that covers
   every cycle in which it can load.
4. A register that drives an output port or captures an input port stays
   on the ungated tree.
5. A group of fewer than four flip-flops stays as it is (section 11.4).
6. The SRAMs' selects are kept, and no saving is counted for them.

Operand isolation was not added. The operand registers of the
multiply-accumulate units, the complex multiplier and the reciprocal unit
are gated by their own valids, so their inputs hold in idle cycles and
the logic behind them does not switch on discarded results. Their
combinational cells draw 0.19, 0.23 and 0.19 mW on the workload (run
r21a, the two multiply-accumulate units together).

Release 1.2 has 129 clock gates, 104 of them new. They are listed by unit
in the following table (synthesis of commit 7c4df44).

============================  =====  ===========  ===========  ======================================
Unit                          Gates  Flip-flops   Gated        Left ungated
============================  =====  ===========  ===========  ======================================
``doppler_tracker``           60     3,641        2,975        valid flags, activity sums, read
                                                               ports 0 to 2, sequencer step line
``estimate_output``           20     1,427        1,352        port register
``prefix_correlator``         12     821          533          settings and sums that need their
                                                               reset, port registers
``frequency_interpolator``    12     732          716          valid bits
``phase_slope``               11     774          759          control bits
``config_registers``          6      154          134          ``cfg_mode``, ``cfg_guard`` (ports)
``correction_loops``          6      208          168          port registers
``carrier_input``             1      138          55           FFT port registers
``pilot_extractor``           1      102          100          valid bits
``sample_input``, reset       0      29           0            port registers
Total                         129    8,026        6,792
============================  =====  ===========  ===========  ======================================

Three new enables are ORs of existing conditions: ``clear | step`` in
``pi_loop``, ``start | busy`` in ``angle_cordic``, and ``early_write |
late_write`` for each write-back queue entry of the tracker. A register
array whose elements sit behind different gates holds each element as a
register of its own, since the mutant check's proof cannot read an array
that is written from several clocks (run r20).

The RTL of release 1.2 is frozen at commit 7c4df44. The reason is the
power table of its first routed layout (run r21a): 32.2 mW on the
workload against the bar of 50.0 mW, with the testbench, coverage and the
mutant check passing (run r20b).

The tree balances every gated subtree against the ungated one (section
8), and ``make clock-gates`` holds each gate's flip-flops within 0.2 ns of
the ungated mean. The gating checks of all 129 gates are timed at both
corners in both modes with the repair margins of any path, and no timing
exception was added.

11.6 Power of release 1.2
=========================

The sign-off's power of the routed gated layout is given by unit and class
in the following table, with release 1.1's for comparison (runs r19 and
r21d, mW). The combinational cells of the units are in their totals.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Unit                            Flip-flops  Flip-flops  Gates       Gates       Total       Total
                                1.1         1.2         1.1         1.2         1.1         1.2
==============================  ==========  ==========  ==========  ==========  ==========  ==========
``doppler_tracker``             17.741      5.520       0.040       0.156       19.215      6.986
``prefix_correlator``           4.968       3.307                   0.070       12.444      10.735
``estimate_output``             7.719       1.368                   0.047       7.818       1.453
``frequency_interpolator``      4.556       1.802                   0.038       4.773       2.000
``correction_loops``            1.172       0.305                   0.015       1.173       0.320
``carrier_input``               0.955       0.778                   0.003       1.002       0.826
``config_registers``            0.915       0.305                   0.012       0.939       0.321
``phase_slope``                 0.793       0.396       0.016       0.025       0.939       0.525
``pilot_extractor``             0.672       0.289                   0.003       0.706       0.312
``sample_input``, reset         0.216       0.213                               0.231       0.229
Clock tree                                                                      15.162      6.334
Repair, hold and port buffers                                                   1.975       1.590
Top-level logic, fill, decap                                                    0.100       0.095
Total                           39.708      14.283      0.056       0.369       66.477      31.725
==============================  ==========  ==========  ==========  ==========  ==========  ==========

By class, the flip-flops fall from 39.71 to 14.28 mW and the clock tree's
buffers from 15.16 to 6.33 mW. The SRAMs stay at 6.49 mW, since their
selects did not change. 6,792 of the 8,026 flip-flops (84.6%) sit behind a
gate, and on the workload they are clocked in 8.6% of cycles on
average. All flip-flops together receive 22.7% of the clock edges
that release 1.1 gave them.

11.7 Power of release 1.4
=========================

Release 1.4's layout draws 32.02 mW on the workload, 0.30 mW more than
release 1.3's 31.73 mW, which was release 1.2's layout (runs r24 and
r25). The sign-off's power by class is compared in the following table
(mW).

===============================  ===========  ===========
Class                            Release 1.3  Release 1.4
===============================  ===========  ===========
Flip-flops                       14.283       14.351
Clock tree buffers               6.334        6.559
Clock gates                      0.369        0.370
Repair, hold and port buffers    1.590        1.506
SRAMs                            6.489        6.489
Other logic, fill and decap      2.660        2.748
Total                            31.725       32.023
===============================  ===========  ===========

The clock tree has 1,527 buffers against 1,522, with more of the larger
sizes, and accounts for most of the difference. The gates that run
during reset add about 10 cycles of the whole tree to the workload, about
0.02 mW by the plan's estimate, which the sign-off's total does not
separate from the layout's own change.

=========================
12 Sizes and Margins
=========================

12.1 Cell count
===============

Cells are counted by unit without synthesis buffers and ties, at every
synthesis. The sign-off size key is 64,000 cells, twice the planned 32,000,
because synthesis settings alone move the count by half. The planned count
and the counts of the run r06 netlist (release 1.0) and the run r13
netlist (release 1.1) are listed below.

=================================================================  =======  ========  ========
Unit                                                               Plan     r06       r13
=================================================================  =======  ========  ========
Carrier input, configuration, sample input                         1,700    1,193     1,171
Cyclic-prefix correlator with its CORDIC                           5,000    6,882     6,958
Phase-slope estimator with its CORDIC, correction loops            4,500    7,637     7,122
Pilot extractor                                                    800      514       511
Register file (planned at 24 x 36, built at 16 x 36)               5,000    3,630     3,599
Sequencer, MACs, complex multiplier, reciprocal unit, state regs   11,500   23,136    26,935
Frequency interpolator                                             1,500    2,917     2,918
Estimate output buffer                                             2,000    5,558     5,625
Top level and reset synchronizer                                   0        98        89
Total                                                              32,000   51,565    54,928
=================================================================  =======  ========  ========

The release 1.1 netlist is 1.7 times the plan, and 57,796 cells with the
synthesis buffers and ties. The tracker arithmetic is the largest overrun.
Its complex multiplier alone has 7,476 cells, the reciprocal unit 3,524 and
the two MACs 4,543. The second observation of section 3.3 adds about 3,700
cells to ``doppler_tracker`` itself (9,856 against 6,143): the three pilot
registers, the sums and their compares, and the observation's stages of
the output line. The estimate buffer of 18 x 74 bits with its read
multiplexer and the phase-slope estimator (3,646 cells without its CORDIC)
follow. The count stays below the sign-off key.

12.2 Port timing inside the block
=================================

Every port budget counts from the clock edge at the clock pin. The time left
inside the block is the period less the external delay and the setup
uncertainty of 0.22 ns. At the 150 MHz grade each link keeps its share of
the period, rounded up to 10 ps. The budgets of both grades and the time
they leave inside the block are listed in the following table. The shift
mode's 40 ns period and 16 ns budgets are the same at both grades.

=====================  ====================================  ========  ========  =========  =========
Link                   Ports                                 External  External  Inside     Inside
                                                             137.5     150       137.5      150
                                                             (ns)      (ns)      (ns)       (ns)
=====================  ====================================  ========  ========  =========  =========
FFT                    ``fft_*``                             4.73      4.34      2.320      2.106
Samples                ``sample_*``                          2.90      2.66      4.150      3.786
Estimates              ``est_*``                             3.30      3.03      3.750      3.416
North                  ``corr_*``, ``sync_*``                3.60      3.31      3.450      3.136
Test                   ``scan_en``, ``scan_mode``,           3.60      3.31      3.450      3.136
                       ``scan_in``, ``scan_out``
Shift mode             every port                            16.0      16.0      23.780     23.780
=====================  ====================================  ========  ========  =========  =========

Every setup budget is tighter at 150 MHz. Hold, with a minimum delay of
0 ns at every port, the shift mode and the port flip-flops' clock window
are the same at both grades, so a layout that meets the grade's
constraints meets those of 137.5 MHz. ``rst_n`` is bounded to 3.67 ns at
137.5 MHz and 3.356 ns at 150 MHz, what a north budget leaves of the
period.

The constraints derate every cell and net delay by
5%, late (x 1.05) on the data path and the launching clock path and early
(x 0.95) on the capturing clock path, and the sign-off times with them. An
input path has the inside time plus the early insertion delay to its port
flip-flop (0.95 L), for its wire and cells at 1.05 times their delay and
for the flip-flop's setup. An output path has the inside time less the late
insertion delay (1.05 L), for the flip-flop's clock-to-output and the wire
to the pin, also at 1.05 times their delay. L is the sign-off's mean clock
arrival at the 287 port flip-flops without the derates, 1.414 ns at the
slow corner in run r06 (integration notes, section 6). The paths are
derived with it in the following table, where the input path is the
inside time plus 1.343 ns and the output path the inside time less
1.485 ns.

=====================  ===========  ===========  ===========  ===========
Link                   Input path   Output path  Input path   Output path
                       137.5        137.5        150          150
                       (ns)         (ns)         (ns)         (ns)
=====================  ===========  ===========  ===========  ===========
FFT                    3.663        0.835        3.449        0.621
Samples                5.493        2.665        5.129        2.301
Estimates              5.093        2.265        4.759        1.931
North and test         4.793        1.965        4.479        1.651
Shift mode             25.123       22.295       25.123       22.295
=====================  ===========  ===========  ===========  ===========

The derates take 0.071 ns from each budget against an underated one at the
same insertion delay, and the path's own delays may take the budget divided
by 1.05. The minimum input delay is 0 ns, so at the fast corner every input
path needs hold padding of about the insertion delay to its port flip-flop.

The FFT link is the tight one (7.27 - 4.73 - 0.22 = 2.32 ns). ``fft_ready``
comes straight from a flip-flop placed at its pin, with a twin flip-flop
driving the internal loads, and its clock branch may be early within the
500 ps window. In the sign-off of run r06 that flip-flop's clock arrives at
1.401 ns (1.471 ns late), and its clock-to-output, two inverters and the
output buffer take 0.683 ns with the derate, so the output path has::

    2.32 - 1.471 - 0.683 = +0.166 ns

This is the worst port path of run r06 at the slow corner, and only one
endpoint inside MAC 1 has less (+0.148 ns).

In release 1.1 the routed ECO (section 10.6) gives that flip-flop its
clock from the leaf buffer's input net. In the sign-off of run r18 its
clock arrives at 1.341 ns against a mean of 1.497 ns over the port
flip-flops, and ``fft_ready`` is the worst path of the block at
+0.252 ns. ``est_ready`` and ``corr_ready`` drive only the load enable of the port
register and the read pointer of the buffer. The pointer also selects the
next word into the port register, so ``est_ready`` passes the buffer's read
multiplexer. That path has +0.216 ns in run r06, and about 2.7 ns of it
are hold-padding cells for the fast corner. The worst FFT input path has
+0.189 ns.

At 150 MHz the FFT link leaves 2.106 ns, 0.214 ns less, and release 1.4's
``fft_ready`` path (+0.206 ns in run r25) would miss by about 0.01 ns. The
flow's clock stage therefore clocks a late output port flip-flop early up
the existing tree, no earlier than 0.40 ns before the port flip-flops'
mean arrival at the slow corner, inside the sign-off's window of 0.5 ns.
The input port flip-flops stay at the mean, because clocking them late
would raise it. ``fft_ready``'s path from its clock pin takes about
0.68 ns, so it needs a clock near 1.4 ns, about 0.5 ns ahead of the mean.
Its flip-flop is the one listed timing offset, in both configurations,
and may climb the same tree by up to 0.9 ns. No branch from the clock
root is added (design review, section 12, S1).

In the flow's final report of run r29 that flip-flop's clock arrives at
0.974 ns against a mean of 1.711 ns over the port flip-flops, 0.737 ns
ahead (0.920, 1.634 and 0.714 ns in run r27f, before the flow's
extraction took the LEF's via resistance). The sign-off gives
``fft_ready`` +0.540 ns at 150 MHz and +0.754 ns at 137.5 MHz. Its data
input now binds too, because a packet's last word reaches it through the
FFT inputs' hold padding, and has +0.554 ns and +1.075 ns.

12.3 SRAM read path
===================

Over the kit's Liberty tables, the SRAM clock-to-output at the slow corner
is 5.02 to 5.44 ns (256 x 32), 5.04 to 5.46 ns (256 x 64) and 5.15 to
5.57 ns (256 x 48), and 1.84 to 2.05 ns at the fast corner. With the read
register at the pins and about 0.15 ns of register setup, the window memory
leaves::

    7.27 - 0.22 - 5.57 - 0.15 = 1.33 ns

before the 5% late derate on the macro (0.28 ns) and the wire, so about
1.0 ns of slack remains. This figure rests on the kit's Liberty model of the
macro and is an estimate. In run r06, with extracted wires and propagated
clocks, no functional path has less than +0.148 ns at the slow corner, so
the read paths meet with at least that. At 150 MHz the same sum is::

    6.666 - 0.22 - 5.57 - 0.15 = 0.73 ns

before the derate and the wire, so about 0.45 ns remains at the table's
worst entry, and the read stays one cycle. At 160 MHz (6.25 ns) the sum
would be 0.31 ns, and the derate would leave almost nothing for the wire.

Setup at the address, data and mask pins is small or negative, but hold
at ``A_DIN`` and ``A_BM`` reaches 1.25 ns and at ``A_ADDR`` 1.38 ns at the
slow corner, so the input side needs hold padding. ``A_MEN`` and ``A_WEN``
need 0.31 to 0.97 ns of setup in the slow views of the 256 x 48 and
256 x 64 macros. An advanced SRAM clock is therefore bounded by the slack
of the select and write-enable paths at the grade's period, not by the
address and data pins alone. No SRAM clock is advanced at either grade.

12.4 Buffers and registers
==========================

The storage sizes derived from the pipeline are listed below.

==========================  ==============  ===========================================
Storage                     Size            Derivation
==========================  ==============  ===========================================
Register file               16 x 36 bits    one complex value per entry, 16 to 32
Estimate buffer             18 x 74 bits    credits for every carrier in flight
FFT port register           2 x 26 bits     holds a word taken under the registered
                                            ready while a burst start waits
Correction buffer           2 x 32 bits     port register and one spare
Phase-slope bank            12 x 24 bits    previous symbol's slots, mode 3
Phase-slope queue           2 x 54 bits     closest slots 3 carriers apart, in pairs
Tracker valid flags         144             one per position, mode 3
Tracker write-back queues   2 x 4 x 72      address and word, written in the two
                                            cycles of a frame without a read
==========================  ==============  ===========================================

The estimate buffer holds 12 + 12 + 18 + 18 + 9 + 1 + 4 = 74 bits per
carrier. Its depth and ``fft_ready``'s credits are one figure, derived from
the whole distance between the framing register and the east port
register. At one carrier per cycle with ``est_ready`` high, a carrier is
counted from the framing register (edge 1) until it enters the east port
register (edge 15), which is 14 carriers. The count also holds the word in
the FFT port register and the word that can arrive under the registered
ready, and a carrier in the east port register stays counted for one more
cycle, because its credit returns through a register. That is 17 at full
rate. ``fft_ready`` stays high only while the count is below the credits,
so 18 is the least depth at which full rate never stalls on credits and a
mode-3 symbol is accepted in 432 cycles. When ``est_ready`` falls, every
counted carrier has an entry, so none is lost.

Of the 14 edges of that distance, TRACKER_DELAY = 7 are the tracker's and
7 are the pilot extractor's, the interpolator's and the east port
register's.
The RTL writes the depth as TRACKER_DELAY + 11, which follows a stage in
the tracker and no other. A stage added anywhere between the framing
register and the east port register lengthens the distance by one
carrier, and the depth and the credits must grow by one with it.

===============
13 Test Cases
===============

13.1 File formats
=================

The testbench cases are written by the reference model's case generator,
one folder per case. Every file is plain hexadecimal for ``$readmemh``, one
item per line, most significant bit first. The files are listed below.

=================  ======  ====================================================
File               Digits  Fields, MSB first
=================  ======  ====================================================
``fft_in.hex``     9       2'b0, gap[7:0], first, config, re[11:0], im[11:0]
``sample_in.hex``  8       gap[7:0], re[11:0], im[11:0]
``est_out.hex``    19      2'b0, kind[3:0], first, index[8:0], channel_im[17:0],
                           channel_re[17:0], carrier_im[11:0], carrier_re[11:0]
``corr_out.hex``   8       frequency[15:0], timing[15:0]
``sync_out.hex``   7       1'b0, locked, timing[9:0], frequency[15:0]
``counts.hex``     8       six lines: the line counts of the five files above,
                           then the final status {20'b0, error[3:0], 2'b0,
                           mode[1:0], 2'b0, guard[1:0]}
``start_out.hex``  8       index of a sample that ``sync_symbol_start`` marks,
                           0 for the first line of ``sample_in.hex``, one line
                           per pulse in increasing order
``ready_in.hex``   8       release 1.3: a ``corr_ready`` change, level[3:0],
                           burst[11:0], edge[15:0], one line per change
``lost_out.hex``   8       release 1.3: a burst whose correction word finds
                           both buffer entries full and replaces the spare
=================  ======  ====================================================

The gap of an input word is the number of idle cycles that the testbench
inserts before offering it (0 is back to back). A stall run may add more.

13.2 Expected outputs
=====================

The expected outputs depend only on the order of the input words, never on
their cycle timing. ``est_out.hex`` lists every carrier of every complete
burst in order. ``corr_out.hex`` lists the correction words in order, and a
burst's word follows its last carrier. ``sync_out.hex`` holds the sequence
of distinct successive values of ``sync_locked``, ``sync_timing`` and
``sync_frequency``, beginning with the value after reset (all 0). A
correlator clear adds an entry of 0 unless the status was 0 already.
``start_out.hex`` lists the samples whose pulse section 4.2 defines, and its
line count is the number of pulses. In release 1.2 the model never sets
``sync_error[2]``, so every case assumes that ``corr_ready`` is never low for
two whole bursts. Since release 1.3 the model holds the two-entry
correction buffer.
A case with ``ready_in.hex`` drives ``corr_ready`` itself: each change takes
effect at the given edge after the edge that accepts the last TMCC or AC1
carrier of the given burst, counted from 1 after the reset, and
``corr_ready`` is high before the first change. The changes are counted in
bursts and not in cycles, because back-pressure on the other links moves
the bursts. ``corr_out.hex`` then lists only the words that leave the port,
and ``lost_out.hex`` the bursts whose word replaced the spare. The stalls run
plays such a case, corr_hold, after the workload case.
The generator sends the pilot value on carrier 0 in every symbol. Every case
takes its own fixed seed, and after every correlator clear its sample stream
lasts at least the lock time of section 4.2. A stream that does not lock
within it is kept, and the case list names it as a miss.

The model merges the two input streams by their nominal acceptance cycle.
The first transfer on either link is at cycle 4, a word is offered its gap
after the previous acceptance, ``fft_ready`` is low for the 24 settle cycles
after a burst's last carrier and after a packet's LAST word, and samples are
at least 2 cycles apart. An FFT word goes first on a tie. The generator
keeps every correlator clear at least 96 cycles from any sample and fails
otherwise, so the merge order holds for any testbench whose timing is within
96 cycles of the nominal one. A packet that clears the correlator after the
samples have started has its LAST word in the middle of a 256-cycle pause of
the sample stream.
