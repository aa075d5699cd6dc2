.. ============================================================================
.. drop_4.rst   priority drop with signal nets split to 32 loads
.. ============================================================================

=============================================
Run drop_4: the drop with a fanout bound
=============================================

Run drop_4 takes run drop_2's clock tree database (commit 709bc54, 4
threads, kept by the stages' content hashes) through global routing from
the copy of commit d8fb710, whose drop flow patch splits signal nets to at
most 32 loads before the repair at global routing, and through detailed
routing at 12 threads. Its routing ECO and final stages ran twice: first
from commit d8fb710, then from commit a942b63, whose ECO stage adds a
flavour swap round for slew. The logs of this run were on a cache that did
not survive the session; the lines and figures below were read from them
while the run was on the machine.

Cause
=====

Run drop_3 left 17 pins over the slew limit, all loads of the reference
tick's broadcast to the 16 pacers (78 loads on one BUFx10), and run drop_1
left 43 on a 66-load reset branch (``drop_3.rst``, section "Sign-off";
``drop_1.rst``, section "Slew misses"). On both, sign-off's extraction
gave the long nets about twice the resistance of the flow's placement
estimate, so a repair that judges slew on the estimate passes them. A
bound on the loads of a net makes the nets short, whatever the estimate
says. A first try with a bound of 64 (commit dd4d90d) was stopped in
detailed routing's pin access: it found 37 nets over the bound and put 88
buffers on them, but left BUFx2 cells on 64 loads at up to 245 ps on the
estimate at FF, while the tick net itself, 141 ps on the estimate, had
read 331 ps in sign-off.

Global and detailed routing
===========================

The bound of 32 found 17 slew and 486 fanout violations and put 796
buffers on 500 nets, 0.4% more cells. Setup repair then went from
-282.7 ps to +2.7 ps (5 buffers removed, 84 cells resized, 4 inserted),
hold repair put in 69 buffers and ended at +10.0 ps, and the first global
route had no overflow and 598,454 um of wire, in 20 minutes at 7 threads.

Detailed routing took its passes from 23,829 violations to 2,576, 1,770,
37 and 0 in 1 h 58 min at 12 threads and a peak of 28.4 GB, against 3 h
3 min at 8 threads and 26.4 GB in run drop_3.

Routing ECO
===========

From commit d8fb710 the ECO stage made no flavour swap (setup 14.7 ps,
hold 5.5 ps). The final database held 80,891 cells at 59.2% outside the
register files (66.5% with them), the centre at 75.3%, 1,606 SLVT cells
(2.0%), and the flow's own static drop was 1.80%.

A whole sign-off run of that database (``make -f eco/drop.mk
drop-signoff``, commit a25a9a7 with the new drop flow patch) was stopped
part of the way, at 3 jobs, when the result was clear. It passed lock,
placement, grid, size, structure, design, frozen, crossings, macros,
equiv, lvs, parasitics, corners and slack (42 of 42 items). ``rebuilt``
failed, as it must, since the committed views were run drop_3's, and
``electrical`` was open on 8 pins at SS only, the worst ``place8242/A`` at
0.3257 ns against 0.32 ns. All 8 are loads of one net, ``net10017``,
driven by the fanout buffer ``fanout10035`` (BUFx2, LVT) with 32 loads,
41 um of half-perimeter wire and 293 ps at its output; the placement
estimate for that net at FF had been 171 ps. The tick net was clean, and
FF had no miss.

Sized at SS on sign-off's parasitics with ``replace_cell``, the loads of
``net10017`` read 387 ps for BUFx2 RVT, 326 ps for LVT, 290 ps for SLVT,
210 ps for BUFx4 LVT, 193 ps for BUFx4f SLVT and 175 ps for BUFx6f LVT.
The smallest change that meets the limit is the SLVT flavour, which keeps
the cell's footprint and needs no new routing. Commit a942b63 gives the
ECO stage a round that does that for every driver of a pin over the slew
limit on its extraction, unless the driver's hold is within the stage's
reserve. From that commit the ECO stage gave::

    [INFO FLW-0969] fanout10035 to BUFx2_ASAP7_75t_SL for slew
    [INFO FLW-0984] 1 flavour swaps for slew; 0 pins over the limit left, setup 14.7 ps, hold 5.5 ps

The same stage on run full_4's routed database made no swap and wrote a
``5_route.odb`` equal byte for byte to run full_4's.

The picture ``credit_scheduler_priority_drop_4.png`` is run drop_4's final
database before the slew round, which changes one cell's flavour and no
shape; the final database of run drop_5, after the round, gives the same
picture byte for byte.

The whole sign-off run of the database after the slew round was started
and did not finish before the machine's session ended. Run drop_5 built
the same database again from an empty build (same router passes, same ECO
lines, the same views) and its whole sign-off run ended in SIGNOFF PASS
(``full_5.rst``).
