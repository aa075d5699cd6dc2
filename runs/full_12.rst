.. ============================================================================
.. full_12.rst   both revisions after the bank update path repair
.. ============================================================================

==================================================
Runs full_12 and drop_12: the repaired update path
==================================================

Both revisions were built to GDS from commit 3fcd56d, the RTL of the bank
update path repair, in the frozen outline and pins, with the flows of
``make signoff`` side by side (7 threads, detailed routing at 12 threads
through the route lock). The views, the whole sign-off runs with
``--record`` and the own checks ran at commit 8d5e2d3, which adds the
testbench cases, the documents and the views and leaves every flow input
as it was.

Change
======

Two faults were mended in ``bank_pipeline``, ``update_queue`` and
``message_ingest``. A cap write to a port whose pass was under way started
the pass again from row 0, so writes closer together than a pass left the
port's later pairs on the old cap. Each port now has a pass of its own, a
write gives it 32 more steps from the row reached, and the two ports take
the pass steps in turn. A bank's credit came back two clocks after its
entry left the queue, so the queue held the stream about two updates early.
The slot choice is now made a clock ahead, the pop crosses to the ingest
from a flip-flop in the clock of the take, and the queue holds two entries
beyond ``UPDATE_QUEUE_DEPTH`` for the updates in transit.

The testbench cases of the two faults, measured on the RTL:

======================================  ====================  ====================
Case                                    Before (2279f2f)      After (3fcd56d)
======================================  ====================  ====================
Reported cap rewrites, last first grant 969 clocks, 18 late   202 clocks
Records before hold, depth 4            6                     12 to 16
Records before hold, depth 12 (by hand) 26 to 30              36 to 40
======================================  ====================  ====================

Stages
======

=====================================  ==============  ==============
Stage                                  Base (s)        Drop (s)
=====================================  ==============  ==============
Synthesis                              193             208
Floorplan                              75              76
Global placement                       271             300
Detailed placement                     116             127
Clock tree                             515             601
Global routing and repair              593             828
Detailed routing, 12 threads           3,265           6,717
Routing ECO stage                      214             209
Final database, GDS and report         192             212
=====================================  ==============  ==============

The drop's detailed routing figure includes its wait for the base's router
at the route lock.

Sign-off
========

Trial whole runs without ``--record`` (trial_base, trial_drop) passed every
check but ``record``, whose figures had moved with the RTL, and, on the
base, ``faults``. The whole runs with ``--record`` followed on the same
databases. The drop's ended::

    PASS  faults       3 of 3 items passed, 227 s
    SIGNOFF PASS credit_scheduler_priority: 30 passed; not applicable: lock, antenna, levels, record

The base's ended with every check passed but ``faults``::

    ERROR faults       13 of 16 items passed, 1116 s
    SIGNOFF FAIL credit_scheduler (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, levels, record

Three faults could not be shown. ``cap_without_pass`` no longer applied to
the repaired ``bank_pipeline``, and now disables the cap write's 32 steps
instead (run ``caps`` fails with it, by hand). The clean run of
``targets_damaged`` failed on the listed utilization, since it called the
targets check without the pending list, which it now reads. The third,
``clock_leaf_delayed``, stands with the base's skew miss. The two mended
faults were judged again in a run of ``faults`` alone at commit bbb98e7
(15 of 16 faults shown, only clock_leaf_delayed left).

Both mutant draws left survivors 11 and 92 alone, which the formal proofs
cover. The figures:

==========================================  ==================  ==================
Figure                                      Base, full_12       Drop, drop_12
==========================================  ==================  ==================
Setup, functional, SS / TT / FF             +58.2 / +210.8 /    +23.5 / +191.0 /
                                            +278.1 ps           +265.5 ps
Setup, shift, SS                            +242.0 ps           +67.5 ps
Hold, SS / TT / FF                          +25.0 / +12.5 /     +24.3 / +14.2 /
                                            +4.5 ps             +6.9 ps
Power at TT on the workload (estimate)      67.95 mW            71.79 mW
IR drop, worst rail (estimate)              1.00%, 7.0 mV       1.09%, 7.6 mV
Placed cells, final                         69,783              82,235
Cell area                                   9,142.7 um2         10,424.2 um2
Utilization at floorplan, final             54.0%, 54.1%        60.4%, 61.6%
Router violations, DRC markers              0, 0                0, 0
Grants per 1,000 clocks                     2,666               2,666
==========================================  ==================  ==================

The clean run of ``clock_leaf_delayed`` is the own clock check on the
placement estimate, which reads 44.5 ps of skew without the fault.

Own checks
==========

Base: scan shift through 17 chains (core 538 to 539 flip-flops, 8,797
scan enables), four-state reset (183 gate latches unknown, ready 67 clocks
after the release) and the Vt mix (SLVT 2.28%) pass. The clock check passes
at FF (36.1 ps, 172.6 ps) and fails at SS::

    check_clock_tree: FAIL core_clk skew 42.9 ps is above 40 ps; core_clk skew 42.9 ps
    insertion 274.8 ps over 8645 sinks, ... SS corner, SS.spef, 6_final.odb

The latest sink is ``u_config_registers/g_port[9].depth[3]``, one of five
flip-flops behind port 9's depth gate. It is placed beside pacer 9, 40 um
from its leaf buffer, and arrives at 274.8 ps, 3.4 ps after the branch's
other sinks. The routing ECO stage had already taken the branch from 288.4
to 274.8 ps, and its gate and buffers are SLVT, so no flavour swap is left.
Moving the flip-flop needs a cell round with local routing, which is not
clean in this design yet. The earliest sinks are register-file pins, which
review G3 holds no later than their release 1.0 arrivals.

The targets check reports the base's utilization open, at 54.0% at
floorplan against 52% within a point, listed in ``signoff/pending``. The
repair adds 137 um2 in the banks and 138 um2 in the queues at synthesis.

Drop: scan shift through 17 chains (core 573 to 574 flip-flops, 9,367
scan enables), four-state reset and the Vt mix (SLVT 2.10%) pass, and the
targets check reports its listed utilization miss (60.4% at floorplan). The
clock check passes at SS (38.0 ps, 276.4 ps over 9,215 sinks) and at FF
(35.9 ps, 175.5 ps), all 32 register-file pins in their window, on the
trial run's parasitics.

What was not checked
====================

The per-port priority ECO (``eco/port_priority.mk``) was not run on run
drop_12's database. Its cell session was built on run drop_11's, at commit
2279f2f. ``.ci/run`` was not run on the machine before the landing.
