.. ------------------------------------------------------------
.. r06_rebuild.rst: rebuild of the changed design to sign-off
.. ------------------------------------------------------------

=========================================
r06 Rebuild of the Changed Design
=========================================

1 Run
=====

The RTL changed after run r05 for the design review's findings T1, T2 and
T4: the correlator searches block sums across periods in modes 1 and 2
and takes the locked frequency at the held timing, and the tracker bands
and restarts its rate. The RTL is frozen again at commit f1e5c5d. The
outline stayed fixed. The layout was rebuilt from synthesis, and
``make signoff-record`` ran the whole sign-off on the working tree of commit
854b19f and wrote its figures to ``runs/signoff.csv``. The project's own
checks were then run on the same database.

2 Floorplan and timing
======================

The floorplan check of the first placement found the complex multiplier
and the reciprocal unit 256 and 243 um from the register file, beyond the
bound of 147 um that the specification derives for a unit that borders it.
The placer had pulled them to the west state memory. An exclusive fence of
the register file's height, sized from their cells at a fill of 0.55, now
abuts the file's fence on its west side (``flow/floorplan.tcl``). A trial
placement put all four execution units within the bound at +0.261 ns.

With the fence and 50 ps of setup margin in repair, the routed layout ended
at +0.089 ns in the flow's own report. The worst paths ran from the FFT
inputs into the carrier-input register and from ``est_ready`` into the
estimate port register. The first carried four delay cells that hold
repair had added for the zero minimum input delay, and an input buffer
that repair had turned into a delay cell driving 0.1 pF::

    fft_im[4] (in)                      4.766
    hold16439/X (sg13g2_dlygate4sd3_1)  5.406
    hold16440/X (sg13g2_dlygate4sd3_1)  6.051
    input8998/X (sg13g2_dlygate4sd3_1)  7.319
    u_carrier_input.entry[0][4]/D       7.918    slack 0.089

Trials with 150 and 250 ps of setup margin gave +0.063 and +0.166 ns. The
flow now keeps 250 ps, for 0.4% more cell area. A hold margin of 0.15 ns in
place of 0.1 ns was also tried, to lift the fast-corner hold at the state
memory's data inputs, but it cost setup (+0.084 ns) and 0.8% of area and
was not kept.

3 Result
========

The verdict of the whole sign-off is below::

    PASS  mutants      2 of 2 items passed, 388 s
    PASS  lvs          12 of 12 items passed, 690 s
    PASS  drc          3 of 3 items passed, 1676 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneseg_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against those of run r05 are listed below.

=================================  ================  ================
Figure                             r05               r06
=================================  ================  ================
Setup slack, slow (ns)             +0.109            +0.148
Hold slack, fast (ns)              +0.044            +0.040
Shift setup, hold (ns)             +18.61, +0.062    +17.39, +0.079
Static drop, VDD and VSS           0.094%, 0.068%    0.113%, 0.130%
Port-register clock window (ps)    62                79
Clock latency, slow (ns)           1.452             1.414
Logic cells                        50,399            51,565
Starting utilization               53.0%             53.5%
Utilization after routing          60.9%             61.7%
Power, workload (mW)               62.1              62.8
Coverage, lines and branches       98.9%, 98.3%      98.8%, 98.5%
Mutants, all and control           29/30, 16/20      29/30, 17/20
DRC, LVS, antennas, router         0, clean, 0, 0    0, clean, 0, 0
=================================  ================  ================

Hold at the fast corner is 4 ps below run r05. Its worst path runs from a
write-back queue register into state memory 0's data input, and the one
setting that lifted it cost more setup margin than it gave hold.

The own checks passed: the floorplan check (all four execution units
within 147 um of the register file, at 75.6, 0.0, 0.0 and 75.4 um), the
port-register clock window, the register-file paths at both corners with no
exception, and the scan and four-state checks. The hand-off read-in first
failed at three FFT inputs, where the fast model gave up to 4 ps more hold
than flat timing despite its 5 ps guard. The guard is now 15 ps, and
``make handoff-check`` passes.

4 Not checked
=============

The metal density rules were not run, the kit SRAMs are black boxes in DRC
and LVS, and 398 of the RTL comparison's 24,516 points rest on 20,000
random cycles. The mutant check counts four survivors that the design
review shows to change no output. Run r06 is not from a clean checkout.
