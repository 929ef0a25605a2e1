.. ------------------------------------------------------------
.. r11_decap.rst: decap ahead of detailed routing
.. ------------------------------------------------------------

=====================================
r11 Decap Ahead of Detailed Routing
=====================================

1 Run
=====

Run r11 is run r09f's flow with decap placed after antenna repair and
ahead of detailed routing (commit c8edc49, RTL of commit f1e5c5d). The
amount beside each unit comes from the decoupling budget of run r09f's
power (specification, section 11.1). The release flow had no decap,
because decap placed as fill after routing broke rule M1.b.

The sign-off ran its DRC check alone on the final GDS with the kit's
extra rules (``--only drc``), its LVS check alone, and the layout,
power, drop, electrical and slack checks together. The folders lie under
``build/signoff``.

2 Placement
===========

The decap log of the routing stage is below::

    decap: clock_root             526 of   579 cells placed in 7 box(es)
    decap: register_file         2449 of  2449 cells placed in 1 box(es)
    decap: mac_unit_0            1428 of  1428 cells placed in 1 box(es)
    decap: mac_unit_1            1349 of  1349 cells placed in 1 box(es)
    decap: complex_multiplier    2651 of  2651 cells placed in 1 box(es)
    decap: reciprocal_unit       3761 of  3761 cells placed in 1 box(es)
    decap: 12164 cells, 431.8 pF

In a first try, each unit's box spanned only its own cells, and the
reciprocal unit found room for 2,489 of its 3,761 cells, since it shares
its fence with the complex multiplier. With boxes that reach 30 um beyond
the cells every unit was served. The clock root comes first, and a box
that lacks room passes the rest of its share to the next buffer. Its
squares still overlap, and the port buffer's square at the south edge lies
partly outside the rows.

The signal routing and the power grid of the DEF are byte for byte those
of run r09f. Only the decap cells and the fill cells that they displaced
differ, so timing is that of run r09f.

3 Result
========

The checks and their results are listed below.

=======================================  ===========  ====================================
Check                                    Result       Folder
=======================================  ===========  ====================================
DRC, main and extra rules                PASS, 0      ``r11_drc`` (1,720 s)
Rule M1.b                                0 markers    ``r11_drc/drc/back.lyrdb``
LVS                                      PASS         ``r11_lvs``
Antenna, placement, grid, routing        PASS         ``r11_checks``
Power, workload                          65.552 mW    ``r11_checks``
Static drop, VDD and VSS                 PASS, 0.21%  ``r11_checks``
Electrical (slew, capacitance, fanout)   PASS         ``r11_checks``
Slack, both modes, every corner          PASS         ``r11_checks``
=======================================  ===========  ====================================

The figures against run r09f are listed below.

===============================  ================  ================
Figure                           r09f              r11
===============================  ================  ================
Setup slack, slow (ns)           +0.102            +0.102
Hold slack, fast (ns)            +0.056            +0.056
Static drop, VDD (mV)            1.51              2.51
Static drop, VSS (mV)            1.59              1.60
Power, workload (mW)             65.543            65.552
Leakage (mW)                     0.014             0.023
Router violations                0                 0
===============================  ================  ================

The drop on VDD rose by 1 mV, although the decap cells draw only 9.6 uW
and the grid is unchanged. The drop solver puts a node at every cell pin,
and its model grew from 325,685 to 392,137 resistors. The worst node
lies in the same row (y = 782.46 um, x = 600 to 625 um) in both runs.
Both stay within the macro's share of 6 mV.

4 Not checked
=============

The GDS was streamed again after the last edit of a settings comment. Its
DEF is identical to the checked one, and the new GDS differs from a second
stream of the same DEF only in the date stamps of its library and cells.
Density rules were not run, and the kit SRAMs are black boxes in DRC and
LVS. No dynamic drop analysis exists in the sign-off, so the droop that
the decap holds is the budget's figure, not a measured one.
