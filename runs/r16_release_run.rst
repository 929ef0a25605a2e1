.. ------------------------------------------------------------
.. r16_release_run.rst: release run of 5fba289, footprint check fails
.. ------------------------------------------------------------

Run r16: release run of 5fba289
===============================

A clean clone at commit 5fba289, ``build/`` a link to an empty folder,
then::

    make signoff-release    # 20:31 to 20:48 UTC

Verdict line, copied from the run::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks after it: floorplan and adjacency, scan shift, four-state,
port clock window, register-file paths and their test, the hand-off views
and their read-in (``make handoff-check``) and the broken-view test passed.
``make footprint-check`` failed::

    FAIL footprint differs: 209 lines missing, 209 new

The outline and the supply pins' shapes match release 1.0's; 209 signal
pins (for example ``clk`` at x = 1,008.38 um on the south edge against
1,056.38 um, and the ``corr_*`` pins on the north edge) lie at other
positions on the same edges and layers. The flow places the pins from the
netlist at each build, and release 1.1's netlist moved them. The footprint
test (``make footprint-check-test``) was not reached. Release 1.1 is
therefore not released from this run.
