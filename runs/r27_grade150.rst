.. ------------------------------------------------------------
.. r27_grade150.rst: trial and closure at the 150 MHz grade
.. ------------------------------------------------------------

Run r27: trial and closure at the 150 MHz grade
===============================================

Release 1.5 closes the one layout against the 150 MHz grade's functional
constraints (period 6.666 ns, each link's budget at its share of the
period) and signs it off at both grades. This run places release 1.4's RTL
at the grade, finds what fails, and changes the flow until the layout
closes. Every layout here came from ``make finish`` at the flow's pinned
thread counts (synthesis 6, layout 8). The flow's own reports are at the
slow corner with estimated wires up to the clock stage and extracted
wires after routing. The sign-off's figures come from ``signoff run``
with ``--only timing``.

1 Trial (commit 8e8727e)
========================

Release 1.4's RTL and flow, with only the grade's constraints, placed with
scan flops, clock gates, 5% derates and 0.22 ns of setup uncertainty:

=============================  ==========  =================================
Endpoint (unit, path class)    Slack (ns)  Cause
=============================  ==========  =================================
``fft_ready`` (carrier input,  -0.462      register clocked at 1.922 ns,
output port)                               the port registers' mean 1.896
``sync_error[3]``, ``[1]``     -0.004,     registers in the FFT port region
(carrier input, output port)   -0.002      at x = 94 um, pins at x = 1522
``z_im[22]`` (phase slope,     -0.019      step decode, operand mux, 12 x 12
register to register)                      multiply, add and saturate
=============================  ==========  =================================

The placement itself read -0.082 ns (ideal clocks). The operand path
through the error's saturation into the multiply-accumulate operands,
which the plan expected near -0.29 ns, met at +0.332 ns, and hold after
the clock stage was +0.150 ns. ``fft_ready``'s output buffer lay 69 um and
``fft_valid``'s input buffer 81 um from their pins.

2 Clock stage
=============

The clock stage now advances late output port registers up the tree by a
query of the output paths, and the port buffers and ``sync_error``
registers are moved onto their pins after buffer insertion (commit
13e0fff). After the clock stage only ``fft_ready`` failed (-0.195 ns):
its register climbed 0.427 ns to 1.621 ns and stopped at the advance
limit of 0.6 ns. Its path from the clock pin takes 0.68 ns
(clock-to-output 0.41 ns, two inverters and the output buffer), so the
register must arrive near 1.4 ns, about 0.5 ns ahead of the mean. That
is beyond the window that the sign-off holds port registers to, so the
register became a listed timing offset in both configurations (design
review, section 12, S1).

The first climb onto the next net up, driven by an ``sg13g2_buf_1`` at
1.35 ns, made things worse (-0.450 ns). The weak buffer's longer net took
the register to 1.78 ns and delayed its other branch, which clocks the FFT
port registers, to 0.57 ns behind the mean. Each step is now tried on the
estimated wires and kept only where the register gains at least 20 ps and
no other port register falls further behind the mean than the window's
keep. A step that gains nothing is undone, and the climb tries the net
above it. The register's data input then bound: ``fft_ready`` also falls
in the cycle of a packet's last word, so ``fft_valid``, ``fft_re[11]`` and
``fft_config`` reach it through hold padding sized for the FFT port
registers (about 2.2 ns at the slow corner). The climb stopped there with
the inputs' keep at 0.1 ns (-0.170 ns). With a keep of 0.05 ns, since
setup repair can still size the input paths but nothing can size the
output's, the register took the net of the buffer that switches at
1.23 ns and arrives at 1.316 ns, and the clock stage met (+0.007 ns at the
register's data input). The FFT port buffers also join
the FFT port region's fence, which had held them 80 to 110 um below it
(commit 2a2c5ac).

3 Routing
=========

The first routed layout read -0.048 ns at the slow corner at
``held_a[17]`` of the first multiply-accumulate unit. An
``sg13g2_nand4_1`` drove 373 um to that flip-flop, at 1.66 ns of slew
extracted. The global route's estimate had given that endpoint
+0.496 ns, and the extracted wires of such nets carry about 20% more
capacitance than the estimates. Buffering nets over 250 um alone moved
the miss to ``held_a[4]`` (-0.032 ns) and ``sync_frequency[9]``
(-0.074 ns). With design repair also aiming at 0.5 ns of slew, against the
constraints' 2.5 ns, the flow's final report read +0.094 ns of setup and
+0.041 ns of hold (commit 7d6d6ef).

4 Sign-off timing
=================

The sign-off's timing checks on that layout passed under both
configurations::

    signoff run signoff/oneseg_sync_150.toml -j 6 --only timing
    PASS  slack        39 of 39 items passed, 93 s
    PASS  clocks       10 of 10 items passed, 155 s
            note: 1 listed registers are not held to the mean arrival
    figures: period_ns=6.666 setup_slack_ns=0.1803 hold_slack_ns=0.035015

    signoff run signoff/oneseg_sync.toml -j 6 --only timing
    figures: period_ns=7.27 setup_slack_ns=0.52979 hold_slack_ns=0.035015

At 150 MHz setup binds at ``z_im[7]`` of the phase slope (+0.180 ns) and
the outputs at ``sync_frequency[2]`` (+0.279 ns). Hold binds at the fast
corner at an FFT input, ``fft_re[6]`` into ``entry[0][18]``
(+0.035 ns), where the routed ECO gave up hold padding for the setup of
``fft_ready``'s data input. The 286 port registers in the window lie
within 0.343 ns of their mean of 1.682 ns. The listed offset is the
clock tree's slowest edge, 112.8 ps at the typical corner against
150 ps allowed.

On this layout every port buffer lies within 40 um of its pin (largest
``fft_im[9]``, 39.6 um, which includes the 12 um from the die edge to the
core) and the four ``sync_error`` flip-flops within 28 um of theirs. On
the layout of r27f the FFT port buffers lie within 43 um, 11 other port
buffers 50 to 195 um (``scan_out[7]``), and the ``sync_error``
flip-flops 28 to 105 um from their pins, moved there by the later
stages' repair.

5 Synchronizer and hold floor (r27d, r27e)
==========================================

The project's floorplan check then failed on the scan chains::

    FAIL chain 3: synchronizer u_reset_synchronizer.first_stage$_DFF_PN0_ is followed
         by u_reset_synchronizer.second_stage$_DFF_PN0_, not its second stage

Placement had put the reset synchronizer's two stages 428 um apart, and
design repair, now buffering nets over 250 um, had put a buffer between
them. The first stage is now placed on its second stage before
legalization (commit 2ff4af7), and the check passes. On that layout the
sign-off read hold +0.015 ns at the fast corner, at ``est_ready`` into
``port_word[50]``, where the flow's final report read +0.108 ns. The
routed ECO had taken a hold buffer out of that path for its setup
(+0.42 ns before) down to its hold floor of 0.10 ns. The flow's sessions
load all three corners, and at the input ports they read hold about
0.09 ns above the sign-off's, which loads one corner a session. With the
ECO's floor at 0.18 ns (commit bd147cd) the sign-off's timing checks
read::

    signoff run signoff/oneseg_sync_150.toml -j 7 --only timing
    figures: period_ns=6.666 setup_slack_ns=0.16051 hold_slack_ns=0.085271

    signoff run signoff/oneseg_sync.toml -j 7 --only timing
    figures: period_ns=7.27 setup_slack_ns=0.50496 hold_slack_ns=0.085271

Hold now binds at an SRAM data input (``A_DIN[4]`` of the first state
memory, +0.085 ns).

6 The scan enable's budget (r27f)
=================================

The hand-off check at 150 MHz then failed at ``scan_en``, which the
sign-off holds at 0 in the functional mode and the hand-off's models
time against its budget of 3.31 ns::

    FAIL scan_en: setup slack -0.1934 ns at the slow corner misses the budget

The failing path ran to one flip-flop of the register file,
``g_entry[11].value[15]``, through eight buffers of one to four drive
that design repair had added over the stages for the 250 um wire length
(1.9 ns). Buffering by length now happens at placement only, and the
slew aim stays at every stage (commit af6fd32). The model's slack at
``scan_en`` is then +0.180 ns, and the sign-off's timing checks read::

    signoff run signoff/oneseg_sync_150.toml -j 7 --only timing
    figures: period_ns=6.666 setup_slack_ns=0.29663 hold_slack_ns=0.077233

    signoff run signoff/oneseg_sync.toml -j 7 --only timing
    figures: period_ns=7.27 setup_slack_ns=0.51063 hold_slack_ns=0.077233

This layout is the one that run r28 signs off.

7 Not done here
===============

The phase slope's product path (-0.019 ns in the trial) was not changed
in the RTL. It meets in the layout at +0.180 ns with the flow's repair,
so the RTL keeps release 1.4's pipeline. The global route's estimate
read that path far worse than the extraction: the route stage's repair
ended at -0.418 ns (``z_im[18]``) on the layout of r27c and at
-0.202 ns on that of r27f, and detailed routing started from there, with
a few gcell edges over the adjusted capacity and free tracks on all of
them. The clock stage's estimate read +0.007 ns and the sign-off
+0.297 ns on r27f. The cause of that gap was not found. The flow's own final
report reads hold about 0.09 ns above the sign-off's at the input ports;
the ECO's floor covers it, and the flow's corner sessions were not
changed.
