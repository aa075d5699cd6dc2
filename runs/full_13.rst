.. ============================================================================
.. full_13.rst   both revisions with the base's pacers mapped for area
.. ============================================================================

======================================================
Runs full_13, full_14 and drop_13: area and skew mended
======================================================

Run full_12 left the base at 54.0% at floorplan against 52% within a point,
and its core clock skew at 42.9 ps at SS against 40 ps (*Runs full_12 and
drop_12: the repaired update path*). These runs take both back without a
change to the RTL, which stays at commit 3fcd56d.

Changes
=======

Commit 9361098 made two changes to the flow:

- The base's 16 port pacers map for area within the clock period
  (``flow/scripts/synth_area.tcl``), as the drop's have since run drop_1.
  Synthesized cell area fell from 8,482.4 to 8,145.1 um2 (pacers from 929.2
  to 591.8 um2), and the floorplan figure from 54.0% to 52.0%.
- After the tree is built, a flip-flop more than 20 um from the buffer that
  drives its clock is moved onto the line to that buffer, 10 um from it, and
  legalized with the rest after timing repair
  (``flow/scripts/clock_sinks.tcl``, ``CLOCK_SINK_REACH``). In run full_12,
  the latest sink of the core tree stood 43 um from its leaf buffer. The
  step moved 31 of 8,620 flip-flops on tree buffers in run full_13 (the
  furthest at 59.7 um) and 31 of 9,190 in run drop_13 (89.0 um), nearly all
  configuration, tick, reference reset and packer entry registers. On the
  placement estimate after the tree, the core skew read 40.5 ps against
  55.5 ps in run full_12.

Run full_13 built the base to GDS from commit 9361098. With its pacers mapped
for area, sign-off's timing group (``--only timing``) then found 24 pins over
the 0.32 ns slew limit at FF, up to 0.3313 ns on
``g_pacer[13].u_port_pacer/place6793/A``: loads in pacers 8 and 13 and four
matcher nets, which the routing ECO stage's flavour swaps could not mend
(setup +11.7 ps at SS, hold +3.6 ps at FF). On sign-off's parasitics of
that database, the core clock's skew was 37.4 ps at SS.

Commit 2bf409b gives the base the drop's slew margin at global routing
(repair to 25% under the limit, and signal nets split to at most 32 loads
ahead of it, ``flow/scripts/pre_grt.tcl``). Run full_14 is run full_13 again
from its clock tree database with that change, global routing onward.
Global routing read -3.5 ps of setup on its estimate, and the routing ECO
stage read +18.0 ps on its own extraction of the routed database. The drop's patched
flow files stay byte for byte as in run drop_13, whose flow ran from commit
9361098 beside run full_13.

Stages
======

=====================================  ==============  ==============  ==============
Stage                                  full_13 (s)     full_14 (s)     drop_13 (s)
=====================================  ==============  ==============  ==============
Synthesis                              159             (full_13)       191
Floorplan                              74              (full_13)       80
Global placement                       301             (full_13)       353
Detailed placement                     125             (full_13)       140
Clock tree                             536             (full_13)       656
Global routing and repair              583             740             876
Detailed routing, 12 threads           3,576           3,923           6,591
Routing ECO stage                      215             155             216
Final database, GDS and report         232             171             210
=====================================  ==============  ==============  ==============

The figures of detailed routing include waits at the route lock: run
drop_13 waited for run full_13's router, and run full_14's for run
drop_13's (its router itself took 2,771 s).

Sign-off
========

Whole runs with ``--record``: run drop_13 at commit 5727f44, which adds its
views, and run full_14 at commit fd88dea, which adds its views and the
pending list without the base's three rows. The drop's run was judged while
run full_14 was being routed, against run full_13's base database, whose
pins and outline run full_14 keeps. Both ended in SIGNOFF PASS::

    SIGNOFF PASS credit_scheduler_priority: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS credit_scheduler: 29 passed; not applicable: lock, frozen, antenna, levels, record

The base's ``faults`` check showed all 16 faults, ``clock_leaf_delayed``
among them, whose clean run the skew miss had stopped in run full_12.

The base's worst setup path at SS runs from the ``grant_ready`` input to a
packer entry (+18.3 ps).

Both mutant draws left survivors 11 and 92 alone, which the formal proofs
cover. The figures:

==========================================  ==================  ==================
Figure                                      Base, full_14       Drop, drop_13
==========================================  ==================  ==================
Setup, functional, SS / TT / FF             +18.3 / +175.1 /    +18.0 / +169.4 /
                                            +254.0 ps           +240.9 ps
Setup, shift, SS                            +125.4 ps           +75.1 ps
Hold, SS / TT / FF                          +23.6 / +12.5 /     +22.6 / +10.6 /
                                            +5.4 ps             +4.2 ps
Power at TT on the workload (estimate)      67.96 mW            71.78 mW
IR drop, worst rail (estimate)              1.08%, 7.6 mV       1.05%, 7.3 mV
Placed cells, final                         68,791              82,247
Cell area                                   8,975.3 um2         10,426.7 um2
Utilization at floorplan, final             52.0%, 53.1%        60.4%, 61.6%
Router violations, DRC markers              0, 0                0, 0
Grants per 1,000 clocks                     2,666               2,666
==========================================  ==================  ==================

Own checks
==========

Base (run full_14): scan shift through 17 chains (core 538 to 539
flip-flops, 8,797 scan enables), four-state reset (183 gate latches
unknown, ready 67 clocks after the release), the Vt mix (SLVT 2.43% of
68,791 cells) and the targets (52.0% at floorplan, 53.1% final) pass. The
clock check passes at SS (37.5 ps of skew, 269.6 ps of insertion over
8,645 sinks) and at FF (37.1 ps, 173.7 ps), with all 32 register-file pins
in their window against release 1.0.

Drop (run drop_13): scan shift through 17 chains (core 573 to 574
flip-flops, 9,367 scan enables), four-state reset and the Vt mix (SLVT
2.09%) pass, and the targets check reports its listed utilization miss
(60.4% at floorplan). The clock check passes at SS (36.6 ps, 275.6 ps over
9,215 sinks) and at FF (34.7 ps, 173.9 ps).

``make check-cases`` ran on run full_14's databases at commit ecdc9df.
Every case failed as it should up to the targets check's listed-miss case,
whose step lowered the last figure at floorplan in the drop's pending row,
while the check reads the first; the check then reported the miss open and
the case stopped the list. The step now lowers the first figure, and that
case and the missing-row case after it fail as they should.

``.ci/run`` passed in 834 s on a clean clone of commit ecdc9df.

What was not checked
====================

The drop's patched flow files were compared byte for byte with those that
run drop_13 built from; its flow was not run again from commit 2bf409b.
The per-port priority ECO (``eco/port_priority.mk``) was not run on run
drop_13's database; its cell session was built on run drop_11's, at commit
2279f2f.
