.. ------------------------------------------------------------
.. r05_regfile.rst: register-file paths and adjacency on run r05
.. ------------------------------------------------------------

=========================================
r05 Register-File Paths and Adjacency
=========================================

1 Run
=====

The routed layout of run r05 (RTL of commit 6de1958) was timed again for
the register file alone, with the functional constraints and the SPEF that
the sign-off of run r05 extracted for each corner. ``make regfile-paths``
loads one corner per layout-tool session, the slow corner for setup and the
fast corner for hold, with the views that the sign-off reads. The floorplan
check, with its new adjacency measure, was run on the placed layout of the
same run. No flow stage and no sign-off step was run for this record.

2 Register-file paths
=====================

The check's table is below. The last two columns give the worst slack at the
same endpoints from any start, in this session and in the sign-off's timing
facts of run r05::

    class         check  corner   worst_ns endpoints  exception at_ends_ns  signoff_ns
    read          setup  slow       +4.138       126  none          +0.550      +0.551
    read_address  setup  slow       +0.550       126  none          +0.550      +0.551
    bypass        setup  slow       +1.492       126  none          +0.550      +0.551
    write         setup  slow       +1.250       592  none          +1.250      +1.251
    operand       setup  slow       +0.312        72  none          +0.232      +0.232
    result        setup  slow       +4.883        36  none          +3.409      +3.409
    read          hold   fast       +0.245       126  none          +0.245      +0.246
    read_address  hold   fast       +0.563       126  none          +0.245      +0.246
    bypass        hold   fast       +0.395       126  none          +0.245      +0.246
    write         hold   fast       +0.213       592  none          +0.213      +0.213
    operand       hold   fast       +0.341        72  none          +0.258      +0.258
    result        hold   fast       +0.349        36  none          +0.241      +0.241
    path exceptions held by the timer:
      slow  set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 3.6700
      slow  set_false_path -hold -from [get_ports {rst_n}]
    register-file paths: passed

Every path of the six classes is in the path group of ``clk``, is no path
delay, and is checked one period apart for setup and on the same edge for
hold. The timer holds two path exceptions, both from ``rst_n``. The read
path into the operand registers has +4.138 ns, and the read registers'
worst setup path starts at the sequencer's ``head_position[0]`` (the read
address, +0.550 ns). The tightest setup path of the file's neighbourhood is
the operand path from ``read_data[2]`` into ``u_mac_unit_0.held_b[9]``
(+0.312 ns), through the error's saturation and the MAC's operand
selection.

The session agrees with the sign-off within 1.6 ps at every endpoint of the
slow corner. At the fast corner six entry inputs read up to 16.2 ps less
hold slack than in the sign-off. At ``g_entry[9].value[22]`` the router's
timer gives the arc B2 to Y of ``_4277_`` (``sg13g2_a22oi_1``) 0.034 ns.
OpenROAD's timer, run for this comparison on the sign-off's database with
the same views, constraints and SPEF, gives it 0.049 ns, with the same slew
and load, as the sign-off does.

3 Adjacency
===========

The floorplan check measured these gaps between the register file's cells
and each execution unit's cells against the bound of 147 um::

    register_file_um    761.28 404.46 1130.40 774.90
    adjacency_um            0.0  within      u_doppler_tracker.u_mac_unit_0  (bound 147)
    adjacency_um           56.7  within      u_doppler_tracker.u_mac_unit_1  (bound 147)
    adjacency_um          255.8  listed miss u_doppler_tracker.u_complex_multiplier  (bound 147)
    adjacency_um          243.4  listed miss u_doppler_tracker.u_reciprocal_unit  (bound 147)
    floorplan check: passed

On the routed layout the gaps are 0.0, 60.5, 256.3 and 243.4 um. The
complex multiplier and the reciprocal unit were placed at the west end of
the logic band, behind the tracker sequencer, the pilot extractor and the
configuration and carrier-input registers, so the region does not border
them. They are listed as misses in the check's make rule.

4 Checks seen to fail
=====================

Each check was run on a bad input and failed as listed below.

==========================  ===============================================  ===================================
Check                       Bad input                                        Result
==========================  ===============================================  ===================================
``regfile-paths-test``      the functional SDC with a two-cycle setup         exceptions found in the read,
                            path into the read registers, a false path        read-address and bypass classes,
                            into the entries and 5 ns of setup                16 of 592 write endpoints timed,
                            uncertainty                                       negative slack
``check-adjacency-test``    the placed DEF with the register file, its        ``u_mac_unit_0`` at 230.6 um and
                            fence and its buffers 70 rows (264.6 um)          ``u_mac_unit_1`` at 321.3 um,
                            north                                             no other failure
==========================  ===============================================  ===================================

5 Not checked
=============

The shift mode and the typical corner were not timed for the register file,
nor hold at the slow corner and setup at the fast corner. The sign-off
times all of them. ``make regfile-paths`` needs the sign-off's parasitics,
so it is in neither ``make ci`` nor the own checks of ``make signoff``. The
check's failure on a listed miss that comes within the bound was not run
on a bad input. The figures are of the RTL of commit 6de1958, and the
tracker RTL has changed since.
