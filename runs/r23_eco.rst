.. ------------------------------------------------------------
.. r23_eco.rst: correction buffer ECO on release 1.2's layout
.. ------------------------------------------------------------

Run r23: correction buffer ECO on release 1.2's layout
======================================================

Release 1.3 keeps the newest correction word (specification, section 5.2)
and is made as an ECO on release 1.2's routed database (section 10.7).
This run rebuilds release 1.2, applies the patch to a copy of the
sources, rewires the rebuilt database and judges the ECO with chosen
checks of its own sign-off configuration, each into a folder of its own::

    signoff run signoff/oneseg_sync_eco.toml -j 8 --only CHECKS --out build/signoff/eco_devN

1 Frozen rebuild
================

``make finish gds`` in an empty build folder rebuilt release 1.2 from its
committed RTL and scripts in 1 minute 56 seconds at eight threads. Its
final DEF has the checksum of run r22's (release commit 2869463)::

    sha256 554775930992351ca91951bdd6dcfcb70da79f8d37a2b829216ba3f635840519  build/flow/results/final.def

A second rebuild at four threads, started by a thread setting on make's
command line, gave the same checksum.

2 The rewire (r23a)
===================

In the mapped netlist the spare word's load condition is one AOI21
(``u_correction_loops._272_``), with ``spare_valid`` on A1,
``~corr_ready`` on A2 and, on B1, the OAI21 output
!(``corr_valid`` & (``spare_valid`` | ``~corr_ready``)). The script
``eco/newest_word.tcl`` finds both cells from the ``spare_valid`` and
``corr_valid`` flip-flops and the ``corr_ready`` port, checks their pins,
moves A2 onto ``~spare_valid`` and routes the two nets again. The change
is metal-only, so no cell had to be placed and none is removed. The stage
took 3.4 seconds and wrote::

    pin_moved           u_correction_loops._272_/A2
    from_net            u_correction_loops._051_ (driver u_correction_loops._268_)
    to_net              u_correction_loops._050_ (driver u_correction_loops._267_)
    nets_rerouted       2
    router_violations   0
    antenna_nets        0

A comparison of the two DEF files found the components, pins and supply
nets unchanged and 2 of 61,297 nets changed, both on Metal1 to Metal3
with Via1 and Via2. The picture (``r23_eco.png``, from ``make
eco-picture``) shows the cells round the AOI21 with only the two nets'
wires: ``~corr_ready`` in green, which no longer reaches the AOI21, and
``~spare_valid`` in yellow, which now runs down to its A2 pin.

.. image:: r23_eco.png

3 Frozen check
==============

The first frozen check failed all five layers that it named. A listed
layer is one that must stay as it was, so Metal1 to Metal3 with their
vias were the wrong list::

    FAIL  frozen       7 of 12 items passed, 129 s
            fail layer/Metal1: 2 changes: u_correction_loops._050_ (Via1_XY new at 1577.28 1143.76), ...

The configuration now holds Via3 to TopMetal2 unchanged, and the check
passed with the goals on the ECO's size set from the plan::

    PASS  frozen       15 of 15 items passed, 367 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

4 Tests of the patch
====================

The patch adds the two-entry buffer to the reference model and a case,
corr_hold, with five ``corr_ready`` stalls counted in bursts, across 2, 2,
3, 3 and 4 words. The second stall ends at the edge that loads a word, so
a full buffer is popped and pushed in one cycle. The stalls run plays
corr_hold after the workload case. On the patched copy with release
1.2's ``correction_loops.sv`` (``make eco-stall-test``) the stalls run
fails, and no other run does::

    FAIL  bench        14 of 15 items passed, 21 s
            fail run/test=stalls,seed=1: BENCH FAIL stalls: 3 errors, after: [124797000] cycle 17166
            ERROR stalls: correction word 8 mismatch: expected frequency 2063 timing 186, got frequency 1972 timing -400

On the patched RTL the bench passed 15 of 15 items and the gate-level
runs, on the resynthesized copy and on the ECO's routed netlist, 24 of 24.
Both updated unit benches pass on the patched RTL and fail on release
1.2's (the correction port bench in all 138 of its holds).

5 Checks of the ECO configuration
=================================

The figures of the ECO's checks against release 1.2's (run r22) are
listed in the following table.

===========================  ===============  ===============
Figure                       Release 1.2      ECO
                             (run r22)        (run r23)
===========================  ===============  ===============
Setup, slow corner           +0.290115 ns     +0.290115 ns
Hold, fast corner            +0.071302 ns     +0.071302 ns
Shift setup, hold            +18.57, +0.071   +18.57, +0.071
Clock latency, port skew     1.648, 0.322 ns  1.648, 0.322 ns
Power on the workload        31.725 mW        31.725 mW
Static drop                  0.113%           0.113%
Coverage, lines, branches    99.2%, 98.8%     99.9%, 99.7%
Mutants, all, control        28/30, 18/20     29/30, 18/20
Cells added, removed, moved  n/a              0, 0, 0
Nets rerouted                n/a              2
===========================  ===============  ===============

The timing is release 1.2's to the picosecond: the two nets carry no
limiting path, and the AOI21's inputs see nearly the same load. Mutant
13, which release 1.2's frozen bench could not catch, now draws a text
that the proof finds equivalent under the new rule. The survivors are
release 1.2's mutants 20, 95 and 104, none in the correction logic.
The equivalence check against the resynthesized copy, the RTL comparison,
structure, crossings, routing, antennas, the grid, the macros, LVS, DRC
with the extra rules (3,062 s), and every timing, constraint and
electrical check passed, spread over runs eco_dev1 to eco_dev3. The
recorded figures of the ECO configuration were written by a run with
``--record`` (eco_record); the resynthesized copy has 47,984 cells,
against 47,863 for release 1.2's RTL.

The project's checks ran on the ECO's layout with the parasitics of
eco_dev2 (``make eco-checks``): floorplan and adjacency, scan shift
through all eight chains, four-state with its mutant, port-register
window, clock gates with their broken-report test, register-file paths at
both corners with their bad-constraint test, the footprint against
release 1.0's LEF and its test. The hand-off check ran there on views
written from the ECO's database, but failed for want of a whole
sign-off's report (verdict and wire capacitance) and first crashed on a
missing clock figure, which it now reports as missing. The whole
sign-off of both configurations is run r24.
