.. ------------------------------------------------------------
.. r08_release.rst: release 1.0 from a clean checkout
.. ------------------------------------------------------------

=====================================
r08 Release 1.0
=====================================

1 Run
=====

Commit b737524 was tagged ``v1.0``. In a fresh clone of it, with an empty
build folder, ``make signoff`` rebuilt the design from synthesis to GDS, ran
the whole sign-off and the project's own checks, and ``make
signoff-release`` then ran the whole sign-off again at the release bars
(``signoff run --release``) on the same database, followed by the own
checks once more. Both ended with every hand-off view built and read in
by ``make handoff-check``. The plain run took 27 minutes and the release run
10 minutes.

2 Result
========

The verdict lines of both runs are below::

    make signoff
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make signoff-release
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 470 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

After each run the own checks gave::

    floorplan check: passed
    PASS scan shift
    PASS four-state
    port clock check: passed
    register-file paths: passed
    regfile-paths-test: the bad constraints failed as they should
    handoff check: passed
    handoff-check-test: the broken views failed as they should

The main figures equal those of runs r06 and r07 and are listed below.

===========================  ==============
Figure                       Value
===========================  ==============
Setup slack, slow (ns)       +0.148
Hold slack, fast (ns)        +0.040
Shift setup, hold (ns)       +17.39, +0.079
Static drop, VDD and VSS     0.113%, 0.130%
Port-register clock window   79 ps
Clock latency, slow (ns)     1.414
Utilization                  61.7%
Logic cells                  51,565
Coverage, lines, branches    98.8%, 98.5%
Mutants, all and control     29/30, 17/20
DRC, LVS, antennas, router   0, clean, 0, 0
Power, workload (mW)         62.8
===========================  ==============

3 Not checked
=============

The release run left out the kit's extra DRC rules, as the sign-off command
does for a release of over 10,000 cells; the plain run of the same commit
ran them and found nothing. The metal density rules were not run, the kit
SRAMs are black boxes in DRC and LVS, and 398 of the RTL comparison's 24,516
points rest on random cycles. Four mutants that the design review shows to
change no output stay survivors in the mutant check's count.
