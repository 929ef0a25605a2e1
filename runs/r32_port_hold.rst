.. ------------------------------------------------------------
.. r32_port_hold.rst: port buffers held at their pins (trial)
.. ------------------------------------------------------------

Run r32a: port buffers held at their pins (not taken in)
========================================================

On release 1.5.1's layout (run r31), as on release 1.5's, 11 port buffers
away from the FFT link lie 50 to 195 um from their pins, and at 25 of the
28 FFT inputs the first cell on the pin's net is a hold delay cell, 12 to
62 um from the pin, with the input buffer behind it. Placement puts every
port buffer on its pin; the clock stage's hold repair then splits the
net between the pin and the buffer, since every FFT input needs hold
padding, and later repair rebuilds some other buffers nearer their
flip-flops.

1 Change tried
==============

A working copy of commit 390edbd changed two scripts:

- ``flow/place.tcl``, after the last legalization of the placement
  stage: ``set_dont_touch`` on the 215 port buffers and on the 215 nets
  that join a pin to its buffer alone.
- ``flow/eco.tcl``: the routed ECO leaves a hold buffer in place when a
  held cell stands on one of its nets, since taking it out would rewire
  the held cell's pin. Without this the ECO stopped at ``remove_buffers
  left hold92555 in place``.

Hold repair then padded the FFT inputs behind their buffers. The flow ran
from placement to GDS in under two minutes.

2 Result
========

Every held port's first cell lay within 45 um of its pin. Six first cells
lay farther, none of them a held buffer: the clock root's buffer
(93.6 um, as released), and the cells that placement's design repair had
put on ``rst_n`` (105.1 um), ``scan_in[0]`` and ``scan_in[7]`` (176.9 um)
and ``scan_mode`` (151.6 and 190.5 um), whose port buffers it had already
replaced.

The sign-off's timing checks (``--only timing``, seven threads each)
read::

    oneseg_sync_150  setup_slack_ns=0.16551 hold_slack_ns=0.094607
    oneseg_sync      setup_slack_ns=0.59457 hold_slack_ns=0.094607

against +0.371 and +0.685 ns of setup and +0.077 ns of hold in run r31.
The flow's final report with the fill read +0.054 ns of setup and
+0.084 ns of hold at 150 MHz, against +0.231 and +0.086 ns. The worst
setup path at 150 MHz runs inside the phase slope, from
``product_step[2]`` to ``z_im[15]``, through about 50 cells of logic
(5.5 ns of the 6.666 ns period); in run r31 the same path family bound at
+0.371 ns. No port path came near it. Holding the port cells changed the
order of the clock and route stages' repair, and the phase slope's path
came out 0.2 ns worse.

3 Decision
==========

The trial was not taken in: it would buy port cells at their pins, on
ports that already meet their budgets by 0.3 ns or more, for 0.2 ns of
the 150 MHz grade's setup margin, and 0.054 ns left with the fill. The
README and the design review (R9) list the port cells' distances as
open.
