.. ------------------------------------------------------------
.. r34_documents.rst: link rules measured, and the release rebuilt for the hand-off figures
.. ------------------------------------------------------------

Run r34: link rules measured, and the release rebuilt for its hand-off figures
==============================================================================

Release 1.5.2's documents stated some rules that the RTL does not follow
and left others out. The RTL stays as it is. This run measured what the
RTL does where the documents now give a rule (r34a), drew streams outside
the lock study (r34b) and rebuilt the release from a clean checkout, so
that the integration notes give the delivered netlist's scan chains and
the delivered views' clock and port figures (r34).

1 The links in directed traffic (r34a)
======================================

``make link-timing-probe`` (commit 42bab72) simulates the RTL with the
probe ``tb/probe/link_timing_probe.sv``. Inputs change at falling edges
and transfers are read at rising edges, numbered from the first edge of
the run. The probe prints figures and judges nothing. Its FFT case sends a
mode-2 packet (K = 216) and bursts in consecutive cycles with
``est_ready`` high, except as listed, with every credit free. Edge a is
the edge that takes carrier K-2.

==========================================  =================  ==============  ===========
Burst                                       ``fft_ready`` at   K-1 taken at    Worst
                                            a+1 to a+5                         latency
==========================================  =================  ==============  ===========
back to back                                1 0 0 0 0          a+1             16
one idle cycle before K-1                   1 0 1 0 0          a+3             18
two idle cycles before K-1                  1 0 1 0 0          a+3             18
three idle cycles before K-1                1 0 1 0 1          a+5             20
four idle cycles before K-1                 1 0 1 0 1          a+5             20
word (LAST clear) discarded before K-1      1 0 1 0 0          a+3             18
one idle cycle before K-2                   1 0 0 0 0          a+1             17
one idle cycle before K-3                   1 0 0 0 0          a+1             17
word discarded before carrier 101           1 0 0 0 0          a+1             17
one idle cycle before carrier 100           1 0 0 0 0          a+1             17
==========================================  =================  ==============  ===========

Where the worst latency is above 16, it is that of the two carriers before
the gap, so carriers 213 and 214 for a gap before K-1. With four idle
cycles K-1 is offered at a+5, where ``fft_ready`` is high; with three it is
offered at a+4, where it is low. The discarded word set ``sync_error[0]``.

After each of the 13 burst ends and the 4 packets that a word followed at
once, the next word was taken at exactly the 26th edge, also after the
burst in which ``est_ready`` was low for 120 cycles. The tracker
sequencer's restart came at the 4th edge after every burst's last carrier,
at the 2nd after the LAST word of a packet that changed the mode and of a
reacquire, at the 3rd after one that wrote SYMBOL, and not after the
packet that only cleared ``sync_error``. The tracker's ready input to the
framing logic is tied high in the RTL, so the prefetch holds nothing.

With ``est_ready`` low for 120 cycles from a burst's first carrier, at
most 19 carriers were accepted and not yet taken on the estimate link,
and the framing logic's credit count was at most 18.

At the packets' LAST words (edge a):

=================================  ========================================
Packet                             Ports
=================================  ========================================
MODE_GUARD, mode 3 to 2            ``sync_mode`` 2 after edge a+1
MODE_GUARD, mode 2 to 3            ``sync_mode`` 3 after edge a+1
CONTROL[1], ``sync_error`` 0111    0111 after a+1, 0100 after a+2 and 0000
                                   after a+3
=================================  ========================================

Bit 2 had been set by three correction words with ``corr_ready`` low.
Bit 3 was not set in the run. It is a registered copy of the correlator's
slip flag, which clears on the same strobe as the correction loops' flag
behind bit 2, so the RTL clears it at the same edge as bit 2.

The samples case sends a packet for mode 1 at guard 1/4 (B = 1, 160
samples a period), offers a sample in every cycle, and sends 400
reacquire packets, each 600 + k idle cycles after the one before, so that
the clear meets the stream at shifting distances from the block ends:

======================================================  ===========
Figure                                                  Value
======================================================  ===========
last sample of the old setting, after the LAST word     a+1 or a+2
next sample after the last old one, edges (clears)      16 (369), 17, 21, 23, 25, 27, 29 (5), 31 (5)
the same when the last old sample ended a block         31 (all 5)
``sample_ready`` loaded high, at most, after edge a     a+32
``sample_ready`` low, most edges in a row               30
======================================================  ===========

The pair case repeats the first 54 reacquires, the last of which comes
just after a block's last sample, and sends a second reacquire 28 idle
cycles after it, so that its clear reaches the correlator in the cycle
after the first clear's release. The next sample then came 33 edges after
the last old one, and ``sample_ready`` was low at 32 edges in a row. With
25, 26, 27, 29 or 30 idle cycles it stays at 30 (run by hand with
``+pair_gap``).

2 Lock rate outside the study (r34b)
====================================

``make lock-draw`` (commit 42bab72) runs streams 12 to 203 of the lock
study's generator, 192 of the same description at 30 dB with other
seeds, through the model's block search and lock detector, and counts the
streams that lock within the lock time. Streams 0 to 11, the study's,
give its table.

======  ======  ====  ========  =======
Mode    Guard   B     Locked    Share
======  ======  ====  ========  =======
1       1/32    8     192       100.0%
1       1/16    4     192       100.0%
1       1/8     2     191       99.5%
1       1/4     1     186       96.9%
2       1/32    4     191       99.5%
2       1/16    2     192       100.0%
2       1/8     1     186       96.9%
2       1/4     1     188       97.9%
3       1/32    1     161       83.9%
3       1/16    1     187       97.4%
3       1/8     1     188       97.9%
3       1/4     1     191       99.5%
======  ======  ====  ========  =======

The bar of 11 of 12 (91.7%) holds on the study's streams. Mode 3 at guard
1/32 locks less often on others.

3 Release rebuild (r34)
=======================

Commit 6503d11 holds release 1.5.2's layout sources unchanged; after the
release commit 05548a0 only documents changed. It was checked out into an
empty folder with an empty build folder, and ``make signoff`` ran there
with the two configurations side by side, seven threads each, in 36
minutes (2,184 s), with DRC at 1,773 and 1,663 s::

    SIGNOFF PASS oneseg_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS oneseg_sync_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed, and each broken-input test failed its broken
copy as it should. The routed DEF before the fill and the final DEF have
release 1.5.2's checksums (run r33)::

    d626e0f17be1ac62a70bd05946717dda56cbd8022b496bbf4d379e3655cb61b2  build/flow/results/eco.def
    99687b5865ffb5f79b54bd94bf0dead916494668aa73fa0adb4981f35a894f8c  build/flow/results/final.def

and every sign-off figure compared equals run r33's: setup +0.685 and
+0.371 ns, hold +0.077 ns, shift +18.712 and +0.102 ns, power 32.03 and
34.93 mW, static drop 0.074% and 0.081% on VDD, 47,457 cells and 8,026
registers, clock arrival 1.678 ns with the port registers within
0.216 ns, and mutants 29 of 30 and 18 of 20. ``make record-picture`` drew
the routed picture and the Metal2 fill picture, which match
``r29_routed.png`` and ``r33_metal2_fill.png`` pixel for pixel, so they
are not committed again. Metal2 in grey with its fill in orange:

.. image:: r33_metal2_fill.png
   :width: 600


The figures that the integration notes (sections 6, 7.2, 7.3 and 9) and
the specification (section 8) now give come from this run:

- ``make scan-shift`` on the routed netlist::

      chain 0   1003 flops  PASS  length 1003
      chain 3   1004 flops  PASS  length 1004
      chain 7   1004 flops  PASS  length 1004

  and chains 1, 2, 4, 5 and 6 with 1,003 each.
- ``make handoff-check`` at 137.5 MHz (the 150 MHz check reads the same
  models and parasitics)::

      slow: C_UNIT 1.12 PF, 518.4 pF of wire (sign-off 518.4461303080716), equal to sign-off's SPEF
      fast: C_UNIT 0.88 PF, 407.4 pF of wire (sign-off 407.35053095634197), equal to sign-off's SPEF
      slow: 220 pins, minimum period 6.297 ns
      fast: 220 pins, minimum period 2.729 ns
      corner  pin slew  pin arrival  tree min  tree max  sign-off mean (ns)
      slow      0.0915       0.0521     0.837     1.755  1.678
      fast      0.0379       0.0215     0.367     0.757  0.732
      compared with flat timing at 435 port figures, with sign-off's at 407
      handoff check: passed

  with the port groups' slack of both grades as the integration notes
  list them, ``scan_en`` the tightest at 150 MHz (+0.181 ns through the
  slow model).
- The sign-off's clock item at the slow and fast corners::

      port_skew/func/slow_1p08V_125C/clk 0.21554 ns (at most 0.5), ..., mean 1.678; 0 of 286 port registers over
      port_skew/func/fast_1p32V_m40C/clk 0.073294 ns (at most 0.5), ..., mean 0.7316; 0 of 286 port registers over

- ``make port-clock`` on the flow's final report::

      slow  listed offset u_carrier_input.fft_ready$_DFF_PP0_ arrives -0.781 ns from the mean
      fast  listed offset u_carrier_input.fft_ready$_DFF_PP0_ arrives -0.302 ns from the mean

- The clock pin's capacitance in the models: 18.2 fF slow, 17.2 fF fast.

``make signoff-release`` was not run again; run r33 ran it on the same
layout.

CI (``.ci/run``, which runs ``make ci``) passed in 373 s alone in a fresh
clone of commit d3538f5, which holds this record's documents, with an
empty HOME.
