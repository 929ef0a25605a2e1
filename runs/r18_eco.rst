.. ------------------------------------------------------------
.. r18_eco.rst: routed ECO with the pins at release 1.0's positions
.. ------------------------------------------------------------

Run r18: routed ECO with the pins at release 1.0's positions
============================================================

Run r17 fixed every signal pin at its release 1.0 position, and sign-off
setup fell to +0.094 ns, below release 1.0's +0.148 ns. This run finds
the causes on the paths and closes them by a scripted ECO stage on the
routed database (``flow/eco.tcl``, ``make eco``, between routing and the
final views). Each step below was built with ``make finish gds`` in an
empty build folder and judged with::

    signoff run signoff/oneseg_sync.toml -j 8 --only slack,electrical --out build/signoff/devN

1 Causes (r18a, commit 4cb3341, the layout of run r17)
=======================================================

The flow's final report read setup +0.035 ns and the sign-off +0.094 ns,
hold +0.121 and +0.118 ns. The ten worst setup paths all ran from the FFT
inputs, and each carried three or four delay cells that hold repair had
put in, plus an input buffer resized to a delay cell::

    fft_im[1] (in)                        4.774
    hold15693/X (sg13g2_dlygate4sd3_1)    5.416
    hold15694/X (sg13g2_dlygate4sd3_1)    6.061
    hold15695/X (sg13g2_dlygate4sd3_1)    6.699
    input9810/X (sg13g2_dlygate4sd3_1)    7.469
    u_carrier_input.entry[1][1]/D         8.033    setup +0.053

On the extracted layout the same inputs kept 0.44 to 0.60 ns of hold at
the fast corner, against a margin of 0.15 ns. The clock-tree stage had
repaired them on placement estimates, which put the capture clock of
``entry[1][1]`` at 0.748 ns at the fast corner against 0.625 ns extracted,
and in steps of a delay cell (about 0.24 ns fast, 0.65 ns slow). The input
delay's minimum is 0 and the budget counts from the clock pin, so every
picosecond by which the estimate overstates the clock is padded.

2 Steps
=======

=====  ===============================================  ========  =========  ========  =========
Step   Change                                           Flow      Sign-off   Hold      Kept
                                                        setup     setup      sign-off
=====  ===============================================  ========  =========  ========  =========
r18a   none (layout of run r17)                         +0.035    +0.094     +0.118    
r18b   ECO: surplus hold buffers out                    +0.186    +0.139     +0.118    yes
r18c   FFT port buffers in the FFT port region's group  +0.035    not run    (+0.108)  no
r18d   ECO: ``fft_ready``'s register one level earlier  +0.299    +0.252     +0.118    yes
=====  ===============================================  ========  =========  ========  =========

Hold in brackets is the flow's. r18b takes out a hold buffer where the
setup slack through it is under 0.5 ns and the extracted hold through it
stays at least 0.10 ns without it: 66 buffers in four rounds, 56 nets
routed again, no router violation and no antenna violation. The FFT
inputs then kept +0.24 ns of hold at the fast corner and +0.54 ns of setup
at the slow one, and the worst path became the ``fft_ready`` output::

    clock to u_carrier_input.fft_ready/CLK    1.560   (9 buffer levels)
    fft_ready/Q (sg13g2_sdfrbpq_1)           1.925
    rebuffer, rebuffer, output buffer         2.181
    required (7.27 - 0.22 - 4.73)             2.320    setup +0.139

The clock tree's insertion delay takes 1.56 of the port's 2.32 ns. The
registers beside it had leaves within 1.515 to 1.569 ns, so no other leaf
offered an earlier clock.

r18c tried a second cause: the FFT ports' buffers, which belong to no unit,
had been placed just outside the FFT port region (y = 797.6 and 971.5 to
975.2 um against the region's 801.4 to 971.5 um), 60 to 110 um from their
pins, since the legalizer keeps cells of no group out of a region. With the
buffers in the region's group the placement and the tree changed, the port
registers' clock rose from a mean of 1.520 to 1.719 ns, and ``fft_ready``
fell to +0.035 ns in the flow. It was not kept.

r18d moves the clock pin of the register of an output port whose setup
slack is under 0.3 ns from its leaf net to the leaf buffer's input net,
where that net has room under the fanout limit of 8, the register's inputs
keep 0.3 ns of setup and the paths that it launches keep 0.10 ns of hold.
``fft_ready``'s register moved from ``clknet_leaf_568_clk`` to
``clknet_7_16__f_clk``, 0.165 ns earlier at the slow corner and 0.059 ns
at the fast one; its inputs kept +0.73 ns. The sign-off's clock check
passed with the port registers within 0.155 ns of their mean (limit
0.5 ns), ``make footprint-check`` passed, and the ECO's summary reads::

    hold_buffers_removed 66
    registers_advanced   1
    nets_rerouted        58
    router_violations    0
    antenna_nets         0

3 Recorded sign-off (r18e, commit 6cc84eb)
==========================================

In the working tree of commit 6cc84eb, with the layout of r18d::

    make signoff-record     # 22:39 to 23:36 UTC

The whole sign-off ran with ``--record`` and renewed ``runs/signoff.csv``.
Lines copied from the run::

    PASS  slack        39 of 39 items passed, 266 s
    PASS  clocks       10 of 10 items passed, 443 s
    PASS  drc          3 of 3 items passed, 3361 s
    SIGNOFF PASS oneseg_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=66.477 period_ns=7.27 setup_slack_ns=0.25171 hold_slack_ns=0.11822 ...

Against the record of run r14, setup went from +0.268 to +0.252 ns, hold
from +0.071 to +0.118 ns, power from 66.56 to 66.48 mW, cell area from
1.0758 to 1.0779 mm2 and wire length from 3.240 to 3.287 m.

The record check is not applicable in a run that writes the record. The
project's own checks were not run by this target; the clean-checkout
release run (run r19) runs them.

.. image:: r18_routed.png
   :alt: Routed layout of run r18d, made by make picture from the final DEF

4 Not checked
=============

Steps r18a to r18d ran the sign-off's slack, electrical and (r18d) clock
checks only. r18c was judged on the flow's report alone. The ECO's hold
estimate for a joined net rests on the extracted wires of the nets before
the change; the final report and the sign-off then time the rerouted
layout, and neither found a hold path under +0.118 ns.
