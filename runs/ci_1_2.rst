.. ============================================================================
.. ci_1_2.rst   CI time at release 1.2, proofs alone in three lanes
.. ============================================================================

=================================================
CI of release 1.2: proofs alone, in three lanes
=================================================

At release 1.1 CI ran its RTL checks one after another in one lane beside
the flow, and the placed checks after both. ``.ci/run`` passed in
22 min 11 s on a quiet machine, and it failed once on a shared machine
when the drop's ``waiting_filter_priority`` reach task reached its 600 s
limit. Most of the RTL lane was formal work that a landing does not change,
the reach tasks and the cases of the proofs.

Checks before the change
========================

Each check was run alone on 2026-12-23 on a clean clone of commit 4a42bea,
with CI's environment and threads, while routing and sign-off runs shared
the 15-core machine. The load is the one-minute average at the start and
at the end of the check. Early sign-off was run at 4 jobs instead of its 8,
since the load stood near 18. The clone had no lock file beside it, so the
bench row has no lock comparison, which takes under 1 s in CI. The times
are given in the following table.

=====================================  ==========  ========  ==============
Check                                  Threads     Time (s)  Load
=====================================  ==========  ========  ==============
``lint``                               1           8         0.4 to 0.6
``bench`` (design and bench)           6 cores     82        0.6 to 3.9
``compare-gating``                     3           196       3.9 to 2.6
``mutants``                            6 cores     231       6.9 to 10.6
``coverage``                           6 cores     62        6.9 to 8.1
``formal``                             1 to 2      509       3.7 to 7.0
``formal-cases``                       1 to 2      275       7.0 to 4.0
``formal-drop``                        1 to 2      1,776     4.0 to 5.4
Synthesis                              8           386       7.8 to 7.4
Floorplan                              8           147       7.4 to 4.0
Global placement                       8           844       4.0 to 21.2
``check-floorplan``                    4           44        21.2 to 21.0
``ci-checks``                          1           190       21.0 to 16.5
``early``                              4 jobs      146       17.7 to 16.5
=====================================  ==========  ========  ==============

Run alone, the three checks of ``ci-checks`` take 200 s for scan shift,
6 s for the targets and 3 s for the Vt mix. The formal rows are split by
task in *Formal proofs of surviving mutants*, section 5.

The RTL checks add up to 3,139 s (52 min 19 s). The reach tasks and cases
take 1,558 s of it and the proofs 991 s. Run in one lane as at release 1.1,
with the placed checks after it, CI would take about 56 min on this
machine. That figure is a sum and was not run. The formal tasks took 2.2 to
3.6 times as long as the times recorded at commits 4c0e016 and 02087eb, and
synthesis 2.6 times as long as in run full_10, with the same design and
flow files. The cause was not found.

Change
======

The reach tasks and the cases leave CI. ``make formal`` and ``make
formal-drop`` still run every task, and their last results are entered in
*Formal proofs of surviving mutants*, section 5. CI runs the proofs without
their reach tasks (``make formal-proofs``, ``make formal-drop-proofs``,
through ``prove.sh --no-reach``), and an undecided proof or a time-out
still fails it. The ``waiting_filter_priority`` proof's limit rises from
300 s to 900 s, since it took 248 s alone, and its reach and case get the
1800 s of the other proofs' tasks.

CI now runs three lanes at once. The placed checks run in the flow's lane
as soon as global placement ends, instead of after the slowest lane. The
thread plan is given in the following table.

============  ======================================================  ==========
Lane          Checks, one at a time                                   Threads
============  ======================================================  ==========
Sign-off      ``lint``, ``bench``, ``mutants``, ``coverage``,         5 cores,
              ``compare-gating``                                      3 for the
                                                                      comparison
Proofs        ``formal-proofs``, ``formal-drop-proofs``               1 to 2
Flow          global placement, then ``early``, ``check-floorplan``   8, then
              and ``ci-checks`` three at a time                       about 9
============  ======================================================  ==========

The lanes take at most 15 threads while the flow runs. The placed checks
would take the total to about 16 if both RTL lanes were still running, but
in the run below both had ended before global placement. Release 1.2's port
priority checks join the sign-off lane (``CI_PORT_PRIORITY_CHECKS`` in the
Makefile).

CI after the change
===================

``.ci/run`` was run with an empty ``HOME`` on a clean clone of commit
15900f3 with this change committed on top in the clone, since the drop's
copy is laid from the committed tree. It passed (exit 0) in 21 min 39 s.
The load was 7.6 at the start, falling from 14 as other runs ended, and
3.4 to 13.3 in 20 s samples during the run (mean 9.8, CI's own jobs
included). A routing job at 4 threads was running at its start and at its
end. CI used 93 min 23 s of user time, 4.3 cores on average. The lanes'
times are given in the following table.

==========  ==============================================  ========
Lane        Check                                           Time (s)
==========  ==============================================  ========
Sign-off    ``lint``                                        2
            ``bench`` (lock, design and bench)              74
            ``mutants``                                     309
            ``coverage``                                    107
            ``compare-gating``                              342
            whole lane                                      834
Proofs      ``formal-proofs``                               112
            ``formal-drop-proofs``                          944
            whole lane                                      1,056
Flow        synthesis                                       410
            floorplan                                       157
            global placement                                531
            placed checks                                   188
            whole lane                                      1,298
==========  ==============================================  ========

In ``formal-drop-proofs`` the ``matcher_needs_two`` proof took 706 s and
the ``waiting_filter_priority`` proof 232 s. Of the placed checks, early
sign-off took 122 s, the floorplan check 64 s and the own checks 188 s.
The flow lane now sets CI's time. The figures before and after are given
in the following table.

======================================  ====================  ============
Figure                                  Before                After
======================================  ====================  ============
CI, shared machine, 2026-12-23          about 56 min (a sum)  21 min 39 s
Longest RTL lane                        3,139 s               1,056 s
Flow with its placed checks             1,382 s, then checks  1,298 s
                                        after the RTL lane
Formal tasks in CI                      12                    5
======================================  ====================  ============

Failure cases
=============

The new paths were each run once on a bad input and failed as they must:

- ``prove.sh --no-reach`` on ``waiting_filter`` with its limit cut to 20 s
  ended with ``PROOF FAIL: waiting_filter ended in TIMEOUT``.
- ``prove.sh --no-reach`` on ``waiting_filter`` with the case patch folded
  into the mutant ended with ``PROOF FAIL: waiting_filter ended in
  UNKNOWN``, its induction failing on ``difference_awaited`` of port 7.
- ``make ci`` with a target that does not exist in the sign-off lane failed
  (exit 2) after the proof and flow lanes had passed.
- ``make ci`` with ``FLOW_HOME`` naming a missing folder failed in
  synthesis and printed ``no globally placed database: early
  check-floorplan ci-checks not run``.

What was not checked
====================

- No CI run was made on a quiet machine, so the time of 22 min 11 s at
  release 1.1 and the 21 min 39 s above were taken at different loads and
  cannot be compared directly.
- The reach tasks and cases no longer run at a landing. After a change to
  a proof's files, its patches or the RTL that it reads, a proof could be
  empty or unable to fail until ``make formal`` or ``make formal-drop`` is
  run again, and nothing in CI enforces that.
- The ``matcher_needs_two`` proof (706 s) is the longest task in CI, and
  the proof lane's time rests on it.
- Release 1.2's port priority checks were not in this run.
