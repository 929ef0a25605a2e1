.. ------------------------------------------------------------
.. README.rst: table of implementation runs
.. ------------------------------------------------------------

====================
oneseg_sync Runs
====================

Every run that decided something has a record in this folder. The table
below lists them in order. Slack is at the slow corner (setup) and the fast
corner (hold), in the functional mode, in ns. Cells are counted without
synthesis buffers and ties. Hold is unrepaired until the clock-tree stage.

=====  ========================  ==========  ======  ======  ======  ========  =====  ===========  ======================
Run    Stage reached             Commit      WNS     TNS     Hold    Overflow  DRC    Cells        Record
=====  ========================  ==========  ======  ======  ======  ========  =====  ===========  ======================
r01    synthesis, 24 entries     6dc5e7c     n/a     n/a     n/a     n/a       n/a    54,991       ``r01_trial_synthesis``
r01    synthesis, 16 entries     e4d6de8     n/a     n/a     n/a     n/a       n/a    53,206       ``r01_trial_synthesis``
r02a   placement, 24 entries     6dc5e7c     -0.109  -0.281  -0.296  n/a       n/a    54,991       ``r02_first_placement``
r02b   placement, 16 entries     6de1958     +0.331  0.000   -0.284  n/a       n/a    50,457       ``r02_first_placement``
r03    routed, whole sign-off    8b7c2c5     +0.109  0.000   +0.044  0         0      50,399       ``r03_first_full_pass``
r04    recorded sign-off, PASS   8b7c2c5     +0.109  0.000   +0.044  0         0      50,399       ``r04_recorded_signoff``
r05    clean make signoff, PASS  887edb0     +0.109  0.000   +0.044  0         0      50,399       ``r05_clean_signoff``
r06    recorded sign-off, PASS   854b19f     +0.148  0.000   +0.040  0         0      51,565       ``r06_rebuild``
r07    clean make signoff, PASS  25fa626     +0.148  0.000   +0.040  0         0      51,565       ``r07_clean_signoff``
r08    release 1.0, PASS         b737524     +0.148  0.000   +0.040  0         0      51,565       ``r08_release``
r09a   routed, slack check       f859ed6     +0.148  0.000   +0.040  0         n/a    51,565       ``r09_corner_parasitics``
r09c   routed, slack check       8f2e655     +0.089  0.000   +0.045  0         n/a    51,565       ``r09_corner_parasitics``
r09f   routed, slack check       cd8cd9e     +0.102  0.000   +0.056  0         n/a    51,565       ``r09_corner_parasitics``
r10    tracking study (model)    45d7626     n/a     n/a     n/a     n/a       n/a    n/a          ``r10_tracking_study``
r11    decap, DRC and checks     c8edc49     +0.102  0.000   +0.056  0         0      51,565       ``r11_decap``
r12    closure, slack check      544d4cf     +0.268  0.000   +0.071  0         n/a    see r13      ``r12_closure``
r13    clean signoff, FAIL rec.  544d4cf     +0.268  0.000   +0.071  0         0      54,928       ``r13_clean_signoff``
r14    recorded sign-off, PASS   544d4cf     +0.268  0.000   +0.071  0         0      54,928       ``r14_record``
r15    clean signoff, PASS       f563bd7     +0.268  0.000   +0.071  0         0      54,928       ``r15_release_candidate``
r16    release run, pins moved   5fba289     +0.268  0.000   +0.071  0         0      54,928       ``r16_release_run``
r17    fixed pins, slack check   (r17)       +0.094  0.000   +0.118  0         n/a    54,928       ``r17_fixed_pins``
r18    routed ECO, record PASS   6cc84eb     +0.252  0.000   +0.118  0         0      54,928       ``r18_eco``
r19    release 1.1, PASS         6428581     +0.252  0.000   +0.118  0         0      54,928       ``r19_release``
r20b   gated RTL, mutants pass   7c4df44     n/a     n/a     n/a     n/a       n/a    n/a          ``r20_gated_rtl``
r21b   gated, balanced tree      dc7b1b9     +0.116  0.000   +0.110  0         n/a    n/a          ``r21_gated_layout``
r21c   gated, fft_ready advance  ae5a295     +0.290  0.000   +0.071  0         n/a    45,981       ``r21_gated_layout``
r21d   gated, recorded figures   5c5cb4a     +0.290  0.000   +0.071  0         n/a    45,981       ``r21_gated_layout``
r22    release 1.2, PASS         2869463     +0.290  0.000   +0.071  0         0      45,981       ``r22_release``
r23a   ECO, frozen check fails   4f70197     +0.290  0.000   +0.071  0         n/a    46,079       ``r23_eco``
r23    ECO, chosen checks pass   7d23266     +0.290  0.000   +0.071  0         0      46,079       ``r23_eco``
r24    release 1.3, PASS         099ca7e     +0.290  0.000   +0.071  0         0      46,079       ``r24_release``
r25a   sources, bench fails      43127e2     n/a     n/a     n/a     n/a       n/a    n/a          ``r25_release14_layout``
r25c   sources, checks pass      007b9ca     n/a     n/a     n/a     n/a       n/a    n/a          ``r25_release14_layout``
r25d   first layout, PASS        007b9ca     +0.178  0.000   +0.114  0         0      see r25f     ``r25_release14_layout``
r25e   slew aim 0.12, slack      (r25e)      -0.020  n/a     +0.105  0         n/a    n/a          ``r25_release14_layout``
r25f   slew aim 0.10, PASS       f82be38     +0.206  0.000   +0.073  0         0      46,256       ``r25_release14_layout``
r26    release 1.4, PASS         2198014     +0.206  0.000   +0.073  0         0      46,256       ``r26_release``
r27a   150 MHz trial, tree       8e8727e     -0.462  -0.488  +0.150  n/a       n/a    n/a          ``r27_grade150``
r27b   150 MHz, offset, tree     2a2c5ac     +0.007  0.000   +0.150  n/a       n/a    n/a          ``r27_grade150``
r27c   150 MHz, routed, slack    7d6d6ef     +0.180  0.000   +0.035  0         n/a    n/a          ``r27_grade150``
r27d   150 MHz, synchronizer     2ff4af7     +0.161  0.000   +0.015  0         n/a    n/a          ``r27_grade150``
r27e   150 MHz, hold floor       bd147cd     +0.161  0.000   +0.085  0         n/a    n/a          ``r27_grade150``
r27f   150 MHz, scan_en budget   af6fd32     +0.297  0.000   +0.077  0         n/a    n/a          ``r27_grade150``
r28    release 1.5, PASS         3d60256     +0.297  0.000   +0.077  0         0      47,457       ``r28_release``
r29a   bench random starts       6f2b20d     n/a     n/a     n/a     n/a       n/a    n/a          ``r29_release``
r29b   extraction vias, slack    300b962     +0.371  0.000   +0.077  0         n/a    47,457       ``r29_release``
r29c   route forecast, flow      (r29c)      +0.097  0.000   +0.032  0         n/a    n/a          ``r29_release``
r29d   fill trial, density       (r29d)      n/a     n/a     n/a     n/a       n/a    n/a          ``r29_release``
r29e   denser fill, density      (r29e)      n/a     n/a     n/a     n/a       n/a    n/a          ``r29_release``
r29    release 1.5, PASS         b887052     +0.371  0.000   +0.077  0         0      47,457       ``r29_release``
r30a   mutant survivors, checks  9b666b8     n/a     n/a     n/a     n/a       n/a    n/a          ``r30_survivors``
r30b   mutants beside clean RTL  9b666b8     n/a     n/a     n/a     n/a       n/a    n/a          ``r30_survivors``
r31a   metal fill, sign-off      (r31a)      +0.371  0.000   +0.077  0         0      47,457       ``r31_fill``
r31b   antennas, no diodes       b887052     n/a     n/a     n/a     n/a       0      n/a          ``r31_fill``
r31    release 1.5.1, PASS       1bd7020     +0.371  0.000   +0.077  0         0      47,457       ``r31_fill``
r32a   port cells held, slack    (r32a)      +0.166  0.000   +0.095  0         n/a    n/a          ``r32_port_hold``
r33a   grid fill shapes          (r33a)      n/a     n/a     n/a     n/a       n/a    n/a          ``r33_channel_fill``
r33b   channel fill, flow        (r33b)      +0.216  0.000   +0.083  0         n/a    n/a          ``r33_channel_fill``
r33c   clock space, decks        (r33c)      +0.222  0.000   +0.085  0         0      n/a          ``r33_channel_fill``
r33    release 1.5.2, PASS       05548a0     +0.371  0.000   +0.077  0         0      47,457       ``r33_channel_fill``
r34a   link probe, lock draw     42bab72     n/a     n/a     n/a     n/a       n/a    n/a          ``r34_documents``
r34    release rebuild, PASS     6503d11     +0.371  0.000   +0.077  0         0      47,457       ``r34_documents``
r37    link probe, two cases     d7900b8     n/a     n/a     n/a     n/a       n/a    n/a          ``r37_documents``
=====  ========================  ==========  ======  ======  ======  ========  =====  ===========  ======================

Synthesis counts in the cells column for r01 include synthesis buffers and
ties, as the synthesis log prints them. The r02b figure is the count by unit
with synthesis buffers and ties left out, and the r03 figure is the sign-off's
logic cell count. The r03 slack is the sign-off's, with extracted parasitics.
From r06 on the RTL is that of commit f1e5c5d, with the correlator's block
search and the tracker's rate band, and ``r05_regfile`` records the
register-file paths and adjacency of run r05's layout. Runs r09 and r11
rebuilt release 1.0's RTL on the branch of the flow changes. They ran
chosen sign-off checks only, so they record no verdict. From r23 on the
layout is the ECO's, and the cells column is the count of the ECO's
sign-off configuration (45,981 under release 1.2's on the same cells).
From r25 on the layout is release 1.4's, placed and routed anew from the
RTL with release 1.3's correction buffer and the gates open during reset.
Run r25e was a working copy with the slew aim at 0.12 ns, judged by the
sign-off's slack, clock, electrical and power checks only.
From r27 on the layout closes against the 150 MHz grade's constraints,
and the slack columns are at 6.666 ns. Runs r27a and r27b are the flow's
figures after the clock stage, with estimated wires. Runs r27c to r27f
are the sign-off's timing checks only. Run r28 signs the layout off under
both configurations; its row gives the 150 MHz figures, and at 137.5 MHz
setup is +0.511 ns. Run r29a is the sign-off's design, bench, coverage
and mutant checks on the bench with two random-start runs. Run r29b
rebuilt the layout with the corrected extraction and ran the sign-off's
timing checks. Run r29c is a working copy whose route stage estimated
from the extraction rules, judged by the flow's final report only. Runs r29d and r29e ran the
kit's density deck on fill trials of the layout of r29b, and run r29
signs the layout of r29b off as release 1.5 from a clean
checkout; at 137.5 MHz setup is +0.685 ns. Run r30a is the sign-off's
design, bench, coverage and mutant checks on the sources of release 1.5,
and run r30b simulates two of its surviving mutants beside the unchanged
RTL. Run r31a is a working copy that added the metal fill to the layout
of r29 and ran the whole sign-off under the 150 MHz configuration and
the kit's density deck; run r31b ran the kit's antenna deck without the
diodes' credit on release 1.5's GDS; and run r31 signs the filled layout
off as release 1.5.1 from a clean checkout. Their slack columns are the
sign-off's, whose extraction reads no fill; the flow's extraction with
the fill reads +0.231 ns of setup and +0.086 ns of hold at 150 MHz. Run
r32a is a working copy that held the port buffers and their nets from
placement on, judged by the sign-off's timing checks only; it was not
taken in. Run r33a filled run r31's routed database with four lists of
grid shapes, judged by the fill's area only. Runs r33b and r33c are
working copies that filled Metal2 and Metal3 between the wires, without
and with the space to the clock trunk; their slack columns are the
flow's final report at 150 MHz, which reads the fill, and r33c also ran
the kit's density deck and the sign-off's DRC and LVS. Run r33 signs the
layout with that fill off as release 1.5.2 from a clean checkout; its
slack columns are the sign-off's, equal to run r31's. Run r34a measured
the links' edge counts in the RTL with a probe and drew streams outside
the lock study through the model, and run r34 rebuilt release 1.5.2 from
a clean checkout whose layout sources are the release commit's, for the
hand-off figures of the integration notes; its figures equal run r33's.
Run r37 measured two more link cases with the probe: several
configuration words discarded just before carrier K-1, and a second
correlator clear that arrives while a clear waits or as its wait ends.
