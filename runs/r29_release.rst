.. ------------------------------------------------------------
.. r29_release.rst: release 1.5 with the corrected extraction
.. ------------------------------------------------------------

Run r29: release 1.5 with the corrected extraction
==================================================

Release 1.5 keeps the RTL frozen at commit 6fe241d. Three changes came
after run r28, each found by reading what that run left open:

- r29a: two runs of the top-level testbench start from a random state of
  the whole design, so that the design's own bench catches mutant 108.
- r29b: the flow extracts its wires with the technology LEF's via
  resistance, and the routed ECO's hold floor comes down from 0.18 to
  0.10 ns.
- The global route's pessimism and the macro's metal density were
  measured on run r28's layout and are left open, with their causes.

Commit b887052 holds the release. It was cloned into an empty folder
beside the lock, with an empty build folder, and ``make signoff`` and
then ``make signoff-release`` ran there one after the other. Each runs
the two configurations side by side, seven threads each.

1 Random starts in the design's bench (r29a)
============================================

At the release bars the sign-off counts mutants with the design's own
bench alone, and in run r28 mutant 108 (the gates' test enable without
the reset) survived there. From a random start of the whole design
(``+verilator+rand+reset+2``) the top-level testbench fails that mutant
for seeds 2 and 5 in every case tried, and passes without it for seeds
1 to 6. The bench already has the twelve runs that the sign-off allows,
so the m1g0 and m2g1 runs now start from seeds 2 and 5. The sign-off's
design, bench, coverage and mutant checks (run r29a, both
configurations) read::

    PASS  mutants      2 of 2 items passed, 178 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

so 28 of 30 and 18 of 20 count at a release, against 28 and 17 in run
r28. Mutant 14 still survives at the release bars: no run of the
top-level testbench, from a defined or a random start, fails it
(specification, section 7).

2 Via resistance in the flow's extraction (r29b)
================================================

The flow's routed reports read hold at the input ports about 0.09 ns
above the sign-off, and the routed ECO kept a floor of 0.18 ns to cover
it (run r27e). On run r28's layout, the fast corner's figures were
compared in sessions with three corners and with the fast corner alone,
with the flow's extraction and with the sign-off's SPEF:

=================================  ==========  ==========  ==========  ========
Path (hold, fast corner)           Flow, 3     Flow, fast  Sign-off    Sign-off
                                   corners     only        SPEF        
=================================  ==========  ==========  ==========  ========
``fft_re[11]`` to ``link_ready``   +0.198      +0.198      +0.118      +0.118
``est_ready`` to ``read_address``  +0.221      +0.221      +0.134      +0.135
``fft_valid`` to ``entry_full``    +0.224      +0.224      +0.152      +0.152
=================================  ==========  ==========  ==========  ========

Loading three corners changes nothing. The term that differs is the
capture clock's latency (0.684 against 0.760 ns at ``link_ready``),
from the clock tree's wires. The flow's extraction took each via's
resistance from the database, where the platform's wire settings had
stored 2 ohm a cut for Via1 to Via4, a tenth of the technology LEF's
20 ohm, while the sign-off extracts with the LEF's values. The flow's
total wire resistance was 2.29 Mohm against the sign-off's 10.76 Mohm.
Setup at the output ports carried the same excess (+0.084 ns).

The extraction now sets each cut layer to the LEF's resistance and
restores the estimate values after it. On the rebuilt layout the flow's
final report reads setup +0.321 ns and hold +0.084 ns at 150 MHz,
against the sign-off's +0.371 and +0.077 ns. The routed ECO, which now
sees the same hold as the sign-off, took 72 hold buffers out (71 in run
r28), among them a delay cell on the FFT inputs that had held
``entry[1][1]`` to +0.297 ns of setup at 150 MHz. The worst input-port
hold at sign-off is +0.117 ns (+0.118 ns in run r28).

3 Setup after global routing (left open)
========================================

The route stage's estimate read the phase slope's product path at
-0.202 ns, where the sign-off reads +0.479 ns at the same pins. On run
r28's layout the estimate reproduces the stage's figures exactly, and
the gap is general: over the 689 register-to-register endpoints that the
estimate puts under 0.5 ns, the extraction reads a median of 0.566 ns
more slack (0.474 to 0.691 ns from the 10th to the 90th percentile), and
paths from ports only 0.076 ns more. The causes, in order of size:

- The estimate joins each pin to the centre of its 7.2 um routing cell,
  about 0.6 fF a pin, so nets under 20 um carry twice their extracted
  capacitance (128.8 of the estimate's 542 pF). The worst path has 46
  stages, and 13 ps a stage make 0.6 ns.
- The platform's wire values per length put 0.169 to 0.183 fF/um on
  Metal2 to Metal4, where the extraction gives 0.134 to 0.152, and 0.086
  on Metal5, where it gives 0.138. Fitted values alone gain 0.21 ns on
  the worst path.
- The clock nets carry 1.41 times their extracted capacitance, but
  launch and capture move together (+0.04 ns net).

The layer adjustments and the slow corner's capacitance factor are not
causes. An estimate that forecasts the extraction from the rules file
cut the route stage's repair from 1,725 inserted buffers to 256 in a
trial rerun of that stage, with extracted setup +0.116 ns against
-0.142 ns, but it ignores the corner factors (about 0.09 ns optimistic)
and left an SRAM data input at +0.041 ns of hold. Carried on through the
routed ECO and the final views on run r29's layout (run r29c), it gave
+0.097 ns of setup and +0.032 ns of hold at 150 MHz in the flow's final
report, against +0.321 and +0.084 ns with the flow as released, because
the forecast reads about 0.1 ns optimistic at the slow corner and the
route stage then repairs too little. The flow therefore keeps its
estimates in this release. A forecast scaled by the corner factors would
be needed first, and the command is one of the router's own.

4 Metal density (left open)
===========================

The kit's density deck was run on run r28's GDS, and on run r29's layout
with two trials of OpenROAD's density fill on Metal1 to TopMetal1,
TopMetal2 left to the chip. Run r29d took the platform's fill rules (one
shape of 5 x 2 um, 1.0 um from other metal). Run r29e took shapes of 5,
3 and 2 um by 2 um, 0.42 um from other metal and 0.6 um apart. Without
fill, Metal2 to Metal5 miss the local rule of 25% in every 800 x 800 um
window. With r29d Metal2 to Metal4 still do, and with r29e Metal2 alone,
at 24.7% over the outline (integration notes, section 10). Neither fill
was checked against the kit's other rules or timed, and neither was
kept.

5 Verdicts
==========

``make signoff`` took 39 minutes, with DRC at 2,016 and 2,106 s::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-release`` took 18 minutes and gave, at the
release bars::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check among the passed items of all four runs and every
project check passed after each. ``make signoff-release`` found the
layout already built and ran only the two sign-offs and the project
checks (DRC 827 and 887 s). At the release bars the mutant check reads
28 of 30 and 18 of 20, with survivors 14, 21, 95 and 104.

The final DEF's checksum, equal to that of the working build of run
r29b::

    d626e0f17be1ac62a70bd05946717dda56cbd8022b496bbf4d379e3655cb61b2  build/flow/results/final.def

The picture ``r29_routed.png`` was drawn from that DEF by ``make
record-picture`` in the release folder.

6 Sign-off excerpts
===================

Both configurations read the same layout. They differ in the period,
the port budgets, the benches' clock and so the power::

    oneseg_sync      setup_slack_ns=0.68459 hold_slack_ns=0.077232 power_mw=32.028
    oneseg_sync_150  setup_slack_ns=0.37059 hold_slack_ns=0.077232 power_mw=34.927
    PASS  drc          3 of 3 items passed, 2016 s (2106 s under the 150 MHz configuration)
    lvs top/oneseg_sync : compared 152944 instances, 65644 nets and 222 ports
    ir drop/VDD 0.073917 % and drop/VSS 0.064417 % (0.080583 % and 0.07025 % at 150 MHz)
    clocks port_skew/func/slow_1p08V_125C/clk 0.21554 ns (at most 0.5), mean 1.678; 0 of 286 port registers over
    mutants all 29 of 30 caught; control 18 of 20 caught
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

At 150 MHz setup binds at ``sync_frequency[11]`` (+0.371 ns) and inside
the phase slope (+0.371 ns at ``z_im[0]``), and at 137.5 MHz at
``sync_frequency[11]`` (+0.685 ns). Hold binds at the fast corner at an
SRAM data input (+0.077 ns) under both. ``fft_ready`` has +0.540 ns at
150 MHz and +0.754 ns at 137.5 MHz, and its register's data input
+0.554 and +1.075 ns.

7 Project checks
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
Port clock                287 registers, slow mean 1.711 ns in the flow's
                          report, ``fft_ready``'s the listed offset at
                          0.974 ns (-0.737 ns)
Clock gates               129 gates, farthest gated mean +0.115 ns from the
                          ungated mean; test enables +0.649 ns or more in
                          the functional mode, held at 1 in the shift mode
Register-file paths       137.5 MHz: read +1.455, write +1.921, operand
                          +1.274 ns; 150 MHz: read +0.851, write +1.317,
                          operand +0.670 ns; hold +0.186 ns or more; no
                          exception at either grade
Hand-off views            read back against each grade's budgets and its
                          own sign-off run (``handoff check: passed``
                          twice); ``scan_en`` +0.181 ns through the models
                          at 150 MHz
Footprint                 equal to release 1.0's LEF: 1,892.16 x 1,183.14
                          um, 222 pins, 270 pin shapes
Random starts             seeds 1 to 20 pass; all four broken copies fail
Stalls run                fails on release 1.2's load condition only
========================  ===================================================

The port clock check reads the flow's final report, whose clock
latencies now come from the corrected extraction, so its mean rose from
1.634 to 1.711 ns. The sign-off's own figure, 1.678 ns, is unchanged.

8 Before and after
==================

The sign-off's figures of run r28 and of this run are listed in the
following table.

===========================  ===============  ===============  ===============  ===============
Figure                       r28, 137.5 MHz   r29, 137.5 MHz   r28, 150 MHz     r29, 150 MHz
===========================  ===============  ===============  ===============  ===============
Setup, slow corner           +0.511 ns        +0.685 ns        +0.297 ns        +0.371 ns
Hold, fast corner            +0.077 ns        +0.077 ns        +0.077 ns        +0.077 ns
Input-port hold, fast        +0.118 ns        +0.117 ns        +0.118 ns        +0.117 ns
Shift setup, hold            +18.71, +0.102   +18.71, +0.102   +18.71, +0.102   +18.71, +0.102
``fft_ready`` output         +0.754 ns        +0.754 ns        +0.540 ns        +0.540 ns
Clock latency, port skew     1.678, 0.216 ns  1.678, 0.216 ns  1.678, 0.216 ns  1.678, 0.216 ns
Power on the workload        32.03 mW         32.03 mW         34.93 mW         34.93 mW
Static drop VDD, VSS         0.075%, 0.064%   0.074%, 0.064%   0.082%, 0.070%   0.081%, 0.070%
Logic cells, utilization     47,457, 64.8%    47,457, 64.8%    47,457, 64.8%    47,457, 64.8%
Mutants, all and control     29/30, 18/20     29/30, 18/20     29/30, 18/20     29/30, 18/20
Mutants at the release bars  28/30, 17/20     28/30, 18/20     28/30, 17/20     28/30, 18/20
===========================  ===============  ===============  ===============  ===============

Setup gained because the ECO, seeing the input ports' hold as the
sign-off does, took out the delay cell that had bound at ``entry[1][1]``
in run r28. Everything else moved by less than a picosecond or a
hundredth of a percent: the clock tree, placement and routing before the
ECO are those of run r28.

9 Not checked here
==================

A dynamic drop analysis, the SRAMs' contents in DRC and LVS (black
boxes), and timing with metal fill were not run. The RTL comparison
rests on 20,000 random cycles for 476 of its 25,314 compare points, and
compares with ``scan_en`` and ``scan_mode`` at 0.
