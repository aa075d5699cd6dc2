.. ============================================================================
.. slew_trial.rst   drop slew estimate against extraction, and repair trials
.. ============================================================================

==================================================
Run slew_trial: the drop's slew before routing ECO
==================================================

Run slew_trial compares the drop's slew estimates before routing with
sign-off's extraction, and repeats the drop's global routing stage with a
changed repair. Every session read copies of release 1.0's databases of
run drop_5 (commit 44c5ca6) in OpenROAD, with the flow's Liberty files, the
platform's layer resistance and capacitance and the flow's constraints
(``5_1_grt.sdc``, or ``4_cts.sdc`` where the stage starts). Sign-off's side
is the routed database before the ECO (``5_3_fillcell.odb``) with
sign-off's SS parasitics of the final database, whose wires the ECO did not
change. No layout was routed, and no sign-off run was made.

Pins near the limit
===================

At SS on the extraction, 212 pins lay above 280 ps, 8 of them above the
320 ps limit (the worst ``place8242/A`` at 325.7 ps). All 212 are loads of
eight nets of the scan enable tree, each driven by a ``BUFx2`` fanout
buffer (LVT) with 32 loads, which the repair at global routing put in when
it split nets to 32 loads. The repair makes one pass over the nets, so the
nets of the buffers that it inserts are not judged in that call, and the
stage makes no second call. Their estimates and extraction are given in
the block specification, section 7.3. On them the global-route estimate is
above the extraction (ratio 0.90 to 0.98 at the worst load), and the
estimate at the end of the stage had all eight above 300 ps.

Ratio over all pins
===================

The slew at SS of every pin above 150 ps was taken from both sides and
compared pin by pin, with the following result.

=======================  ==========  ===============  ================
Extracted slew           Pins        Median ratio     Largest ratio
=======================  ==========  ===============  ================
Over 200 ps              7,681       0.90             1.31
Over 250 ps              1,771       0.91             1.23
Over 280 ps              212         0.92             0.99
=======================  ==========  ===============  ================

Every pin over 200 ps in the extraction was over 150 ps on the estimate,
so each of those ratios is exact. At FF the worst extracted slew is
233.5 ps, and the 51 pins over 200 ps have ratios of 0.88 to 1.10, so FF
does not set the margin. The largest ratios, 1.29 to 1.31, are
the loads of ``u_matcher/net7539`` in the centre region at 202 to 209 ps,
whose extracted wire capacitance is 28.9 fF (16.6 fF coupling) against
24.8 fF on the estimate. Gated clock nets whose names hold escaped
brackets were read without their wires in these sessions, so their pins
carry no wire slew here. They are clock pins, and none of the figures
above lies on them.

Repair trials
=============

The stock repair, run again on a copy of ``5_1_grt.odb`` with a 20%
margin on the global-route estimate, mended the eight nets (each of them
under 83 ps after it) with 228 buffers on 114 nets. It left setup slack
at -13.4 ps and hold slack at -2.3 ps on the estimate, since the stage's
timing repair had run before it. The split therefore moved ahead of the
stage's repair, which timing repair follows.

The global routing stage was then run in one session from a copy of
``4_cts.odb`` at 3 threads, with the drop's new ``pre_grt.tcl``: split to
32 loads and repair on the placement estimate, legalisation, global route,
repair on the global-route estimate, legalisation and incremental route,
setup and hold repair, legalisation and incremental route. The stage's
pin access step and antenna repair were left out. The results at two
margins are given in the following table, against run drop_5's own stage,
all on the global-route estimate of the resulting database.

===============================  ==============  ==============  ==============
Figure                           Run drop_5      Trial, 20%      Trial, 25%
===============================  ==============  ==============  ==============
Buffers of the split and its     796 on 500      823 on 497      1,015 on 503
repair, ahead of routing         nets, in the    nets            nets
                                 stage's repair
Buffers of the repair at global  (same)          310 on 154      76 on 38 nets
routing                                          nets
Hold buffers                     69              191             163
Worst slew at SS                 348.3 ps        255.6 ps        239.6 ps
Pins over 200 ps at FF           n/k             0               0
Setup slack                      +2.7 ps         +2.4 ps         +0.2 ps
Hold slack                       +10.0 ps        +10.0 ps        +10.0 ps
Utilization after the stage      59.16%          59.79%          59.62%
First global route               598,454 um,     605,786 um,     606,041 um,
                                 no overflow     no overflow     no overflow
===============================  ==============  ==============  ==============

The drop's flow patch now takes the 25% margin (block specification,
section 7.3). Whether the routed database then has no pin over the limit
before the ECO is shown only by the next full run of the drop.

Utilization by stage
====================

The utilization of each stage database of runs full_5 and drop_5, and what
each step adds by instance name, were measured from release 1.0's
databases and are given in the block specification, section 4.1. The
floorplan check on copies of release 1.0's final and globally placed
databases gave::

    base 6_final      Utilization outside the macros 52.1% at floorplan, 52.3% at final (+0.2 points), with the macros 60.9%
                      TARGETS PASS
    base 3_3_place_gp Utilization outside the macros 52.1% at floorplan, 49.9% at place (-2.1 points), with the macros 58.9%
                      TARGETS PASS
    drop 6_final      Utilization outside the macros 58.1% at floorplan, 59.2% at final (+1.0 points), with the macros 66.5%
                      FAIL: utilization 58.1% at floorplan is not within 1 point of the target 56%
                      TARGETS FAIL (1)
    drop 3_3_place_gp Utilization outside the macros 58.1% at floorplan, 56.4% at place (-1.7 points), with the macros 64.3%
                      FAIL: utilization 58.1% at floorplan is not within 1 point of the target 56%
                      TARGETS FAIL (1)

Every other item of the check passed on all four.

``make check-cases`` on copies of run full_5's placed and tree databases
passed: every case failed its check as intended, the damaged floorplan
case with its three items, the grown copy with ``FAIL: utilization rose
1.9 points from floorplan to place, at most 0.0 allowed``, and the
database checked against a target of 49% with ``FAIL: utilization 52.1%
at floorplan is not within 1 point of the target 49%``.
