.. ------------------------------------------------------------
.. r37_documents.rst: a second correlator clear in a wait, and several words before carrier K-1
.. ------------------------------------------------------------

Run r37: a second correlator clear in a wait, and several words before K-1
==========================================================================

Two sentences of the documents were false in one case of the rule that
each states. The RTL stays as it is. This run measured both cases with
the link probe (commit d7900b8) and the documents now state them
(commit 7a0f349). Nothing else was run: no bench, layout or sign-off run,
since neither the RTL nor the layout sources changed.

1 Words discarded while only carrier K-1 is to come
===================================================

The interface description (section 3.2) said that a configuration word
discarded just before K-1 counts as an idle cycle, the specification
(section 6) that a word discarded inside a burst is a gap of one cycle,
and the integration notes (section 1.5) that the worst latency is 18
cycles. That holds for one word. Each word there takes the next edge at
which ``fft_ready`` is high, so further words cost two cycles each.

``make link-timing-probe`` (commit d7900b8), FFT case, mode 2 (K = 216),
``est_ready`` high, carriers and words offered at consecutive edges. Edge
a is the edge that takes carrier K-2 (the probe prints edges from K-4's):

=====================================  ===================  ==============  ===========
Words (LAST clear) before K-1          Words taken at       K-1 taken at    Worst
                                                                            latency
=====================================  ===================  ==============  ===========
none                                   -                    a+1             16
one                                    a+1                  a+3             18
two                                    a+1, a+3             a+5             20
three                                  a+1, a+3, a+5        a+7             22
=====================================  ===================  ==============  ===========

``fft_ready`` was low at a+2, a+4 and a+6 as far as K-1, and the worst
latency is that of carriers 213 and 214 (K-3 and K-2). Every word set
``sync_error[0]``. The probe's other FFT cases printed the same figures as
run r34a.

2 A second correlator clear during or at the end of a wait
==========================================================

The interface description (section 3.3) gave the release of
``sample_ready`` after a clear as the fourth edge after the LAST word with
nothing left in the pipeline, else the 15th or 30th edge after the old
setting's last sample. In ``prefix_correlator`` the restart that ends a
clear's wait takes priority over a clear strobe in the same cycle, and a
strobe that comes while the clear waits leaves the wait as it is (read from
the RTL). So a clear that reaches the correlator while another waits, or in
the cycle in which that wait ends, ends with it, and the restart loads the
settings then in force.

The probe's joined case sends a packet for mode 1 at guard 1/4, offers a
sample in every cycle (taken at most every other edge), and sends 400
guard changes to 1/8, change c after 600 + (7c mod 400) idle cycles, so
that the clear meets the stream at mixed distances and phases from the
block ends. Each is followed, as soon as ``fft_ready`` rises, by a packet
that changes the guard back to 1/4: one MODE_GUARD word (LAST at a+26) or
MODE_GUARD and then CONTROL (LAST at a+27), where a is the first packet's
LAST word. Where no sample is taken between the two packets, the holds
join; the release edge r is the edge before the next sample.

==================================  ==========  ==========  =============================
Second packet                       Pairs       Joined      r after the second LAST word
==================================  ==========  ==========  =============================
one word, LAST at a+26              400         11          +3 (2), +4 (3), +5 (3), +6 (3)
two words, LAST at a+27             400         8           +3 (2), +4 (3), +5 (3)
==================================  ==========  ==========  =============================

The pairs released at +3 are those in which the first clear's wait ended
in the cycle of the second strobe. With two words, pair 122 and pair 282
are the case of the documents' correction: a block-ending sample taken at
a, the old setting's last sample at a+2, ``sample_ready`` loaded high at
a+30, the next sample at a+31. With one word, pairs 8 and 225: block end
at a-1, last sample a+1, release a+29. In every joined pair ``sync_guard``
was 3 (guard 1/4) and the correlator's period length 160 after the next
sample, the second packet's setting. The other pairs waited apart and were
released at the 16th or 17th edge after the second LAST word.
``sample_ready`` was low at most 30 edges in a row in both runs. The
probe compares no other output; the bit-exact status outputs of a joined
pair were not checked.

The samples and pair cases printed the same figures as run r34a.

3 CI
====

``.ci/run`` passed in 388 s in a fresh clone of commit da8cc9d with an
empty HOME.
