.. ------------------------------------------------------------
.. r14_record.rst: renewed sign-off record for release 1.1
.. ------------------------------------------------------------

Run r14: renewed sign-off record
================================

In the clean clone of run r13 (commit 544d4cf, layout already built)::

    make signoff-record     # 18:50 to 19:19 UTC

The whole sign-off ran with ``--record`` and wrote ``runs/signoff.csv``,
committed unchanged as commit f563bd7. Verdict line, copied from the run::

    SIGNOFF PASS oneseg_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. DRC
with the kit's extra rules passed in 1,714 s. The figures equal those of
run r13 (setup +0.268 ns, hold +0.071 ns, 54,928 logic cells, 66.6 mW).
The project's own checks were not run by this target.
