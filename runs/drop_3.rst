.. ============================================================================
.. drop_3.rst   priority drop routed with the base's pins
.. ============================================================================

=========================================
Run drop_3: the drop routed and judged
=========================================

Run drop_3 takes run drop_2's clock tree database on to GDS. Its stages up
to the clock tree are run drop_2's (commit 709bc54, 4 threads), which the
content hashes of commit fd93a09 matched, so make kept them. Global and
detailed routing ran at 8 threads from the copy of commit fd93a09, whose
drop flow patch repairs slew at global routing with a 20% margin. The
routing ECO stage and the final stage ran from the copy of commit 0cfd6dd,
whose stage adds a finish pass and leaves its default path as it was.

Global routing
==============

Run drop_1's 43 slew misses lay on one reset branch whose extracted
resistance is twice the flow's estimate (``drop_1.rst``, section "Slew
misses"). The margin at global routing catches nets within 20% of the
limit on the estimate, not that kind of net. It found 30 nets over
256 ps and put 46 buffers on 29 of them::

    repair_design -verbose -slew_margin 20
    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 46 buffers in 29 nets.

Setup repair at global routing ended at +0.3 ps and hold repair at
+10.0 ps with 69 hold buffers, and the first global route had no overflow
and 598,454 um of wire, as in run drop_2.

Detailed routing
================

The router took its passes from 24,303 violations to 2,536, 1,782, 23, 2,
2 and 0, in 3 h 3 min at a peak of 26.4 GB, against 24,204 to 0 in 2 h
55 min in run drop_1::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:15:02, elapsed time = 03:03:14, memory = 22622.66 (MB), peak = 26437.09 (MB)

The routing ECO stage found nothing to swap::

    [INFO FLW-0965] before flavour swaps: setup 12.9 ps, hold 5.5 ps
    [INFO FLW-0966] 0 flavour swaps; after them setup 12.9 ps, hold 5.5 ps
    [INFO FLW-0981] no cell round, 5_route.odb stands

The final database holds 80,142 cells (873 hold buffers, 1,840 clock
buffers, 2.0% SLVT) at 58.9% outside the register files (66.2% with
them), with the centre at 75.1%. The flow's own drop analysis reported
1.83%, and its final extraction, which equalled sign-off's in run drop_1,
has no pin over the slew limit at SS. The picture is
``credit_scheduler_priority_drop_3.png``.

Sign-off
========

The whole sign-off run of the drop's configuration on run drop_3's final
database, ``make -f eco/drop.mk drop-signoff SIGNOFF_CORES=12`` from
commit 0cfd6dd (views, ``signoff run --record`` and the own checks), gave::

    OPEN  electrical   11 of 13 items passed, 322 s
            fail slew/func/FF: 17 pins over; worst g_pacer[0].u_port_pacer/_371_/B 0.3307 ns (at most 0.32), ...
            fail slew/shift/FF: 17 pins over; worst g_pacer[0].u_port_pacer/_371_/B 0.3307 ns (at most 0.32), ...
    FAIL  frozen       3 of 4 items passed, 424 s
            fail pending/*: nothing fails under the pending row credit_scheduler_priority:frozen: remove the row
    FAIL  gatesim      0 of 24 items passed, 983 s
            fail synth/test=workload: fails from seed1, seed3: %Error: credit_scheduler_base.sv:1959: Assertion failed in credit_scheduler_tb.base.u_matcher.g_source_check[0].matched_not_granted: ...
    SIGNOFF FAIL credit_scheduler_priority (not signed off): 27 passed; failed: gatesim, frozen; open: electrical;
    not applicable: antenna, rebuilt, levels, record

The 27 checks that passed include slack at every corner in both modes,
DRC, LVS, routing, IR drop, power, equivalence, the bench, mutants,
coverage, the three faults and the goals. Its figures are in
``signoff.csv``. Timing is sign-off's on extracted parasitics with 5%
derates, and is given in the following table.

======  =================  =================  =================
Corner  Setup, functional  Setup, shift       Hold
======  =================  =================  =================
SS      +12.9 ps           +243.4 ps          +17.8 ps
TT      +211.6 ps          +441.3 ps          +10.3 ps
FF      +271.2 ps          +541.1 ps          +5.5 ps
======  =================  =================  =================

The worst setup path runs from the tick receiver's ``tick`` to a bucket of
pacer 0 (+12.9 ps at SS). Power is 114.8 mW at TT, and the static drop is
VDD 1.66% and VSS 2.07% against 3% (estimates, resting on the register
file's typical-only view).

Frozen. The pins, pin order and outline equal the base's, and the only
item that failed was the pending row of run drop_1's moved pins, which had
nothing left under it. The row is removed, and the check was run again
with the views' ``rebuilt`` entries added::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 192 s

Slew. All 17 pins are loads of one net, the reference tick's broadcast to
the 16 pacers (``net7081``, 78 loads, driven by ``place7099``, a BUFx10
with 14 ps at its output), and they miss at FF only (0.309 ns at SS). As
in run drop_1, the wire's extracted resistance makes the slew: on
sign-off's FF parasitics the slew at the loads is 330 ps, and an SLVT
driver lowered it by 2 ps only. The same net carries the worst setup
path. Splitting it needs a cell on the routed database, or a fanout or
wire length bound on the tick's tree before routing.

Gate-level simulation. Every run stopped at the first clock on an
assertion of the base revision's RTL, which the drop's bench runs beside
the drop to compare them until the enable is set. Sign-off simulates with
random initial values (``+verilator+rand+reset+2``, seeds 1 and 3), so
the base copy's reset synchronizer could read released before the first
reset reached it, and its ``matched_not_granted`` check saw random matcher
state. The drop's own netlist carries no assertion, and the base
revision's gate-level runs have no RTL copy, so only the drop's bench was
hit.

The own checks, run by the same target with a utilization target of 56%,
all passed on the final database::

    check_scan_shift: PASS 8760 flip-flops in 17 chains, core 547 to 548, reference 5, 6 off-chain reset stages, 8895 of 8895 SE pins on scan_en, 648 shifts, 2273 bits compared, 0 mismatched, 6_final.odb
    check_reset_x: PASS 0 of 20 control outputs ever X or Z in 413 core clocks sampled, ... 53 grant beats with 96 words as in the RTL run (53 beats, 96 words), 6_final.odb
    check_vt_mix: PASS SLVT 1.97 % (limit 28 %), LVT 96.32 %, RVT 1.71 % of 80142 placed standard cells, 6_final.odb
    TARGETS PASS
    check_clock_tree: PASS core_clk skew 33.6 ps insertion 274.3 ps over 8791 sinks, ref_clk skew 3.0 ps insertion 86.2 ps over 7 sinks, slow corner, SS.spef, 6_final.odb

Bench fixes after the run
=========================

Four changes to the drop's bench patch followed, the last of them reverted, and a sign-off run of
``design``, ``bench`` and ``gatesim`` on run drop_3's netlists, from a copy
of each commit, judged them:

=========  ============================================  =====================================
Commit     Change                                        ``gatesim``
=========  ============================================  =====================================
81ba927    The base copy's checks are held off           23 of 24 passed; the final netlist's
           (``$assertoff``) until ``power_on`` has       ``core_reset`` run differed from the
           held the reset for six clocks                 base while ``test_mode`` was high
2cde12e    ``scan_out`` is compared only while           23 of 24 passed; one difference at
           ``test_mode`` is low, since a netlist's       the clock where ``test_mode`` fell
           ``scan_out`` then shows its chain's last      (scan 1ffff against 0)
           flip-flop, which neither revision's RTL
           models
cb5a3c1    ``scan_out`` is compared from the clock       24 of 24 passed
           after ``test_mode`` has fallen
5c0dbf5    Checks held off for one clock of the reset    0 of 24 passed (the base copy's
           instead of six (reverted by d1a0c49)          check fired again); mutant 21 was
                                                         proved equivalent, not killed
=========  ============================================  =====================================

The bench passed all 16 items at each step. With the bench of cb5a3c1,
which the main branch keeps, a partial run on run drop_3's database also
passed ``coverage`` (3 of 3), ``mutants`` (2 of 2) and ``faults`` (3 of 3).
It has one survivor more than the bench before: mutant 21, ``cycle_end``
stuck at 1 as the condition of ``needs_two`` in the matcher, besides
mutants 12 and 92, which survive in the base too, where formal proofs
cover them (they were not run on the drop's RTL). Verilator's
``$assertoff`` turns off every check, not only the named copy's (seen on a
two-instance example), so the drop's own checks are off for the first six
clocks of the reset too.

The mutants check's own table (``mutants/mutants.csv``) shows that the
hold was not what decided mutant 21. In the whole run of commit 0cfd6dd
and the partial run of commit 5c0dbf5 its verdict is ``equivalent``:
sign-off's property-directed proof of the mutant (``proofs/spread21.log``)
ended with "Property proved" after about 12 s. In the partial runs of
commit cb5a3c1 and of commit 78d8014, whose bench holds only the copy's
checks for six clocks, that proof left an empty log under its CPU limit,
and the mutant was simulated and survived.
Mutant 21 is therefore equivalent or undecided, not missed by a check
that the hold turned off. The matcher reads ``needs_two`` only through
``port_ok``, which ``first_active`` gates, and ``first_active`` is set only
in the clock after ``cycle_end``, when the mutant and the RTL have loaded
the same value. The checks that depend on the
bench (``mutants``, ``coverage`` and ``faults``) and the rest of the whole
run were not run again with the new bench; the next whole run of the drop
does that.
