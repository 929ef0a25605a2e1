.. ------------------------------------------------------------
.. r09_corner_parasitics.rst: wires by corner, margins from correlation
.. ------------------------------------------------------------

=============================================
r09 Wire Parasitics by Corner and Margins
=============================================

1 Run
=====

Runs r09a to r09g rebuilt the layout of release 1.0 (RTL of commit
f1e5c5d) from the floorplan on, and ran the sign-off's slack check alone
on each (``signoff run --only slack``). The release flow repaired timing
on the platform's nominal wires, while the sign-off extracts them at
nominal and takes 1.12 times their capacitance at the slow corner and 0.88
times at the fast one, with nominal resistance. A setup margin of 250 ps
stood in for the difference.

The flow now writes every endpoint's worst slack at each stage report and
at the last repair, and ``make slack-correlation`` holds these against the
sign-off's endpoint slack, setup at the slow corner and hold at the fast
and the slow corner. The correlation's own test (``make
slack-correlation-test``) fails on a flow table with an unreadable slack,
one without its hold section, one with rows cut out, and a sign-off table
without its worst hold row.

The runs are listed below. Each sign-off folder lies under
``build/signoff``.

=====  ========================================  ======  ======  =======  =======  ==================
Run    Flow                                      Setup   Hold    Setup    Hold     Sign-off folder
                                                 margin  margin  slow     fast
=====  ========================================  ======  ======  =======  =======  ==================
r09a   release 1.0, nominal wires                0.25    0.10    +0.148   +0.040   ``corr_before``
r09b   wires by corner, tree on scaled wires     0.25    0.10    -0.016   +0.004   ``corr_after``
r09c   wires by corner, tree on nominal wires    0.25    0.10    +0.089   +0.045   ``corr_e3``
r09d   as r09c                                   0.11    0.13    +0.178   +0.030   ``corr_e4``
r09e   as r09c                                   0.11    0.14    +0.019   +0.045   ``corr_hold_0.14``
r09f   as r09c, committed                        0.11    0.15    +0.102   +0.056   ``r09f_slack``
r09g   as r09c                                   0.11    0.16    +0.059   +0.075   ``corr_e5``
=====  ========================================  ======  ======  =======  =======  ==================

Run r09a reproduced release 1.0's layout and sign-off figures exactly.
Run r09b also failed hold at the slow corner (-0.005 ns at state memory
1's ``A_DIN[26]``), where the SRAMs' hold times are the longest.

2 Clock tree
============

In run r09b the tree builder saw the slow corner's scaled wires and added
a tenth level (path depth 7 to 10 against 6 to 9). The port registers'
mean clock arrival at the slow corner rose from 1.403 to 1.555 ns, and
``fft_ready`` paid all of it. The estimated clock latency already exceeds
the extracted one by 0.2 to 0.3 ns at the slow corner (1.615 against
1.417 ns at a carrier-input register in run r09a, 1.871 against 1.573 ns
in run r09b), and the clock-wire setting does not reach the global-route
estimates. From run r09c on, the tree is built on nominal wires and every
other step on wires scaled by corner.

3 Correlation
=============

The flow's final report against the sign-off, at the 50 worst endpoints of
either report, is summarized below (flow less sign-off, in ps, functional
mode).

===================  ====================  ====================  ====================
Check                r09a, mean / worst    r09c, mean / worst    r09f, mean / worst
===================  ====================  ====================  ====================
Setup, slow          +29.9 / +185.2        -29.3 / +87.0         -34.8 / +105.3
Hold, fast           +22.0 / +60.4         +4.6 / +32.3          +6.8 / +34.4
Hold, slow           -13.5 / +57.1         +6.9 / +49.3          +7.0 / +52.7
===================  ====================  ====================  ====================

Over all endpoints the setup difference fell from a mean of +52.8 ps
(-95 to +392 ps) to -10.2 ps in run r09b. In run r09c the only endpoints
where the flow read more setup than the sign-off were output ports (+48 to
+87 ps). Internal and input-register paths read 4 to 80 ps less. In the
shift mode the worst 50 setup endpoints went from +122.4 ps to -10.3 ps on
average.

The last repair works on global-route estimates, which correlate far
worse. At the worst endpoints of run r09c they read setup 336 ps below the
sign-off on average. The carrier-input registers, however, read up to
356 ps above it, because their paths gain the overestimated capture
latency. Hold at the SRAM data inputs read up to 88 ps above the sign-off
at the fast corner, for the same reason and because the estimated data
wires are slower than the routed ones. On the layout of run r09b the worst
FFT input path read its clock at 1.693 ns in the estimate and 1.423 ns
extracted, with the data path within 9 ps.

4 Margins
=========

The setup margin follows the final report, since repair's own view of the
internal paths is pessimistic. Its worst excess over the sign-off in run
r09c was 87 ps, so with 23 ps of guard repair keeps 110 ps. At 250 ps the
target was out of reach at ``fft_ready``, and repair then left that port at
+0.089 ns in run r09c, where a reachable target gave +0.096 to +0.178 ns.

Hold is repaired only on the estimates, which read the SRAM data inputs up
to 88 ps above the sign-off. In runs r09d to r09g the sign-off's hold at
the fast corner was the margin less 85 to 100 ps, so 150 ps leaves about
+0.05 ns. The 160 ps of run r09g padded the ``est_ready`` input until its
setup fell to +0.059 ns.

5 Result
========

The committed flow (run r09f) passes the slack check in both modes at every
corner. The figures against release 1.0 are listed below.

===================================  ================  ================
Figure                               r09a (1.0)        r09f
===================================  ================  ================
Setup slack, slow (ns)               +0.148            +0.102
Hold slack, fast (ns)                +0.040            +0.056
Hold slack, slow (ns)                +0.217            +0.311
Shift setup, hold (ns)               +17.39, +0.079    +18.53, +0.126
Worst setup endpoint                 MAC 1 product     ``fft_ready``
``fft_ready`` flip-flop clock (ns)   1.472             1.502
Design area after routing (um2)      1,345,491         1,369,100
===================================  ================  ================

Hold keeps release 1.0's figure and setup does not. The worst setup
endpoint is now ``fft_ready``, whose slack follows its flip-flop's clock
arrival on the new placement (the sign-off's late arrival at the slow
corner, derates included, in the table). The next worst endpoint, an FFT
input register, has +0.176 ns.

6 Open
======

Across runs r09d to r09g the worst setup endpoint moved between
``fft_ready``, the FFT inputs and ``est_ready``, and setup scattered from
+0.019 to +0.178 ns with the hold margin alone. These port paths are timed
from the clock pin, so repair sees them through the overestimated clock
latency. In runs r09d and r09f the final report's excess at output ports
reached 94 and 105 ps, above the 87 ps that set the setup margin. No run
was made at 120 ps. Repair after detailed routing on extracted wires, or
clock-net estimates fitted to extraction, would close the gap. Neither is
done here.
