.. ------------------------------------------------------------
.. r12_closure.rst: closing the release 1.1 netlist
.. ------------------------------------------------------------

Run r12: closing the release 1.1 netlist
========================================

Builds of the release 1.1 RTL (frozen at 0239aa3) from synthesis in the
fixed outline, with the per-corner wire capacitance and the decap of runs
r09 and r11, each judged by the flow's final report and, where stated, by
the sign-off's slack and electrical checks alone::

    make finish
    make gds
    signoff run signoff/oneseg_sync.toml -j 8 --only slack,electrical --out build/signoff/devN
    make check-floorplan

Each build took about 2 minutes from synthesis to the routed database at
8 threads. Slack in ns; setup at the slow corner, hold at the fast corner,
functional mode.

=====  ===============================================  =========  =========  ==========  ==========  ===========
Build  Change from the one before                       Flow       Flow       Sign-off    Sign-off    Floorplan
                                                        setup      hold       setup       hold        check
=====  ===============================================  =========  =========  ==========  ==========  ===========
1      release 1.0 flow with margins 0.11 / 0.15 ns     +0.054     +0.071     +0.020      +0.082      not run
2      setup margin 0.25 ns                             -0.046     +0.076     not run     not run     not run
3      margins 0.20 / 0.12 ns                           -0.151     +0.018     not run     not run     not run
4      margins 0.20 / 0.15 ns, FFT port register and    +0.022     +0.081     not run     not run     not run
       fft_ready in a region at the FFT pins
5      all of carrier_input in the region (fill 0.5,    +0.161     +0.092     +0.234      +0.090      fails
       20 um beyond the pins)
6      complex multiplier and reciprocal unit in        -0.079     +0.102     not run     not run     passes
       fences of their own
7      region 50 um beyond the pins at fill 0.7         +0.249     +0.100     +0.268      +0.071      passes
       (commit 544d4cf)
=====  ===============================================  =========  =========  ==========  ==========  ===========

What the paths showed:

- Build 1: the worst path was ``fft_ready``, clock 1.52 ns, then three
  buffers from a flip-flop 785 um from its pin; the FFT inputs crossed
  600 to 720 um from their pins to the port register (+0.10 ns).
- Builds 2 and 3: repair with a larger setup margin did not converge at
  global route (-0.234 and -0.539 ns after repair), and the FFT inputs
  failed. On build 2 the input fft_re[6] carried three delay cells and had
  +0.61 ns of hold at the fast corner, so the long input wire and the
  padding before it, not hold, took the budget.
- Builds 4 and 5: with the port registers at the pins ``fft_valid`` into
  carrier_input's control logic was the next path, so the whole unit went
  into the region. Build 5's floorplan check failed: the reciprocal unit lay
  367.7 um from the register file at the west end of the shared fence, and
  the starting utilization (55.5%) lay outside the check's band of 2
  points.
- Build 6: with the region 330 um wide, an input register at its east end
  lost 0.2 ns between global and detailed routing on a buf_1-driven wire.
  Build 7 keeps the unit within about 120 um of the pins.

Build 7's floorplan check reads every execution unit 0.0 um from the
register file and a starting utilization of 55.5%. Its routed layout:

.. image:: r12_routed.png

Not run on these builds: the whole sign-off and the project's own checks;
those ran on a clean checkout of commit 544d4cf (run r13).
