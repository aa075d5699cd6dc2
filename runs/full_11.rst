.. ============================================================================
.. full_11.rst   release 1.1: one make signoff of the release commit
.. ============================================================================

===========================================================
Runs full_11 and drop_11: release 1.1 from an empty build
===========================================================

One ``make signoff`` was started on 2026-12-22 at 20:17 from an empty build
on a clean clone of commit 2198420, the release commit, and ended on
2026-12-23 at 01:32 (5 h 15 min). The commit holds the views of runs
full_10 and drop_10 (``runs/full_10.rst``) and the same design files, so
the run had to reproduce them byte for byte. For its first 58 minutes a
local run of ``.ci/run`` shared the machine (section "What this run does
not show"), so the stage times are longer than run full_10's.

=====================================  ==============  ==============
Stage                                  Base (s)        Drop (s)
=====================================  ==============  ==============
Synthesis                              278             319
Floorplan                              115             126
Global placement                       537             579
Detailed placement                     204             241
Clock tree                             1,017           1,183
Global routing and repair              988             1,419
Detailed routing, 12 threads           5,234           6,277
Routing ECO stage                      390             493
Final database, GDS and report         407             501
=====================================  ==============  ==============

The drop's detailed routing waits for the base's to end (route lock); its
figure is the router's own time.

Both final databases equal those of runs full_10 and drop_10 in every
figure that run's record gives (``runs/full_10.rst``), and their layout pictures equal that run's byte for byte
(``runs/credit_scheduler_full_10.png`` and
``runs/credit_scheduler_priority_drop_10.png``), so they are not
committed again. The routed databases of run full_10 were not kept, so
they were not compared.

Sign-off
========

Both whole sign-off runs, called by ``make signoff`` with ``--record``,
ended in SIGNOFF PASS, and ``runs/signoff.csv`` came out byte for byte as
committed::

    PASS  rebuilt      7 of 7 items passed, 2 s
    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 430 s
    SIGNOFF PASS credit_scheduler_priority: 31 passed; not applicable: antenna, levels, record

The LEF abstract and the six Liberty models of each revision were rebuilt
byte for byte (``rebuilt``). The figures and power goals::

    credit_scheduler           power_mw=67.627 setup_slack_ns=0.083089 hold_slack_ns=0.005452
    credit_scheduler_priority  power_mw=71.308 setup_slack_ns=0.011552 hold_slack_ns=0.007652

Then ``signoff run --release`` was called on the same build for each
revision, the base at 3 cores while the drop's sign-off ran, and the drop
at 11 cores with its own output folder (a first call at 4 cores was
stopped to finish sooner) (runs release_3 and release_3p)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS credit_scheduler: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS credit_scheduler_priority: 32 passed; not applicable: antenna, levels

Own checks
==========

Scan shift through 17 chains (8,357 and 8,927 scan enables, the 32
register-file gates among them), four-state reset with the 167 gate
latches unknown, and the Vt mix (SLVT 2.20% and 2.05%) passed on both.
The targets check passed on the base and failed on the drop's listed
utilization miss::

    Utilization outside the macros 52.3% at floorplan, 52.4% at final (+0.1 points), with the macros 60.9%
    TARGETS PASS
    Utilization outside the macros 58.3% at floorplan, 59.6% at final (+1.4 points), with the macros 66.9%
    FAIL: utilization 58.3% at floorplan is not within 1 point of the target 56%
    TARGETS FAIL (1)

``make signoff`` therefore ended with status 2, on that one check.

The clock check passed on both revisions at both corners, with every
register-file pin inside review G3's window::

    check_clock_tree: PASS core_clk skew 37.8 ps insertion 268.0 ps over 8221 sinks, ..., SS corner, SS.spef, 6_final.odb, register file pins against regfile_clock_1_0_base.csv
    check_clock_tree: PASS core_clk skew 32.5 ps insertion 168.5 ps over 8221 sinks, ..., FF corner, FF.spef, 6_final.odb, register file pins against regfile_clock_1_0_base.csv
    check_clock_tree: PASS core_clk skew 36.2 ps insertion 276.7 ps over 8791 sinks, ..., SS corner, SS.spef, 6_final.odb, register file pins against regfile_clock_1_0_priority.csv
    check_clock_tree: PASS core_clk skew 36.0 ps insertion 176.2 ps over 8791 sinks, ..., FF corner, FF.spef, 6_final.odb, register file pins against regfile_clock_1_0_priority.csv

Figures
=======

Sign-off's figures, at SS unless a corner is named (power and IR drop rest
on the register file's typical-only view and are estimates):

========================================  ==================  ==================
Figure                                    full_11             drop_11
========================================  ==================  ==================
Setup, functional mode                    +83.1 ps            +11.6 ps
Setup at TT and FF                        +197.0, +248.1 ps   +173.5, +249.2 ps
Setup, shift mode                         +207.3 ps           +82.0 ps
Hold at SS, TT and FF                     +18.4, +13.9,       +14.0, +10.4,
                                          +5.5 ps             +7.7 ps
Worst slew (limit 0.32 ns)                0.3031 ns           0.2599 ns
Power at TT, workload                     67.63 mW            71.31 mW
Register files, with the added 24 mW      49.61 mW            51.38 mW
IR drop, VDD and VSS                      0.91%, 1.04%        1.00%, 1.13%
Clock skew and insertion at SS            37.8, 268.0 ps      36.2, 276.7 ps
Placed cells                              68,249              80,935
Cell area                                 8,851.9 um2         10,098.2 um2
Utilization at floorplan and final        52.3%, 52.4%        58.3%, 59.6%
Matcher phases at placement               over 200 ps         139.9 ps
========================================  ==================  ==================

The worst setup and hold paths at SS and FF in both modes, from sign-off's
timing (``scripts/worst_paths.py``), are given below; each is the first of
the three that the script lists::

    base, func SS setup    83.1 ps  grant_ready -> u_grant_packer/g_entry[24].word[2]$_DFF_P_
    base, func SS hold     18.4 ps  u_matcher/grant[15]$_SDFF_PN0_ -> u_config_registers/g_quantum[2].quantum[5]$_DFF_P_
    base, func FF setup   248.1 ps  grant_ready -> u_grant_packer/g_entry[14].word[10]$_DFF_P_
    base, func FF hold      5.5 ps  u_reference_ticker/running$_DFF_P_ -> u_reference_ticker/count_gray[1]$_SDFFE_PN0P_
    base, shift SS setup  207.3 ps  core_rst_n -> g_bank[0].u_bank_pipeline/refund[0]$_SDFF_PN0_
    base, shift SS hold    18.4 ps  u_matcher/grant[15]$_SDFF_PN0_ -> u_config_registers/g_quantum[2].quantum[5]$_DFF_P_
    base, shift FF setup  603.5 ps  core_rst_n -> g_pacer[3].u_port_pacer/bucket[16]$_SDFFE_PN0P_
    base, shift FF hold     5.5 ps  u_reference_ticker/running$_DFF_P_ -> u_reference_ticker/count_gray[1]$_SDFFE_PN0P_
    drop, func SS setup    11.6 ps  u_matcher/priority_active$_SDFFE_PN0P_ -> u_matcher/grant[278]$_SDFF_PN0_
    drop, func SS hold     14.0 ps  u_grant_packer/g_entry[17].word[21]$_DFF_P_ -> u_grant_packer/g_entry[9].word[21]$_DFF_P_
    drop, func FF setup   249.2 ps  grant_ready -> u_grant_packer/g_entry[27].word[6]$_DFF_P_
    drop, func FF hold      7.7 ps  u_message_ingest/update_entry[36]$_SDFF_PN0_ -> g_bank[2].u_bank_pipeline/u_update_queue/g_entry[1].value[0]$_DFF_P_
    drop, shift SS setup   82.0 ps  core_rst_n -> u_grant_packer/g_entry[41].word[4]$_DFF_P_
    drop, shift SS hold    14.0 ps  u_grant_packer/g_entry[17].word[21]$_DFF_P_ -> u_grant_packer/g_entry[9].word[21]$_DFF_P_
    drop, shift FF setup  563.4 ps  core_rst_n -> u_grant_packer/g_entry[24].word[14]$_DFF_P_
    drop, shift FF hold     7.7 ps  u_message_ingest/update_entry[36]$_SDFF_PN0_ -> g_bank[2].u_bank_pipeline/u_update_queue/g_entry[1].value[0]$_DFF_P_

On the drop the routing ECO stage found 0 of 32 register-file pins outside
their window, made 0 flavour swaps for timing and 0 for slew, and left no
pin over the slew limit.

What this run does not show
===========================

A local ``.ci/run`` at commit 9221886 shared the machine for the run's
first 58 minutes, and failed: the drop's reach proof of mutant 92
(``formal/waiting_filter_priority.sby``) ended in TIMEOUT at its 600 s
limit, against 206 s on a quiet machine. That CI run judges nothing of
this build. The stage times of this run are therefore longer than run
full_10's (detailed routing 5,234 s against 3,034 s for the base); since
every stage repeats at a fixed thread count, its results are not affected,
as the equal figures and views show.
