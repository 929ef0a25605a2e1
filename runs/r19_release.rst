.. ------------------------------------------------------------
.. r19_release.rst: release 1.1 from a clean checkout of 6428581
.. ------------------------------------------------------------

Run r19: release 1.1, SIGNOFF PASS from a clean checkout of 6428581
===================================================================

A clean clone at commit 6428581 (the routed ECO and the renewed record of
run r18; RTL of commit 0239aa3), ``build/`` a link to an empty folder,
then::

    make signoff            # 23:36 to 00:49 UTC
    make signoff-release    # 00:52 to 01:17 UTC

Verdict lines, copied from the two runs::

    PASS  drc          3 of 3 items passed, 3826 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1267 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=66.477 period_ns=7.27 setup_slack_ns=0.25171 hold_slack_ns=0.11822 ...

The second is at the release bars. The plain run's DRC ran the kit's
extra rules (3,826 s, clean, M1.b included); the release run left them
out by the sign-off's own rule. The record check passed against the
figures of run r18. The final DEF equals that of run r18 byte for byte.

1 Project checks
================

The project's own checks after each run (``make signoff`` and ``make
signoff-release`` run them after the sign-off):

============================  ==========  =============================================
Check                         Result      Figure
============================  ==========  =============================================
floorplan and adjacency       passed      all four units 0.0 um from the register file,
                                          starting utilization 55.5%, placed 62.7%
scan shift                    passed      eight chains of 1,003 and 1,004 flops
four-state                    passed      idle and traffic
port clock window             passed      286 registers, slow 1.362 to 1.585 ns (mean
                                          1.521), fast 0.508 to 0.588 ns (mean 0.568);
                                          the earliest is ``fft_ready``'s register
register-file paths           passed      no exception; setup read +4.138, read address
                                          +0.900, bypass +1.246, write +1.331, operand
                                          +0.868, result +4.896 ns; hold at least
                                          +0.209 ns
register-file paths test      passed      the broken constraints failed
hand-off views and read-in    passed      models' minimum period 6.706 ns slow, 2.880 ns
                                          fast; ``fft_*`` in +0.575 ns setup and
                                          +0.167 ns hold, ``fft_ready`` +0.234 ns
                                          through the models; test top with 220 nets
                                          routed clean
hand-off check test           passed      the broken views failed (416 failures)
footprint, footprint test     passed      SIZE 1892.16 BY 1183.14, 222 pins, 270 pin
                                          shapes equal to release 1.0's; a moved pin
                                          and a missing strap failed
============================  ==========  =============================================

The table is that of ``make signoff``; ``make signoff-release`` ran the
same checks on its own sign-off folder, and each passed again with the
same figures. CI (``.ci/run``, empty HOME) passed in a fresh clone of the
same commit in 29 minutes, beside the plain run.

2 Release 1.1 against release 1.0
=================================

=================================  ==================  ==================
Figure                             Release 1.0 (r08)   Release 1.1 (r19)
=================================  ==================  ==================
Setup slack, slow (ns)             +0.148              +0.252
Hold slack, fast (ns)              +0.040              +0.118
Shift setup, hold (ns)             +17.39, +0.079      +18.28, +0.120
Clock latency, slow (ns)           1.414               1.497
Port-register clock window (ps)    79                  155
Static drop, VDD and VSS           0.113%, 0.130%      0.176%, 0.197%
Logic cells                        51,565              54,928
Synthesis cells with buffers       not recorded        57,796
Utilization after routing          61.7%               65.7%
Power, workload (mW)               62.8                66.5
Coverage, lines and branches       98.8%, 98.5%        99.0%, 98.7%
Mutants, all and control           29/30, 17/20        29/30, 17/20
DRC, LVS, antennas, router         0, clean, 0, 0      0, clean, 0, 0
Footprint against release 1.0      n/a                 equal
=================================  ==================  ==================

The outline, the 222 signal pins (names, edges, layers and positions) and
the TopMetal1 supply pins are release 1.0's: ``make footprint-check``
reads the hand-off LEF against ``flow/footprint.txt``, which was written
from release 1.0's LEF.

.. image:: r18_routed.png
   :alt: Routed layout of run r18, whose final DEF equals that of this run

The picture is that of run r18: the final DEF of this run is byte for byte
that of run r18's working tree.

3 Not checked
=============

- The metal density rules were not run on the macro alone, and the kit
  SRAMs are black boxes in DRC and LVS.
- 470 of 25,314 compare points of the sign-off's RTL comparison rest on
  20,000 random cycles in 64 runs, not on a proof.
- The hand-off views were read in a test top only, not in the chip.
- The tracking figures come from the model study of run r10, not from
  this run; the bench checks the RTL bit-exact against that model.
