.. ------------------------------------------------------------
.. r25_release14_layout.rst: release 1.4 sources and layout
.. ------------------------------------------------------------

Run r25: release 1.4 sources and layout
=======================================

Release 1.4 takes release 1.3's correction buffer into the RTL and opens
every clock gate while the internal reset is asserted (specification,
sections 7, 8 and 10.7). This run checks the new sources, lays the block
out anew in release 1.0's footprint and records the sign-off's figures of
the chosen layout. The sign-off's source checks ran with
``signoff run signoff/oneseg_sync.toml -j 6 --only
lock,design,bench,coverage,mutants``, each time into the folder of CI.

1 Sources (r25a to r25c)
========================

With release 1.3's change in the main sources and the lock holding only
the limits, the lock and design checks passed at once. The first form of
the gate wrapper's assertion took the test enable at the falling edge
before a rising edge. In the scan-mode reset pulses of the reset_traffic
run the testbench releases ``rst_n`` at a falling edge, so the test enable
was high at that edge and low through the next low phase, and the gate
rightly stayed shut::

    FAIL  bench        14 of 15 items passed, 29 s
            fail run/test=reset_traffic: %Error: clock_gate.sv:23: Assertion failed in
            oneseg_sync_tb.dut.u_config_registers.u_mode_guard_gate.test_enable_passes_edge

A form clocked on both edges of the clock compiled in the four-state
simulator but not in the sign-off's (``syntax error, unexpected or``). The
assertion now requires the test enable high at two falling edges in a
row, and an edge at which the test enable changes inside the cycle is not
judged (r25c)::

    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     4 of 4 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 280 s

Coverage reads 99.88% of lines and 99.70% of branches. The mutants read
28 of 30 and 18 of 20, one fewer than release 1.3's 29 of 30 (section 5).

2 Random starts and stalls
==========================

``make random-start`` runs the workload from a random start of every
register of the design, for seeds 1 to 20, in the four-state simulator.
All 20 passed bit-exact on the new RTL in 8.8 s (two runs side by side).
On release 1.3's RTL (commit f203735, the gate wrapper and top level
before this release) the same command failed seeds 2, 8, 11, 12, 14 and
15, each with wrong estimates or correction words, and passed the other
fourteen, seed 1 among them. Run r20 did not record how it drew its seeds,
so its seed 1 is not this script's. ``make random-start-test`` fails on
the tree with release 1.3's test enable (seeds 2 and 12, the bench and
``gates_open_in_reset``) and on a gate wrapper whose SCE pin is tied low
(seeds 1 and 12, ``test_enable_passes_edge`` in 128 of the 129 gates; the
correction gains' gate is enabled during reset anyway). ``make
stall-test`` fails the stalls run on release 1.2's load condition of the
spare word (correction words 8, 10 and 13) and passes the other eleven
runs.

3 First layout (r25d)
=====================

The first layout from the new netlist passed the whole sign-off, which
also renewed ``runs/signoff.csv``::

    SIGNOFF PASS oneseg_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=48083 power_mw=32.406 setup_slack_ns=0.17836 hold_slack_ns=0.1141

Its workload drew 0.68 mW more than release 1.3, all of it in the clock
tree (7.04 mW against 6.33 mW). The tree had 1,611 buffers against 1,522,
and larger ones: 120 of ``sg13g2_buf_16`` against 48 and 805 of
``sg13g2_buf_8`` against 617. Its slew at the register pins was 53.6 ps at
the typical corner against 68.6 ps, with 150 ps allowed. The flow built the
same tree, 1,607 buffers at the tree stage, from release 1.3's RTL with
its test enable, so the larger tree comes from the new netlist's
placement and not from the open gates.

4 Slew aim of the clock tree (r25e)
===================================

The tree builder's own slew aim gave edges sharper than sign-off asks
for. Trees built with an aim, each from the first layout's placement at
three threads, are listed in the following table (flow figures after the
tree, slow corner, clock network at the typical corner with the timer's
default activity).

==================  ========  ==========  ==========  ===========  =======
Setting             Buffers   Largest     Mean        Clock        Setup
                              slew (ps)   insertion   network      (ns)
                                          (ns)        (mW)
==================  ========  ==========  ==========  ===========  =======
builder's own       1,607     85.9        1.734       10.00        -0.080
0.12 ns             1,558     119.9       1.852       8.92         -0.166
0.15 ns             1,459     151.7       2.226       8.06         -0.581
cluster span 80 um  2,739     102.4       1.940       9.65         -0.332
==================  ========  ==========  ==========  ===========  =======

A gentler aim trades power against the output ports, whose budgets
count from the clock pin and so lose whatever the tree's insertion
gains. Two whole layouts were judged with the sign-off's slack, clock,
electrical and power checks. An aim of 0.12 ns gave 31.46 mW but missed
setup (-0.020 ns at ``fft_ready``, whose register the routed ECO could not
advance), and an aim of 0.10 ns gave 32.02 mW, setup +0.206 ns and hold
+0.073 ns, with 1,527 buffers and a clock tree of 6.56 mW. The flow now
aims at 0.10 ns (commit f82be38).

5 Mutants
=========

The mutant check draws from the new RTL and catches 28 of 30 mutants over
all modules and 18 of 20 in control logic. Mutants 21, 95 and 104 are
release 1.3's survivors 20, 95 and 104. Mutant 14 is new::

    note: survivor 14 (all): rtl/clock_gate.sv:12: ...test_enable inverted at pin SCE of
          u_frequency_interpolator.g_delay.g_place[0].u_place_gate.u_cell

The gate then stays open in the functional mode, and its place register
loads stale carriers that ``line_valid`` marks invalid. A copy of the RTL
with that gate's test enable inverted passed all twelve testbench runs
and the workload from random starts for seeds 1 to 20, so no output
changed in any of them (design review, section 5). No testbench run can
catch it, and the count stays one below release 1.3's.

6 Recorded sign-off (r25f)
==========================

The whole sign-off of the chosen layout (commit f82be38) passed in 60
minutes and renewed ``runs/signoff.csv``::

    SIGNOFF PASS oneseg_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=48083 cell_area_um2=1.0054e+06 wire_length_um=3.1238e+06
             power_mw=32.023 setup_slack_ns=0.20608 hold_slack_ns=0.073067
    PASS  drc          3 of 3 items passed, 3569 s
    PASS  lvs          12 of 12 items passed, 1323 s
            drop/VDD 0.12 % (at most 3), drop/VSS 0.11417 % (at most 3)

Setup binds at the ``fft_ready`` output (+0.206 ns), whose register the
routed ECO advanced by 0.406 ns up the tree, and then at ``sync_error[0]``
(+0.239 ns). Hold binds at +0.073 ns at the fast corner in both modes.

7 Project checks
================

Every project check of ``make signoff`` then passed on the layout of
commit f82be38 with the sign-off's parasitics, in 4.7 minutes, and each
broken-input test failed its broken copy as it should:

========================  ===================================================
Check                     Result
========================  ===================================================
Floorplan, adjacency      start utilization 51.8%, placed 59.2%; register
                          file 0.0 um from the complex multiplier and the
                          reciprocal unit, 40.7 and 66.8 um from the MACs
                          (bound 147 um)
Scan shift                8 chains of 1,003 or 1,004, all 8,026 flops
Four-state                no control output unknown after reset
Port clock                287 registers, slow mean 1.790 ns, 1.436 to
                          1.887 ns
Clock gates               129 gates, farthest gated mean +0.131 ns from the
                          ungated mean; test enables +1.284 ns or more in
                          the functional mode, held at 1 in the shift mode
Register-file paths       read +0.939 ns, write +1.481, operand +0.316
                          setup; hold +0.202 ns or more, no exception
Hand-off views            read back against the budgets
                          (``handoff check: passed``)
Footprint                 equal to release 1.0's LEF: 1,892.16 x 1,183.14
                          um, 222 pins, 270 pin shapes
Random starts             seeds 1 to 20 pass; both broken copies fail
Stalls run                fails on release 1.2's load condition only
========================  ===================================================

The operand paths of the register file have +0.316 ns against +0.518 ns
in release 1.3 and the multiply-accumulate units lie 30 to 55 um farther
from it, both within their bounds, because the new netlist was placed
anew.

8 Before and after
==================

The sign-off's figures of release 1.3 (run r24, the ECO's configuration)
and of this layout are listed in the following table.

===========================  ===============  ===============
Figure                       Release 1.3      Release 1.4
                             (run r24)        (run r25f)
===========================  ===============  ===============
Setup, slow corner           +0.290 ns        +0.206 ns
Hold, fast corner            +0.071 ns        +0.073 ns
Shift setup, hold            +18.57, +0.071   +18.36, +0.073
Clock latency, port skew     1.648, 0.322 ns  1.754, 0.337 ns
Clock slew, typical          68.6 ps          64.6 ps
Clock buffers                1,522            1,527
Power on the workload        31.73 mW         32.02 mW
Static drop VDD, VSS         0.113%, 0.088%   0.120%, 0.114%
Logic cells (sign-off)       46,079           46,256
Synthesis cells              47,984           48,083
Utilization, routed          62.7%            62.4%
Coverage, lines, branches    99.9%, 99.7%     99.9%, 99.7%
Mutants, all, control        29/30, 18/20     28/30, 18/20
DRC, LVS, antennas           0, clean, 0      0, clean, 0
===========================  ===============  ===============

Setup fell because the tree's insertion is 0.11 ns later and every
output's budget counts from the clock pin. Power rose by 0.30 mW, mostly
in the clock tree (specification, section 11.7), and the drop follows the
tree's current. Synthesis counts 99 more cells, the test enable's gate
among them and the rest from the new netlist's mapping; 177 more logic
cells stand after repair. Mutants fell by one, as section 5 gives.

Not checked here: the metal density of the macro alone, the SRAMs'
contents in DRC and LVS (black boxes), and a dynamic drop analysis.

.. image:: r25_routed.png

The picture was drawn by ``make record-picture`` from the final DEF of
commit f82be38.
