.. ============================================================================
.. place_3.rst   queue depth 4 and the outline sized from it
.. ============================================================================

=====================================
Run place_3: queue depth and outline
=====================================

The first synthesis counted 71,042 cells at ``UPDATE_QUEUE_DEPTH`` 8 against
the 47,720 of the unit estimates, and run place_2 placed 67,234. Every unit
is over its estimate, the banks most (31,321 placed against 22,400), so no
depth from 4 to 12 reaches 48,000. Depth 4 is the nearest setting. The
outline was then sized again from the scan netlist's area, so that
utilization outside the macros stays at 52%.

From ``make floorplan`` (``floorplan_summary.txt``)::

    Die 182.250 x 121.500 um, core 177.930 x 117.180 um (20849.8 um2)
    Cells 8799.9 um2 with scan flip-flops, taps 103.7 um2, macros 3745.3 um2
    Utilization outside the macros 52.1%, with the macros (signoff) 60.7%

From ``make place`` (``place_summary.txt``, slow corner, placement
parasitics, 5% derates, 40 ps setup uncertainty)::

    worst slack max 130.7
    tns max 0.0
    130.7  u_tick_receiver -> g_pacer[*].u_port_pacer
    134.9  grant_ready -> u_grant_packer
    Matcher phases: no path under 200 ps of slack
    Placed cells 65518 (taps and macros aside), SLVT 0 (0.0%)
    Centre fence 4520.3 um2, cells 2011.1 um2, density 44.5%

The following table compares the two runs.

==========================  ============  ============
Figure                      place_2       place_3
==========================  ============  ============
Queue depth                 8             4
Die (um)                    185.058 x     182.250 x
                            123.390       121.500
Synthesized cells           71,042        69,099
Placed cells                67,234        65,518
Utilization at floorplan    52.1%         52.1%
Setup WNS, slow (ps)        +94.9         +130.7
Setup TNS (ps)              0             0
Centre density              44.5%         44.5%
==========================  ============  ============

The centre region holds the matrix and matcher at 44.5%, above the 40%
planned, because the region was kept at 4,520 um2. At 5,400 um2 the rest of
the block would have needed a placement density of 0.70.

Two pacers were placed south of the centre, near the tick receiver, instead
of in the north band. Their paths have over 130 ps of slack, so no fence was
added for them.

Early sign-off on the globally placed database passed ``placement`` (taps),
``constrained``, ``exceptions`` and ``sdc``. The scan shift check passed on
``3_place.odb`` (17 chains, core chains of 511 and 512 flip-flops, 2,231 bits
compared, none wrong), and the Vt check read 0.0% SLVT. The four-state reset
check failed: ``scan_out`` is unknown in functional mode on 10 chains that end
on a register file's read-data flip-flop, while ``req_ready``, ``arr_ready``
and ``grant_valid`` are never unknown. Hold, the clock tree, routing, DRC and
IR drop were not run.
