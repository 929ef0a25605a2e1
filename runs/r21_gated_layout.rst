.. ------------------------------------------------------------
.. r21_gated_layout.rst: layout and closure of the gated design
.. ------------------------------------------------------------

Run r21: layout and closure of the gated design
===============================================

This run lays out the gated RTL of run r20 (frozen at commit 7c4df44) in
release 1.0's outline and pins, measures its power on the sign-off's
workload, sizes its decap from the busiest window, balances the gated
tree and closes timing again. Each step was built with ``make finish gds``
and judged with chosen sign-off checks, each into a folder of its own::

    signoff run signoff/oneseg_sync.toml -j 8 --only slack,electrical,clocks,power --out build/signoff/devN

1 Power of the gated RTL (r21a)
===============================

With only the link and control units gated (commit 8d9489b) the workload
drew 55.7 mW. With every unit gated (commit 7c4df44, release 1.1's flow)
it drew 32.2 mW against 66.5 mW in release 1.1::

    PASS  power        3 of 3 items passed, 315 s
    figures: power_mw=32.151

The first layout failed the placement check in the route stage, because
the decap placement kept one row extent at each height and a box beside
an SRAM's cut row put 60 cells past its end. The placement now keeps
every segment (commit 7353ac2). The flow's final setup was -0.036 ns at
``fft_ready``: the tree reached the port registers 1.92 ns after the
clock pin at the slow corner on average, against 1.50 ns in release 1.1.

2 Decap from the busiest window
===============================

``make decap-budget`` on the r21a layout gave 20,393 cells (724 pF)
against release 1.1's 12,217 (specification, section 11.1). The whole
block draws 61.4 mW in its busiest 64 cycles, inside burst 8 with 32
samples, against 32.2 mW on average. The multiply-accumulate units draw
6.5 times their average clock power there, since they work only in four
of the eight bursts and their gates close between them. With the units'
boxes reaching 60 and 100 um beyond their cells, 16,460 and 18,318 cells
found sites on the r21a layout, and at 150 um all of them. On the r21c
layout 150 um left the reciprocal unit 301 cells short (20,092 placed),
and at 200 um every cell found a site, with detailed routing clean.

3 Balanced gated tree (r21b)
============================

The tree builder counts each gate's delay and the levels below it, so the
gated subtrees come out level with the ungated tree. A skew bound of
0.25 ns held the gates' clock pins low in the tree, and the deepest gated
branch then delayed every flip-flop, so the bound was taken out. The
results on the integrated RTL are listed in the following table (flow
figures at the slow corner, then the sign-off's for setup and hold).

===========================  ==============  ================  ================
Item                         Release 1.1     Skew bound        No bound
===========================  ==============  ================  ================
Clock buffers                1,393           1,569             1,522
Mean insertion (ns)          1.520           2.077             1.677
Gated means from ungated     -0.030/+0.089   n/a               -0.087/+0.103
Clock network, default       15.90 mW        n/a               8.78 mW
activity, typical
Setup (ns)                   +0.299/+0.252   n/a               +0.163/+0.116
Hold (ns)                    +0.121/+0.118   n/a               +0.099/+0.110
===========================  ==============  ================  ================

Setup still bound at ``fft_ready``, whose budget counts from the clock
pin. The routed ECO moved its register one level up the tree (0.228 ns
at the slow corner) and stopped at the next level because of hold.

4 fft_ready two levels up (r21c)
================================

The hold that stopped the ECO was on the scan path from ``fft_ready``'s
flip-flop to its chain neighbour's SCD pin (+0.17 ns at the sign-off's
fast corner), a shift path with 18 ns of setup slack. The ECO now climbs
the tree one buffer at a time until the port has 0.3 ns, with a hold
floor of 0.07 ns of its own on the paths that the register launches
(commit ae5a295). A trial that moved the late port registers at the
tree stage instead, ahead of hold repair, moved 21 of them on placement
estimates and gained nothing at ``fft_ready``, so it was not kept::

    fft_ready  -0.036  u_carrier_input.fft_ready$_DFF_PP0_ from clknet_leaf_173_clk
               to clknet_7_0_0_clk: advance 0.446 slow 0.159 fast, inputs 0.851,
               hold 0.251, stopped: enough

The sign-off then read setup +0.290 ns and hold +0.071 ns (the scan path,
in the shift mode at the fast corner), both above release 1.0's +0.148
and +0.040 ns. The port registers span -0.330 to +0.164 ns round their
mean at the flow, and the sign-off's port skew is 0.322 ns against its
0.5 ns.

5 Recorded figures (r21d)
=========================

With the decap boxes at 200 um (commit 5c5cb4a), the sign-off's checks
of design, bench, size, placement, routing, slack, clocks, electrical,
power and constraints passed, and ``--record`` renewed
``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 152 s
    PASS  clocks       10 of 10 items passed, 359 s
    PASS  power        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=47863 cell_area_um2=1.0109e+06 wire_length_um=3.1154e+06
             power_mw=31.725 setup_slack_ns=0.29012 hold_slack_ns=0.071302

The gate-level runs of both netlists, from three random starts and from
all ones, passed on the r21c layout (24 of 24 items). The result against
release 1.1 is listed in the following table.

===========================  ===============  ===============
Figure                       Release 1.1      r21d
                             (run r19)
===========================  ===============  ===============
Power on the workload        66.48 mW         31.73 mW
Flip-flops                   39.71 mW         14.28 mW
Clock tree buffers           15.16 mW         6.33 mW
Clock gates                  25               129
Flip-flops behind a gate     1,251            6,792
Setup, sign-off              +0.252 ns        +0.290 ns
Hold, sign-off               +0.118 ns        +0.071 ns
Clock latency, slow          1.497 ns         1.648 ns
Port skew                    0.155 ns         0.322 ns
Logic cells                  54,928           45,981
Synthesis cells              57,796           47,863
Decap cells                  11,100           20,393
Wire length                  3.29 m           3.12 m
===========================  ===============  ===============

6 Not checked here
==================

DRC, LVS, antennas, IR drop, equivalence, mutants and coverage of this
layout were left to the release run (run r22). The clock network's power
in section 3 uses the timer's default activity, not the workload's.
