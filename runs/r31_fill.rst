.. ------------------------------------------------------------
.. r31_fill.rst: release 1.5.1, release 1.5's layout with metal fill
.. ------------------------------------------------------------

Run r31: release 1.5.1 with metal fill
======================================

Release 1.5 left the macro without metal fill, with Metal2 to Metal5
under the kit's local density rule (run r29, section 4). Release 1.5.1
adds the fill and changes nothing else in the layout:

- The flow's last stage (``flow/finish.tcl``) runs OpenROAD's density
  fill on the routed database, with rules written from
  ``flow/settings.tcl``: squares and rectangles of 2 to 5 um a side on
  Metal1 to Metal5, 0.6 um apart, 0.42 um from other metal and 0.5 um
  inside the outline, and shapes of 5 and 10 um on TopMetal1, 3 um from
  everything. TopMetal2 stays the chip's. The final report counts the
  fill that its extraction reads.
- ``make fill-timing`` holds that report to met setup and hold in both
  modes, since the sign-off extracts without the fill, and ``make
  fill-timing-test`` shows it failing on broken reports.
- ``make picture`` also draws Metal2 with its fill from the final GDS.

The trials of run r29 had taken shapes 2 um wide in one direction only
(r29e), and left Metal2 at 24.7% over the outline, under the local rule
in some windows. Shapes of up to 5 um in both directions fill the wider
gaps between the wires twice as densely, which is what brought Metal2 to
29.2%.

Commit 1bd7020 holds the release. It was cloned into an empty folder
beside the lock, with an empty build folder, and ``make signoff`` and
then ``make signoff-release`` ran there one after the other, each with
the two configurations side by side, seven threads each.

1 Working copy (r31a)
=====================

The fill was first built on release 1.5's layout in a working copy, from
the routed ECO's database of that layout, and judged there:

- The kit's density deck (``run_drc.py --density_only``, four threads)
  on the GDS with the fill reported M2.j, M3.j and TM2.c only, the chip's
  global rules (section 3).
- The whole sign-off under ``signoff/oneseg_sync_150.toml`` gave SIGNOFF
  PASS, with DRC and its extra rules clean in 2,061 s (2,106 s without
  the fill in run r29), LVS clean in 698 s and the routing check, which
  traces the fill with the wires, without a short. The record check
  passed against ``runs/signoff.csv`` as release 1.5 left it, since no
  recorded figure moved.
- The sign-off's timing and power checks under both configurations gave
  release 1.5's figures to the last digit (+0.37059 and +0.68459 ns of
  setup, +0.077232 ns of hold, 34.927 and 32.028 mW).
- ``make handoff`` wrote the same LEF, netlist, Liberty models and SDC
  files as run r29's, and SPEF files that differ from them only in the
  date of the header.

A first trial with the same shapes on Metal1 to Metal5, no space to the
outline and TopMetal1 shapes of 10 and 5 by 5 um had given the same
shape counts and densities on Metal1 to Metal5, and 41.3% on TopMetal1.

2 Antennas without the diodes' credit (r31b)
============================================

The kit's antenna deck counts a diode on a net, and a driver that only a
higher metal joins, in favour of the gate. A copy of the deck with the
diodes' credit taken away (no diode counts, and the ratio of each layer
is computed as if none stood on the net) ran on release 1.5's GDS of run
r29 in 15 minutes at four threads. It found no marker. The macro has no
antenna diode (``sg13g2_antennanp``): the router's antenna repair put
layer jumpers on the 28 nets that broke the rule after detailed routing,
and on one more in its second round. The fill is not connected to any
net, so it adds no antenna area.

3 Metal density
===============

The kit's density deck ran on run r31's GDS with the fill (four threads,
6 minutes). Over the outline it gives:

===========  ==============  ==============  =========================
Layer        Without fill    With the fill   Global minimum (chip)
             (run r28)       (run r31)
===========  ==============  ==============  =========================
Activ        36.5%           36.5%           35%
GatPoly      21.8%           21.8%           15%
Metal1       33.5%           40.5%           35%
Metal2       12.7%           29.2%           35%
Metal3       17.4%           30.4%           35%
Metal4       13.1%           43.1%           35%
Metal5       14.5%           48.0%           35%
TopMetal1    5.7%            45.3%           25%
TopMetal2    0.0%            0.0%            25%
===========  ==============  ==============  =========================

With the fill the deck reports::

    Violated rules are : {'TM2.c', 'M3.j', 'M2.j'}

and no marker of the local rules (M1Fil.h to M5Fil.h, and .k, in every
800 x 800 um window, and the TopMetal1 rules). M2.j, M3.j and TM2.c are
the global minima over the whole chip, which the chip's own metal and
fill outside the macro must bring up (integration notes, section 10).

4 Timing with the fill
======================

The sign-off's extraction and the hand-off's read no fill. The flow's
final report, whose extraction reads it, gives at 150 MHz:

==================================  =================  =================
Figure (flow's final report)        Run r29, no fill   Run r31, fill
==================================  =================  =================
Setup, slow corner, functional      +0.321 ns          +0.231 ns
Hold, fast corner, functional       +0.084 ns          +0.086 ns
Setup, hold, shift mode             n/a                +18.584, +0.086 ns
Port registers' clock, slow mean    1.711 ns           1.804 ns
Port registers' clock, fast mean    0.681 ns           0.714 ns
``fft_ready``'s register offset     -0.737 ns          -0.779 ns
==================================  =================  =================

``make fill-timing`` read::

    fill timing: build/flow/reports/final_func.summary.txt: 201129 fill shapes, setup +0.231 ns, hold +0.086 ns: pass
    fill timing: build/flow/reports/final_shift.summary.txt: 201129 fill shapes, setup +18.584 ns, hold +0.086 ns: pass
    fill timing check: passed

and its test failed both broken copies::

    fill timing: build/flow/fill_timing_broken/final_func.summary.txt: 201129 fill shapes, setup +0.231 ns, hold -0.010 ns: FAIL
    fill timing: build/flow/fill_timing_broken/final_shift.summary.txt: 0 fill shapes, setup +18.584 ns, hold +0.086 ns: FAIL
    fill-timing-test: both broken reports failed the check as they should

Endpoint by endpoint, the functional report of run r29's build and of
run r31's moved as follows with the fill (slack with the fill less slack
without it):

==================================  ===========  ===============  ======================
Paths (count)                       Median       Range            Worst slack
==================================  ===========  ===============  ======================
Setup, slow, to output ports (154)  -0.116 ns    -0.160, -0.060   +0.364 to +0.231 ns
Setup, slow, from input ports       +0.061 ns    -0.051, +0.083   +0.367 to +0.401 ns
Setup, slow, register to register   -0.016 ns    -0.215, +0.038   +0.321 to +0.257 ns
Hold, fast, from input ports        -0.031 ns    -0.040, +0.001   +0.120 to +0.086 ns
Hold, fast, to output ports         +0.040 ns    +0.021, +0.054   +0.556 to +0.577 ns
==================================  ===========  ===============  ======================

In that extraction the fill slows the clock tree as well as the data:
the port registers' clock comes about 0.09 ns later at the slow corner,
so the outputs lose setup and the inputs gain it, and the worst setup
path becomes the output ``sync_guard[1]`` (+0.231 ns). The flow's
extraction differs from the sign-off's net by net (Tools of the oneseg_sync flow, section 2), so
these are the fill's effect in the one extraction that reads it, not a
sign-off figure.

5 Verdicts
==========

``make signoff`` took 38 minutes (2,305 s), with DRC at 2,034 and
2,027 s::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-release`` took 17 minutes (1,012 s), with DRC at 806 and
847 s, and gave, at the release bars::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check among the passed items of all four runs and every
project check passed after each. CI (``.ci/run``, which runs ``make ci``)
passed in 423 s alone in a fresh clone of commit 1bd7020 with an empty
HOME; it stops at placement, so the fill does not reach it. At the release bars the mutant check
reads 28 of 30 and 18 of 20, with survivors 14, 21, 95 and 104, as in
run r29.

The routed DEF before the fill, written by the routed ECO, has release
1.5's checksum, and the final DEF holds the fill::

    d626e0f17be1ac62a70bd05946717dda56cbd8022b496bbf4d379e3655cb61b2  build/flow/results/eco.def
    c9166a2110120e6e688f3ac53d2f2d55fc0f299694a7a2837fd16678b2264f82  build/flow/results/final.def

The flow's finish log counted 32,306, 36,868, 26,852, 46,897, 49,248
and 8,958 fill shapes on Metal1 to Metal5 and TopMetal1. ``make
record-picture`` in the release folder drew the routed picture, which
leaves the fill out and matched ``r29_routed.png`` pixel for pixel (so
it is not committed again), and ``r31_metal2_fill.png``, Metal2 in grey
with its fill in orange.

6 Sign-off excerpts
===================

Both configurations read the same layout::

    oneseg_sync      setup_slack_ns=0.684591 hold_slack_ns=0.077232 power_mw=32.028
    oneseg_sync_150  setup_slack_ns=0.370591 hold_slack_ns=0.077232 power_mw=34.927
    PASS  drc          3 of 3 items passed, 2034 s (2027 s under the 150 MHz configuration)
            note: density was not checked
    lvs top/oneseg_sync : compared 152944 instances, 65644 nets and 222 ports
    routing opens : 0 of 65642 signal nets open; shorts : 0 shorts; rules : 0 violations
    ir drop/VDD 0.073917 % and drop/VSS 0.064417 % (0.080583 % and 0.07025 % at 150 MHz)
    clocks port_skew/func/slow_1p08V_125C/clk 0.21554 ns (at most 0.5), mean 1.678; 0 of 286 port registers over
    mutants all 29 of 30 caught; control 18 of 20 caught

7 Project checks
================

Every project check of ``make signoff`` passed, and each broken-input
test failed its broken copy as it should. The figures are run r29's
except the fill timing (section 4) and the port clock check, which reads
the flow's final report and so the clock with the fill: its slow mean is
1.804 ns, and ``fft_ready``'s register, the listed offset, is 0.779 ns
ahead of it. The hand-off check read ``scan_en`` at +0.181 ns through
the models at 150 MHz, as in run r29, since the views are the same.

8 Before and after
==================

Every sign-off figure of run r31 equals run r29's (README, targets and
results): setup, hold, shift, ``fft_ready``, clock latency and port
skew, power, drop, cells, utilization, coverage and mutants. The
sign-off reads the layout through the same extraction, which leaves the
fill out, so no figure could move; DRC took 2,034 s against 2,016 s.
What moved is the metal density (section 3) and the flow's own timing
with the fill (section 4).

9 Not checked here
==================

The sign-off's density check (``decks.density``) was not run: its global
rules and TopMetal2's judge a whole chip, and fail on a macro that
leaves TopMetal2 and part of the global density to the chip. The fill's
effect on timing was measured only with the flow's extraction. A dynamic
drop analysis, the SRAMs' contents in DRC and LVS (black boxes), and the
views in a chip with its own fill over TopMetal2 were not run.
