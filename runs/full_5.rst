.. ============================================================================
.. full_5.rst   both revisions from one clean make signoff
.. ============================================================================

==========================================================
Runs full_5 and drop_5: one ``make signoff`` of both
==========================================================

Runs full_5 (base revision) and drop_5 (final drop) are one ``make
signoff`` call on a fresh clone of commit 44c5ca6 with an empty ``build/``
(a link to an empty cache folder), on the 15-core machine, with no stage
run by hand and no stamp edited. The two flows ran side by side at 7
threads each, detailed routing one revision at a time at 12 threads, and
each revision's views, whole sign-off run (``--record``) and own checks as
soon as its flow ended. The call started at 12:42 and is timed from its
logs below. A clone of a later commit ran CI beside it at a low priority
for part of the time.

Base revision (run full_5)
==========================

=====================================  ==========  ==========================
Step                                   Ended       Note
=====================================  ==========  ==========================
Synthesis                              12:46       3 min 30 s
Floorplan, grid and placement          12:58
Clock tree                             13:01
Global routing and repair              13:11
Detailed routing                       14:20       1 h 9 min for the stage,
                                                   12 threads
Routing ECO stage                      14:24       nothing to fix
Final database, GDS and report         14:28       1 h 46 min from the start
Views, whole sign-off run, own checks  15:20       sign-off at 3 cores while
                                                   the drop routed
=====================================  ==========  ==========================

Detailed routing took the same passes as run full_4 at 8 threads (19,608,
1,926, 1,283, 34, 1 and 0 violations), in 1 h 4 min of the router's own
time against 2 h 15 min,
at a peak of 25.8 GB. The routing ECO stage, which now has a slew round,
found nothing::

    [INFO FLW-0965] before flavour swaps: setup 71.9 ps, hold 6.2 ps
    [INFO FLW-0966] 0 flavour swaps; after them setup 71.9 ps, hold 6.2 ps
    [INFO FLW-0984] 0 flavour swaps for slew; 0 pins over the limit left, setup 71.9 ps, hold 6.2 ps
    [INFO FLW-0981] no cell round, 5_route.odb stands

The final database equals run full_4's in every figure that the flow and
sign-off report (68,441 cells, 899 hold buffers, 1,784 clock buffers, 2.2%
SLVT, 52.3% outside the register files), and its layout picture is
``credit_scheduler_full_4.png`` byte for byte. The views it wrote are the
committed ones (``rebuilt`` passed), and ``runs/signoff.csv`` was written
again with the same figures, so the file did not change.

The whole sign-off run::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 494 s
    PASS  slack        42 of 42 items passed, 500 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS  gatesim      22 of 22 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 1974 s
    PASS  mutants      2 of 2 items passed, 2090 s
    PASS  faults       14 of 14 items passed, 485 s
    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record

The own checks on the final database::

    check_scan_shift: PASS 8190 flip-flops in 17 chains, core 511 to 512, reference 5, 6 off-chain reset stages, 8325 of 8325 SE pins on scan_en, 612 shifts, 2231 bits compared, 0 mismatched, 6_final.odb
    check_reset_x: PASS 0 of 20 control outputs ever X or Z in 413 core clocks sampled, req_ready up 67 and arr_ready up 67 clocks after release, 41 records and 4 reports sent, 53 grant beats with 96 words as in the RTL run ...
    check_vt_mix: PASS SLVT 2.24 % (limit 28 %), LVT 95.69 %, RVT 2.08 % of 68441 placed standard cells, 6_final.odb
    TARGETS PASS
    check_clock_tree: PASS core_clk skew 34.5 ps insertion 268.2 ps over 8221 sinks, ref_clk skew 8.9 ps insertion 91.3 ps over 7 sinks, slow corner, SS.spef, 6_final.odb

Sign-off's figures: setup +69.7 ps at SS, +208.2 ps at TT and +269.2 ps
at FF in functional mode (+235.7 ps at SS in shift mode), hold +21.0 ps at
SS, +14.8 ps at TT and +6.2 ps at FF, 113.0 mW at TT of which 95.1 mW is
the register files' Liberty power, and a static drop of 1.86% (13.0 mV);
the register files' share rests on their typical-only view, so power, drop
and the slack of paths through them are estimates.

Final drop (run drop_5)
=======================

=====================================  ==========  ==========================
Step                                   Ended       Note
=====================================  ==========  ==========================
Synthesis of the patched copy          12:46
Placement                              13:00
Clock tree                             13:04
Global routing and repair              13:22       then waited for the router
                                                   lock until 14:20
Detailed routing                       15:34       12 threads
Routing ECO stage                      15:38       one flavour swap for slew
Final database, GDS and report         15:43       3 h 1 min from the start
Views, whole sign-off run, own checks  16:11       the call ended here,
                                                   3 h 29 min in all
=====================================  ==========  ==========================

Every stage repeated run drop_4 (``drop_4.rst``). Repair at global routing
found 17 slew and 486 fanout violations, put 796 buffers on 500 nets, and
the first route had 598,454 um of wire. Detailed routing took the same
passes (23,829, 2,576, 1,770, 37 and 0 violations) in 1 h 9 min of the
router's own time at a peak of 27.5 GB. The routing ECO stage gave the
same lines as in run drop_4::

    [INFO FLW-0965] before flavour swaps: setup 14.7 ps, hold 5.5 ps
    [INFO FLW-0969] fanout10035 to BUFx2_ASAP7_75t_SL for slew
    [INFO FLW-0984] 1 flavour swaps for slew; 0 pins over the limit left, setup 14.7 ps, hold 5.5 ps
    [INFO FLW-0981] no cell round, 5_route.odb stands

The final database holds 80,891 cells (873 hold buffers, 1,840 clock
buffers, 1,607 SLVT, 2.0%) at 59.2% outside the register files (66.5% with
them), with the centre region at 75.3%. Its views equal the committed ones,
which were written from run drop_4 before its slew round, so the one swap
changed no figure of the timing models; its layout picture equals
``credit_scheduler_priority_drop_4.png`` byte for byte.

The whole sign-off run ended in SIGNOFF PASS with 31 checks passed
(``signoff.rst``, runs signoff_6 and drop_5). The own checks, run with a
utilization target of 56%::

    check_scan_shift: PASS 8760 flip-flops in 17 chains, core 547 to 548, reference 5, 6 off-chain reset stages, 8895 of 8895 SE pins on scan_en, 648 shifts, 2273 bits compared, 0 mismatched, 6_final.odb
    check_reset_x: PASS 0 of 20 control outputs ever X or Z in 413 core clocks sampled, req_ready up 67 and arr_ready up 67 clocks after release, 41 records and 4 reports sent, 53 grant beats with 96 words as in the RTL run (53 beats, 96 words), 6_final.odb
    check_vt_mix: PASS SLVT 1.99 % (limit 28 %), LVT 96.34 %, RVT 1.67 % of 80891 placed standard cells, 6_final.odb
    TARGETS PASS
    check_clock_tree: PASS core_clk skew 34.0 ps insertion 274.5 ps over 8791 sinks, ref_clk skew 3.0 ps insertion 86.2 ps over 7 sinks, slow corner, SS.spef, 6_final.odb

Sign-off's figures for the drop: setup +14.7 ps at SS, +162.4 ps at TT and
+239.6 ps at FF in functional mode (+83.2 ps at SS in shift mode), hold
+17.6 ps at SS, +10.2 ps at TT and +5.5 ps at FF, 114.8 mW at TT
(estimate), a static drop of VDD 1.66% (11.6 mV) and VSS 2.07% (14.5 mV)
against 3% (estimates), and 2,666 grants per 1,000 clocks at enable 0 and
at enable 1.

Before and after
================

The base against run full_3, the last base run before the fixes of IR
drop, DRC, scan ports and the routing ECO, and the drop against run
drop_3, its last whole sign-off run:

=================================  ===============  ===============  ===============  ===============
Figure                             full_3           full_5           drop_3           drop_5
=================================  ===============  ===============  ===============  ===============
Verdict                            SIGNOFF OPEN     SIGNOFF PASS     SIGNOFF FAIL     SIGNOFF PASS
Setup at SS, functional            +57.5 ps         +69.7 ps         +12.9 ps         +14.7 ps
Hold at FF                         -0.1 ps          +6.2 ps          +5.5 ps          +5.5 ps
Static drop, worst rail            6.05%            1.86%            2.07%            2.07%
DRC markers outside stock classes  33               0                0                0
Electrical misses                  scan_in[16]      none             17 slew pins     none
                                   has no port                       at FF
                                   buffer
Placed cells, final                68,502           68,441           80,142           80,891
=================================  ===============  ===============  ===============  ===============
