.. ------------------------------------------------------------
.. r13_clean_signoff.rst: release 1.1 candidate from a clean checkout
.. ------------------------------------------------------------

Run r13: release 1.1 candidate from a clean checkout
====================================================

A clean clone of the repository at commit 544d4cf (RTL of commit 0239aa3),
with ``build/`` a link to an empty folder, then::

    make signoff            # 18:01 to 18:36 UTC
    make signoff-release    # 18:36 to 18:50 UTC

Both rebuilt the layout from synthesis and ran the whole sign-off. Verdict
lines, copied from the two runs::

    SIGNOFF FAIL oneseg_sync (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL oneseg_sync (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The second is the run at the release bars. The one failing check in both
is ``record``, which holds 18 figures to those of ``runs/signoff.csv``,
still release 1.0's (run r06). Six differ because the design changed::

    fail cell_area_um2: 1.0758e+06, recorded as 9.893e+05 (within 1.98e+04)
    fail excepted_endpoints: 3096, recorded as 2940 (within 0.02)
    fail power_mw: 66.558, recorded as 62.842 (within 1.26)
    fail synth_cells: 57796, recorded as 54232 (within 1.08e+03)
    fail timed_endpoints: 35831, recorded as 34611 (within 692)
    fail wire_length_um: 3.2399e+06, recorded as 2.9451e+06 (within 5.89e+04)

Excerpts of the plain run::

    PASS  drc          3 of 3 items passed, 1980 s
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 704 s
    PASS  rtl          7 of 7 items passed, 751 s
            note: not a full proof: 470 of 25314 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 401 s

The release run left out the kit's extra DRC rules ("this is a release of
over 10,000 cells"); the plain run ran them clean, rule M1.b included.

Figures (both runs alike):

=====================================  ====================  ====================
Figure                                 Release 1.1 (r13)     Release 1.0 (r08)
=====================================  ====================  ====================
Setup, slow corner, functional         +0.268 ns             +0.148 ns
Hold, fast corner, functional          +0.071 ns             +0.040 ns
Shift setup / hold                     +18.64 / +0.124 ns    +17.39 / +0.079 ns
Clock insertion delay, slow            1.414 ns              1.414 ns
Static drop, VDD                       0.212% (2.54 mV)      0.113% (1.36 mV)
Power, workload                        66.6 mW               62.8 mW
Logic cells (synthesis)                54,928 (57,796)       51,565 (54,232)
Utilization, routed                    65.6%                 61.7%
Lines, branches covered                99.0%, 98.7%          98.8%, 98.5%
Mutants, all / control                 29 of 30 / 17 of 20   29 of 30 / 17 of 20
DRC, LVS, router                       0, clean, 0           0, clean, 0
=====================================  ====================  ====================

Not run: the project's own checks (scan shift, four-state, port clock
window, register-file paths, hand-off views and read-in, footprint), since
``make signoff`` stops at the sign-off's failure; the density rules. The
sign-off is not passed, so release 1.1 is not signed off by this run.
