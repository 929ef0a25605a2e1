.. ------------------------------------------------------------
.. r15_release_candidate.rst: release 1.1 from a clean checkout of f563bd7
.. ------------------------------------------------------------

Run r15: SIGNOFF PASS from a clean checkout of f563bd7
======================================================

A clean clone at commit f563bd7 (the renewed record of run r14; RTL of
commit 0239aa3), ``build/`` a link to an empty folder, then::

    make signoff            # 19:21 to 19:56 UTC
    make signoff-release    # 19:56 to 20:30 UTC

Verdict lines, copied from the two runs::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The second is at the release bars. The plain run's DRC ran the kit's extra
rules (1,864 s, clean, M1.b included); the release run left them out ("a
release of over 10,000 cells", 718 s). The record check passed against the
figures of run r14. Slack, drop, power and cells equal those of run r13.

The project's own checks after each run:

============================  ==========  =============================================
Check                         Result      Figure
============================  ==========  =============================================
floorplan and adjacency       passed      all four units 0.0 um from the register file,
                                          starting utilization 55.5%
scan shift                    passed      eight chains of 1,003 and 1,004 flops
four-state                    passed      idle and traffic
port clock window             passed      287 registers, slow 1.354 to 1.513 ns (mean
                                          1.418), fast 0.502 to 0.570 ns (mean 0.531)
register-file paths           passed      no exception; setup read +4.020, read address
                                          +1.139, bypass +1.739, write +1.223, operand
                                          +0.954, result +3.987 ns; hold at least
                                          +0.222 ns
register-file paths test      passed      the broken constraints failed
hand-off views and read-in    FAILED      netlist 69,157 instances, DEF 80,237 besides
                                          fill: the count took decap for logic
footprint, footprint test     not run     ``make`` stopped at the failure before them
============================  ==========  =============================================

The hand-off check's other sections passed: the SPEF of both corners equal
to the sign-off's (C_UNIT 1.12 and 0.88), the models' minimum period 6.657
ns slow and 2.875 ns fast, every port group's slack through the models
within 19 ps of flat timing and positive against its budget (``fft_*`` in
+0.395 ns setup, +0.205 ns hold; ``fft_ready`` +0.249 ns), and the
chip-level test top with both grids joined and 220 nets routed clean. The
hand-off netlist leaves decap out like fill, and the check counted only
fill; commit 5fba289 counts decap with fill, after which the same check
passed on these views. Run r16 repeats the release run on that commit.
