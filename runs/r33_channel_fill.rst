.. ------------------------------------------------------------
.. r33_channel_fill.rst: release 1.5.2, Metal2 and Metal3 filled between the wires
.. ------------------------------------------------------------

Run r33: release 1.5.2, Metal2 and Metal3 filled between the wires
==================================================================

Release 1.5.1's fill left Metal2 and Metal3 at 29.2% and 30.4% of the
outline, under the kit's global rule of 35% (M2.j, M3.j), so the rest of
the chip had to make up the difference (run r31, section 3). Release
1.5.2 fills those two layers more densely and changes nothing else in
the layout:

- The flow's last stage (``flow/finish.tcl``) writes the routed layout
  without fill, merges it with the cells' layouts as ``make gds`` does,
  and runs ``flow/channel_fill.py`` for Metal2 and for Metal3 side by
  side. Each fills its layer with rectangles between the wires: every
  pair of sides from 5 to 2 um in steps of 0.25 um, the larger area
  first and, of two with one area, the one along the layer's routing
  direction first, each pass aligned to every free polygon on its own.
  The rectangles keep the rules of release 1.5.1: 0.6 um apart, 0.42 um
  from other metal and 0.5 um inside the outline, and also 1.0 um from
  the wires of the clock tree's trunk, the clock nets that drive no
  register or gate. ``flow/finish.tcl`` adds them to the database as
  fill, and the flow's density fill places the squares of Metal1,
  Metal4, Metal5 and TopMetal1 as before.
- The rules stand in ``flow/settings.tcl``, and the stage's content key
  now covers both KLayout scripts.

1 The grid fill's limit (r33a)
==============================

The flow's density fill places each shape size on one grid over the
layer. On run r31's routed ECO database it was run with four lists of
shapes, each on Metal2 and Metal3 alone, and the fill's area counted
from the database (share of the outline):

==========================================================  ========  ========
Shapes                                                      Metal2    Metal3
==========================================================  ========  ========
Squares of 5, 4, 3 and 2 um (release 1.5.1)                 16.52%    13.02%
5 x 5, then 2 x 5 along the wires, then 4, 3 and 2 um       16.02%    12.56%
Squares, then 2 x 5, 2 x 4 and 2 x 3 along the wires        17.28%    13.67%
2 um wide along the wires, 5 to 2 um long                   15.15%    12.67%
==========================================================  ========  ========

With 12.7% and 17.4% of drawn metal, the best list gives about 30% and
31%. On run r31's GDS, the area where a 2 um square fits 0.42 um from
other metal and 0.5 um inside the outline is 35.4% of the outline on
Metal2 and 24.9% on Metal3, and the grid fill covered 47% and 52% of it:
the grid meets most channels between the wires off their centre.
Reaching 35% takes 63% of that area on Metal2 and 71% on Metal3, so the
shapes have to follow the channels.

2 Rectangles between the wires (r33b)
=====================================

KLayout's fill of a region aligns each polygon's array to that polygon
when given no origin. Passes of one rectangle size each, over what the
earlier passes left less their boxes, gave on run r31's GDS without
fill (fill plus drawn metal over the outline, before the last form of
the script):

==========================================================  ========  ========
Sides                                                       Metal2    Metal3
==========================================================  ========  ========
5 to 2 um in 1 um steps, longer along the wires first       34.75%    33.47%
5 to 2 um in 0.5 um steps across the wires                  35.78%    34.26%
5 to 2 um in 0.25 um steps across the wires                 36.78%    34.72%
Every pair in 0.25 um steps, larger area first              37.81%    35.33%
==========================================================  ========  ========

The flow's script takes the last form. After each pass it keeps only
the part where the smallest box still fits, and it reads each pass's
rectangles from that pass's own cell, which cut Metal2's time from 807 s
to 157 s. In the flow on run r31's routed database it placed
38,271 and 25,753 rectangles (38.17% and 35.94% with the drawn metal),
and the flow's final report at 150 MHz gave:

- setup +0.216 ns and hold +0.083 ns (+0.231 and +0.086 ns with release
  1.5.1's fill);
- one capacitance violation: the clock root buffer ``clkbuf_1_0__f_clk``
  (``sg13g2_buf_16``) drove 0.302 pF against its limit of 0.300 pF, on a
  trunk net that the new fill lines on both sides.

3 Space to the clock trunk (r33c)
=================================

The fill's lateral capacitance on a wire falls with its distance, so the
channel fill keeps 1.0 um from the wires of the clock tree's trunk: the
467 clock nets that have no register or clock gate among their loads
(5,061 wire shapes on Metal2 and Metal3). The leaf nets keep the 0.42 um
of other metal. In the working copy, from run r31's routed database:

- 37,976 and 25,417 rectangles, 163 s and 72 s side by side; the whole
  finish stage, its two reports and the GDS took 3 minutes.
- The flow's final report at 150 MHz: setup +0.222 ns, hold +0.085 ns,
  shift mode +18.567 and +0.085 ns, no capacitance, slew or fanout
  violation.
- The kit's density deck (``run_drc.py --density_only``, four threads,
  343 s) reported one rule, TM2.c, with Metal2 at 37.97% and Metal3 at
  35.72% over the outline (section 4).
- The sign-off's ``--only decks`` under ``signoff/oneseg_sync_150.toml``,
  on that GDS: DRC with the extra rules 3 of 3 items in 1,793 s, LVS 12
  of 12 items in 538 s.
- A count of the rectangles against the drawn metal found none closer
  than 0.6 um to another, none closer than 0.42 um to other metal, none
  outside the outline less 0.5 um, and sides of 2.000 to 5.000 um.

4 Metal density
===============

The kit's density deck on run r33c's GDS, over the outline (on run r33's
GDS, from the same final DEF, it gave the same figures to the last digit
and the same single rule, 399 s):

===========  ==============  ==============  ==============  =================
Layer        Without fill    Fill, run r31   Fill, run r33c  Global minimum
             (run r28)                                       (chip)
===========  ==============  ==============  ==============  =================
Metal1       33.5%           40.5%           40.48%          35%
Metal2       12.7%           29.2%           37.97%          35%
Metal3       17.4%           30.4%           35.72%          35%
Metal4       13.1%           43.1%           43.05%          35%
Metal5       14.5%           48.0%           47.99%          35%
TopMetal1    5.7%            45.3%           45.29%          25%
TopMetal2    0.0%            0.0%            0.00%           25%
===========  ==============  ==============  ==============  =================

::

    Violated rules are : {'TM2.c'}

No local rule (M1Fil.h to M5Fil.h and .k in every 800 x 800 um window,
and the TopMetal1 rules) has a marker. TM2.c judges the chip's
TopMetal2.

5 Release run
=============

Commit 05548a0 holds the release. It was checked out into an empty
folder beside the lock, with an empty build folder, and ``make signoff``
and then ``make signoff-release`` ran there one after the other, each
with the two configurations side by side, seven threads each.

``make signoff`` took 47 minutes (2,841 s), with DRC at 2,192 and
2,289 s::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-release`` took 21 minutes (1,235 s), with DRC at 1,007
and 976 s, and gave, at the release bars::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check among the passed items of all four runs and every
project check passed after each. At the release bars the mutant check
reads 28 of 30 and 18 of 20, with survivors 14, 21, 95 and 104, as in
runs r29 and r31. CI (``.ci/run``, which runs ``make ci``) passed in
463 s alone in a fresh clone of commit 05548a0 with an empty HOME; it
stops at placement, so the fill does not reach it.

The routed DEF before the fill, written by the routed ECO, has release
1.5's checksum, and the final DEF equals run r33c's::

    d626e0f17be1ac62a70bd05946717dda56cbd8022b496bbf4d379e3655cb61b2  build/flow/results/eco.def
    99687b5865ffb5f79b54bd94bf0dead916494668aa73fa0adb4981f35a894f8c  build/flow/results/final.def

The flow's finish log counted 32,306, 37,976, 25,417, 46,897, 49,248
and 8,958 fill shapes on Metal1 to Metal5 and TopMetal1, and the
rectangles of both channel layers equal run r33c's line for line.
``make record-picture`` in the release folder drew ``r33_metal2_fill.png``,
Metal2 in grey with its fill in orange, and the routed picture, which
leaves the fill out and matched ``r29_routed.png`` pixel for pixel (so
it is not committed again).

6 Sign-off excerpts
===================

Both configurations read the same layout::

    oneseg_sync      setup_slack_ns=0.684591 hold_slack_ns=0.077232 power_mw=32.028
    oneseg_sync_150  setup_slack_ns=0.370591 hold_slack_ns=0.077232 power_mw=34.927
    PASS  drc          3 of 3 items passed, 2192 s (2289 s under the 150 MHz configuration)
            note: density was not checked
    deck : ran 862 KLayout rules
    lvs top/oneseg_sync : compared 152944 instances, 65644 nets and 222 ports
    routing opens : 0 of 65642 signal nets open; shorts : 0 shorts; rules : 0 violations
    ir drop/VDD 0.073917 % and drop/VSS 0.064417 % (0.080583 % and 0.07025 % at 150 MHz)
    clocks port_skew/func/slow_1p08V_125C/clk 0.21554 ns (at most 0.5), mean 1.678; 0 of 286 port registers over
    mutants all 29 of 30 caught; control 18 of 20 caught

7 Project checks
================

Every project check of ``make signoff`` passed, and each broken-input
test failed its broken copy as it should. ``make fill-timing`` read::

    fill timing: build/flow/reports/final_func.summary.txt: 200802 fill shapes, setup +0.222 ns, hold +0.085 ns: pass
    fill timing: build/flow/reports/final_shift.summary.txt: 200802 fill shapes, setup +18.567 ns, hold +0.085 ns: pass
    fill timing check: passed

The port clock check reads the flow's final report, and so the clock
with the fill: its slow mean is 1.809 ns (1.804 ns in run r31), and
``fft_ready``'s register, the listed offset, is 0.781 ns ahead of it.
The hand-off check read ``scan_en`` at +0.181 ns through the models at
150 MHz, and the footprint check found the LEF equal to release 1.0's
(1,892.16 x 1,183.14 um, 222 pins, 270 pin shapes).

Endpoint by endpoint, the flow's functional report of run r29's build
(no fill) and of run r33's moved as follows (slack with the fill less
slack without it):

==================================  ===========  ===============  ======================
Paths (count)                       Median       Range            Worst slack
==================================  ===========  ===============  ======================
Setup, slow, to output ports (154)  -0.125 ns    -0.174, -0.065   +0.364 to +0.222 ns
Setup, slow, from input ports       +0.061 ns    -0.063, +0.085   +0.367 to +0.394 ns
Setup, slow, register to register   -0.017 ns    -0.238, +0.038   +0.321 to +0.234 ns
Hold, fast, from input ports        -0.032 ns    -0.041, +0.001   +0.120 to +0.085 ns
Hold, fast, to output ports         +0.044 ns    +0.023, +0.059   +0.556 to +0.578 ns
==================================  ===========  ===============  ======================

Against release 1.5.1's fill (run r31) the outputs lose up to 0.014 ns
more setup and the inputs 0.001 ns more hold; the worst path is still
the output ``sync_guard[1]``.

8 Before and after
==================

Every sign-off figure of run r33 equals run r31's, and so run r29's
(README, targets and results): of the 86 figures in each configuration's
report only the RTL simulation's time differs. The sign-off reads the
layout through an extraction that leaves the fill out, so no figure
could move; DRC took 2,192 s against 2,034 s. What moved is the density
of Metal2 and Metal3 (section 4) and the flow's own timing with the fill
(section 7).

9 Not checked here
==================

The sign-off's density check (``decks.density``) was not run: TopMetal2
over the macro is the chip's, and TM2.c fails on a macro without it.
The fill's effect on timing was measured only with the flow's
extraction. A dynamic drop
analysis, the SRAMs' contents in DRC and LVS (black boxes), and the
views in a chip with its own fill over TopMetal2 were not run.
