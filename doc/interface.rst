.. ------------------------------------------------------------
.. interface.rst: oneseg_sync ports, links and registers
.. ------------------------------------------------------------

=====================================
oneseg_sync Interface Description
=====================================

========
1 Ports
========

oneseg_sync has one clock, one reset, four valid/ready links, a status group
and the scan ports. Every output comes straight from a flip-flop. Every data
and valid input goes straight into a register, with only its load enable
ahead of it. While the block is in reset every output is 0, except
``sync_mode`` and ``sync_guard``, which show the reset mode 3 and guard
code 3. The ports are
listed by edge in the tables below, with signed values in two's complement.

The FFT link on the west edge carries carriers and configuration words.

================  ====  =====  ===================================================
Port              Dir   Bits   Description
================  ====  =====  ===================================================
``fft_valid``     in    1      word offered
``fft_ready``     out   1      word accepted at the next rising edge if valid
``fft_re``        in    12     carrier real part, Q1.11, or payload W[23:12]
``fft_im``        in    12     carrier imaginary part, Q1.11, or payload W[11:0]
``fft_first``     in    1      carrier 0 of a burst
``fft_config``    in    1      the word is a configuration word, not a carrier
================  ====  =====  ===================================================

The sample link on the west edge carries the time-domain samples.

================  ====  =====  ===================================================
Port              Dir   Bits   Description
================  ====  =====  ===================================================
``sample_valid``  in    1      sample offered
``sample_ready``  out   1      sample accepted at the next rising edge if valid
``sample_re``     in    12     sample real part, Q1.11
``sample_im``     in    12     sample imaginary part, Q1.11
================  ====  =====  ===================================================

The estimate link on the east edge carries every carrier of every burst with
its channel estimate, toward the equalizer.

===================  ====  =====  ================================================
Port                 Dir   Bits   Description
===================  ====  =====  ================================================
``est_valid``        out   1      estimate word offered
``est_ready``        in    1      estimate word taken at the next rising edge
``est_carrier_re``   out   12     the carrier as received, Q1.11
``est_carrier_im``   out   12     the carrier as received, Q1.11
``est_channel_re``   out   18     channel estimate, s2.16, scaled by 4/3
``est_channel_im``   out   18     channel estimate, s2.16, scaled by 4/3
``est_index``        out   9      carrier index, 0 to K-1
``est_first``        out   1      ``est_index`` is 0
``est_kind``         out   4      [2:0] kind: 0 data, 1 scattered pilot,
                                  2 continual pilot, 3 TMCC, 4 AC1.
                                  [3] estimate unusable (channel is 0)
===================  ====  =====  ================================================

The correction link and the status group on the north edge go to the front
end.

=====================  ====  =====  ================================================
Port                   Dir   Bits   Description
=====================  ====  =====  ================================================
``corr_valid``         out   1      correction word offered
``corr_ready``         in    1      correction word taken at the next rising edge
``corr_frequency``     out   16     carrier-frequency loop output, signed, LSB 2 pi / 2^16 per symbol
``corr_timing``        out   16     sampling-clock loop output, signed, LSB 2 pi / 2^16 per 256 carriers
``sync_locked``        out   1      symbol timing locked
``sync_symbol_start``  out   1      one-cycle pulse at the start of each symbol while locked
``sync_timing``        out   10     peak phase in the symbol period, 0 to N+G-1
``sync_mode``          out   2      active mode, 1 to 3
``sync_guard``         out   2      active guard code, 0 to 3
``sync_frequency``     out   16     fractional frequency offset, signed,
                                    2^16 = one carrier spacing
``sync_error``         out   4      sticky error bits (section 5)
=====================  ====  =====  ================================================

The clock, reset and scan ports are on the south edge.

================  ====  =====  ===================================================
Port              Dir   Bits   Description
================  ====  =====  ===================================================
``clk``           in    1      137.5 MHz, or 150 MHz at the faster grade
``rst_n``         in    1      reset, active low, asynchronous assertion
``scan_en``       in    1      scan shift enable, opens every clock gate
``scan_mode``     in    1      scan mode: SRAMs off, reset synchronizer bypassed
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs (tied low before stitching)
================  ====  =====  ===================================================

===============
2 Port Timing
===============

Every budget counts from the rising edge at the ``clk`` pin, because the chip
balances its tree to the macro's clock pin. The block has two speed grades,
137.5 MHz (7.27 ns) and 150 MHz (6.666 ns), from one layout. The budgets at
the slow corner (1.08 V, 125 C) are listed below. Each applies to the
inputs' input delay and the outputs' output delay alike. The minimum input
and output delays are 0 ns. Inputs are driven by ``sg13g2_buf_4`` and
outputs drive 25 fF. The setup uncertainty is 0.22 ns and the hold
uncertainty 0.05 ns in both modes and at both grades.

===========================  ======  ==============  ==============
Ports                        Mode    137.5 MHz (ns)  150 MHz (ns)
===========================  ======  ==============  ==============
``fft_*``                    func    4.73            4.34
``sample_*``                 func    2.90            2.66
``est_*``                    func    3.30            3.03
``corr_*``, ``sync_*``       func    3.60            3.31
other ports                  func    3.60            3.31
all ports                    shift   16.0            16.0
===========================  ======  ==============  ==============

The shift mode's period is 40 ns at both grades. At 150 MHz each link
keeps its share of the period, rounded up to 10 ps. The time left inside
the block is shorter on every link than at 137.5 MHz, and hold is the
same at both grades.

The input delay is the time after the edge at which an input is stable at
its pin. The output delay is the time before the next edge at which the
receiver needs an output stable at its pin. The FFT's last butterfly stage
is unregistered, and the FFT samples ``fft_ready`` inside its own stage
logic, which is why both FFT budgets take 65% of the period.

=========================
3 Links and Handshakes
=========================

3.1 Transfer rule
=================

A word is transferred at a rising edge of ``clk`` at which both valid and
ready are high. A sender that raises valid keeps the word and valid stable
until the transfer. A receiver may raise and lower ready at any time, and
the block's ready outputs never depend combinationally on an input. The
block's ``est_ready`` and ``corr_ready`` inputs drive only the load enable of
the port register and the read pointer of the buffer behind it, so a word is
neither lost nor repeated, and a word can be taken at every edge.

3.2 FFT link
============

Carriers of one burst are normally offered in consecutive cycles, from the
word with ``fft_first`` high to carrier K-1. ``fft_ready`` is high in every
cycle of a burst unless the estimate buffer has no credit left (section 3.4),
or, after an idle cycle before carrier K-1, in every other cycle until K-1 is
taken. With ``est_ready`` high a mode-3 burst of 432 carriers offered in
consecutive cycles is therefore accepted at 432 consecutive edges. Gaps in
``fft_valid`` inside a burst are allowed, but they delay the estimates
(specification, section 6).

While only carrier K-1 is still to come, the framing logic decides
``fft_ready`` as if a word arrived under it in every cycle, so that no word
of the next burst is taken before the settle time. After an idle cycle there
it is low at every other edge until K-1 is taken, and a K-1 offered in a low
cycle waits one more edge. A configuration word offered there is discarded
and takes the next edge at which ``fft_ready`` is high, like a carrier, so
one word just before K-1 counts as such an idle cycle, and n words there
delay K-1 by 2n cycles. The following sketch shows the edges when carrier
K-2 is taken at edge a and K-1 is offered from the cycle after edge a+1::

    edge       a     a+1   a+2   a+3
    fft_valid  1     0     1     1
    fft_ready  1     1     0     1
    transfer   K-2   -     -     K-1

With two idle cycles K-1 is offered at a+3 and taken there. With three it is
offered at a+4, where ``fft_ready`` is low, and taken at a+5. With two
words offered back to back from the cycle after edge a, and K-1 after
them, the words are taken at a+1 and a+3 and K-1 at a+5; with three words
K-1 is taken at a+7.

After the edge that accepts a burst's last carrier or a packet's LAST word,
``fft_ready`` is low at the next 25 edges. This settle time is
SETTLE_CYCLES = 24 cycles in the framing logic. At the 26th edge
``fft_ready`` is high unless the estimate buffer has no credit left, and
that edge accepts the next word if it is offered. The following sketch
shows the edges after the last carrier of a burst::

    edge       a     a+1   a+2   ...   a+25   a+26
    fft_ready  1     0     0     ...   0      1
    transfer   K-1   -     -     ...   -      next word

The tracker's prefetch never holds ``fft_ready``. The tracker restarts it at
the fourth edge after a burst's last carrier, and at the second or third
edge after a LAST word whose packet changes its settings or clears it,
inside the settle time.

After reset, carriers are discarded until a complete configuration packet
has been accepted, and then until the next carrier with ``fft_first`` high
(specification, section 3.1). Discarded carriers are still transferred.
They produce no estimate word.

3.3 Sample link
===============

``sample_ready`` falls for one cycle after every transfer, so the link
carries at most one sample every two cycles. The front end delivers about
one sample every 270 cycles (512 samples per 1,008 us in mode 3).
``sample_ready`` is also low while a correlator clear is waiting for the
samples already accepted to leave the correlator pipeline and for the last
block's angle. The samples accepted up to the second edge after the edge
that accepts the packet's LAST word belong to the old setting (section 7),
and ``sample_ready`` is loaded low at that second edge. It is loaded high
again at the fourth edge after the LAST word when no sample is left in the
correlator pipeline. Otherwise it is loaded high at the 15th edge after the
last sample of the old setting, at the 30th when that sample ends a block,
because the clear waits for the block's angle, and at an edge in between
while an earlier block's angle is still being formed. A clear therefore
holds ``sample_ready`` low at no more than 30 edges in a row, the pacing
cycle after the last sample included, and it is high again by the 32nd
edge after the LAST word. An offered sample is accepted at most 31 edges
after the last one.

A clear that reaches the correlator while an earlier clear still waits, or
in the cycle in which that wait ends, ends with it. The correlator restarts
once, with the settings then in force, which are the later packet's, and no
sample is accepted in between. With its LAST word accepted three edges
before that release, ``sample_ready`` is loaded high at the third edge after
the LAST word; with its LAST word accepted earlier in the wait, at the
fourth to sixth edge after it. A second packet whose clear reaches the
correlator in the cycle after that release, with its LAST word accepted 28
edges after the last sample, starts a new wait with nothing left in the
pipeline. ``sample_ready`` is then loaded high at the fourth edge after that
LAST word, and the two holds join into 32 edges in a row.

3.4 Estimate link and credits
=============================

Every carrier of a burst leaves on the estimate link, in order, exactly once,
whatever ``est_ready`` does. ``est_valid`` may stay high across edges at
which ``est_ready`` is low, and the word then stays unchanged. The block
counts every carrier in flight against a buffer of 18 entries and lowers
``fft_ready`` before that count would exceed the buffer, so back-pressure on
the east link reaches the FFT link without loss. With ``est_ready`` low, at
most 19 carriers are accepted on the FFT link and not yet taken on the
estimate link: the 18 entries and the east port register. With
``est_ready`` held high and a burst offered in consecutive cycles, every
estimate is taken exactly 16 edges after its carrier was accepted
(specification, section 6).

3.5 Correction link
===================

One correction word is produced per burst, from the second burst after a
clear of the phase-slope estimator on. It is loaded into the buffer at the
46th edge after the edge that accepts the burst's last TMCC or AC1 carrier
(carrier 79, 178 or 407 in modes 1, 2 and 3), and ``corr_valid`` rises at
that edge when the buffer is empty. Words leave through a two-entry buffer, so
two words can wait while ``corr_ready`` is low. A third word finds both
entries full, replaces the waiting word in the spare entry and sets
``sync_error[2]``. The offered word does not change while ``corr_valid`` is
high, so after ``corr_ready`` has been low across three or more words the
front end receives the first of them and then the newest. In release 1.2
the third word was dropped, and the first and second left in order.

3.6 Status outputs
==================

``sync_locked``, ``sync_timing`` and ``sync_frequency`` change together, at
most once per block of B periods of N + G samples (specification, section
4.1), and return to 0 on every correlator clear. A checker must compare the
sequence of distinct successive values of the three, not their cycle timing.

``sync_symbol_start`` marks every sample whose phase in the symbol period is
one after the held timing, (T_lock + 1) mod (N + G), which is the first
sample of a guard interval. It marks only samples accepted after the last
sample of the block that locked, and none after a correlator clear until
the next lock. For such a sample it is loaded at the 13th edge (D = 13)
after the edge that accepts the sample, and is high for that one cycle::

    edge                 a        a+1   ...   a+12   a+13   a+14
    sample transfer      marked   -     ...   -      -      -
    sync_symbol_start    0        0     ...   0      1      0

The pulses therefore depend only on the order of the samples. They can come
before ``sync_locked`` rises, which waits for the locking block's angle.

``sync_mode`` and ``sync_guard`` follow the configuration registers and
change only at a packet's LAST word, at the first edge after the edge that
accepts it.

==========================
4 Configuration Packets
==========================

4.1 Word format
===============

A configuration word is an FFT link transfer with ``fft_config`` high. Its
24-bit payload is W = {``fft_re``, ``fft_im``}. ``fft_first`` is ignored on a
configuration word. The payload fields are listed below.

=========  =========  =====================================================
Bits       Field      Meaning
=========  =========  =====================================================
W[23]      LAST       last word of the packet
W[22:20]   ADDRESS    register address, 0 to 7
W[19:16]   reserved   ignored
W[15:0]    DATA       register data
=========  =========  =====================================================

4.2 Registers
=============

The registers are listed below. Fields not listed are ignored. NOISE,
PROCESS and RATE_GAIN are u0.16 and LOOP_GAINS holds four right-shift
counts.

=====  ==========  =========  ===========================================  ========
Addr   Name        Bits       Field                                        Reset
=====  ==========  =========  ===========================================  ========
0      MODE_GUARD  [1:0]      mode 1 to 3, 0 keeps the active mode         3
                   [3:2]      guard code: 0 = 1/32, 1 = 1/16, 2 = 1/8,     3
                              3 = 1/4 (always written)
1      SYMBOL      [1:0]      symbol phase s of the next burst             0
2      NOISE       [15:0]     measurement noise R, at least 0x001F         0x0200
3      PROCESS     [15:0]     process noise q                              0x0400
4      RATE_GAIN   [15:0]     rate gain g, 0x1E00 to 0x4F00                0x2666
5      LOOP_GAINS  [3:0]      frequency kp shift                           2
                   [7:4]      frequency ki shift                           5
                   [11:8]     timing kp shift                              3
                   [15:12]    timing ki shift                              7
6      CONTROL     [0]        reacquire, one-shot                          0
                   [1]        clear ``sync_error``, one-shot               0
7      reserved               ignored, a LAST word here ends the packet
=====  ==========  =========  ===========================================  ========

The operating range of RATE_GAIN holds at the reset NOISE and PROCESS
(specification, section 3.3). Below it the rate pulls in more slowly, so an
80 Hz channel is acquired after symbol 40, and 0 leaves the rate at 1.0.
Above it noise on the rate raises the tracking error above the
specification's bound, and from about 0x6666 on the rate restarts at 1.0
again and again, so positions between pilots are predicted as if they had
no rate. The second observation from the same symbol's pilots (section 3.3)
then still holds the estimate at about -17 dB on one 80 Hz path, against
about -1 dB for the prediction alone. Every value is accepted, and the
block and the reference model agree at every value.

4.3 Packet rules
================

Words are staged in the order of acceptance and take effect together when
the packet's LAST word is accepted, not at the next ``fft_first``. A packet
is accepted only outside a burst, that is after reset or while waiting for
``fft_first``. The rules are:

* An address written twice in one packet keeps the later data.
* Staged words stay staged until a LAST word, also across a burst. A word
  discarded inside a burst is not staged.
* A MODE_GUARD write with the mode field 0 changes only the guard.
* A mode or guard equal to the active one is no change.

When the LAST word is accepted, the registers take the staged values, and
then the clears below act together. Each clear strobe reaches its unit one
cycle after the LAST word leaves the port register.

=======================  ===========================================================
Cause                    Effect
=======================  ===========================================================
SYMBOL written           symbol phase of the next burst = SYMBOL
mode change              tracker valid flags, the tracker's activity sums (A, B
                         and N), phase-slope flag and correlator cleared,
                         symbol phase of the next burst = SYMBOL register
guard change             correlator cleared
reacquire                tracker valid flags, the tracker's activity sums,
                         phase-slope flag and both PI integrators cleared,
                         correlator cleared
clear error              ``sync_error`` cleared
=======================  ===========================================================

A correlator clear returns the sample counter, running sum, fill state,
block index, peak search, lock and slip counters, internal lock flag and
the status outputs to their reset values. It does not touch delay memory 1,
whose block sums are written without a read in the first period of every
block.
Every packet is followed by the settle time of section 3.2, which lets every
clear act before the tracker prefetches the next burst's first positions.

=================================
5 Status and Sticky Error Bits
=================================

``sync_error`` holds four sticky bits. Each is set within two cycles of its
event and stays set until a packet with CONTROL[1] is accepted or the block
is reset. An event in the same cycle as the clear sets its bit. A clear of
``sync_error`` clears bits 0 and 1 at the second edge after the edge that
accepts the LAST word and bits 2 and 3 at the third. The clears act together
inside the block (section 4.3), but bits 2 and 3 are registered copies of
flags in the correction loops and the correlator, so the port shows them
cleared one edge later and the word partly cleared for one cycle. The bits
are listed below.

=====  ===================  ================================================  ===============
Bit    Name                 Set when                                          Data effect
=====  ===================  ================================================  ===============
0      config in burst      a configuration word is accepted inside a burst   word discarded
1      framing              a carrier with ``fft_first`` high is accepted     taken as the
                            at an index above 0                               next carrier
2      correction lost      a correction word finds both buffer entries       older spare word
                            full                                              replaced
3      timing slip          the fourth consecutive block whose candidate      lock is held
                            does not agree with T_lock, and every further
                            one
=====  ===================  ================================================  ===============

==========================
6 Reset at the Ports
==========================

``rst_n`` must be low for at least 4 rising edges of ``clk``. While it is low,
and until the internal reset is released two edges after ``rst_n`` rises,
every ready and valid output is low and no transfer takes place on any link.
The first transfer on the FFT or sample link can take place at the fifth
rising edge after ``rst_n`` rises. The configuration registers take the reset
values of section 4.2, ``sync_error`` is 0, and the status outputs are 0
apart from ``sync_mode`` (3) and ``sync_guard`` (3).

=========================
7 Concurrent Requests
=========================

Several requests can meet on one address or resource in the same cycle or
sample. The outcome of each case, or the fact that the order is free, is
given in the following table.

=====================================  ================================================================
Case                                   Outcome
=====================================  ================================================================
Register-file read and write of one    The read returns the value before the write. A read in the
entry in one cycle                     next cycle returns the new value through the bypass from the
                                       write register, and later reads take it from the entry.
Two writes to one register-file        Write port 1 wins, in the entry and in the bypass.
entry in one cycle
Delay-line read and write in one       The read of x[n-N] comes first and returns the old word. x[n]
sample                                 is written at the same address in the next cycle.
Window read and write in one sample    The read of p[n-G] comes first and returns the old word. p[n]
                                       is written at the same address in the next cycle.
Accesses of two samples                Never meet, because samples are at least two cycles apart.
Tracker state read and write           Never in the same cycle. Reads take the first cycle of a
                                       three-cycle frame, and writes wait in a four-entry queue per
                                       memory for the other two. A position is read before its own
                                       write-back in the same burst, and the queues empty long before
                                       the next burst reads it.
Configuration change while a           No packet is accepted inside a burst, and the packet after a
symbol is in flight                    burst waits for the settle time, by which every carrier has
                                       left the tracker and the interpolator. Estimates already in
                                       the buffer keep their values. A pending correction step uses
                                       the gains of its own burst, and a reacquire waits for that
                                       step before it clears the integrators.
Configuration change while samples     Samples accepted up to the second edge after the edge that
are in flight                          accepts the LAST word belong wholly to the old setting.
                                       ``sample_ready`` is then low until the clear is done, and
                                       later samples belong to the new setting.
Packet word inside a burst             Discarded, not staged, ``sync_error[0]`` set. The burst and
                                       its estimates are unchanged.
``fft_first`` inside a burst           ``sync_error[1]`` set, and the carrier is the next carrier of
                                       the running burst.
Incomplete packet before a burst       The burst starts at ``fft_first``. The staged words wait for
                                       a later LAST word.
Error event and error clear in one     The bit is set.
cycle
Correction word into a full buffer     The new word replaces the spare entry's word and
                                       ``sync_error[2]`` is set. The offered word stays, and the new
                                       word leaves after it. Release 1.2 dropped the new word.
Correction word and a pop in one       The spare word moves to the port register and the new word
cycle, both entries full               into the spare. Nothing is lost and no flag is set.
Mode change and reacquire in one       Both sets of clears act together.
packet
Carrier and sample in one cycle        Independent, the order is free.
Reset during a transfer                A transfer completes only at an edge before ``rst_n`` falls.
                                       Every word accepted and not yet delivered is lost. Every
                                       ready and valid output falls as ``rst_n`` falls, so a
                                       neighbour that samples near that moment can see an
                                       incomplete handshake. The chip must reset the neighbours with
                                       the block.
=====================================  ================================================================
