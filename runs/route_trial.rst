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
method of run eco_trial (sections 5 and 6). The new wires are written as
text, and a second session encodes them into the unchanged database, reads
them back and refills gaps. A third session checks the result.

Pin access covered 2,834 pins in 1 s, against 134,272 to 170,697 pins in
7 to 9 minutes on the whole block in run eco_trial:

.. code-block:: text

    [INFO FLW-0992] 28 wires removed; 15586 cells and 25212 held nets with 378430 shapes near the window (7169 gcells); 0 keep-outs, 0 held nets of earlier keep-outs away; 56 s
    #stdCellPinCnt         = 2834
    [INFO DRT-0199]   Number of violations = 258.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:31:41, elapsed time = 00:09:01, memory = 5598.64 (MB), peak = 6267.09 (MB)
    [INFO FLW-0993] detailed routing left 0 violations

The first two passes still visit every clip of the die and took 4 min 3 s
and 4 min 34 s of the 10 minutes of the session (3 min 4 s and 3 min 26 s
on a quieter machine). Routing is repeatable: three runs wrote the same
wires.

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
every convex corner near the guides, M2 and M3  262,762    1753, 1365, 1345, 970, 825, 776   stopped after 30 min           9.4 GB   not checked
marked corners (19 nets)                        36         231, 29, 16, 0                    clean, 7 min 52 s session      5.7 GB   16
marked corners and those within one pitch       73         259, 61, 37, 25, 25               stopped in pass 6              15.1 GB  not checked
marked corners and those within three pitches   124        259, 68, 45, 33, 33               stopped in pass 6              15.1 GB  not checked
marked corners of both checks (11 nets)         52         151, 43, 33, 25, 25               25 left, stage fails           4.6 GB   not checked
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
as run eco_trial found with added cells (section 5.2).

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

5. Sign-off's routing check
===========================

Sign-off's routing check was run on the result of the first reroute
(sections 3 and 6), with ``-D results=`` pointing at a folder that holds
it as ``6_final.odb``. It took 1,017 s for the check and 17 min in all, at
a resident peak of 9.6 GB, and fails with 16 corner spacing markers:

.. code-block:: text

    N/A   antenna      the kit has no antenna rules
    FAIL  routing      4 of 6 items passed, 1017 s
            fail rules/Corner_Spacing/M2: 11 in .../routing/violations.txt: high_priority[112] and u_matcher/net7127 at 47.621 63.855 um, ...
            fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: high_priority[34] and u_matcher/net7121 at 75.483 83.220 um, ...
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

These are the same 16 net pairs on the same layers as the stage's own
check. None of the 84 markers that the check left out as tile edges is in
sign-off's list, and no open, short or other rule was reported, so the
markers on one net are the checker's tile edges and the two-tiling check
agrees with sign-off on this result. No result of the trial passes
sign-off's routing check.

6. Times and memory
===================

The driver was run end to end on the exercise with its default of three
rounds, and it failed in the second reroute. Its sessions are given in the
following table. The whole run took 50 min, and nothing was written.

=======  =====================  =========  ==========================  =============  =======
Round    Nets routed            Keep-outs  Route (violations by pass)  Check          Markers
=======  =====================  =========  ==========================  =============  =======
0        28                     0          607 s, 6.1 GB, 258 to 0     712 s, 6.2 GB  36
1        19 named by the check  36         412 s, 5.5 GB, 231 to 0     827 s, 6.3 GB  16
2        11 named by the check  52         411 s, 4.6 GB, 25 left      not run        none
=======  =====================  =========  ==========================  =============  =======

The splice took 14 s at 0.8 GB in each round. The last lines of the run
read as follows:

.. code-block:: text

    [INFO FLW-0992] 11 wires removed; 8572 cells and 17720 held nets with 219941 shapes near the window (3809 gcells); 50 keep-outs, 2 held nets of earlier keep-outs away; 40 s
    [INFO FLW-0993] detailed routing left 25 violations
    eco_local_route: FAIL 25 routing violations left (.../round2/route_drc.rpt)
    eco_local_route: FAIL routing of round 2 failed (.../round2/route.log)

New nets have no guides. The route pass then runs the global router in its
own session, after the wires of the nets to route are removed, since it
routes only nets without wires. With the guides of the 28 nets cleared it
gave them new guides in 10 s (``GRT-0014 Routed nets: 28``), and the
router ended clean (212, 22, 7, 0) in a session of 10 min 57 s at
6.8 GB. That result was not checked. The incremental global router, started
and ended in such a session with each net's first pin disconnected and
connected again, gave no guide.

7. Failures seen
================

The driver (``flow/scripts/eco_local_route.sh``) and the passes were seen
to fail on these inputs:

- A net that is not in the database (``FAIL net u_matcher/no_such_net is
  not in the database``, and the driver's ``routing of round 0 failed``),
  an empty list of nets, a missing database, ``ECO_LOCAL_ROUNDS`` set to a
  word, and a keep-out line that cannot be read.
- A result in which one routed net lost its wire (``ODB-0232 Net
  u_matcher/net7132 is not routed``, then ``FAIL nets are left open``).
- A check told of 27 of the 28 nets, so that the other counts as held
  (``FAIL 1 nets not routed again have changed: u_matcher/net7132``).
- Markers on nets routed again (exit 2 with 36, then 16 markers, which
  start the next round), and routing violations left after the last pass
  (``FAIL 25 routing violations left``).
- A router stop (``FAIL detailed routing stopped: DRT-0222``), met while
  trying to keep the marked held nets as routed nets, with guides added
  at their pins (``Pin u_matcher/_07579_/B is not visited by any guide``).

Refill was tried once: with 112 fillers removed from 18.6 um of row near
the nets, the splice placed 112 fillers and its placement check passed.

8. Open
=======

- The exercise does not come clean. After one round, 16 corner spacing
  markers are left against held nets, and keep-outs at both corners of a
  held pad leave seven pins without an access that the router accepts.
  The original routes of those pins are legal, so the loss is the
  router's, which judges corners and end-of-line keep-outs of held wires
  otherwise than the checker. Keeping the marked held nets as routed nets,
  so that the router sees their corners, stopped in guide processing and
  was not pursued. A router change was not tried.
- Both stuck routing sessions reached 15.1 GB in their sixth pass and were
  stopped. The route now ends after its fifth pass, so a stuck route fails
  at about 5 GB. One check over the whole region in a single call took
  22.7 GB, over the limit of 16 GB; the check now runs one row at a time.
- The check counts only markers on nets routed again. Fill placed in a gap
  beside a held net is not checked against it.
- Held clock nets are held to the layer spacing, not to their double
  spacing rule. Sign-off's routing check notes the same, and no marker of
  that kind came up.
- Guides made for new nets ignore the usage of routed nets, and the global
  router's fresh route of the exercise was not checked.
- On the ECO's own database (252 nets, new cells under held wires) the
  script as it stood at commit 783918e, without the five-pass bound,
  stalled at 23 violations and was stopped
  (``runs/port_priority_trial.rst``). The present version was not run
  there. A router stop on DRT-1231, an antenna violation (the kit has none) and the two-hour limit
  were not exercised. Timing, extraction, the GDS, the DRC deck and LVS
  were not run on any result.
