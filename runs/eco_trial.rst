.. ============================================================================
.. eco_trial.rst   routing ECO attempts on run full_3's routed database
.. ============================================================================

=====================================
Run eco_trial: routing ECO attempts
=====================================

The routing ECO stage must add, size and move cells on the routed database
and route only what it touched. Three ways were tried on run full_3's
routed and filled database (``5_3_fillcell.odb``), each to mend the hold
miss of the bare ``scan_in[16]`` (-1.7 ps at FF on the flow's extracted
parasitics).

1. Buffer and incremental routing after extraction
==================================================

Commit e2208de added a buffer on the scan input in the session that had
extracted the parasitics, then ran incremental global routing and detailed
routing. The router's first pass went over the whole block:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.
        Completing 30% with 767200 violations.

It was stopped there.

2. Hold repair and incremental routing on a fresh database
==========================================================

The second attempt read the routed database afresh with the extracted
parasitics from SPEF, so the router's patches were kept. Hold repair at both
corners added one buffer (``RSZ-0032 Inserted 1 hold buffers``), which was
legalized with every other cell locked (0.1 um of displacement). Global
routing was started and ended incrementally around the edit, and detailed
routing was run at 4 threads. Pin access took 13 min 53 s, and track
assignment and the first pass again took in the whole block:

.. code-block:: text

    [INFO DRT-0184] Done with 315136 vertical wires in 7 frboxes and 223759 horizontal wires in 5 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:22, memory = 9961.18 (MB).

It reached 19 GB and had not passed 20% after another 15 minutes, so it was
stopped, also to keep memory for the routing of run full_4 beside it. In a
new session the router treats every net as its own work, so a buffer added
on the routed database costs about as much as routing the block again.

3. Flavour swaps
================

A swap between the LVT, RVT and SLVT flavours of a cell keeps its footprint
and pins, so it needs no routing. The ECO stage now times both corners on
the extracted parasitics after its clock buffer swaps. For each hold path
under 3 ps of slack it moves the first data cell whose setup slack is at
least 40 ps to a slower flavour, and for each setup miss it moves a cell
with at least 10 ps of hold slack to a faster one, for up to four rounds.
On run full_3 with a 6 ps margin, to exercise it, one round swapped four
bank flip-flops to RVT and lifted their register-file paths above 6 ps:

.. code-block:: text

    before: setup 65.9 ps, hold -1.7 ps
    [INFO FLW-0969] g_bank\[6\].u_bank_pipeline/credit_written\[44\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R
    [INFO FLW-0969] g_bank\[6\].u_bank_pipeline/credit_written\[49\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R
    [INFO FLW-0969] g_bank\[7\].u_bank_pipeline/credit_written\[46\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R
    [INFO FLW-0969] g_bank\[6\].u_bank_pipeline/credit_written\[24\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R

With the stage's own 3 ps margin it made no swap and warned, because the
bare ``scan_in[16]`` path holds no cell to swap:

.. code-block:: text

    [INFO FLW-0965] before flavour swaps: setup 65.9 ps, hold -1.7 ps
    [INFO FLW-0966] 0 flavour swaps; after them setup 65.9 ps, hold -1.7 ps
    [WARNING FLW-0967] a miss is left that flavour swaps cannot mend

That miss is now prevented at its cause, since the chains start behind
their port buffers.

4. Open
=======

The stage sizes cells within a footprint but cannot add or move cells. A
fix that needs a new cell must still go back to placement, or the router
must be run in the same session as the routing it extends, which the flow's
routing stage does not allow. Setup swaps were not exercised, since run
full_3 had no setup miss.

5. Added cells on run full_4's database
=======================================

The stage now adds cells when the flavour swaps leave a miss. Its apply
pass was run alone at 4 threads on copies of run full_4's routed database
(``5_3_fillcell.odb``), swap list and extracted parasitics, with
``ECO_HOLD_MARGIN`` raised so that a miss is left. At 14.6 ps the 796
flavour swaps leave 19 endpoints under the margin, and hold repair adds 19
buffers (``RSZ-0032 Inserted 19 hold buffers``). The same margin gave 4
buffers at 14.0 ps and 150 at 15.0 ps.

5.1 Cause
---------

Removing the fillers before the edits did not keep the router local. A new
session reads every net that has a wire as routed. Pin access then covers
every cell, track assignment takes every guide of the block, and the first
three passes run in the router's incremental mode. That mode routes only
nets without wires, but it still builds each routed net of every clip it
visits and checks its rules, and the first pass visits every clip. Clips
without a violation are skipped only from the second pass on, so the dirty
region plays no part in the first pass. With 150 buffers and 285 nets
without wires, the stock sequence was stopped in its first pass at 15.9 GB:

.. code-block:: text

    #stdCellPinCnt         = 251239
    [INFO DRT-0267] cpu time = 00:57:39, elapsed time = 00:14:46, memory = 3339.01 (MB), peak = 3344.81 (MB)
    [INFO DRT-0157] Number of guides:     687581
    [INFO DRT-0184] Done with 316134 vertical wires in 7 frboxes and 224592 horizontal wires in 5 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:52, memory = 10704.75 (MB).

5.2 Fix
-------

Every routed net that the round leaves alone is now handed to the router
as a special net. Its wire is detached, each segment, via and patch of it
becomes a box of a special wire, and its guides are set aside. The router
sees those wires as fixed shapes and pin access skips their pins. After
routing the special wires are removed, and the wires and guides go back.
The boxes were checked against the database's own wires: all 1,404,778
shapes of run full_4 equal those computed from its DEF.

Two further changes were needed. With every other net held, M2 wires
across the pins of new nets left shorts that no pass removed, so nets of
up to 32 pins with an M1 or M2 shape within 0.1 um of a pin to route lose
their wires and are routed again from their guides. Pin access covers
every cell of a kind as soon as one pin of that kind is on a net to
route, which is why this rule is kept narrow. Second, the router crashed after a
clean route while writing access points back (``dbITerm::setAccessPoint``),
because swapped and new cells had no pin access index while the others
kept the routing stage's. The access point catalog is now cleared first.

The attempts on the way are compared in the following table, all with
buffers from the same repair. Memory is the resident peak of the process.

==================================  =======  ===========  ============  ==========  =======  ====================================
Nets given to the router            Buffers  Pin access   First pass    Violations  Memory   End
==================================  =======  ===========  ============  ==========  =======  ====================================
Every routed net (stock)            150      14 min 46 s  10% in 4:52   0           15.9 GB  stopped in the first pass
Nets to route only                  4        4 s          46 s          1           9.2 GB   M2 short to held nets, stopped
Nets to route only                  19       39 s         2 min 13 s    3           8.8 GB   3 M2 shorts to held nets, stopped
248 near nets, wires kept           19       9 min 9 s    40% in 4:23   46          14.6 GB  stopped in the first pass
80 near nets of new cells rerouted  19       6 min 28 s   6 min 46 s    1           12.6 GB  ended from outside in pass 5
141 near nets rerouted              19       6 min 20 s   5 min 8 s     0           12.9 GB  crash writing access points
141 near nets, catalog cleared      19       7 min 20 s   7 min 23 s    0           12.9 GB  clean, 5_route.odb written
==================================  =======  ===========  ============  ==========  =======  ====================================

First passes that did not finish are given as the share done in minutes
and seconds, and violations are the router's last count before the run
ended. Keeping every net
with a guide within two gcells of the new guides as a routed net (769 and
1,996 nets) brought pin access back to 10 and 12 minutes and the first
pass to 15.9 and 21.8 GB. Two runs, the fifth of the table and one that
routed 248 near nets again, were ended by a signal from outside while
another routing run on the machine held 26 GB. Routing with
``-no_pin_access`` on the stored access points stopped in guide processing
(``DRT-0218 Guide is not connected to design``) and crashed.

5.3 Result
----------

The stage's own lines of the last run read as follows:

.. code-block:: text

    [INFO FLW-0966] 796 flavour swaps; after them setup 71.9 ps, hold 12.9 ps
    [WARNING FLW-0967] a miss is left that flavour swaps cannot mend, so cells are added (hold margin 14.6 ps)
    [INFO FLW-0972] 19 cells added and 0 resized; on the old parasitics setup 71.9 ps, hold 14.6 ps
    [INFO FLW-0973] 19 cells new, resized or moved; 38 nets to route, 0 wires removed
    [INFO FLW-0974] 68759 routed nets held as special nets with 1398615 shapes; 141 near pins to route lost their wires
    [INFO FLW-0975] detailed routing left 0 violations
    [INFO FLW-0977] extracted after the round: setup 71.9 ps slow, 265.2 ps fast; hold 31.5 ps slow, 14.4 ps fast
    [WARNING FLW-0978] hold is under the margin of 14.6 ps after the round

The repair had already removed the wires of the 19 nets whose pins it
changed, hence no wire removed at FLW-0973. The router's lines were:

.. code-block:: text

    #stdCellPinCnt         = 170697
    [INFO DRT-0267] cpu time = 00:29:16, elapsed time = 00:07:20, memory = 5243.30 (MB), peak = 5272.30 (MB)
    [INFO DRT-0157] Number of guides:     3003
    [INFO DRT-0184] Done with 1361 vertical wires in 7 frboxes and 993 horizontal wires in 5 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 186.
    [INFO DRT-0267] cpu time = 00:28:13, elapsed time = 00:07:23, memory = 11462.48 (MB), peak = 12060.02 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0267] cpu time = 00:35:49, elapsed time = 00:09:42, memory = 11980.46 (MB), peak = 12605.66 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:04:27, elapsed time = 00:17:21, memory = 11980.52 (MB), peak = 12605.66 (MB)

The whole apply pass took 32 min 35 s at a resident peak of 12.9 GB, of
which the flavour swaps took about 3 minutes, holding the nets 1 min 20 s,
pin access 7 min 20 s and routing 17 min 21 s. Of the 68,919 routed nets
of run full_4, 68,783 keep their wires shape for shape and 136 changed,
fewer than the 160 nets that the round routed again. The 19 new nets are
routed, and sign-off's placement and grid checks pass on the result.

The slack of the database at each step is given in the following table,
at the slow and the fast corner. The first two rows are timed on run
full_4's extracted parasitics, the last on a fresh extraction of the
result.

=====================================  ==========  ==========  =========  =========
Database                               Setup SS    Setup FF    Hold SS    Hold FF
=====================================  ==========  ==========  =========  =========
Run full_4                             71.9 ps     269.2 ps    21.0 ps    6.2 ps
After 796 flavour swaps                71.9 ps     265.2 ps    31.4 ps    12.9 ps
After 19 hold buffers, re-extracted    71.9 ps     265.2 ps    31.5 ps    14.4 ps
=====================================  ==========  ==========  =========  =========

Repair reached 14.6 ps on the old parasitics, which lack the new wires,
and the fresh extraction reads 14.4 ps, so the stage warns (FLW-0978)
without failing. With the margin left at its default of 3 ps, both passes
run as the make recipe runs them end as before: no clock buffer and no
flavour swap, hold 6.2 ps, no cell added, and a ``5_route.odb`` equal byte
for byte to run full_4's.

5.4 Not checked
---------------

- The final stage, the GDS, the DRC deck, LVS and sign-off timing were not
  run on the result. Sign-off's routing check was started on it and is
  recorded below if it finished.
- The setup repair of the round was not exercised, since no run had a
  setup miss. Nor were its failures on routing violations, open nets,
  antenna violations, negative slack or a stop of the router, including
  DRT-1231, which no run met. Only a bad ``ECO_HOLD_MARGIN`` (a word, and
  1 ps) and a bad ``ECO_PASS`` were seen to fail.
- Held clock nets lose their double spacing rule while held, so a new wire
  may pass next to them at the normal spacing.
- The first pass still visits every clip, and its time and memory grow
  with the nets released near the pins to route. At the flow's 8 threads
  the memory will be higher than the 12.9 GB measured at 4.
