.. ------------------------------------------------------------
.. r26_release.rst: release 1.4 from a clean checkout
.. ------------------------------------------------------------

Run r26: release 1.4 from a clean checkout
==========================================

Commit 2198014 holds release 1.4's RTL (frozen at 007b9ca), the flow of
run r25f with the clock tree's slew aim, the recorded figures of run r25f
and the documents. It was cloned into an empty folder with an empty build
folder, and ``make signoff`` and then ``make signoff-release`` ran there,
one after the other, with nothing else running on the machine::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` took 65 minutes (DRC with the extra rules 3,385 s), the
record check among its 30 passed items. ``make signoff-release`` took 27
minutes (DRC 1,396 s) and gave the same verdict at the release bars, both
lines reading as above. The rebuilt final DEF has the checksum of run r25f::

    c818472667dabbba74b57d485deb09e9d9c322ddb9dc55fc4a52f198e2bc8e63  build/flow/results/final.def

so the picture of run r25 shows this layout, and every figure of the
sign-off equals run r25f's. Every project check after each sign-off
passed on its own sign-off's parasitics, and each broken-input test
failed its broken copy as it should: the floorplan and adjacency check,
the scan chains, the four-state outputs, the port-register clock window,
the clock gates with every test enable, the register-file paths, the
hand-off views and their read-in, the footprint against release 1.0's,
the workload from random starts for seeds 1 to 20 with release 1.3's
test enable and a shut gate failing, and the stalls run failing on
release 1.2's load condition.

The figures against release 1.3's are those of run r25f, section 8:
setup +0.206 ns, hold +0.073 ns, shift +18.36 and +0.073 ns, clock
latency 1.754 ns, port skew 0.337 ns, power 32.02 mW, static drop
0.120% and 0.114%, 46,256 logic cells, coverage 99.9% and 99.7%, mutants
28 of 30 and 18 of 20, DRC 0, LVS clean, antennas 0.

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of commit
afdc49c in 15 minutes, alone on the machine, before this run.

Not checked here: the metal density of the macro alone, the SRAMs'
contents in DRC and LVS (black boxes), and a dynamic drop analysis.
