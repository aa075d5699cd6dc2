.. ============================================================================
.. full_1.rst   first run of the whole flow, stopped in detailed routing
.. ============================================================================

====================================================
Run full_1: first run of the whole flow, not routed
====================================================

Run full_1 took commit 9cabaa9 from synthesis through global routing at 8
threads, and was stopped in the first pass of detailed routing once the
tree of run full_2 had been tried on its placement (``clock_tree.rst``). It
gave the placed database on which both trees were built.

=====================  ==========  ==============================================
Stage                  Wall time   Result
=====================  ==========  ==============================================
Synthesis              317 s       69,105 cells
Floorplan              134 s
Global placement       508 s       17 chains, core 511 to 512 flops, reference 5
Detailed placement     217 s       65,506 cells, 49.9% outside the macros, WNS
                                   +123.3 ps, TNS 0, centre region 44.4%
Clock tree and repair  311 s       skew 83.8 ps, insertion 373.3 ps, 4,798 hold
                                   buffers, no setup miss after repair
Global routing         n/k         no overflow, 514,851 um, 24% of the
                                   resources; after repair the worst setup
                                   endpoint (``arr_ready``) at +16.1 ps, 235
                                   more hold buffers
Detailed routing       stopped     14,330 violations at 80% of the first pass,
                                   45 minutes in
=====================  ==========  ==============================================

From the placement summary, slow corner, placement parasitics::

    worst slack max 123.3
    123.3  grant_ready -> u_grant_packer
    176.8  u_tick_receiver -> g_pacer[*].u_port_pacer
    Matcher phases: no path under 200 ps of slack
    Placed cells 65506 (taps and macros aside), SLVT 0 (0.0%)
    Utilization outside the macros 49.9%, with the macros (signoff) 58.9%
    Centre fence 4520.3 um2, cells 2007.9 um2, density 44.4%

The ready outputs, which missed their budget by 28 ps after the tree of run
cts_trial, had no setup miss after repair at the tree here, and +16.1 ps
after repair at global routing, now that their own reset synchronizer gates
them. Global routing used M2 to M7 only.
