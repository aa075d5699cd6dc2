.. ============================================================================
.. port_priority_trial.rst   release 1.2 ECO trial on run drop_11
.. ============================================================================

=====================================================
Run pp_trial: the per-port priority ECO on drop_11
=====================================================

The ECO stage of release 1.2 (block specification, section 11) was tried
on run drop_11's final database, the drop of release 1.1, at commits
e2ab4ce to fd84a25. It covers the cell session, the timing before routing,
sign-off's logic checks on the edited netlist and a first local routing of
the changed nets. Routing did not come clean, so no routed, final or
signed-off database of the ECO exists yet.

1. Cells, scan and clock
========================

The stage's first steps ran through ``make -f eco/port_priority.mk pp-eco``
at 4 threads on run drop_11's final database (``6_final.odb`` of the
release 1.1 build, with its netlist, chain map and extracted parasitics),
after ``pp-synth`` had synthesized the patched RTL in 5 min. The plan
copies 32 flip-flops and 113 gates from the new netlist, and the cell
session adds them, removes the old flag's 30 cells and routes the new and
changed nets globally:

.. code-block:: text

    eco_port_priority_plan: 32 flops, 113 gates, 1 flops removed
    [INFO FLW-0990] old flag: 30 cells to remove, 512 request terms of 16 ports
    [INFO FLW-0991] 145 cells added, 30 removed, 30 nets removed; 199 fillers under new cells removed, 79549 kept; largest move from target 6.48 um
    [INFO FLW-0992] core chains 549 to 550 flip-flops
    [INFO FLW-0993] 252 nets to route, each with guides

The 512 request terms are 512 ``AND3x1`` inputs, 32 for each port, each
found by tracing the old flag's tree of 27 buffers and inverters and
assigned to the one grant arbiter that its output reaches. The added cells
take 20.92 um2. The new flip-flops went 2 to each of 14 core chains, 3 to
chain 6, which lost the old flag, and 1 to chain 0, so that the core chains
hold 549 or 550 flip-flops against 547 or 548 before. The farthest splice
is 56 um from its new flip-flop, and the most loaded leaf took 4 new
flip-flops. The cell session takes about a minute and writes the same
database, byte for byte, when run again.

The 252 nets to route are the 145 new nets and 107 old nets whose pins
changed: 16 address and 16 data bits, 22 clock leaves, the scan inputs and
scan enable nets, and the nets that lost a load to the removed cells. Of
the 81,300 other nets, every wire equals run drop_11's entry for entry.

2. Timing before routing
========================

Timed at SS and FF with the drop's extracted parasitics on every untouched
net and placement estimates on the 252 others
(``flow/scripts/eco_port_priority_timing.tcl``):

=====================================  ==========  ==========  =========  =========
Database                               Setup SS    Setup FF    Hold SS    Hold FF
=====================================  ==========  ==========  =========  =========
Run drop_11 (sign-off)                 +11.6 ps    +249.2 ps   +14.0 ps   +7.7 ps
ECO cells, before routing (estimate)   +13.8 ps    +246.0 ps   +14.0 ps   +7.7 ps
=====================================  ==========  ==========  =========  =========

The drop's worst setup path at 1.1, ``u_matcher/priority_active`` to
``u_matcher/grant[278]`` (+11.6 ps at SS), is gone with the old flag. The
worst path through a new cell now ends at ``u_matcher/grant[22]`` with
+257.4 ps at SS, since each flag drives only its port's 32 terms from the
middle of them. The worst path of the block is a ``grant_ready`` input
path in the packer (+13.8 ps on this estimate). A first splice that took
the chain's nearest flip-flop on any leaf left five shift paths under 0 at
FF (down to -10.7 ps at ``u_grant_packer/g_entry[40].word[25]``), because
that flip-flop was on a gated packer leaf. Splicing ahead of the nearest
flip-flop on a core-tree leaf and hanging the new flip-flop on that leaf
took every new shift path to +15.1 ps or more at FF, and no repair cell
was needed.

3. Sign-off's logic checks before routing
=========================================

The edited database went through the stock final stage unrouted, and
``signoff run signoff/credit_scheduler_port_priority.toml --only
equiv,rtl,structure,frozen`` judged its netlist:

.. code-block:: text

    PASS  structure    7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 207 s
            note: compared only with scan_en = 0
    FAIL  frozen       4 of 5 items passed, 340 s
            fail listed: 2 frozen.except names that match no change: u_matcher/split*, FILLER_*
            note: placement: frozen.except allows 30 changes
    PASS  rtl          6 of 6 items passed, 438 s

``equiv`` compares the ECO's netlist with the resynthesized patched RTL
(``files.synth``) and ``rtl`` with the patched RTL, register by register,
so the copied cones, the moved request terms and the removed tree are the
change and no more. ``frozen`` counted 145 cells added, 30 removed, none
resized and none moved, and failed only on two patterns of its exception
list that matched nothing. The list now names the 30 removed cells one by
one, and fill is not named, since the check does not count it. That
corrected list has not been run.

4. Local routing
================

The stage routes the changed nets with ``flow/scripts/eco_local_route.sh``
and ``eco_local_route.tcl``, as they stood at commit 783918e, which keep
every other net's wires and route in a window around the nets to route
(``runs/route_trial.rst``; the later version there ends a stuck route after
five passes). On the ECO's database
the window took 34,629 cells and 43,266 held nets with 787,484 shapes
(18,318 gcells), and pin access covered 79,232 cell pins. The router's
passes, at 4 threads, went as follows:

.. code-block:: text

    [INFO FLW-0990] 252 nets to route, 0 of them routed globally again
    [INFO FLW-0992] 0 wires removed; 34629 cells and 43266 held nets with 787484 shapes near the window (18318 gcells); 0 keep-outs; 65 s
    [INFO DRT-0199]   Number of violations = 1078.
    [INFO DRT-0267] cpu time = 00:35:30, elapsed time = 00:09:25, memory = 9943.98 (MB), peak = 10560.23 (MB)
    [INFO DRT-0199]   Number of violations = 158.
    [INFO DRT-0267] cpu time = 00:37:41, elapsed time = 00:10:00, memory = 10183.00 (MB), peak = 10859.28 (MB)
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0195] Start 8th stubborn tiles iteration.

The eighth pass had not ended after 15 minutes, with 23 violations left
since the sixth, so the run was stopped after 49 minutes as not
converging. The first two passes took 19 of those minutes. The 23
violations were not read, because the router writes its report only at
its end. The cell session's wires of the untouched nets were left as they
are, and the cells, scan and timing above do not depend on the routing.

On an exercise of 28 nets (the old flag's tree, its wires removed) the
same script routed clean in 6 min 51 s, but its check found 36 corner
spacing markers between a net routed again and a held net. The cause and
the keep-outs tried against it are recorded in runs/route_trial.rst.

5. Not run
==========

- No routed database of the ECO, so none of sign-off's layout, timing and
  deck checks, nor the own checks of scan shift, reset, Vt mix, targets
  and clock tree, were run on it. The ``nets_rerouted`` figure was read
  only on the unrouted database (30), which says nothing of the routing.
- The hold, slew and antenna repair rounds were not needed before routing
  and were not written.
- Sign-off's ``bench``, ``mutants``, ``coverage`` and ``faults`` on the
  ECO's configuration were not run.
- The stage's times inside ``make signoff`` were not measured, so the
  release run's schedule rests on the times above.

6. Layout picture
=================

``runs/credit_scheduler_port_priority_trial.png`` is the ECO's database
after the cell session and the stock final stage, before routing, drawn by
``flow/scripts/eco_port_priority_image.py`` with each added cell marked by
a white square of 3.5 um. The 16 flags stand in groups over the matcher
(yellow), each at the middle of its port's request terms, and the port bits
with their decode beside the ``PRIORITY`` register in the ingest (orange).
