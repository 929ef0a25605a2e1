.. ------------------------------------------------------------
.. r17_fixed_pins.rst: pins at release 1.0's positions
.. ------------------------------------------------------------

Run r17: pins at release 1.0's positions
========================================

``flow/pins.tcl`` now places every signal pin at its shape in
``flow/footprint.txt`` (release 1.0's LEF) after the constrained pin
placement. On the tree of this record's commit::

    make finish && make gds && make footprint-check
    signoff run signoff/oneseg_sync.toml -j 8 --only slack,electrical --out build/signoff/dev8

Results, copied from the runs::

    PASS footprint equal: SIZE 1892.16 BY 1183.14, 222 pins, 270 pin shapes
    PASS  slack        39 of 39 items passed, 72 s
    figures: period_ns=7.27 setup_slack_ns=0.094187 hold_slack_ns=0.11822

The electrical check passed as well. The flow's final report reads setup
+0.035 ns at ``fft_valid`` into ``carrier_input.write_select``, then the
FFT data inputs: with release 1.0's pins the FFT port region lies at other
rows than in run r12, and setup is +0.094 ns at sign-off, below release
1.0's +0.148 ns. Hold is +0.118 ns.

Not run on this layout: the whole sign-off, the project's other own
checks, and the clean-checkout release runs. Release 1.1 is not released
until they pass.
