.. ------------------------------------------------------------
.. r30_survivors.rst: the three mutants that no run catches
.. ------------------------------------------------------------

Run r30: the three mutants that no run catches
==============================================

With both benches the mutant check's default draw leaves mutants 21, 95
and 104 (run r29a). This run asks, for each of them, whether any traffic
at the ports can show it. No RTL, testbench, case or sign-off setting
changed. The specification's section 7 gives the reasons.

1 Function checks (r30a, commit 9b666b8)
========================================

The sign-off's design, bench, coverage and mutant checks ran on the
137.5 MHz configuration only, with::

    signoff run signoff/oneseg_sync.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/mut

All four passed. The mutant check's notes read::

    note: survivor 21 (all): rtl/prefix_correlator.sv:33: u_prefix_correlator.product_raw[16] inverted in 'value < -25'sh0800000', in the logic of u_prefix_correlator.lag_re_early (Yosys's $lt, pin A, bit 16 of 25)
    note: survivor 95 (control): rtl/tracker_sequencer.sv:96: '~in_burst' stuck at 1, in the logic of u_doppler_tracker.u_tracker_sequencer.restart
    note: survivor 104 (control): rtl/doppler_tracker.sv:451: u_doppler_tracker.head_valid stuck at 1 in 'take & ~head_pilot & head_valid', in the logic of u_doppler_tracker.predict_only

==================================  ===========================
Item                                r30a
==================================  ===========================
Top-level testbench runs passed     12 of 12
RTL simulation time                 8.47 s
Lines covered                       99.88%
Branches covered                    99.70%
Mutants, all modules                29 of 30 (28 at a release)
Mutants, control logic              18 of 20 (18 at a release)
Proved equivalent, all modules      4
Proved equivalent, control logic    2
Set aside, all modules              1
==================================  ===========================

The 150 MHz configuration was not run, since it differs from this one
only in the clock's period.

2 Mutated RTL beside the clean RTL (r30b)
=========================================

A scratch copy of the RTL took mutant 95, with ``(~in_burst & changed)``
read as ``changed``, and another took mutant 104, with ``head_valid``
dropped from ``predict_only``. A monitor beside the top-level testbench
printed every output whenever one changed, and every restart, take,
register-file write and state-memory write of the tracker. The simulator
ran each copy and the unchanged RTL, four-state and with the RTL's
assertions, in 27 runs. These were the twelve runs of the top-level
testbench, the stalls run with seeds 2 to 13, and the tu6, tu6m2 and
corr_hold cases each alone. The simulator takes no random start from the
m1g0 and m2g1 runs' arguments. The logs of each copy were compared with
those of the unchanged RTL.

=========================================  ===========  ===========
Item                                       Mutant 95    Mutant 104
=========================================  ===========  ===========
Runs passed                                27 of 27     27 of 27
Cycles compared                            664,554      664,554
Output changes compared                    476,241      476,241
Outputs that differ                        0            0
Extra restarts of the prefetch             682          0
Extra state-memory writes                  0            7,474
Register-file writes of other values       0            2,270
Assertion failures                         148          0
=========================================  ===========  ===========

Every extra restart of mutant 95 came two cycles before the restart of
``burst_done``. Of the 682, 598 came in the cycle of the last take, 106
of these with a pilot's update, and 84 after it, where the stalls runs
left a gap in the FFT words. Each assertion failure was
``inverse_in_time``, one for each extra restart that met a pilot's take.
The unchanged RTL failed no assertion.

The extra writes of mutant 104 hold the predictions of positions that no
pilot had initialized since the last clear, and the register-file writes
hold the predictions made from them. The workload run has 216 such
writes, 108, 72 and 36 in its first three bursts.

For mutant 21 a scratch module ran the saturation function with and
without the inversion of bit 16 over all 2^25 values of its input. No
value differed. With bit 23 inverted instead, as a control of the check,
16,777,215 values differed.

3 Outcome
=========

No case was added, because none can catch these mutants. Mutant 21 is
equivalent under any input. Mutants 95 and 104 change internal state
only, and under any traffic at the ports that state reaches no output.
The testbench, its cases and its runs are unchanged.
