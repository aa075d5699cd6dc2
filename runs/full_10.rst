.. ============================================================================
.. full_10.rst   release 1.1 build with the tree's channel copies
.. ============================================================================

=============================================================
Runs full_10 and drop_10: tree buffers copied into channels
=============================================================

One ``make signoff`` was started on 2026-12-22 at 15:23 from an empty build
on a clean clone of commit d6e5a97 and ended at 18:10 (2 h 47 min). Against
runs full_9 and drop_9 it adds the tree stage's channel copies
(``flow/scripts/clock_channels.tcl``, ``runs/clock_channels.rst``): the
base got 4 copies and the drop 6, among them one for bank 0's channel
leaves, which set the drop's skew in run drop_9. Each register file's
buffer still stands beside its feeder (``REGFILE_BUFFER_REACH`` 0). The
views of runs full_9 and drop_9 were committed, so ``rebuilt`` was expected
to fail. The commit named here for the build is the landed commit that
holds its design files; the commit at which the build was made did not
land, since the hand-in of its session was cut off (``runs/signoff.rst``,
runs signoff_11 to release_2p).

=====================================  ==============  ==============
Stage                                  Base (s)        Drop (s)
=====================================  ==============  ==============
Synthesis                              146             162
Floorplan                              56              58
Global placement                       236             265
Detailed placement                     101             115
Clock tree                             425             484
Global routing and repair              463             709
Detailed routing, 12 threads           3,034           3,747
Routing ECO stage                      175             187
Final database, GDS and report         199             205
=====================================  ==============  ==============

The drop's detailed routing waits for the base's to end (route lock); its
figure is the router's own time.

Sign-off
========

Both revisions ended in SIGNOFF FAIL on ``rebuilt`` alone: the base with
29 checks passed and the drop with 30, ``frozen`` among them (the drop's
outline, pins and pin order against the base's final database). The
LEFs were reproduced; the Liberty models of both modes differ from run
full_9's and drop_9's, whose trees were built without the copies. The
figures and power goals::

    credit_scheduler           power_mw=67.627 setup_slack_ns=0.083089 hold_slack_ns=0.005452
    credit_scheduler_priority  power_mw=71.308 setup_slack_ns=0.011552 hold_slack_ns=0.007652

The views of both revisions were committed from this build at commit
7a0cc7d, and ``signoff run`` of each at that commit on this build gave
the verdicts of the last section.

Own checks
==========

Scan shift through 17 chains (8,357 and 8,927 scan enables, the 32
register-file gates among them), four-state reset with the 167 gate
latches unknown, and the Vt mix (SLVT 2.20% and 2.05%) passed on both.
The targets check passed on the base and failed on the drop's listed
utilization miss::

    Utilization outside the macros 58.3% at floorplan, 59.6% at final (+1.4 points), with the macros 66.9%
    FAIL: utilization 58.3% at floorplan is not within 1 point of the target 56%
    TARGETS FAIL (1)

The clock check passed on both revisions at both corners, with every
register-file pin inside review G3's window::

    check_clock_tree: PASS core_clk skew 37.8 ps insertion 268.0 ps over 8221 sinks, ..., SS corner, SS.spef, 6_final.odb, register file pins against regfile_clock_1_0_base.csv
    check_clock_tree: PASS core_clk skew 32.5 ps insertion 168.5 ps over 8221 sinks, ..., FF corner, FF.spef, 6_final.odb, register file pins against regfile_clock_1_0_base.csv
    check_clock_tree: PASS core_clk skew 36.2 ps insertion 276.7 ps over 8791 sinks, ..., SS corner, SS.spef, 6_final.odb, register file pins against regfile_clock_1_0_priority.csv
    check_clock_tree: PASS core_clk skew 36.0 ps insertion 176.2 ps over 8791 sinks, ..., FF corner, FF.spef, 6_final.odb, register file pins against regfile_clock_1_0_priority.csv

========================================  ==================  ==================
Figure                                    full_10             drop_10
========================================  ==================  ==================
Skew at SS                                37.8 ps             36.2 ps
Insertion at SS                           268.0 ps            276.7 ps
Skew at FF                                32.5 ps             36.0 ps
Insertion at FF                           168.5 ps            176.2 ps
Register-file pins outside G3's window    none                none
========================================  ==================  ==================

On its own extraction the routing ECO stage put the drop's 32 pins 0.7 to
3.1 ps early at SS and 1.7 to 13.4 ps early at FF, bank 0's among them at
0.7 to 1.3 ps and 2.6 to 4.7 ps (run drop_9: bank 0 up to 5.7 ps late at
FF), with 44 register-file buffers and gates swapped; the base's lay 0.6
to 3.8 ps early at SS and 2.5 to 13.4 ps early at FF, with 23 swaps. The
drop's latest free flip-flop read 274.2 ps there against a bound of
276.7 ps for the gated branches, and 38 delay buffers and gates of late
branches went to a faster flavour.

Sign-off with the views committed
=================================

The clean clone was moved to commit 7a0cc7d, which holds this build's
views, and ``signoff run`` with ``--record`` was called for each revision
on the same build at 18:31 (both at 7 threads, side by side, 21 min)::

    PASS  rebuilt      7 of 7 items passed
    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       3 of 3 items passed
    SIGNOFF PASS credit_scheduler_priority: 31 passed; not applicable: antenna, levels, record

``runs/signoff.csv`` holds their figures. Sign-off's figures, at SS unless
a corner is named (power and IR drop rest on the register file's
typical-only view and are estimates):

========================================  ==================  ==================
Figure                                    full_10             drop_10
========================================  ==================  ==================
Setup, functional mode                    +83.1 ps            +11.6 ps
Setup at TT and FF                        +197.0, +248.1 ps   +173.5, +249.2 ps
Setup, shift mode                         +207.3 ps           +82.0 ps
Hold at SS and FF                         +18.4, +5.5 ps      +14.0, +7.7 ps
Worst slew (limit 0.32 ns)                0.3031 ns           0.2599 ns
Power at TT, workload                     67.63 mW            71.31 mW
Register files, with the added 24 mW      49.61 mW            51.38 mW
IR drop, VDD and VSS                      0.91%, 1.04%        1.00%, 1.13%
Placed cells                              68,249              80,935
Cell area                                 8,851.9 um2         10,098.2 um2
========================================  ==================  ==================

The worst setup and hold paths at SS and FF in the functional mode, from
sign-off's timing (``scripts/worst_paths.py``)::

    base, func SS setup   83.1 ps  grant_ready -> u_grant_packer/g_entry[24].word[2]$_DFF_P_
    base, func SS hold    18.4 ps  u_matcher/grant[15]$_SDFF_PN0_ -> u_config_registers/g_quantum[2].quantum[5]$_DFF_P_
    base, func FF setup  248.1 ps  grant_ready -> u_grant_packer/g_entry[14].word[10]$_DFF_P_
    base, func FF hold     5.5 ps  u_reference_ticker/running$_DFF_P_ -> u_reference_ticker/count_gray[1]$_SDFFE_PN0P_
    drop, func SS setup   11.6 ps  u_matcher/priority_active$_SDFFE_PN0P_ -> u_matcher/grant[278]$_SDFF_PN0_
    drop, func SS hold    14.0 ps  u_grant_packer/g_entry[17].word[21]$_DFF_P_ -> u_grant_packer/g_entry[9].word[21]$_DFF_P_
    drop, func FF setup  249.2 ps  grant_ready -> u_grant_packer/g_entry[27].word[6]$_DFF_P_
    drop, func FF hold     7.7 ps  u_message_ingest/update_entry[36]$_SDFF_PN0_ -> g_bank[2].u_bank_pipeline/u_update_queue/g_entry[1].value[0]$_DFF_P_

The layouts are ``runs/credit_scheduler_full_10.png`` and
``runs/credit_scheduler_priority_drop_10.png``.

What this run does not show: it was built at commit d6e5a97, whose
committed views were run drop_9's, so its own ``make signoff`` could not
pass ``rebuilt``. Release 1.1 needs one ``make signoff`` from an empty
build on a clean clone of a commit that holds these views, which must
reproduce them byte for byte, as release 1.0's run full_5 did.
