.. ============================================================================
.. drop_trial_2.rst   area trials of the priority drop to global routing
.. ============================================================================

===================================================
Run drop_trial_2: the drop's area to global routing
===================================================

The priority matching drop, with the enable in its own register (design
review D3) and the two-level pointer rule (D1), was taken from a patched
copy through the clock tree and global routing in the frozen outline,
pins, macro placement and power grid, by
``make -f eco/drop.mk drop-source drop-grt`` at 4 threads: T1 from commit
bd11281, and T2 and T3 from commit 64ec253 with that commit's
``eco/priority_matching_flow.patch`` (T2 without its fence change). The
variants ran side by side on a shared machine, so run times do not compare
with the base's runs. The global-route report failed on an option of its
own in the flow target and was run by hand on each ``5_1_grt.odb`` after
the fix of commit a9db4fa.

===========  ==============================================================
Trial        Change against the patch alone
===========  ==============================================================
T1           None. Centre fence of the base, 4,520 um2
T2           Banks, pacers, ingest and configuration registers mapped by
             ABC's area mapper (``amap``) ahead of the flow's delay script
T3           T2, and the centre fence grown to 5,972 um2
===========  ==============================================================

T2 was stopped during its clock tree once its placement had shown the
banks' timing loss. Figures at floorplan are from
``floorplan_summary.txt``, at placement from ``place_summary.txt`` (slow
corner, placement parasitics), and at global routing from
``flow/scripts/report_grt.tcl`` (worst of both corners, global-route
parasitics, the tree built).

=====================================  ==========  ==========  ==========
Figure                                 T1          T2          T3
=====================================  ==========  ==========  ==========
Synthesized area (um2)                 9,516.0     8,779.4     8,779.4
Utilization at floorplan               60.1%       55.8%       55.8%
Placed cells                           79,216      72,909      73,848
Utilization at placement               58.2%       53.7%       54.1%
Centre fence (um2)                     4,520       4,520       5,972
Centre density at placement            73.6%       73.5%       56.1%
Setup WNS at placement (ps)            +110.0      +0.7        +0.4
Matcher phases at placement (ps)       +134.5      +135.0      +49.2
Setup WNS at global routing (ps)       +27.0       n/r         +0.4
Hold WNS at global routing (ps)        +9.5        n/r         +10.0
Matcher phases at global routing (ps)  +54.9       n/r         +2.4
Overflow at global routing             0           n/r         0
Wire length (um)                       595,728     n/r         597,717
Utilization at global routing          60.6%       n/r         56.5%
=====================================  ==========  ==========  ==========

1. Leaner drop
==============

The drop adds 1,335 um2 at synthesis against the base (9,516.0 against
8,181.2 um2 in T1), of which the matcher takes 945 um2 and the matrix's
high-priority plane 369 um2. The grant arbiters went from 262 to 481 cells
each and the accept arbiters from 123 to 269. A grant arbiter synthesized
alone with the flow's delay script took 25.2 um2 in the base, 46.8 um2 in
the drop, and 49.7 um2 when the two levels were arbitrated side by side and
selected at the output, so that form was not taken. The first version of
the accept arbiter, which selects the level ahead of a single arbiter,
saves 832 cells but left the matcher phases 96.2 ps at placement (run
drop_trial) against the 100 ps that the block specification keeps at
placement. No leaner form that keeps the function was found, and the patch
stands.

2. Area recovery off the matcher loop
=====================================

ABC's area mapper took 737 um2 off the synthesized area (T2): 346 um2 in
the banks, 357 um2 in the pacers and 33 um2 in the ingest. It cost the
banks' register file paths about 200 ps: the path from the request
memory's read data to the credit memory's write data fell from over 200 ps
of slack (T1) to 4.8 ps, and the tick to the pacers' buckets from 183.4 ps
to 0.7 ps after repair. The banks, the ingest and the configuration
registers therefore keep the flow's delay script. The pacers alone were
then mapped by a delay-bounded area map (``map -D 1250``) in trials of one
module: 37.0 um2 a pacer against 58.1 um2, with ABC's critical path at
787 ps against 659 ps (``amap`` gave 35.8 um2 and 1,036 ps). That mapping
is the drop's synthesis (``flow/scripts/synth_area.tcl``) and saves about
337 um2.

3. Regions
==========

A larger centre fence lowers the centre's density but lengthens the
arbiters' wires: at 5,972 um2 (T3) the matcher phases kept 49.2 ps at
placement and 2.4 ps at global routing, against 134.5 ps and 54.9 ps at
the base's 4,520 um2 (T1), whose centre at 73.6% routed globally without
overflow. The fence therefore keeps the base's size. The drop's logic lies
in the centre at about 74%, and the rest of the block is near 52%.

4. Open
=======

The whole block stays above 56% at floorplan (about 58% with the pacers'
mapping, estimated from T1 and the module trials), because the drop is
about 2.6 times the 520 um2 kept for it and the banks cannot be mapped
for area without losing their register file paths. The centre region is
near 74% against about 52%, for the matcher's timing. Both figures are
listed with their cause in the block specification, section 9, and the
full run of the drop gives the measured values. T1's worst setup path at
global routing was a grant packer clock gate enable (27.0 ps), and T3's a
bank's written credit (0.4 ps).
