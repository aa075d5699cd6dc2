.. ============================================================================
.. full_8.rst   release 1.1 build with the register-file buffers beside the tree
.. ============================================================================

====================================================================
Runs full_8 and drop_8: register-file buffers beside the tree buffer
====================================================================

One ``make signoff`` was started on 2026-12-22 at 02:35 from an empty build
on a clean clone of commit e2ea58e, and ended at 05:06 (150 min 37 s): each
register file's clock buffer four levels above its nearest leaf, beside
the tree buffer that drives that net, with a net of its own to the file's
two gates, the buffer's flavour and the gates' strength and flavour chosen
on the estimate after the tree and again in the routing ECO stage at SS
and FF, and the latest gated branches taken to faster flavours there
(``runs/gate_trial.rst``, trial 12). The base keeps release 1.0's pins, and
the chain restitch connects before it prunes. Views were not committed
from this build, so ``rebuilt`` was expected to fail.

=====================================  ==============  ==============
Stage                                  Base (s)        Drop (s)
=====================================  ==============  ==============
Synthesis                              160             174
Floorplan                              50              48
Global placement                       176             192
Detailed placement                     77              96
Clock tree                             406             463
Global routing and repair              444             812
Detailed routing, 12 threads           3,007           5,862
Routing ECO stage                      150             138
Final database, GDS and report         182             133
=====================================  ==============  ==============

Sign-off
========

Both revisions ended in SIGNOFF FAIL on ``rebuilt`` alone: the base with
29 checks passed and the drop with 30, ``frozen`` among them (the drop's
outline, pins and pin order against the base's final database). The
power goals passed::

    credit_scheduler           power_mw=67.6155 setup_slack_ns=0.080421 hold_slack_ns=0.005395
    credit_scheduler_priority  power_mw=71.1809 setup_slack_ns=0.008328 hold_slack_ns=0.00591

The register files' share from sign-off's power per instance
(``scripts/power_share.py``) is given in the following table. Power rests
on the register file's typical-only view and is an estimate.

=========================  ==============  ==============
Group                      full_8 (mW)     drop_8 (mW)
=========================  ==============  ==============
Register files, tables     25.61           27.38
Register-file gates        0.18            0.19
Other cells                17.83           19.60
Added by sign-off          24.00           24.00
Total                      67.62           71.18
=========================  ==============  ==============

The worst setup and hold paths at SS and FF, from sign-off's timing
(``scripts/worst_paths.py``), are the following::

    base, func SS setup
          80.4 ps  grant_ready -> u_grant_packer/g_entry[13].word[3]$_DFF_P_
    base, func FF hold
           5.4 ps  u_reference_ticker/running$_DFF_P_ -> u_reference_ticker/count_gray[1]$_SDFFE_PN0P_
    base, shift SS setup
         212.8 ps  core_rst_n -> g_pacer[3].u_port_pacer/bucket[17]$_SDFFE_PN0P_
    drop, func SS setup
           8.3 ps  u_matcher/priority_active$_SDFFE_PN0P_ -> u_matcher/grant[278]$_SDFF_PN0_
    drop, func FF hold
           5.9 ps  u_config_registers/cap_write[10]$_SDFF_PN0_ -> u_grant_packer/g_entry[5].word[4]$_DFF_P_
    drop, shift SS setup
          74.9 ps  core_rst_n -> u_grant_packer/g_entry[41].word[4]$_DFF_P_

Own checks
==========

Scan shift through 17 chains (8,357 and 8,927 scan enables, the 32
register-file gates among them), four-state reset with the 167 gate
latches unknown, and the Vt mix (SLVT 2.19% and 1.90%) passed on both.
The targets check passed on the base and failed on the drop's listed
utilization miss (58.3% at floorplan). The clock check read:

=====================================  ==================  ==================
Figure                                 full_8              drop_8
=====================================  ==================  ==================
Skew at SS                             39.8 ps             52.6 ps
Insertion at SS                        268.7 ps            290.6 ps
Skew at FF                             33.4 ps             53.4 ps
Pins later than 1.0 at SS              2 (0.09 ps)         none
Pins more than 5 ps earlier at SS      none                2 (5.26 ps)
Pins later than 1.0 at FF              none                4 (5.70 ps)
=====================================  ==================  ==================

The base's two late pins (bank 0's request file ``rclk`` and bank 2's
credit file ``wclk``) had been left by the routing ECO stage 0.1 ps inside
the window on its own extraction, and sign-off's extraction of the final
database read them 0.14 and 0.19 ps later. The stage now chooses half a
ps inside each edge (commit 9c8b153), and on a copy of this run's routed
database its analysis and register-file passes put those two pins at
-2.6 and -2.8 ps, every pin inside the window at SS and FF, with four
pins inside the window but within 0.2 ps of the guard.

The base met the skew target by 0.2 ps: the ECO stage took seven entry
gates' branches of the grant packer from up to 272.3 ps down to the bound
of 268.8 ps, and the latest free flip-flop read 262.2 ps on its extraction.

Drop: the tree and bank 0
=========================

The drop's latest sinks are free flip-flops of bank 1 on leaf 93 at
290.6 ps. The leaf stands at (15, 65) um in the channel between bank 0's
two register files (x 10.5 to 22.9 um, y 62.6 to 90.6 um), and its driver
at (35, 79) um on the other side of bank 0's request file. On the tree
stage's estimate the wire between them took 8.4 ps; routed and extracted
it took 24.6 ps, and the leaf's own delay rose with its slower input. As
with run full_7's register-file branches, the estimate draws the net
through the macro and the router takes it round. No register-file pin
can come later than release 1.0, so the skew follows that leaf. Over the
drop's 575 leaf buffers, the tree stage's estimate of each leaf's output
read a median of 25.3 ps above the final extraction; the six leaves 92 to
97, all in that channel, read only 2.8 to 7.2 ps above it, and the next
leaf 18.4 ps.

Bank 0's four pins are late at FF (1.9 to 5.7 ps) while at SS they lie
3.5 to 4.4 ps early. The buffer of bank 0's request file stands beside the
level-1 tree buffer at (58, 61) um and drives 66 um to the gates at
(19, 88) um: 34.7 ps of wire at SS and 36.5 ps at FF. Wire delay does not
shrink at FF as the cells' does, and release 1.0's path to these pins was
mostly cells, so no choice of buffer and gate flavour meets both corners.
Bank 5's request pins, at -5.26 and -5.13 ps at SS, are held the same way
from both sides: the routing ECO stage found them at -5.0 and -4.8 ps at SS
with the fast corner 0.6 and 0.5 ps inside its edge, so that no choice
brings them inside at SS without making them late at FF.

Both faults come from wires that the placement estimate draws through a
macro or that are long for their corner mix, and both need a change
before the tree is routed. They were left open at this run and closed by
runs full_10 and drop_10 (*Tephroite-SCH credit scheduler release notes*,
section 3.4).

Runs full_9 and drop_9: the routing ECO stage again
===================================================

The clean clone was moved to commit 9c8b153 (the routing ECO stage's
choice half a ps inside each edge) and ``make signoff`` was called again
on the same build at 05:14. Every stage up to detailed routing was
unchanged by content and was not run again; the routing ECO stage, the
final stage, the views, sign-off and the own checks of both revisions ran
again (33 min 20 s).

Base (run full_9): every own check passed. The clock check read 38.6 ps of
skew and 268.7 ps of insertion delay at SS, 33.5 and 168.7 ps at FF, and
every register-file pin inside its window at both corners. Sign-off failed
``rebuilt`` on the views, which were not yet committed, and ``faults`` on
the case ``targets_damaged``, which failed without its fault because
sign-off had not copied the floorplan database that the targets check
reads (the same case had passed in run full_8). The views of both
revisions were committed from this build at commit cb84f8b, and the
case names the floorplan database among its needs since commit 605c74d.
``signoff run`` of the base at commit cb84f8b on this build then ended in
SIGNOFF PASS with 30 checks passed::

    PASS  rebuilt      7 of 7 items passed
    PASS  faults       16 of 16 items passed
    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record

The ECO stage changed the flavours of 38 register-file buffers and gates
and nothing else. Sign-off read setup +80.4 ps at SS (+212.8 ps in shift
mode), hold +5.4 ps at FF, power 67.62 mW and an IR drop of 1.04%
(estimates, on the register file's typical view), with the same worst
paths as run full_8. The final layout is
``runs/credit_scheduler_full_9.png``.

Drop (run drop_9): the ECO stage put bank 5's request pins where run
drop_8 had them, and sign-off and the own checks read the same as in run
drop_8: SIGNOFF FAIL on ``rebuilt`` alone with 30 checks passed, and the
clock check failed as above. Its final layout is
``runs/credit_scheduler_priority_drop_9.png``.
