.. ------------------------------------------------------------
.. integration.rst: placing the oneseg_sync macro in the chip
.. ------------------------------------------------------------

=====================================
oneseg_sync Integration Notes
=====================================

==========
1 Macro
==========

oneseg_sync is a flat hard macro in IHP SG13G2 with one clock (``clk``),
one asynchronous reset (``rst_n``), eight scan chains and five kit SRAMs
inside. One layout serves two speed grades, 137.5 MHz (7.27 ns) and
150 MHz (6.666 ns). It uses Metal1 to Metal5 for signals and TopMetal1 for
its supply straps, and it leaves TopMetal2 to the chip. The ports, links
and registers are specified in the interface description.

Release 1.5.2 is release 1.5's layout with denser metal fill on Metal2
and Metal3, signed off at both grades. Release 1.5.1 (release commit
1bd7020, run r31) is release 1.5's layout with its first metal fill.
Release 1.5 (release commit b887052, run r29)
is the macro's next full layout, in the footprint of release 1.0, closed
at the 150 MHz grade and signed off at both grades. Release
1.4 (release commit 2198014, run r26) is a full layout at 137.5 MHz in
the same footprint. Release 1.3 (commit 099ca7e) is an ECO on release 1.2's
layout (base commit 2869463), signed off with it from a clean checkout in
run r24. Release 1.2 (RTL frozen at commit 7c4df44, release commit
2869463) passed the whole sign-off and the project's checks from a clean
checkout (run r22). Release 1.1 stays at commit 6428581 (RTL 0239aa3, run
r19) and release 1.0 at commit b737524 (run r08). Sections 2 to 5 and 7.2
give release 1.0's figures where they name run r06 or r08, and sections 6,
7.3 and 9 give those of release 1.5.2's views and netlist from a rebuild of
the release (run r34); sections 1.1 to 1.7 say what changed for the chip.

1.1 Changes for the chip in release 1.1
=======================================

Release 1.1 changes the tracker inside the macro (specification, section
3.3: a second observation from the pilots of the same symbol), so the
equalizer receives better channel estimates on fading channels, at the
same latency of 16 cycles and the same ports, link protocol and
configuration words. For the chip:

* The footprint is unchanged: the outline, every pin's name, edge, layer
  and position, and the TopMetal1 supply pins equal those of release 1.0.
  ``make footprint-check`` compares the hand-off LEF with release 1.0's
  (1,892.16 x 1,183.14 um, 222 pins, 270 pin shapes) and passed in run
  r19, so the chip places release 1.1 into release 1.0's site unchanged.
* New views: GDS, netlist, abstract LEF, Liberty models of the slow and
  fast corners and SPEF of both corners, all from ``make handoff`` on the
  run r19 layout. The chip replaces every view of release 1.0.
* The rows now hold decap cells beside the register file, the execution
  units and the clock tree's root, placed before detailed routing
  (specification, section 11.1). The block's own decap does not cover its
  switching charge within a cycle, and the chip's on-die capacitance must
  supply the rest.
* The port timing keeps the budgets of section 7; the sign-off's slack and
  the clock figures of release 1.1 are those of run r19 in the README. The
  clock reaches the port registers 1.497 ns after the clock pin at the slow
  corner on average (1.414 ns in release 1.0), and ``fft_ready``'s register
  0.155 ns earlier than that mean, which the Liberty models carry.
  ``make handoff-check`` checks release 1.1's models against the same
  budgets.

1.2 Changes for the chip in release 1.2
=======================================

Release 1.2 gates the clocks of the macro's idle registers (specification,
section 11.5), with the function, latency, ports, link protocol and
configuration words of release 1.1. For the chip:

* Power on the sign-off's workload falls from 66.5 mW (release 1.1, run
  r19) to 31.7 mW (run r22), the clock network's share from 15.2 to
  6.3 mW. Scan shift still clocks every flip-flop, through the gates'
  test enable, so shift power is release 1.1's.
* The footprint is unchanged: ``make footprint-check`` compares the
  hand-off LEF with release 1.0's (1,892.16 x 1,183.14 um, 222 pins, 270
  pin shapes) and passed in run r22.
* The decap beside the register file, the execution units and the clock
  root is taken from each unit's busiest 64 cycles of the workload, not
  its average, and rose from 12,217 to 20,393 cells (724 pF). A gated unit
  draws little while idle and as much as before while busy, so the chip's
  on-die capacitance must still cover the rest of the first 2 ns after the
  edge (specification, section 11.1).
* New views: GDS, netlist, abstract LEF, Liberty models of the slow and
  fast corners and SPEF of both corners, all from ``make handoff`` on the
  run r22 layout. The chip replaces every view of release 1.1.
* The clock reaches the port registers 1.648 ns after the clock pin at
  the slow corner on average (1.497 ns in release 1.1), because the tree
  balances 129 gated subtrees. ``fft_ready``'s register is clocked about
  0.33 ns earlier than that mean, and the port registers span 0.322 ns
  at the sign-off. The Liberty models carry both, and ``make
  handoff-check`` checks them against the budgets of section 7.

1.3 Changes for the chip in release 1.3
=======================================

Release 1.3 changes one rule of the correction link (interface
description, section 3.5). A correction word that finds both buffer
entries full now replaces the word waiting in the spare entry, and
``sync_error[2]`` is set as before. After ``corr_ready`` has been low
across three or more words, the front end therefore receives the first of
them and then the newest, and applies the newest correction. Release 1.2
dropped the new word and delivered the first and second. A front end
that takes every word within two bursts sees no change. The latency, the
ports, the link protocol and the configuration words are release 1.2's.
For the chip:

* The change is a metal-only ECO on release 1.2's routed layout: one input
  pin of one cell moves between two existing nets, and only those two
  nets are routed again, on Metal1 to Metal3 (specification, section
  10.7). Every cell, the clock tree, the pins and the supply straps stay
  where they were.
* The footprint is unchanged: ``make footprint-check`` compares the
  hand-off LEF with release 1.0's (1,892.16 x 1,183.14 um, 222 pins, 270
  pin shapes).
* New views: GDS, netlist, abstract LEF, Liberty models of the slow and
  fast corners and SPEF of both corners, all from the ECO's database
  (``make eco-handoff`` at commit 099ca7e). The chip replaces every view
  of release 1.2, though the ECO moved no timing figure of the sign-off:
  setup, hold, clock latency, port skew, power and static drop equal
  release 1.2's.

1.4 Changes for the chip in release 1.4
=======================================

Release 1.4 is a new full layout of the macro from its RTL, in the same
footprint, with two changes (specification, sections 7, 8 and 10.7).
Release 1.3's rule of the correction buffer is now part of the RTL, and
every clock gate is open while the macro's internal reset is asserted.
The ports, the latency, the link protocol and the configuration words are
release 1.3's. For the chip:

* New views: GDS, abstract LEF, Liberty models of the slow and fast
  corners, netlist, SPEF of both corners and the constraints, all from
  ``make handoff`` on release 1.4's routed database. Every cell and net is
  placed and routed anew, so the chip replaces every view of release 1.3
  and takes its timing, clock and power figures from release 1.4's views
  and sign-off.
* The footprint is unchanged: release 1.0's outline, the 222 pins, their
  shapes and layers, and the supply straps. ``make footprint-check``
  compares the hand-off LEF with release 1.0's (1,892.16 x 1,183.14 um,
  222 pins, 270 pin shapes).
* The correction link behaves as in release 1.3. A word that finds both
  buffer entries full replaces the spare word and sets ``sync_error[2]``
  (interface description, section 3.5).
* The clock gates run during reset. While the internal reset is asserted
  every gate is open, so the macro's whole clock tree runs from the fall
  of ``rst_n`` to the edge after the synchronizer's release. This adds
  about 0.02 mW on the sign-off's workload, and a cycle with every gate
  open stays below the busiest window that the decap was sized for. The
  reset rules for the chip are unchanged (section 8).

1.5 Changes for the chip in release 1.5
=======================================

Release 1.5 adds a second speed grade. One layout serves both the
requirements' 137.5 MHz (7.27 ns) and 150 MHz (6.666 ns). It is closed
against the 150 MHz grade's functional constraints, which are tighter in
every setup budget and equal in hold and in the shift mode, and the
sign-off judges it under each grade's constraints in a run of its own. For
the chip:

* The chip times the macro with the functional constraints of the grade
  that it runs at. The hand-off holds one SDC for each grade,
  ``oneseg_sync_func.sdc`` at 137.5 MHz and ``oneseg_sync_150_func.sdc``
  at 150 MHz, and ``oneseg_sync_shift.sdc`` for the shift mode of both.
  The two functional SDCs differ only in the period, the port budgets and
  the bound on ``rst_n`` (section 7.1).
* New views: GDS, abstract LEF, netlist, Liberty models of the slow and
  fast corners and SPEF of both corners, all from ``make handoff`` on
  release 1.5's routed database. Every cell and net is placed and routed
  anew, so the chip replaces every view of release 1.4. The models hold
  the macro's arcs and not the budgets, so one set serves both grades.
* The footprint is unchanged: release 1.0's outline, the 222 pins, their
  shapes and layers, and the supply straps. ``make footprint-check``
  compares the hand-off LEF with release 1.0's (1,892.16 x 1,183.14 um,
  222 pins, 270 pin shapes).
* ``make handoff-check`` checks the views once for each grade, against
  that grade's budgets and its own sign-off run, and holds the models'
  minimum period to the grade's period (section 11).
* The estimate latency is counted in cycles of ``clk`` (specification,
  section 6), so the time from a carrier to its estimate follows the
  grade. The RTL's pipeline is release 1.4's, and the sign-off's bench
  check of run r27 measures the same latency: 16 cycles in the workload
  run and 17 at most over all runs (a word discarded inside a burst),
  which is 116.3 and 123.6 ns at 7.27 ns and 106.7 and 113.3 ns at
  6.666 ns. The latency is 18 cycles with one word discarded just before
  carrier K-1, and two more for each further word there (interface
  description, section 3.2; runs r34 and r37). 18 cycles are 130.9 ns at
  7.27 ns and 120.0 ns at 6.666 ns.
* Release 1.5 has no metal fill, and its Metal2 to Metal5 fall short of
  the kit's local density rule inside the outline (section 10).

1.6 Changes for the chip in release 1.5.1
=========================================

Release 1.5.1 is release 1.5's layout with metal fill added inside the
outline on Metal1 to Metal5 and TopMetal1 (section 10). The cells,
wires and vias are release 1.5's: the routed DEF before the fill is the
same file as release 1.5's (SHA-256 d626e0f1...cb61b2, run r31). For the
chip:

* Only the GDS changes. The LEF, the netlist, both Liberty models, both
  SPEF files and the three SDC files of ``make handoff`` are the same
  as release 1.5's, apart from the date in each SPEF's header (run r31),
  since the extraction that they come from reads no fill.
* Every 800 x 800 um window inside the outline meets the kit's local
  density rules on Metal1 to Metal5 and TopMetal1. The chip's fill leaves
  the outline alone below TopMetal2, and the chip's Metal2 and Metal3
  outside the macro must bring those layers' global density to 35%
  (section 10).
* The views hold no fill capacitance. In the flow's extraction the fill
  takes up to 0.16 ns of setup from the macro's outputs at the slow
  corner and up to 0.04 ns of hold from its inputs at the fast corner,
  and the chip should allow that much (section 10).
* The footprint, the pins, the budgets, the grades and the estimate
  latency are release 1.5's.

1.7 Changes for the chip in release 1.5.2
=========================================

Release 1.5.2 is release 1.5's layout with the fill of Metal2 and Metal3
laid between the wires instead of on one grid (section 10). The cells,
wires and vias are release 1.5's, and so is the fill of Metal1, Metal4,
Metal5 and TopMetal1. For the chip:

* Only the GDS changes, as in release 1.5.1: the other views of ``make
  handoff`` come from an extraction that reads no fill.
* Over the outline Metal2 and Metal3 now reach 37.97% and 35.72%, above
  the kit's global 35%, so the chip's own Metal2 and Metal3 outside the
  macro need only meet 35% themselves. TopMetal2 over the macro stays the
  chip's, for its grid and its fill (section 10).
* The views still hold no fill capacitance. In the flow's extraction the
  fill now takes up to 0.17 ns of setup from the macro's outputs at the
  slow corner and up to 0.04 ns of hold from its inputs at the fast
  corner, and the chip should allow that much (section 10).
* The footprint, the pins, the budgets, the grades and the estimate
  latency are release 1.5's.

=========================
2 Outline and Placement
=========================

The outline is fixed at RTL freeze. Its figures are listed below, in um
from the lower-left corner of the die.

==========  ======================  ==============  ===============
Item        Size (um)               Area (um2)      Position (um)
==========  ======================  ==============  ===============
Die         1,892.16 x 1,183.14     2,238,690       (0, 0)
Core        1,868.16 x 1,168.02     2,182,048       (12.0, 7.56)
==========  ======================  ==============  ===============

The macro is placed in R0 only. The LEF states no symmetry, and every view
and check was made in R0. A mirrored or turned macro would put the links on
other edges than their neighbours and their budgets assume.

The macro's Metal1 to Metal5 tracks lie at 0.48 um in x and 0.42 um in y
from its origin, and every pin is centred on them. The chip uses the same
track pitches and places the origin on a multiple of 0.48 um in x and
0.42 um in y of its own track origin, so that the pins stay on its tracks.
``make handoff-check`` places the macro at (40.32, 40.32) um in a test die
on that grid.

===========================
3 Keep-Out and Routing
===========================

The LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over
the whole outline. The chip routes no signal through the outline below
TopMetal2, and it enters every pin from outside the edge on the pin's own
layer. The macro's cells stand 12.0 um inside the west and east edges and
7.56 um inside the north and south edges.

TopMetal2 over the macro carries the chip's supply grid. The macro was
extracted with nothing above TopMetal1, so a chip signal on TopMetal2 over
the outline adds coupling that the timing views do not hold. Such wires
should be kept off the outline, or their coupling counted in the chip's
timing of the macro.

``make handoff-check`` kept 40.32 um around the outline free of cells and
routed every signal pin from the test die's edge on Metal2 to Metal5, with
no violation. A narrower keep-out was not checked.

==========
4 Pins
==========

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge, on the
layer of its edge. The edges and the spans of the pin centres are listed
below, as ``make handoff-check`` read them from the LEF on the r06
database. The segments are those that the specification gives for the
pins (section 10.3), which keep clear of the SRAM strips and their halos.

=======  ==============================  =====  ========  ========================  ========================
Edge     Ports                           Pins   Layer     Segment (um)              Pin centres (um)
=======  ==============================  =====  ========  ========================  ========================
West     ``fft_*``, ``sample_*``         54     Metal3    y = 136.34 to 1,046.80    y = 854.70 to 1,025.22
East     ``est_*``                       76     Metal3    y = 136.34 to 1,046.80    y = 233.10 to 842.94
North    ``corr_*``, ``sync_*``          70     Metal2    x = 1,491.76 to 1,890.16  x = 1,492.32 to 1,620.96
South    ``clk``, ``rst_n``, ``scan_*``  20     Metal2    x = 806.48 to 1,085.68    x = 807.84 to 1,085.28
=======  ==============================  =====  ========  ========================  ========================

The exact position of every pin is in the LEF. The pins moved within their
segments when the macro was rebuilt for run r06, and they can move again at
a later rebuild. The FFT and the front-end decimator should be placed west
of the macro, the equalizer east of it and the front end's correction
inputs north of it, so that the links keep the short wires that their
budgets assume. The clock and reset arrive from the south.

===========
5 Supply
===========

The supply pins are the vertical TopMetal1 straps of VDD and VSS. The LEF
holds the figures below, as ``make handoff-check`` read them on the r06
database.

======  ======  ===========  ===========  ===================  ======================
Net     Straps  Width (um)   Pitch (um)   First strap, x (um)  Extent in y (um)
======  ======  ===========  ===========  ===================  ======================
VSS     25      2.2          75.6         24.50                6.93 to 1,175.80
VDD     25      2.2          75.6         62.30                7.34 to 1,176.21
======  ======  ===========  ===========  ===================  ======================

VDD and VSS straps alternate 37.8 um apart. The chip's TopMetal2 grid runs
horizontally over the macro and lands on every strap with TopVia2 vias,
which a macro grid of the chip's own power-grid step makes with a
TopMetal1 to TopMetal2 connection alone. ``make handoff-check`` built such a
grid of 10 um TopMetal2 stripes at a pitch of 60 um, which joined all 50
straps with 975 vias and left no supply shape open. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are tied to VDD and VSS inside the macro,
so the macro has one supply pair.

The static IR drop limit is 3% of 1.2 V per rail (36 mV) at the cells.
The macro takes 0.5% (6 mV) per rail, measured from its TopMetal1 pins
taken as ideal sources, so the chip must hold its drop from the pads to the
macro's straps to 2.5% (30 mV) per rail. Run r06 measured 1.36 mV (0.113%)
on VDD and 1.56 mV (0.130%) on VSS inside the macro, at 62.8 mW in the
workload. Note that the sign-off holds the macro's drop to the whole 3%,
so the 0.5% share rests on this budget and the recorded figures.

==========
6 Clock
==========

``clk`` is the only clock, and its pin is at x = 1,056.48 um on the south
edge. Every port budget counts from the rising edge at that pin. The chip
balances its tree so that the edge reaches the macro's ``clk`` pin at the
same time as the registers of the FFT, the front end and the equalizer. The
macro's insertion delay is held in the timing models' port arcs, so the
chip must not subtract it from the pin's arrival a second time (the
specification, section 12.2). A tree builder that reads the models' clock
tree tables as a latency to balance must be kept from doing so for this
pin.

The models give the clock pin a ``min_clock_tree_path`` and a
``max_clock_tree_path`` table, which span the earliest to the latest clock
pin inside, the SRAMs included, without the 5% derates. Their values at the
slew that an ``sg13g2_buf_4`` driver gives the pin are listed below, from
``make handoff-check`` on release 1.5.2's views (run r34), beside the
sign-off's mean arrival at the port registers and the largest distance
from it of the 286 port registers other than ``fft_ready``'s.

=======  ============  ===========  ===========  ===============  ===============
Corner   Slew at pin   Model min    Model max    Port registers,  Port registers,
         (ns)          (ns)         (ns)         mean (ns)        from mean (ns)
=======  ============  ===========  ===========  ===============  ===============
slow     0.0915        0.837        1.755        1.678            0.216
fast     0.0379        0.367        0.757        0.732            0.073
=======  ============  ===========  ===========  ===============  ===============

``fft_ready``'s register is clocked early, as the sign-off's one listed
timing offset (specification, section 12.2): 0.781 ns ahead of the mean
at the slow corner and 0.302 ns at the fast corner in the flow's final
report (``make port-clock``, run r34). The clock pin presents 18 fF in the
slow model and 17 fF in the fast one. The models' minimum period is 6.297
ns at the slow corner and 2.729 ns at the fast corner, within both grades'
periods of 7.27 and 6.666 ns.

=================
7 Port Timing
=================

7.1 Budgets
===========

The external delays that the chip must meet are those of the interface
description, section 2, at 137.5 MHz (7.27 ns), and those of the 150 MHz
grade's functional constraints (``oneseg_sync_150_func.sdc``) at 6.666 ns.
An input must be stable at its pin by its input delay after the edge at
``clk``, and an output is stable at its pin by the output delay before the
next edge. Each link has one budget for its inputs and its outputs, and
the minimum input and output delays are 0 ns.

The budgets count from the edge at the clock pin, so the macro keeps the
period less the budget and the 0.22 ns setup uncertainty for its own side
of each path. The clock's insertion delay to the port registers
(section 6) adds to that time for an input and is taken from it for an
output. The budgets and the time inside the macro are listed below for
both grades.

=============================  ========================  =========  =========  =========  =========
Link                           Ports                     Budget,    Inside,    Budget,    Inside,
                                                         137.5 MHz  137.5 MHz  150 MHz    150 MHz
                                                         (ns)       (ns)       (ns)       (ns)
=============================  ========================  =========  =========  =========  =========
FFT, west                      ``fft_*``                 4.73       2.320      4.34       2.106
Samples, west                  ``sample_*``              2.90       4.150      2.66       3.786
Estimates, east                ``est_*``                 3.30       3.750      3.03       3.416
Corrections and status, north  ``corr_*``, ``sync_*``    3.60       3.450      3.31       3.136
Scan, south                    ``scan_*``                3.60       3.450      3.31       3.136
=============================  ========================  =========  =========  =========  =========

``rst_n`` has the budget of the other south ports, and its wire is bounded
to the period less that budget, 3.67 ns at 137.5 MHz and 3.356 ns at
150 MHz (section 8). In the shift mode every port has 16.0 ns of the 40 ns
period at either grade.

The macro was timed with every input driven by ``sg13g2_buf_4``, every port
loaded with 25 fF, a setup uncertainty of 0.22 ns, a hold uncertainty of
0.05 ns and derates of 5%. A chip driver weaker than ``sg13g2_buf_4`` or a
longer wire to the pin moves the macro's side of the budget and must be
counted in the chip's share. The FFT link is the tight one, with 2.320 ns
inside the macro at 137.5 MHz and 2.106 ns at 150 MHz.

7.2 Timing views
================

The SPEF of each corner is extracted from the final DEF by OpenROAD's
extractor with the platform's nominal rules, as the sign-off extracts. The
sign-off's slow corner takes 1.12 times and its fast corner 0.88 times the
nominal wire capacitance, and resistance stays nominal. Each corner's SPEF
therefore carries its factor in the capacitance unit (``*C_UNIT 1.12 PF``
and ``*C_UNIT 0.88 PF``), which every SPEF reader applies to each value.
``make handoff-check`` found both files equal to the sign-off's SPEF of run
r34, with 518.4 pF of wire at the slow corner and 407.4 pF at the fast
corner.

Each Liberty model is written from its corner's SPEF in a session that
loads that corner alone, with the functional constraints less
``set_driving_cell`` and with ``scan_en`` free. The models come from the
router's timer while the sign-off times with OpenROAD's, and the two
differ by a few ps at some ports. On the r06 database the fast model with
a guard of 5 ps still gave up to 3.7 ps more hold slack than flat timing at
``fft_re[4]``, ``fft_re[6]`` and ``fft_re[10]``, so the two timers differ by
up to 9 ps of hold at the FFT inputs. The slow model's setup and late
clock-to-output, and the fast model's hold and early clock-to-output, are
therefore moved by a guard of 15 ps against the chip. With it neither model
is faster, or gives more hold, than the sign-off and flat timing at any
port. Each model says so in a comment.

7.3 Slack through the models
============================

The worst slack of each port group through the models, with the budgets
above and the macro's clock edge at its pin, is listed below beside flat
timing and the sign-off. The figures come from ``make handoff-check`` on
release 1.5.2's views, once for each grade against that grade's sign-off
(run r34). Flat timing is that of the routed database with the sign-off's
parasitics, and it covers every port. The sign-off column is the slack of
the grade's sign-off at the ports where an endpoint's worst path starts or
ends, and none marks a group without such a port or without the check.
Setup is at the slow corner and hold at the fast corner, in ns. Flat
timing agreed with the sign-off within 1 ps in every group but the hold
of ``corr_ready``, where the sign-off's figure is 16 ps above it. The
137.5 MHz grade's figures are listed below.

=================================  ======  ========  ========  ========  ========  ========  ========
Ports                              Budget  Setup,    Setup,    Setup,    Hold,     Hold,     Hold,
                                   (ns)    model     flat      sign-off  model     flat      sign-off
=================================  ======  ========  ========  ========  ========  ========  ========
``fft_*`` inputs                   4.73    +0.732    +0.747    +0.748    +0.101    +0.116    +0.117
``fft_ready``                      4.73    +0.735    +0.754    +0.754    +0.544    +0.558    +0.558
``sample_*`` inputs                2.90    +1.482    +1.496    +1.496    +0.264    +0.279    +0.279
``sample_ready``                   2.90    +1.763    +1.782    +1.782    +0.831    +0.844    +0.844
``est_ready``                      3.30    +0.735    +0.749    +0.749    +0.118    +0.134    +0.135
``est_*`` outputs                  3.30    +1.022    +1.040    +1.041    +0.850    +0.863    +0.863
``corr_ready``                     3.60    +0.842    +0.856    +0.856    +0.150    +0.166    +0.182
``corr_*``, ``sync_*`` outputs     3.60    +0.666    +0.684    +0.685    +0.847    +0.860    +0.860
``scan_en``                        3.60    +0.495    +0.509    none      +0.095    +0.110    none
``scan_in``                        3.60    +1.271    +1.285    +1.286    +0.248    +0.264    +0.264
``scan_out``                       3.60    +0.717    +0.736    +0.736    +0.862    +0.876    +0.876
``rst_n``                          3.67    +2.675    +2.937    +2.937    none      none      none
=================================  ======  ========  ========  ========  ========  ========  ========

The 150 MHz grade's setup figures are listed below. Its hold figures
equal those above, since hold does not depend on the period.

=================================  ======  ========  ========  ========
Ports                              Budget  Setup,    Setup,    Setup,
                                   (ns)    model     flat      sign-off
=================================  ======  ========  ========  ========
``fft_*`` inputs                   4.34    +0.518    +0.533    +0.534
``fft_ready``                      4.34    +0.521    +0.540    +0.540
``sample_*`` inputs                2.66    +1.118    +1.132    +1.132
``sample_ready``                   2.66    +1.399    +1.418    +1.418
``est_ready``                      3.03    +0.401    +0.415    +0.415
``est_*`` outputs                  3.03    +0.688    +0.706    +0.707
``corr_ready``                     3.31    +0.528    +0.542    +0.542
``corr_*``, ``sync_*`` outputs     3.31    +0.352    +0.370    +0.371
``scan_en``                        3.31    +0.181    +0.195    none
``scan_in``                        3.31    +0.957    +0.971    +0.972
``scan_out``                       3.31    +0.403    +0.422    +0.422
``rst_n``                          3.356   +2.361    +2.623    +2.623
=================================  ======  ========  ========  ========

Every port meets its budget through both models at both grades. Each
grade's check compared 435 port figures with flat timing and 407 with the
sign-off, and at none of them is the slow model's setup slack or the fast
model's hold slack larger. Apart from ``rst_n``, the group worsts through
the models lie 13 to 19 ps below flat timing. The fast model's setup
slack is at least +1.644 ns at 137.5 MHz and +1.430 ns at 150 MHz, and
the slow model's hold slack at least +0.366 ns, at ``scan_en``.

``scan_en`` is held at 0 in the sign-off's functional mode, so its figures
come from the models and the flat timing alone. ``scan_mode`` has no arc in
either model, because freeing it in the functional mode reroutes ``rst_n``
to every register's reset. It is a static mode input, which the chip sets
only with the clock stopped and holds at 0 in function.

The 3.67 ns of ``rst_n`` is a bound from the pin to the reset synchronizer
without credit for clock latency (section 8). The models carry it as a
setup arc at the synchronizer, which credits the clock latency like every
other arc. The model figure in the table is therefore the slack against
the bound less the model's latest clock tree arrival. A chip that bounds
``rst_n`` the same way must subtract that arrival as well.

The shift mode has no model. Its constraints are handed over, and the
sign-off of run r34 met them with +18.712 ns of setup at the slow corner
and +0.102 ns of hold at the fast corner, at both grades.

===========
8 Reset
===========

``rst_n`` asserts asynchronously and is released through the macro's own
two-stage synchronizer. It must stay low for at least 4 rising edges of
``clk`` while the clock runs (interface description, section 6). Every
ready and valid output is low while ``rst_n`` is low and for the two edges
of the synchronizer after it rises. The first transfer on the FFT or sample
link can take place at the fifth rising edge after ``rst_n`` rises, and a
word offered earlier waits and is not lost. Since release 1.4 every clock
gate inside the macro is open while its internal reset is asserted, which
changes none of these rules.

A reset of the macro alone, while its neighbours keep running, loses every
carrier, estimate, sample and correction word accepted and not yet
delivered, and the status outputs return to their reset values
(specification, section 7). Every ready and valid output falls as
``rst_n`` falls, so a neighbour that samples near that moment can see an
incomplete handshake. A reset of a neighbour alone is not seen by the
macro, and an FFT that restarts in the middle of a burst has its next words
taken as the rest of that burst. The chip must therefore reset the FFT, the
front end and the equalizer together with the macro.

The wire from the pin to the synchronizer is bounded to 3.67 ns inside the
macro at 137.5 MHz and to 3.356 ns at 150 MHz, with no credit for clock
latency, and removal is not checked at the pin because the synchronizer's
second stage resolves a release next to the edge. The chip treats
``rst_n`` as asynchronous.

=========
9 Scan
=========

The macro has full scan in eight chains from ``scan_in[k]`` to
``scan_out[k]``. The 8,026 flip-flops of the delivered netlist form
chains of 1,003 flip-flops, except chains 3 and 7, which have 1,004, so
a chain is loaded in 1,004 shift cycles (``make scan-shift``, run r34).
The chains are stitched by location after the first global placement, and
no chain ends on the first stage of the reset synchronizer. The test-mode inputs are listed below.

=============  ========  =========  ================================================
Input          Shift     Function   Effect at 1
=============  ========  =========  ================================================
``scan_mode``  1         0          holds every SRAM enable off and drives every
                                    register's reset straight from ``rst_n``
``scan_en``    1         0          selects the scan input of every flip-flop and
                                    enables every clock gate
=============  ========  =========  ================================================

The chains shift at 25 MHz (40 ns) with both inputs at 1. The chip must
hold both at 0 in function, because the functional timing of the macro is
closed only for that case. In scan mode the tester controls the reset of
every register through ``rst_n``. ``make scan-shift`` flushed every chain
through the routed netlist of run r34.

Scan does not test the SRAMs, which are outside the chains with their
enables held off and their BIST inputs tied off inside the macro. The SRAM
read data and the paths into the SRAMs are therefore untested by scan, and
so is the release path of the reset synchronizer, which scan mode bypasses.
No capture mode is timed, no test patterns were generated and no fault
coverage was measured.

==============================
10 Fill and Metal Density
==============================

The macro's rows hold decap cells (``sg13g2_decap_8``) beside the execution
units and the clock root (specification, section 11.1) and filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) in the rest. Inside the outline
the layout uses Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and
TopMetal2 is empty.

From release 1.5.1 the macro carries its own metal fill on Metal1 to
Metal5 and TopMetal1. The flow's last stage adds it to the routed
database (``flow/finish.tcl``, rules in ``flow/settings.tcl``), so the
DEF holds it as fill and the GDS on each layer's filler datatype (22).
Metal1, Metal4, Metal5 and TopMetal1 take squares on one grid per layer
(OpenROAD's density fill). From release 1.5.2 Metal2 and Metal3 take
rectangles between the wires (``flow/channel_fill.py``): every pair of
sides from 5 to 2 um in steps of 0.25 um, the larger first, each pass
aligned to every free polygon on its own, and 1.0 um from the wires of
the clock tree's trunk (the clock nets that drive no register or gate),
whose root buffer the fill would otherwise load past its capacitance
limit in the flow's extraction. The rules are:

* Metal1 to Metal5: squares and rectangles of 2 to 5 um a side (the kit's
  least and greatest filler width), 0.6 um apart, 0.42 um from other
  metal (MnFil.c) and 0.5 um inside the outline, so that a chip wire at
  the edge keeps MnFil.c too;
* TopMetal1: shapes of 5 and 10 um a side, 3 um from other metal, from
  each other and from the outline (TM1Fil.a, TM1Fil.a1, TM1Fil.b,
  TM1Fil.c).

Run r33 placed 32,306, 37,976, 25,417, 46,897, 49,248 and 8,958 shapes on
these layers (run r31: 36,868 and 26,852 on Metal2 and Metal3). The
sign-off's DRC, with the extra rules (MnFil.a1, MnFil.b, MnFil.d), ran on
the GDS with the fill and found no marker, and its routing check traced
the fill with the wires and found no short (runs r31 and r33).

The kit's density deck, run on the macro's GDS alone, gives the density
of each layer over the outline without fill (run r28's layout), with the
two trials of release 1.5 (runs r29d and r29e, left out of it), with
release 1.5.1's fill (run r31) and with release 1.5.2's (run r33):

===========  ============  ============  ============  ============  ============  ==========
Layer        Without fill  Trial r29d    Trial r29e    Fill, r31     Fill, r33     Minimum
                                                                                   (global)
===========  ============  ============  ============  ============  ============  ==========
Metal1       33.5%         34.3%         39.6%         40.5%         40.5%         35%
Metal2       12.7%         17.5%         24.7%         29.2%         37.97%        35%
Metal3       17.4%         22.6%         28.5%         30.4%         35.72%        35%
Metal4       13.1%         26.5%         37.7%         43.1%         43.1%         35%
Metal5       14.5%         32.3%         43.7%         48.0%         48.0%         35%
TopMetal1    5.7%          35.5%         41.3%         45.3%         45.3%         25%
TopMetal2    0.0%          0.0%          0.0%          0.0%          0.0%          25%
===========  ============  ============  ============  ============  ============  ==========

Trial r29d took the platform's fill rules (one shape of 5 x 2 um, 1.0 um
from other metal), and trial r29e shapes of 5, 3 and 2 um by 2 um. With
release 1.5.1's fill and with release 1.5.2's the local rules hold on
every layer that the macro uses: metal and fill between 25% and 75% in
every 800 x 800 um window (M1Fil.h to M5Fil.h and .k) and the TopMetal1
rules. On release 1.5.1's GDS the deck also reported M2.j and M3.j, the
global 35% of Metal2 and Metal3 over the chip, which the rest of the
chip had to make up. On release 1.5.2's it reports one rule only:

* TM2.c, at least 25% of TopMetal2 over the chip. TopMetal2 over the
  macro is the chip's, and its supply grid and fill there count.

The chip's fill leaves the outline below TopMetal2 alone: the macro is
filled there, and more fill would add capacitance that no view holds.

The sign-off extracts the layout without the fill, and the hand-off's
parasitics and models come from the same extraction (section 11), so
neither holds the fill's capacitance. The flow's own extraction of the
final database reads the fill. At 150 MHz it gives:

==================================  =============  ==============  ==============
Figure (flow's final report)        Without fill   Fill, r31       Fill, r33
                                    (run r29)
==================================  =============  ==============  ==============
Setup, slow corner                  +0.321 ns      +0.231 ns       +0.222 ns
Hold, fast corner                   +0.084 ns      +0.086 ns       +0.085 ns
Port registers' clock, slow mean    1.711 ns       1.804 ns        1.815 ns
Port registers' clock, fast mean    0.681 ns       0.714 ns        0.718 ns
==================================  =============  ==============  ==============

``make fill-timing`` holds that report to met setup and hold in both
modes, and fails on a report with no fill in it. Endpoint by endpoint,
the same report without and with release 1.5.2's fill (runs r29 and
r33) moves as follows:

==================================  ===========  ===============  ======================
Paths (count)                       Median       Range            Worst slack
==================================  ===========  ===============  ======================
Setup, slow, to output ports (154)  -0.125 ns    -0.174, -0.065   +0.364 to +0.222 ns
Setup, slow, from input ports       +0.061 ns    -0.063, +0.085   +0.367 to +0.394 ns
Setup, slow, register to register   -0.017 ns    -0.238, +0.038   +0.321 to +0.234 ns
Hold, fast, from input ports        -0.032 ns    -0.041, +0.001   +0.120 to +0.085 ns
Hold, fast, to output ports         +0.044 ns    +0.023, +0.059   +0.556 to +0.578 ns
==================================  ===========  ===============  ======================

With release 1.5.1's fill (run r31) the outputs' setup had moved by
-0.160 to -0.060 ns and the inputs' hold by -0.040 to +0.001 ns.

The fill slows the clock tree as well as the data, so the output ports
lose setup and the input ports gain it, and the input ports lose a
little hold. With the fill the worst setup path of the macro is the
output ``sync_guard[1]``. The views give the ports without the fill, so
the chip should allow up to 0.17 ns of setup on the macro's outputs at
the slow corner and 0.04 ns of hold on its inputs at the fast corner.
The flow's extraction and the sign-off's differ net by net (section 11),
and the fill's effect was not measured with the sign-off's extraction.

=====================
11 Hand-Off Views
=====================

The views for the chip are listed below. ``make handoff`` writes release
1.5.2's into ``build/flow/handoff/`` from the routed database as it stands,
which a clean checkout builds first with ``make finish`` and ``make gds``.
``make signoff`` runs the sign-off at both grades and ends with the
project's own checks on that layout, among them the hand-off views, their
check and its broken-view test. Release 1.3's views came from its ECO's
database and are built at its own commit (099ca7e). Run r06 recorded the
sign-off alone, so these three were run after it on the r06 database with
the guard of 15 ps. The check confirmed
that the sign-off's PASS is of the DEF that the views come from. Each
timing model comes from a session with its corner alone, and the folder
also keeps the logs, the nominal SPEF and the constraints that the models
were written from.

==============================  ========================================================
File                            Content
==============================  ========================================================
``oneseg_sync.gds``             final layout with the kit's cells and SRAMs merged in
                                and the metal fill, written by ``make gds`` and
                                copied
``oneseg_sync.lef``             abstract with the outline, 220 signal pins on their
                                edges, 25 TopMetal1 straps for each supply and
                                obstructions on Metal1 to TopMetal1 over the outline
``oneseg_sync.v``               routed netlist without filler cells
``oneseg_sync_slow.lib``        timing model of the slow corner (1.08 V, 125 C)
``oneseg_sync_fast.lib``        timing model of the fast corner (1.32 V, -40 C)
``oneseg_sync_slow.spef``       parasitics of the slow corner
``oneseg_sync_fast.spef``       parasitics of the fast corner
``oneseg_sync_func.sdc``        functional constraints at 137.5 MHz, a copy of the
                                committed ones
``oneseg_sync_150_func.sdc``    functional constraints at 150 MHz, a copy of the
                                committed ones
``oneseg_sync_shift.sdc``       shift-mode constraints of both grades, a copy of the
                                committed ones
==============================  ========================================================

``make handoff-check`` reads the technology LEF, the macro's LEF and both
models into a chip-level test top. It runs once for each grade, with that
grade's functional SDC, against that grade's own sign-off run
(``build/signoff/full`` at 137.5 MHz and ``build/signoff/full_150`` at
150 MHz, or the two release folders), and checks the following:

* the LEF's size, pins, edges, layers, straps and obstructions against the
  routed database, its DEF and the GDS, and the GDS's pin labels and drawn
  cells;
* the netlist and both SPEF files against the layout and the sign-off;
* all three SDC files against the committed ones, the grade's period and
  budgets in its SDC (section 7.1), and that the grade's sign-off timed
  that SDC;
* the models' arcs at every port, their clock tree tables and their
  minimum period against the grade's;
* every port's slack through the models against the grade's budget, flat
  timing and the grade's sign-off;
* the test top's TopMetal2 grid on every strap and its routes to every pin.

Each check fails when its input is missing or cannot be read.
``make handoff-check-test`` runs it at 137.5 MHz on copies of the views
with ``fft_valid`` moved to the east edge and the fast model standing in
for the slow one, and requires both faults to fail it. On the r06 database
the broken views failed it with 417 findings. It also runs the 150 MHz
check on a copy of the views whose 150 MHz SDC gives the FFT link the 4.73
ns budget of 137.5 MHz, and requires the FFT ports' budgets and the SDC's
difference from the committed one to fail it.

The views were not checked in any orientation but R0, with chip fill
inside the outline, with chip wires over it, or in a real chip-level
timing run with the chip's own parasitics.
