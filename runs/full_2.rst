.. ============================================================================
.. full_2.rst   balanced clock tree and routing on the placement of full_1
.. ============================================================================

==========================================================
Run full_2: balanced clock tree and routing, not finished
==========================================================

Run full_2 took the placed database of run full_1 through the clock tree,
repair, global routing and detailed routing at 8 threads, with the flow of
commit 5d9c861. The stages up to placement have the same inputs at both
commits, so their stamps were reused.

====  ==========  ===========  ================================================
Pass  Violations  Wall time    Main kinds
====  ==========  ===========  ================================================
0     27,555      39 min
1     5,090       47 min       M3 shorts 2,217, M2 end-of-line keep-out 1,374
2     4,283       37 min       M3 shorts 2,119, M2 end-of-line keep-out 1,008
3     289         23 min
4     40          8 min
5     26          3 min
6     25          3 min        M3 spacing 13, M3 shorts 12
7     25          2 min
====  ==========  ===========  ================================================

Most of the M3 violations of the early passes were shorts, which points at
M3 tracks that the power grid takes: the M2 rails reach the M7 straps
through via stacks with M3 to M6 pads under every strap. The router's
marker file, which would show where they lie, is written only at the end of
the stage, so this cause is not yet confirmed.

From ``report_final.tcl`` on the globally routed database::

    Cells 68756 (taps, fill and macros aside), hold buffers 1071, clock buffers 1799
    SLVT 335 (0.5%)
    Utilization outside the macros 52.4%, with the macros (signoff) 61.0%
    Centre fence 4520.3 um2, cells 2074.7 um2, density 45.9%

The hold buffer count of the report takes the cells named ``hold*`` only,
and the flow's logs count 1,339 inserted. The own checks on the globally
routed database, with the chain map written after the tree::

    check_scan_shift: PASS 8190 flip-flops in 17 chains, core 511 to 512, reference 5,
      6 off-chain reset stages, 8325 of 8325 SE pins on scan_en, 612 shifts,
      2231 bits compared, 0 mismatched
    check_reset_x: PASS 0 of 20 control outputs ever X or Z in 413 core clocks sampled,
      req_ready up 67 and arr_ready up 67 clocks after release, 41 records and 4 reports
      sent, 53 grant beats with 96 words
    check_vt_mix: PASS SLVT 0.49 % (limit 28 %), LVT 97.08 %, RVT 2.43 % of 68756 cells
    TARGETS PASS (utilization outside the macros 52.4%, with the macros 61.0%)
    check_clock_tree: FAIL core_clk insertion delay 336.1 ps is above 300 ps;
      core_clk skew 39.5 ps

On the clock tree database, ``signoff run --only`` passed ``gatesim`` (20 of
21 items, the other being the pending row), ``equiv``, ``rtl``,
``structure`` and ``crossings`` once the ignored record bits were listed and
the reference crossing was named by its registers. The first try failed to
read the netlist, because each clock gate's delay buffer had the same name
as its output net; the tree was built again after the fix.
