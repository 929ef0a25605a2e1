.. ------------------------------------------------------------
.. r07_clean_signoff.rst: make signoff of the rebuilt design, clean
.. ------------------------------------------------------------

=========================================
r07 Clean Sign-off of the Rebuilt Design
=========================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit 25fa626, with an empty
build folder. It synthesized the RTL of commit f1e5c5d, rebuilt the layout
on the fixed outline, ran the whole sign-off with the record check against
the figures of run r06, and then the project's own checks. It took 27
minutes, most of them in the DRC deck's extra rules.

2 Result
========

The rebuilt layout gave the same figures as run r06. The verdict and the
own checks are below::

    PASS  drc          3 of 3 items passed, 1446 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: passed
    PASS scan shift
    PASS four-state
    port clock check: passed
    register-file paths: passed
    regfile-paths-test: the bad constraints failed as they should
    handoff check: passed
    handoff-check-test: the broken views failed as they should

The main figures are listed below.

===========================  ==============
Figure                       Value
===========================  ==============
Setup slack, slow (ns)       +0.148
Hold slack, fast (ns)        +0.040
Shift setup, hold (ns)       +17.39, +0.079
Static drop, VDD and VSS     0.113%, 0.130%
Port-register clock window   79 ps
Utilization                  61.7%
Logic cells                  51,565
DRC and router violations    0 and 0
Power, workload (mW)         62.8
===========================  ==============

3 Not checked
=============

As in run r06, the metal density rules were not run, the kit SRAMs are
black boxes in DRC and LVS, and 398 of the RTL comparison's 24,516 points
rest on random cycles. The release bars were not part of this run.
