.. ------------------------------------------------------------
.. r22_release.rst: release 1.2 from a clean checkout
.. ------------------------------------------------------------

Run r22: release 1.2 from a clean checkout
==========================================

Commit 2869463 holds the gated RTL of run r20 (frozen at 7c4df44), the
flow of run r21 and the recorded figures of run r21d. It was cloned into
an empty folder with an empty build folder, and ``make signoff`` and then
``make signoff-release`` ran there, one after the other::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` took 69 minutes and ``make signoff-release`` 25.
The final DEF is identical to that of run r21d, so the picture of run
r21 shows this layout. Every project check after the sign-off passed, and
each broken-input test failed its broken copy as it should:

========================  ===================================================
Check                     Result
========================  ===================================================
Floorplan, adjacency      start utilization 51.7%, placed 59.2%; register
                          file 0.0 um from the complex multiplier and the
                          reciprocal unit, 9.6 and 11.3 um from the MACs
Scan shift                8 chains of 1,003 or 1,004, all 8,026 flops
Four-state                no control output unknown after reset
Port clock                287 registers, slow mean 1.672 ns, 1.342 to
                          1.836 ns (``fft_ready`` earliest)
Clock gates               129 gates, gated means -0.091 to +0.098 ns from
                          the ungated mean, gating setup +0.836 ns, hold
                          +0.260 ns, none untimed, both modes
Register-file paths       read +0.975 ns, write +1.222, operand +0.518
                          setup; hold +0.160 ns or more, no exception
Hand-off views            views read back against the budgets
Footprint                 equal to release 1.0's LEF: 1,892.16 x 1,183.14
                          um, 222 pins, 270 pin shapes
========================  ===================================================

The sign-off's figures against release 1.1's are listed in the following
table.

===========================  ===============  ===============
Figure                       Release 1.1      Release 1.2
                             (run r19)        (run r22)
===========================  ===============  ===============
Power on the workload        66.48 mW         31.73 mW
Sequential power             39.71 mW         14.28 mW
Clock power                  15.22 mW         6.70 mW
Macro power                  6.49 mW          6.49 mW
Setup, slow corner           +0.252 ns        +0.290 ns
Hold, fast corner            +0.118 ns        +0.071 ns
Shift setup, hold            +18.28, +0.120   +18.57, +0.071
Clock latency                1.497 ns         1.648 ns
Port skew                    0.155 ns         0.322 ns
Static drop VDD, VSS         0.176%, 0.197%   0.113%, 0.088%
Logic cells                  54,928           45,981
Coverage, lines, branches    99.0%, 98.7%     99.2%, 98.8%
Mutants, all, control        29/30, 17/20     28/30, 18/20
DRC, LVS, antennas           0, clean, 0      0, clean, 0
===========================  ===============  ===============

Setup binds at the ``sync_error[0]`` output and hold at the scan path
from ``fft_ready``'s register to its chain neighbour's SCD pin, timed in
both modes. Both stay above release 1.0's +0.148 and +0.040 ns. The
static drop fell with the power.

CI (``.ci/run`` with an empty HOME) passed in another fresh clone of
2869463 in 28 minutes, beside this run's sign-off on the same machine.

Not checked here: the metal density of the macro alone, the SRAMs'
contents in DRC and LVS (black boxes), and a dynamic drop analysis.
