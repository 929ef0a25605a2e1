.. ------------------------------------------------------------
.. r28_release.rst: release 1.5 from a clean checkout
.. ------------------------------------------------------------

Run r28: release 1.5 from a clean checkout
==========================================

Commit 3d60256 holds release 1.5: the RTL frozen at commit 6fe241d, the
flow of run r27f, the recorded figures of both configurations and the
documents. It was cloned into an empty folder beside the lock, with an
empty build folder, and ``make signoff`` and then ``make
signoff-release`` ran there, one after the other, with nothing else
running on the machine but the drawing of the picture (under a minute,
at the start of ``make signoff-release``). Each runs the two
configurations side by side, seven threads each. Before them, CI
(``.ci/run`` with an empty HOME) passed alone in a fresh clone of the
same commit in 8.7 minutes.

1 Verdicts
==========

``make signoff`` took 44 minutes, with DRC at 2,265 and 2,371 s::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-release`` took 17 minutes and gave, at the release
bars::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check among the passed items of all four runs and every
project check passed after each. ``make signoff-release`` found the
layout already built and ran only the two sign-offs and the project
checks (DRC 828 and 846 s). At the release bars the mutant check counts
the design's own bench only and reads 28 of 30 and 17 of 20, with
survivors 14 and 108 beside release 1.4's 21, 95 and 104.

The rebuilt final DEF has the checksum of run r27f::

    edf6df81220f6783f4c68cc38dbd256ca58d1325217c0c2e6b42f85b5ab7b4fb  build/flow/results/final.def

The picture ``r28_routed.png`` was drawn from that DEF by ``make
record-picture`` in the release folder.

2 Sign-off excerpts
===================

Both configurations read the same layout, so every layout, logic and
function figure is the same in both runs. They differ in the period,
the port budgets, the benches' clock and so the power::

    oneseg_sync      setup_slack_ns=0.51063 hold_slack_ns=0.077233 power_mw=32.028
    oneseg_sync_150  setup_slack_ns=0.29663 hold_slack_ns=0.077233 power_mw=34.927
    PASS  drc          3 of 3 items passed, 2265 s (2371 s under the 150 MHz configuration)
    PASS  lvs          12 of 12 items passed; compared 152942 instances, 65645 nets and 222 ports
    ir drop/VDD 0.075083 % and drop/VSS 0.064417 % (0.081833 % and 0.07025 % at 150 MHz)
    clocks port_skew/func/slow_1p08V_125C/clk 0.21555 ns (at most 0.5), mean 1.678; 0 of 286 port registers over
            note: 1 listed registers are not held to the mean arrival
    mutants all 29 of 30 caught; control 18 of 20 caught
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

At 150 MHz setup binds inside the phase slope (+0.297 ns) and at
137.5 MHz at ``est_ready`` into the estimate output's delivered count
(+0.511 ns). Hold binds at the fast corner at an SRAM data input
(+0.077 ns) under both. ``fft_ready`` has +0.540 ns at 150 MHz and
+0.754 ns at 137.5 MHz.

3 Project checks
================

Every project check of ``make signoff`` passed on the sign-off's
parasitics, and each broken-input test failed its broken copy as it
should:

========================  ===================================================
Check                     Result
========================  ===================================================
Floorplan, adjacency      start utilization 52.3%, placed 61.0%; register
                          file 0.0 um from the complex multiplier, the
                          reciprocal unit and the first multiply-accumulate
                          unit, 18.9 um from the second (bound 147 um)
Scan shift                8 chains of 1,003 or 1,004, all 8,026 flops
Four-state                no control output unknown after reset
Port clock                287 registers, slow mean 1.634 ns, 1.462 to
                          1.768 ns without ``fft_ready``'s, which is the
                          listed offset at 0.920 ns (-0.714 ns)
Clock gates               129 gates, farthest gated mean +0.129 ns from the
                          ungated mean; test enables +0.660 ns or more in
                          the functional mode, held at 1 in the shift mode
Register-file paths       137.5 MHz: read +1.455, write +1.921, operand
                          +1.274 ns; 150 MHz: read +0.851, write +1.317,
                          operand +0.670 ns; hold +0.186 ns or more; no
                          exception at either grade
Hand-off views            read back against each grade's budgets and its
                          own sign-off run (``handoff check: passed``
                          twice); ``scan_en`` +0.180 ns through the models
                          at 150 MHz
Footprint                 equal to release 1.0's LEF: 1,892.16 x 1,183.14
                          um, 222 pins, 270 pin shapes
Random starts             seeds 1 to 20 pass; all four broken copies fail
Stalls run                fails on release 1.2's load condition only
========================  ===================================================

4 Before and after
==================

The sign-off's figures of release 1.4 (run r25f, at 137.5 MHz) and of this
layout under both configurations are listed in the following table.

===========================  ===============  ===============  ===============
Figure                       Release 1.4      Release 1.5,     Release 1.5,
                             (run r25f)       137.5 MHz        150 MHz
===========================  ===============  ===============  ===============
Setup, slow corner           +0.206 ns        +0.511 ns        +0.297 ns
Hold, fast corner            +0.073 ns        +0.077 ns        +0.077 ns
Shift setup, hold            +18.36, +0.073   +18.71, +0.102   +18.71, +0.102
``fft_ready`` output         +0.206 ns        +0.754 ns        +0.540 ns
Clock latency, port skew     1.754, 0.337 ns  1.678, 0.216 ns  1.678, 0.216 ns
Port-register window         287 registers    286, and one     286, and one
                                              listed offset    listed offset
Clock slew, typical          64.6 ps          61.6 ps          61.6 ps
Clock buffers                1,527            1,513            1,513
Power on the workload        32.02 mW         32.03 mW         34.93 mW
Static drop VDD, VSS         0.120%, 0.114%   0.075%, 0.064%   0.082%, 0.070%
Logic cells (sign-off)       46,256           47,457           47,457
Synthesis cells              48,083           49,088           49,088
Utilization, routed          62.4%            64.8%            64.8%
Coverage, lines, branches    99.9%, 99.7%     99.9%, 99.7%     99.9%, 99.7%
Mutants, all and control     28/30, 18/20     29/30, 18/20     29/30, 18/20
Mutants at the release bars  28/30, 18/20     28/30, 17/20     28/30, 17/20
===========================  ===============  ===============  ===============

Setup at 137.5 MHz gained 0.305 ns, because the layout now closes against
the tighter 150 MHz constraints and ``fft_ready``'s register, which bound
release 1.4, is clocked 0.71 ns ahead of the mean as a listed offset. The
same offset took the port registers' window from 287 registers to 286 and
their spread from 0.337 to 0.216 ns. Synthesis at 150 MHz adds about
1,000 cells, and design repair's slew aim of 0.5 ns and its buffering of
long nets at placement add more buffers, so utilization rose by 2.4
points. Power at 137.5 MHz is unchanged, and at 150 MHz it scales with
the clock (+9%). The static drop is lower at both grades, with its
worst point now at an FFT input buffer on the west edge. That shift was
not analysed further. Mutants gain 14 and 108 with the gate test-pin bench
(design review, section 12, R6). At the release bars, which leave that
bench out, mutant 108 of this release's draw survives as well, so the
control count is one below release 1.4's.

5 Not checked here
==================

The metal density of the macro alone, the SRAMs' contents in DRC and LVS
(black boxes), and a dynamic drop analysis were not run. The RTL
comparison rests on 20,000 random cycles for 476 of its 25,314 compare
points, and compares with ``scan_en`` and ``scan_mode`` at 0.
