.. ============================================================================
.. full_15.rst   both revisions with the bank update path mended for area
.. ============================================================================

=========================================================
Runs full_15 and drop_14: the update path mended for area
=========================================================

Runs full_13, full_14 and drop_13 signed off the repair of the bank update
path, but the repair took the drop from 58.3% to 60.4% at floorplan and the
base from 68,249 to 68,791 placed cells. Commit 78e034a mends its cost
(release notes, section 4.1), and these runs are one ``make signoff`` of both
revisions from an empty ``build/`` on a clean clone of commit 3866336, at
the default thread counts (7 flow threads a revision, 12 for detailed
routing, sign-off at 10 and 3 cores). The clone lay beside the project's
checkout, so sign-off's ``lock`` check compared the locked limits.

Trials at synthesis and floorplan
=================================

Before the run, each form of the mend was synthesized and floorplanned in
its own build from a scratch commit (not kept). Utilization outside the
macros at floorplan:

=====================================================  ======  ======
Form                                                   Base    Drop
=====================================================  ======  ======
RTL before the repair (commit 2279f2f)                 50.3%   58.3%
Repair as signed off (runs full_14 and drop_13)        52.0%   60.4%
Queue of D entries, update register, credit on pop     50.8%   58.9%
Queue of D + 1 entries and update register, four       51.0%   59.1%
forms of the pass and push logic                               to 59.9%
The same, ingest and queues mapped for area            n/r     59.5%
The form of commit 78e034a, banks mapped for area      n/r     58.5%
within 1,000 ps
=====================================================  ======  ======

The queue of D entries held a stream into one bank after 11 to 15 records
at depth 4, 23 at 8 and 35 at 12, one short of 3D at even depth: with two
registered crossings of the die between the ingest and the bank, a stream
takes two records before the bank's first take, so the bank must hold
D + 2 records. Commit 78e034a holds them in a queue of D + 1 entries and the
ingest's update register. The four forms of its pass and push logic differ
only in where a flip-flop stands, and the banks' timing-driven mapping moved
them by up to 0.8 point; the smallest was taken. Mapping the banks for area
within 1,000 ps saved 0.6 point more, still above 58.3%, and was not
taken: the banks' register-file write paths had 43 ps of setup slack at SS
in run full_14, and the same mapping bounded by the period cost them about
200 ps in run drop_trial_2.

Function, before the run
========================

Scratch simulations of the committed RTL (not kept): every bench run of the
base and of the drop at depth 4, and the limits and caps runs (and the
drop's priority run) at depths 8 and 12, pass. A stream into one bank is
held after 12 to 16, 24 to 28 and 36 to 40 records at depths 4, 8 and 12.
Updates reached their bound exactly, 28, 32, 40 and 52 clocks at depths 4,
5, 8 and 12, and the flag of the last pair after a cap write reached the
matrix at most 202 clocks after the write's transfer. The per-port priority
copy passes every bench run. Sign-off's ``mutants`` check passes with
mutants 11 and 91 surviving (91 is the matrix mutant numbered 92 before),
``coverage`` passes, ``make compare-gating`` passes 11 of 11 runs, and
``make formal`` and ``make formal-drop`` prove every mutant and fail every
case as they must.

Stages
======

==================  ============  ============
Stage               full_15 (s)   drop_14 (s)
==================  ============  ============
Synthesis           187           215
Floorplan           68            68
Global placement    269           296
Detailed placement  108           135
Clock tree          499           571
Global routing      700           777
Detailed routing    3,175         6,437 (with
                                  its wait for
                                  the lock)
Routing ECO         189           228
Final               204           228
==================  ============  ============

Results
=======

====================================  ===============================  ===============================
Figure                                full_15 (base)                   drop_14 (drop)
====================================  ===============================  ===============================
Utilization at floorplan, final       51.2%, 52.4%                     59.1%, 60.2%
Placed cells at placement, final      64,626, 68,476                   76,383, 80,353
SLVT share of placed cells            2.41%                            2.1%
Setup at SS, TT, FF (sign-off)        +21.0, +171.3, +240.9 ps         +16.2, +165.2, +242.6 ps
Shift setup at SS                     +104.6 ps                        +91.0 ps
Hold at SS, TT, FF                    +18.5, +9.4, +4.4 ps             +16.9, +12.1, +5.2 ps
Power at TT (estimate)                67.37 mW                         71.06 mW
IR drop, worst rail (estimate)        0.98% (VSS)                      1.13%
Core clock skew, insertion at SS      36.8 ps, 268.7 ps                43.3 ps, 280.1 ps
(own check on sign-off's parasitics)
Core clock skew at FF                 35.1 ps                          45.4 ps
Register-file clock pins in window    30 of 32 at SS (two ``wclk``     31 of 32 at SS (bank 0's credit
                                      pins 5.14 and 5.28 ps early      ``rclk`` 5.07 ps early); 30 of
                                      against 5.0); 30 of 32 at FF     32 at FF
Router violations, DRC                0, no marker outside the stock   0, no marker outside the stock
                                      classes                          classes
Sign-off                              SIGNOFF FAIL, 28 checks passed;  SIGNOFF FAIL, 30 checks passed;
                                      failed ``rebuilt`` and           failed ``rebuilt``
                                      ``faults``
Own checks                            scan, reset, Vt, targets pass;   scan, reset, Vt pass; targets
                                      clock fails at SS and FF         (59.1%) and clock fail
====================================  ===============================  ===============================

Sign-off's ``rebuilt`` check failed because ``views/`` holds the views of
runs full_14 and drop_13, built before the mend; they were not replaced,
since neither revision of these runs is signed off. Its ``faults`` check
failed on ``clock_leaf_delayed``: the clock check, which that fault runs on
the final database with the placement's wire estimate, failed without the
fault (core skew 45.9 ps against 40 on the estimate; 36.8 ps on sign-off's
parasitics). The own clock check failed on the register-file clock pins of
bank 2's and bank 5's credit files, which arrive up to 5.28 ps earlier than
at release 1.0 at SS and up to 1.18 ps later at FF. The drop's core clock skew is 43.3 ps at SS and 45.4 ps at FF against
40 ps on sign-off's parasitics, and bank 0's credit file pins are outside
their window. The routing ECO stage
found 4 of 32 pins outside their window in the base (3 in the drop) and
listed buffers and gates to swap, but made no flavour swap; why was not
analysed.

The base's worst setup path at SS runs from ``grant_ready`` to a packer
entry (+21.0 ps). The base has 68,476 placed cells, 227 above the 68,249 of
run full_11, with 867 hold buffers and 1,832 clock buffers.

Open after these runs
=====================

- The drop's utilization, 59.1% at floorplan, is above its listed 58.3%,
  so its targets check fails (``signoff/pending``, ``drop_area``).
- The base's placed cells, 68,476, are above run full_11's 68,249.
- The drop's core clock skew (43.3 ps at SS, 45.4 ps at FF), the
  register-file clock pins of both revisions, and the base's clock estimate
  that the ``clock_leaf_delayed`` fault runs on.
- ``views/`` and ``runs/signoff.csv``: the views were not replaced; the
  sign-off figures of these runs were recorded by ``--record``.
