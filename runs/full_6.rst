.. ============================================================================
.. full_6.rst   first release 1.1 build, gates on the tap nets
.. ============================================================================

========================================================
Runs full_6 and drop_6: register-file gates, first build
========================================================

One ``make signoff`` was started on 2026-12-21 at 21:22 from an empty build
on a clean clone of commit a1496b7, the first release 1.1 design: each
register-file clock pin behind its own gate (``ICGx8DC`` in the RTL), the
gates hung directly on release 1.0's tap nets, two levels above the
nearest leaf, in the strength and flavour of the DC family that the tree
stage chose on the estimate (``runs/gate_trial.rst``, trial 9). Views were
not committed from this build, so ``rebuilt`` was expected to fail.

The drop's first tree put eight gates on one tap net and left 18 pins
late on the estimate (``gate_trial.rst``, section "The drop"). Its flow was
stopped while it waited to route, the clone was moved to commit c4e64f5
(at most four gates a tap net, a change that leaves the base's choices as
they were), and the drop was built again from its tree stage. The base
was not touched.

Base revision (run full_6)
==========================

=====================================  ==========  ==========================
Step                                   Ended       Note
=====================================  ==========  ==========================
Synthesis                              21:26       231 s
Floorplan, grid and placement          21:36
Clock tree                             21:40       257 s
Global routing and repair              21:49       511 s
Detailed routing                       22:37       2,876 s at 12 threads
Routing ECO stage                      22:40       510 clock buffers to LVT,
                                                   14 gates chosen again
Final database, GDS and report         22:44
Views, whole sign-off run, own checks  23:31       sign-off at 3 cores while
                                                   the drop routed
=====================================  ==========  ==========================

Sign-off ended in SIGNOFF FAIL with 28 checks passed. ``rebuilt`` failed on
the views, which had not been committed from a 1.1 database, and
``faults`` on three own-check faults whose cases no longer fitted the
database (below). Every other check passed, among them the power goal::

    figures: ... power_mw=66.716 period_ns=1.25 setup_slack_ns=0.022386 hold_slack_ns=0.005161 ...
    SIGNOFF FAIL credit_scheduler (not signed off): 28 passed; failed: rebuilt, faults; ...

The register files' share from sign-off's power per instance
(``scripts/power_share.py``) is given in the following table, against run
full_5. Power rests on the register file's typical-only view and is an
estimate.

=========================  ==============  ==============
Group                      full_5 (mW)     full_6 (mW)
=========================  ==============  ==============
Register files, tables     71.05           25.61
Register-file gates        none            0.20
Other cells                17.96           16.90
Added by sign-off          24.00           24.00
Total                      113.01          66.72
=========================  ==============  ==============

The own checks passed but the clock check. Scan shift (17 chains, 8,357
scan enables including the 32 register-file gates), four-state reset (167
gate latches unknown at power-up), Vt mix (SLVT 1.43%) and floorplan
targets passed. The clock check failed at both corners::

    insertion delay 289.2 ps (limit 300), skew 55.8 ps (limit 40)
    latest       289.2 ps  g_bank[6].u_bank_pipeline/request_written[37]$_SDFF_PN0_/CLK  (clknet_leaf_346_core_clk_regs)
    earliest     233.3 ps  g_bank[3].u_bank_pipeline/u_request_memory/u_regfile/rclk  (g_bank[3].u_bank_pipeline/u_request_memory/read_clk)
    g_bank[6].u_bank_pipeline/u_credit_memory/u_regfile/rclk arrives 21.78 ps later than at release 1.0 at FF

At SS the four pins of bank 6 were 12.2 to 12.7 ps later than in release
1.0 and the other 28 within their window, as the routing ECO stage's own
extraction had found (that extraction gave sign-off's figures exactly on
these pins in release 1.0). At FF bank 6 was 21.8 to 22.3 ps late, and 14
more pins of banks 1, 2, 5 and 7 were 0.1 to 3.1 ps late.

Cause
=====

Bank 6's tap net carried the four gates of its two register files at the
end of a branch into the channel between them. On the tree stage's
estimate that branch took 18.9 ps from the tap's ``BUFx16f`` to the gates;
routed and extracted it took 37.1 ps, and the leaves below the same net
came out the latest sinks of the tree at 289.2 ps, 21 ps after release
1.0's latest. The four gates put 23.6 fF of clock pins at the end of that
branch, where release 1.0's two buffers put 2.4 fF, so a detour of the
routed branch costs about ten times as much as it did. The ECO stage then
swapped 510 clock buffers of the earliest sinks to LVT to pull the skew
toward 36 ps, which it could not reach. The gates' own choice is within a
few ps, so bank 6 could not be brought back by gate choice alone.

The flow was changed at commit bac5eeb (``gate_trial.rst``, trials 10 and
11): each register file keeps release 1.0's own buffer, fed one level
higher, and the buffer drives the file's two gates beside it, so the
routed branch ends at 1.2 fF again.

Faults
======

Three own-check faults failed to judge, all in their cases rather than in
the checks, and all were renewed at commit e89cf0b and seen to fail as
they must on this run's final database:

* ``scan_si_rewired`` walked chain 3 along the last buffer on each scan
  output, and at position 33 that was a buffer of the logic, so the case
  stopped. The walk now follows every buffer.
* ``scan_gate_enable_low`` tied the first clock gate's test enable low, now
  a register-file gate, whose loss the scan check reports as an enable not
  driven by ``scan_en`` rather than as an unknown output. The case now ties
  a gate of flip-flops, and the check reports ``is x`` as before.
* ``targets_damaged`` called the targets check without the stage and the
  floorplan database that it now needs, and failed without the fault. The
  command now names both.

Worst paths
===========

The worst setup and hold paths at SS and FF, from sign-off's timing
(``scripts/worst_paths.py``), are the following::

    func SS setup
          22.4 ps  grant_ready -> u_grant_packer/g_entry[3].word[0]$_DFF_P_
    func FF hold
           5.2 ps  u_config_registers/g_port[9].rate[10]$_DFF_P_ -> u_grant_packer/g_entry[20].word[26]$_DFF_P_
    shift SS setup
         196.4 ps  core_rst_n -> g_bank[1].u_bank_pipeline/credit_written[19]$_SDFF_PN0_
    shift FF hold
           5.2 ps  u_config_registers/g_port[9].rate[10]$_DFF_P_ -> u_grant_packer/g_entry[20].word[26]$_DFF_P_

Before and after
================

The figures of the base against release 1.0 are given in the following
table. Timing is sign-off's at SS unless a corner is named.

=====================================  ===============  ===============
Figure                                 full_5 (1.0)     full_6
=====================================  ===============  ===============
Power at TT, workload                  113.0 mW         66.7 mW
Register files, with sign-off's share  95.1 mW          49.6 mW
IR drop, worst rail                    1.86%            0.99%
Setup, func                            +69.7 ps         +22.4 ps
Hold at FF                             +6.2 ps          +5.2 ps
Clock skew (own check)                 34.5 ps          55.8 ps
Insertion delay (own check)            268.2 ps         289.2 ps
Placed cells                           68,441           68,509
SLVT share                             2.2%             1.43%
Utilization, with the register files   60.9%            61.0%
=====================================  ===============  ===============

Drop (run drop_6)
=================

The drop's tree stage ran twice in its build folder, first at commit
a1496b7 and again at commit c4e64f5, and then routed at 12 threads in
4,726 s. Sign-off ended in SIGNOFF FAIL with 25 checks passed. Its power
goal of 72 mW passed at 71.1 mW (register files 51.4 mW with sign-off's
share, an estimate), setup was +4.2 ps at SS, hold +7.0 ps at FF, IR drop
1.08%, and the worst slew 0.2521 ns. The routing ECO stage's slew round
found no pin over the limit on the routed database, which H4 asked for.

The checks that failed, and why, are the following.

* ``structure``, ``routing``, ``lvs`` and ``constrained`` all name one fault:
  ``scan_in[16]`` unread, and the scan input of chain 16's first flip-flop
  (``u_reference_ticker/count_gray[3]``) on a clock balance net. The chain
  restitch after the tree pruned the old scan path before connecting the
  new one. A placement buffer between the port buffer and the flip-flop
  was pruned, and then the port buffer and its output net, to which the
  scan input was then connected; the clock balance reused the destroyed
  net. The own scan and targets checks failed on it too. The restitch now
  connects first (commit 2f29b28), and on this run's placed database the
  old script leaves the scan input on a destroyed net and the new one on
  the port buffer's output.
* ``frozen`` found 382 pins moved against the base's final database. The
  drop's pins are release 1.0's, but the base's were placed anew in run
  full_6. The base now puts release 1.0's pins back too (commit 9e82bc6),
  and in the globally placed database of a CI run of that commit all 416
  pins equal those of release 1.0's final database.
* ``rebuilt``, as for the base.

The own clock check read 39.9 ps of skew and 279.3 ps of insertion delay at
SS. At SS 9 register-file pins were 0.1 to 1.4 ps later than in release
1.0, and at FF 20 pins were up to 9.0 ps late. The targets check failed on
the listed utilization miss (58.3% at floorplan against 56%, 59.7% final)
and on the scan fault above. The four-state reset and Vt mix checks passed
(SLVT 2.00%). The worst paths were the following::

    func SS setup
           4.2 ps  u_matcher/priority_active$_SDFFE_PN0P_ -> u_matcher/grant[278]$_SDFF_PN0_
    func FF hold
           7.0 ps  g_bank[0].u_bank_pipeline/op_credits[2]$_SDFF_PN0_ -> g_bank[0].u_bank_pipeline/u_update_queue/g_entry[3].value[3]$_DFF_P_

=====================================  ===============  ===============
Figure                                 drop_5 (1.0)     drop_6
=====================================  ===============  ===============
Power at TT, workload                  114.8 mW         71.1 mW
Register files, with sign-off's share  95.1 mW          51.4 mW
IR drop, worst rail                    2.07%            1.08%
Setup, func                            +14.7 ps         +4.2 ps
Hold at FF                             +5.5 ps          +7.0 ps
Clock skew (own check)                 34.0 ps          39.9 ps
Insertion delay (own check)            274.5 ps         279.3 ps
Worst slew                             0.3172 ns        0.2521 ns
Placed cells                           80,891           80,966
SLVT share                             2.0%             2.00%
=====================================  ===============  ===============

Left unchecked
==============

The views of this build were written and read back but not committed, and
the delivered SDCs and shift models were not compared with anything. The
layout pictures are ``runs/credit_scheduler_full_6.png`` and
``runs/credit_scheduler_priority_drop_6.png``.
