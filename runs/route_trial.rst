.. ============================================================================
.. route_trial.rst   local routing of an ECO's nets on run drop_11
.. ============================================================================

==================================================
Run local_1: local routing on run drop_11
==================================================

Release 1.2 is a functional ECO on the priority drop's routed database, so
only the nets whose pins it adds or changes may be routed again, and every
other net must keep its wires shape for shape. The routing step was tried
on copies of run drop_11's ``6_final.odb``. The exercise removes the wires of the 28 nets that the ECO will touch, the
net of ``u_matcher/priority_active$_SDFFE_PN0P_`` and the buffer and
inverter tree below it (569 pins, 514 of them sinks), and routes them
again with every other net held. No cell is added, so fill is only checked
for gaps. Every session ran at 4 threads, beside other jobs on the machine.

1. Routing session in a window
==============================

``flow/scripts/eco_local_route.tcl`` keeps, in the routing session alone,
the cells within three gcells of the guides and pins of the nets to route,
and the wires of the nets around them. Fill, taps and supply shapes away
from the window are dropped, and every other routed net becomes a special
net whose shapes near the window are special wires, as in the held-net
method of ``runs/eco_trial.rst``. The new wires are written as text, and a
second session encodes them into the unchanged database, reads them back
and refills gaps. A third session checks the result.

Pin access covered 2,834 pins in 1 s, against 170,697 pins in 7 to 9
minutes on the whole block:

.. code-block:: text

    [INFO FLW-0992] 28 wires removed; 15586 cells and 25212 held nets with 378430 shapes near the window (7169 gcells); 0 keep-outs; 43 s
    #stdCellPinCnt         = 2834
    [INFO DRT-0199]   Number of violations = 258.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:24:58, elapsed time = 00:06:51, memory = 4964.52 (MB), peak = 5593.64 (MB)

The first two passes still visit every clip of the die and take about
3 minutes each, most of the 9 minutes of the session. Routing is
repeatable: a second run wrote the same wires.

2. Cause of the corner spacing markers
======================================

The check of the result found 36 corner spacing markers (25 on M2, 11 on
M3), each between a net routed again and a held net. The router's own
checker, run in the routing session while the held nets were still special,
found none of them. To see which side hides them, the checker was run on
the result in one box (116 to 124 um by 43 to 51 um) with one net at a time
turned into a special net with the same shapes. The following table gives
the markers found there.

=========================  =======  ===============================  ======================  ==========================
Net made special           Markers  ``net9919``, ``request[319]``    ``net9919`` and five    ``net9919``, ``_00799_``
                                                                     ``high_priority`` nets
=========================  =======  ===============================  ======================  ==========================
none                       7        marked                           5 marked                marked
``request[319]``           6        gone                             5 marked                marked
``high_priority[313]``     6        marked                           4 marked                marked
``net9919``                1        gone                             gone                    marked, shorter box
=========================  =======  ===============================  ======================  ==========================

A corner spacing pair is not reported once the net whose convex corner is
measured is made of fixed shapes, whatever the other net is. Held wires
are fixed shapes, so the router neither avoids nor reports a new wire in
the diagonal of a held corner. All 25 M2 markers lie within 14 nm of a
pin of a net routed again: the new access pad sits one track above or
below a held access pad on the neighbouring pin of the same cell, offset
by 8 or 17 nm, against the rule's 20 nm
(``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02``).

3. Keep-outs at held corners
============================

A keep-out is an obstruction the size of the rule's spacing in the
diagonal of a held convex corner, present in the routing session only. The
router keeps its spacing rules against obstructions, and a keep-out placed
at the corner of a marker moved the route there. The variants tried are
compared in the following table, each from the result of the first
routing. Violations are the router's count after each pass.

==============================================  =========  ================================  =============================  =======  ============
Keep-outs                                       Count      Violations by pass                End                            Peak     Markers left
==============================================  =========  ================================  =============================  =======  ============
none (first routing, 28 nets)                   0          258, 31, 12, 0                    clean, 6 min 51 s              6.0 GB   36
every convex corner near the guides, M2 and M3  262,762    1753, 1365, 1345, 970, 825, 776   stopped after 41 min           9.7 GB   not checked
marked corners (19 nets)                        36         231, 29, 16, 0                    clean, 7 min 52 s session      5.7 GB   16
marked corners and those within one pitch       73         259, 61, 37, 25, 25               stopped in pass 6              15.1 GB  not checked
marked corners and those within three pitches   124        259, 68, 45, 33, 33               stopped in pass 6              15.1 GB  not checked
marked corners of both checks (11 nets)         52         151, 43, 33, 25, 25               25 left, stage fails           4.8 GB   not checked
==============================================  =========  ================================  =============================  =======  ============

Kept out at the marked corner alone, most routes moved one track to the
held pad's other corner, which the next check marked. Kept out at both,
seven nets (``net7124``, ``net7127``, ``net7130``, ``net7131``,
``net9838``, ``net9841``, ``net9920``) were left with shorts against the
keep-outs and end-of-line keep-out markers, at pins whose one legal access
is two tracks from the held pad. At ``u_matcher/_07193_/A`` the original
route of ``net9841`` uses that access (VIA12 at y = 44.091 um), and the
router marked the same access against the held ``request[249]``:

.. code-block:: text

    violation type: Lef58EolKeepOut
            srcs: net:u_matcher/net9841 net:u_matcher/request\[249\]
            bbox = (82.6790, 44.0820) - (82.7090, 44.1000) on Layer M2

More access points (``-min_access_points 10``) gave the same counts pass
for pass. With the routing stage's access points kept instead of built
afresh, the counts were again the same and the router crashed after its
last pass while writing access points back (``dbITerm::setAccessPoint``),
as in runs/eco_trial.rst with added cells.

4. Check
========

The check reads the result with every net in place. It fails on an open
net, an antenna violation, a placement error, or any net not routed again
whose wire differs, entry for entry, from the input database. It then runs
the router's checker over the nets routed again, one row of tiles at a
time, with cells and wires away from them dropped in its own session. In
one call over the whole region the checker took 22.7 GB, and 6.1 GB one
row at a time.

The checker also marks spots that it has cut at the edges of its tiles of
seven gcells. Each box is therefore checked twice, the second time with
gcells of 530 nm instead of 570 nm, so that every tile edge moves, and only
markers found both times count. On the first routing it reads:

.. code-block:: text

    [INFO FLW-0996] 81409 other nets compared with the input, 0 changed
    [INFO FLW-0998] 27 boxes over 5793 gcells, 16947 nets kept around them
    [INFO FLW-0999] 114 markers in the first tiling: 36 on nets routed again, 0 elsewhere, 78 at tile edges only; 891 s
    eco_local_route: 36 rule markers on nets routed again (.../round0/markers.txt)

The 78 markers left out include the five markers on one net that the
routing session's checker also reported, a minimum width and an
end-of-line keep-out marker on ``net7118`` at y = 83.789 um (a tile edge
lies at 83.790 um) and three end-of-line keep-out markers on ``_03528_`` on
M5 at x = 91.728 to 91.752 um (a tile edge at 91.770 um).

5. Times and memory
===================

The sessions of the driver's first round on the exercise are given in the
following table, at 4 threads with other jobs on the machine.

=================  =======  =========  ==========================================
Session            Time     Peak       End
=================  =======  =========  ==========================================
Route              522 s    6.0 GB     clean, 28 nets
Splice             14 s     0.8 GB     28 wires written into the database
Check              783 s    6.1 GB     36 markers on nets routed again, fails
=================  =======  =========  ==========================================

6. Open
=======

- No variant of the keep-outs has brought the check to zero on the
  exercise. Keep-outs at the marked corners alone move the routes to the
  held pad's other corner, and keep-outs at both corners leave pins whose
  one legal access is taken. Releasing the held pads next to the pins to
  route, so that both sides of each pair are routed and checked by the
  router, has not been measured.
- On the ECO's own 252 nets (``runs/port_priority_trial.rst``) the same
  script stalled at 23 violations in its eighth pass and was stopped, so
  its check never ran there.
- Sign-off's routing check, the final stage and the deck were not run on
  any result of this script.
- The scripts are committed as the ECO stage's routing step in the state
  that routed the ECO's nets in ``runs/port_priority_trial.rst``. The
  driver fails on a missing database or list of nets, a bad round count
  and a stop of any session, but this record does not show which of those
  failures were exercised, and the bound of three rounds was not reached.
