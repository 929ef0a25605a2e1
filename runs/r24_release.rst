.. ------------------------------------------------------------
.. r24_release.rst: release 1.3 from a clean checkout
.. ------------------------------------------------------------

Run r24: release 1.3 from a clean checkout
==========================================

Commit 099ca7e holds release 1.2's sources, constraints and layout
scripts unchanged (base commit 2869463), the patch and script of the ECO
of run r23, its sign-off configuration and the recorded figures of both
configurations. It was cloned into an empty folder with an empty build
folder, and ``make signoff`` and then ``make signoff-release`` ran there,
one after the other, with nothing else running on the machine::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_eco: 31 passed; not applicable: rebuilt, levels, faults

Both lines stand twice, once from ``make signoff`` and once from ``make
signoff-release``.

``make signoff`` took 123 minutes: the rebuild of release 1.2 and the
ECO about 3, the whole sign-off of release 1.2 62 (DRC with the extra
rules 3,052 s), that of the ECO 60 (DRC 3,505 s), and the project's
checks about 10. ``make signoff-release``
took 51 minutes (DRC 1,276 and 1,295 s) and gave the same verdicts at the
release bars, with every project check passing again on its own sign-off
parasitics.

1 Frozen rebuild and ECO
========================

The rebuilt release 1.2 layout and the ECO's layout have the checksums of
run r23, and the first equals run r22's::

    554775930992351ca91951bdd6dcfcb70da79f8d37a2b829216ba3f635840519  build/flow/results/final.def
    870ecb4887f5ecdde4c70daa76a9a5c973deab45ae59a0820ed083563d42313d  build/eco/flow/results/final.def

The ECO stage moved ``u_correction_loops._272_/A2`` from
``u_correction_loops._051_`` onto ``u_correction_loops._050_`` and routed
the two nets with no router violation. The frozen check of the ECO
configuration read::

    PASS  frozen       15 of 15 items passed, 453 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

2 Project checks on the ECO's layout
====================================

Every project check after the sign-off passed on the ECO's layout, with
the ECO's sign-off parasitics, and each broken-input test failed its
broken copy as it should:

========================  ===================================================
Check                     Result
========================  ===================================================
Floorplan, adjacency      on the final DEF: start utilization 51.8%; register
                          file 0.0 um from the complex multiplier and the
                          reciprocal unit, 9.6 and 11.3 um from the MACs
Scan shift                8 chains of 1,003 or 1,004, all 8,026 flops
Four-state                the patched RTL: no control output unknown after
                          reset; the mutant without a reset fails
Port clock                287 registers, slow mean 1.672 ns, 1.342 to
                          1.836 ns (``fft_ready`` earliest)
Clock gates               129 gates, farthest gated mean +0.098 ns from the
                          ungated mean, none untimed, both modes
Register-file paths       read +0.975 ns, write +1.222, operand +0.518
                          setup; hold +0.160 ns or more, no exception
Hand-off views            written from the ECO's database and read back
                          against the budgets (``handoff check: passed``)
Footprint                 equal to release 1.0's LEF: 1,892.16 x 1,183.14
                          um, 222 pins, 270 pin shapes
========================  ===================================================

3 Before and after
==================

The sign-off's figures of the two configurations are listed in the
following table.

===========================  ===============  ===============
Figure                       Release 1.2      Release 1.3
                             configuration    (ECO)
===========================  ===============  ===============
Setup, slow corner           +0.290 ns        +0.290 ns
Hold, fast corner            +0.071 ns        +0.071 ns
Shift setup, hold            +18.57, +0.071   +18.57, +0.071
Clock latency, port skew     1.648, 0.322 ns  1.648, 0.322 ns
Power on the workload        31.73 mW         31.73 mW
Static drop VDD, VSS         0.113%, 0.088%   0.113%, 0.088%
Logic cells (sign-off)       45,981           46,079
Synthesis cells              47,863           47,984
Coverage, lines, branches    99.2%, 98.8%     99.9%, 99.7%
Mutants, all, control        28/30, 18/20     29/30, 18/20
RTL points on random cycles  471 of 25,314    475 of 25,314
DRC, LVS, antennas           0, clean, 0      0, clean, 0
ECO size                     n/a              0 cells changed, 2 nets
===========================  ===============  ===============

The two configurations read the same placed cells except for the two
rewired nets, and differ in their design files and synthesis netlists.
The sign-off counts 98 more logic cells under the ECO's configuration
and four more RTL compare points on random cycles. Setup, hold, power and
drop are equal to the picosecond, microwatt and tenth of a millivolt.

Not checked here: the metal density of the macro alone, the SRAMs'
contents in DRC and LVS (black boxes), and a dynamic drop analysis.
