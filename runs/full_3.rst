.. ============================================================================
.. full_3.rst   first run of the whole flow to GDS
.. ============================================================================

==================================================
Run full_3: the whole flow to GDS, routed clean
==================================================

Run full_3 took commit c803cd0 from an empty build folder through
synthesis, placement, scan, the clock tree, routing and the final stage at
8 threads; the GDS was then written by the flow's ``do-gds`` step, which
the final stage now runs itself (the commit after c803cd0). Against run
full_2 it changed three things, each from a finding of full_2:

- Power via stacks from the M2 rails to the M7 straps take two cuts a level
  (``-max_columns 2``) instead of the strap's full width. With seven cuts
  each stack left a wrong-way pad of about 0.5 um on M3 and on M5 at every
  rail under every strap, four M3 tracks wide; with two, about 0.1 um.
- Global routing keeps 50% of M2 and 40% of M3 free (``pre_grt.tcl``); the
  placer keeps the platform's flat 25%.
- The clock tree is built from SLVT BUFx12 (LVT in full_2), as the second
  attempt at the 300 ps insertion target.

=====================  ==========  ==============================================
Stage                  Wall time   Result
=====================  ==========  ==============================================
Synthesis              394 s
Floorplan              147 s       52.1% outside the macros (60.7% with them)
Global placement       591 s
Detailed placement     248 s       65,495 cells, 49.9% outside the macros, WNS
                                   +128.3 ps, TNS 0, centre region 44.4%
Clock tree and repair  229 s       skew 32.1 ps, insertion 292.0 ps (placement
                                   estimate), 1,015 hold buffers, no setup miss
Global routing         836 s       no overflow, 520,327 um, 26.6% of the
                                   resources, no setup miss after repair, 162
                                   more hold buffers
Detailed routing       7,528 s     0 violations after the seventh pass (below)
Route, whole stage     8,940 s     global and detailed routing and filler cells
Final                  337 s       extraction, final report, then GDS (24 s)
=====================  ==========  ==============================================

Detailed routing passes, from the router's log. Pass 1 ran while a CI check
at 4 threads shared the machine.

====  ==========  ===========  ================================================
Pass  Violations  Wall time    Main kinds
====  ==========  ===========  ================================================
0     20,096      36.6 min     M2 end-of-line keep-out 6,705, M2 shorts 1,219,
                               M3 shorts 321
1     1,974       46.8 min     M2 end-of-line keep-out 870, M3 shorts 123
2     959         25.5 min
3     19          13.4 min
4     1           2.4 min      one M3 short against VDD (bank 2)
5     1           0.0 min
6     0           0.8 min
====  ==========  ===========  ================================================

Against run full_2 (27,555 / 5,090 / 4,283 / 289 / 40 / 26 / 25 / 25, not
finished after 2 h 40 min), the M3 shorts of the first passes fell from
about 2,100 a pass to 321 and 123, and the router finished in 2 h 5 min.

From ``report_final.tcl`` on the final database::

    Cells 68502 (taps, fill and macros aside), hold buffers 924, clock buffers 1791
    SLVT 1545 (2.3%)
    Core 20849.8 um2, macros 3745.3 um2, cells 8845.3 um2, taps 103.7 um2, fill and decap 6873.4 um2
    Utilization outside the macros 52.3%, with the macros (signoff) 60.9%
    Centre fence 4520.3 um2, cells 2070.5 um2, density 45.8%

The hold buffer count of the report takes the cells named ``hold*`` only;
the flow's logs count 1,177 inserted (1,015 after the tree, 162 at global
routing).

Routing ECO stage
=================

The first whole sign-off run on the final database (``signoff.rst``) read
43.0 ps of clock skew in the own clock tree check on sign-off's SS
parasitics, against 40 ps. The routing ECO stage of commit e38b2c7
(``flow/scripts/eco_route.tcl``) times the tree on extracted parasitics and
swaps to LVT the SLVT clock buffers whose sinks arrive more than 36 ps
before the latest (bound 234.3 ps against 270.3 ps): the register files'
own buffers of bank 4 and seven leaf buffers in banks 5 to 7 and the
matrix. The swap keeps footprints and wires, so the stage writes the
routed database again without routing. After it, on sign-off's SS
parasitics::

    check_clock_tree: PASS core_clk skew 35.7 ps insertion 270.3 ps over 8221 sinks,
      ref_clk skew 15.4 ps insertion 95.4 ps over 7 sinks, slow corner, SS.spef, 6_final.odb

Two earlier forms of the stage failed and are recorded here. One also put a
buffer on the bare ``scan_in[16]`` and routed it with incremental global
routing and a detailed routing run; the router took the whole block again
and stood at 767,200 violations at 30% of its first pass, and was stopped.
The next wrote the database in the session that had extracted the
parasitics, which drops the router's patches: sign-off's LVS then found 5
M2 shapes of the database missing from the GDS. The stage now times the
tree in one session and swaps the buffers on a fresh copy in another.
