.. ------------------------------------------------------------
.. r20_gated_rtl.rst: first clock-gated RTL of release 1.2
.. ------------------------------------------------------------

Run r20: first clock-gated RTL of release 1.2
=============================================

Release 1.1 draws 66.5 mW on the sign-off's workload (run r19), and the
flip-flops and the clock network take 83% of it (specification, section
11.2). Release 1.2 gates the register groups of every unit as the
specification's section 11.5 describes. This run checks the first gated
RTL before layout, as the design review's finding P2 asks: the frozen
testbench, coverage and the mutant check, each with::

    signoff run signoff/oneseg_sync.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/rtlN

1 First draw (r20a, commit 86dec90)
===================================

All twelve runs of the frozen testbench passed bit-exact, 432 carriers in
432 cycles, latency 16 (17 at most), 12,532 cycles. The mutant check
failed its bar for all modules, and not because of the testbench::

    FAIL  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

No mutant was proved equivalent, while release 1.1 had five. The proof's
model did not load::

    Line 283732: Cannot find the model for subcircuit $mem_v2.

Three arrays wrote their elements from different gated clocks, one gate
per element: the tracker's write-back queue entries, its position line
(``line_re``, ``line_im``) and the interpolator's alignment line. Yosys
reads such an array as one memory with a write port and a clock for each
element, which the proof cannot map to flip-flops. Each element became a
register of its own in its generate block, and the arrays only name them.
No bit of the function changed. The reciprocal unit's downward correction
(``remainder < 0``) was excluded from coverage. An exhaustive run of the
unit bench over all 126,976 operands of the clamped range, with a print in
that arm of a scratch copy, took it for none.

2 Second draw (r20b, commit 7c4df44)
====================================

The results of both draws are listed in the following table, with
release 1.1's for comparison.

=========================  =============  =============  =============
Item                       Release 1.1    r20a           r20b
=========================  =============  =============  =============
Bench runs passed          12 of 12       12 of 12       12 of 12
Lines covered              99.02%         99.08%         99.20%
Branches covered           98.66%         98.66%         98.80%
Mutants, all modules       29 of 30       23 of 30       28 of 30
Mutants, control logic     17 of 20       16 of 20       18 of 20
Proved equivalent          5              0              5
=========================  =============  =============  =============

The branches fell from 747 to 669, most of them the hold multiplexers
that the gates replace, and the uncovered ones from ten to nine, so r20a
reads 98.66% as before. Release 1.1 with r20b's exclusion would read
98.79%.

Four mutants survived r20b. Mutants 20 and 95 are release 1.1's survivors
22 and 97, drawn again from unchanged text, and the reasons given for them
in the design review's section 5 still hold. Mutant 13 (a stuck bit of the
correction loops' spare word) changes ``corr_frequency`` when correction
words are dropped, which no run of the frozen testbench does, and a new
unit bench of the correction loops catches it (76 failures on the mutant,
none on the RTL). Mutant 104 (``head_valid`` stuck at 1 in the tracker's
``predict_only``) changes no output, since the extra write is overwritten
by the position's first pilot before it is read, and the proof cuts the
state memories out. The tracker unit bench's new cases trip an RTL
assertion on it. The design review's section 5 gives both in full.

3 Not checked here
==================

Layout, power and the gate-level runs follow in run r21. From a random
start the gated RTL fails the frozen workload run with two of ten seeds in
the simulator (seeds 1 and 12), because a register behind a closed gate
sees no edge when the internal reset starts low, and so keeps its random
value. An asynchronous reset acts on its level in silicon, and the
sign-off's gate-level runs from three random starts and from all ones
passed on both netlists (run r21), so the weakness is listed and not
fixed.
