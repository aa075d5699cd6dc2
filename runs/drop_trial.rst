.. ============================================================================
.. drop_trial.rst   trial placement of the priority matching drop
.. ============================================================================

==========================================
Run drop_trial: priority matching in place
==========================================

The final RTL drop (``eco/priority_matching.patch``) adds a 32 x 16
high-priority plane to the eligibility matrix. Each bank sends with every
grant and request message whether the pair still holds a class 0 or 1
request, taken from the strict-priority test of its class choice, and the
matrix keeps that bit for every pair. Arrival and cap pass messages leave it
unchanged, because those operations do not read the class counters. Each
grant arbiter takes the high-priority requests alone while any is present,
and each accept arbiter does the same with the grants. Both use their one
round-robin pointer. The drop placed here was enabled by bit 16 of ``CHIP_ID``
(address ``0x0000``), which resets to 0. The enable has since moved to its
own register (design review D3), and the pointer rule of the two levels has
changed (D1); neither change has been placed.

The patch was applied to a copy of commit 02da0d1 and placed in the base
floorplan, with the outline, pins, macros and centre region unchanged, by
``make -f eco/drop_trial.mk drop-trial`` (now ``eco/drop.mk``) at
``FLOW_THREADS=4``. A first
version, in which the accept arbiter chose between the high-priority and the
other grants ahead of a single arbiter, was placed the same way before the
patch. Run place_3 was placed at 8 threads, so run times do not compare
with it. The machine was shared during both runs.

Wall time by stage, from ``runtimes.txt``:

===============  =============  =============
Stage            First version  Patch
===============  =============  =============
Synthesis        372 s          374 s
Floorplan        247 s          266 s
Global place     712 s          870 s
Detailed place   560 s          571 s
===============  =============  =============

From the patch's ``make place`` (``place_summary.txt``, slow corner,
placement parasitics, 5% derates, 40 ps setup uncertainty)::

    worst slack max 109.3
    tns max 0.0
    109.3  u_core_reset -> g_bank[*].u_bank_pipeline
    195.3  u_matcher -> u_matcher
    Matcher phases (to u_matcher from u_matcher or u_eligibility_matrix): 195.3 ps
    Placed cells 76886 (taps and macros aside), SLVT 0 (0.0%)
    Core 20849.8 um2, macros 3745.3 um2, cells 9648.0 um2, taps 103.7 um2
    Utilization outside the macros 57.0%, with the macros (signoff) 64.7%
    Centre fence 4520.3 um2, cells 3109.9 um2, density 68.8%

The following table compares the drop with run place_3. Unit counts are from
``report_units.tcl`` after synthesis and after placement. Run place_3 reports
the matcher phases only below 200 ps of slack.

===============================  ==============  ==============  ==============
Figure                           place_3         First version   Patch
===============================  ==============  ==============  ==============
Commit                           5cb57b5         02da0d1 and     02da0d1 and
                                                 first version   patch
Flow threads                     8               4               4
Synthesized cells                69,099          79,311          80,143
Placed cells                     65,518          76,140          76,886
Matrix cells, synthesized        4,615           8,019           8,019
Matrix cells, placed             3,824           7,327           7,320
Matcher cells, synthesized       14,200          20,324          21,156
Matcher cells, placed            13,114          18,839          19,621
Centre region (um2)              4,520.3         4,520.3         4,520.3
Cell area in the centre (um2)    2,011.1         3,040.7         3,109.9
Centre density                   44.5%           67.3%           68.8%
Matcher phases, worst (ps)       over 200        +96.2           +195.3
Setup WNS, slow (ps)             +130.7          +96.2           +109.3
Setup TNS (ps)                   0               0               0
Utilization at floorplan         52.1%           58.4%           58.9%
Utilization at placement         49.9%           56.6%           57.0%
===============================  ==============  ==============  ==============

Utilization is taken outside the macros. With the macros, the patch reads
66.3% at floorplan and 64.7% at placement.

The block specification, section 9, keeps about 520 um2 for the drop, with
the centre region near 52% and the whole block near 56%, and section 7.2
keeps 100 ps of slack on the matcher phases at placement. The drop adds
1,209 um2 of placed cells, 1,099 um2 of them in the centre, so neither area
target is met. The centre region reaches 68.8% and the block 58.9% at
floorplan. The matcher phases keep 195.3 ps, so the slack target is met. The
high-priority plane takes 3,404 more cells in the matrix at synthesis (369
um2), and the request masks and wider arbiters 6,956 more in the matcher
(723 um2).

In the first version the worst matcher phase ran from the registered
high-priority flag of a grant through the test for any high-priority grant
and the selection ahead of the accept arbiter, and kept 96.2 ps. The patch
arbitrates both sets side by side in the accept arbiter and selects at its
output, which costs 832 cells at synthesis. The grant phase is the worst
matcher phase of the patch, from ``first_active`` to the grant registers.

The lint of the patched copy reports nothing in the project's files. The
sign-off checks ``design`` and ``bench`` pass on it with the enable at 0 (10
runs, 2,666 grants per 1,000 clocks). A directed simulation with Verilator and assertions enabled
requested port 0 from sources 0 to 2 at class 6 and from source 9 at class 1,
and source 20 from ports 4 (class 3) and 5 (class 0). With the enable at 1,
the first grant cycle matched source 9 to port 0 and source 20 to port 5,
and with the enable at 0 it matched sources 0 and 20 to ports 0 and 4, as
the base revision does. A second case gave source 9 two class 6 credits as
well, and once its class 1 credit was granted it waited for its round-robin
turn. A lockstep simulation of the base RTL and the patched RTL with the
enable at 0, under random requests, arrival reports, configuration writes,
pause and ``grant_ready``, compared ``req_ready``, ``arr_ready``,
``grant_valid`` and ``grant_data`` on every clock for four seeds of 30,000
clocks (26,323 to 26,492 grants each) and found no difference. With the
enable written to 1 in the same stimulus, 9,098 clocks differed and no
assertion failed. Neither simulation is part of the bench.

The clock tree, hold, routing and sign-off of the drop were not run.
