.. ============================================================================
.. gate_trial.rst   register-file clock gates on the tree, trials 1 to 12
.. ============================================================================

===============================================
Run gate_trial: register-file gates on the tree
===============================================

Release 1.1 puts a clock gate ahead of each of the 32 register-file clock
pins. Each pin must arrive no later than in release 1.0 at SS and FF, and
no more than 5 ps earlier at SS, against the tables
``runs/regfile_clock_1_0_base.csv`` and ``_priority.csv`` (sign-off's
parasitics of runs full_5 and drop_5). The base revision was synthesized,
placed and put through ``make cts`` eleven times on 2026-12-21, at 6 to 8 threads,
with the tree stage changed between trials. Figures are the slow corner's
on the placement estimate after the tree, with release 1.0's pins taken
29.9 ps later than their sign-off figure, which is how far the estimate of
run full_5's tree database read above sign-off's extraction on these pins
(27.5 to 32.7 ps). Release 1.0's tree database reads 32.0 ps of skew and
294.0 ps of insertion delay on the same estimate, and 34.5 and 268.2 ps in
sign-off's extraction.

Gate delay
==========

The first trial hung an ``ICGx4_ASAP7_75t_R`` where 1.0's ``BUFx12`` had
stood, two levels above the nearest leaf. Every pin came 4 to 40 ps late.
One gate drives one pin of about 25 fF, and its clock to output delay was
76 to 94 ps, against about 30 ps for the buffer that drove both pins.
The same 32 gates swapped in one session gave the following delays, from
which the strength was chosen.

=========================  ================
Gate                       Delay (ps)
=========================  ================
``ICGx4``, RVT             76.2 to 94.0
``ICGx4``, LVT             58.7 to 68.7
``ICGx4``, SLVT            48.1 to 54.6
``ICGx5``, SLVT            45.1 to 53.0
``ICGx8DC``, SLVT          29.4 to 34.8
=========================  ================

All gates at that tap as ``ICGx8DC`` in SLVT put the pins at -11.2 to
+4.3 ps from 1.0's, and as ``ICGx4`` in SLVT at +0.8 to +10.5 ps. The RTL
wrapper takes ``ICGx8DC`` (``DRIVE`` 8).

Trials
======

The trials are given in the following table. A pin is outside when it is
later than 1.0 or more than 5 ps earlier.

=====  ==============================================  =======  =====  =========
Trial  Tree stage                                      Pins     Skew   Insertion
                                                       outside  (ps)   (ps)
=====  ==============================================  =======  =====  =========
2      Each gate at tap level 2 or 3 as one of five    21       n/k    n/k
       cells, all gates tried at once per choice,
       then up to 15 um of output wire
3      Level 2 in three flavours, a late gate tried    11       n/k    n/k
       at level 3 in three flavours, then up to
       10 um of output wire
4      As 3, a late gate at level 3 as a weaker        16       n/k    n/k
       gate, and up to 15 um of wire
5      Level 2 in three flavours, then up to 10 um     7        40.4   302.7
       of output wire for an early pin
6      As 5, the taps' ``BUFx12`` as ``BUFx16f``, and  9        38.1   297.7
       gated branches delayed no later than the
       latest free flip-flop
7      As 6, gates chosen after detailed placement     6        38.0   297.7
       and legalized after each wire step
8      As 7, the 28 latest leaf buffers as             6        39.2   298.9
       ``BUFx16f``
9      As 7 without wire, each gate one of four        0        37.1   297.9
       strengths of the DC family in three flavours
=====  ==============================================  =======  =====  =========

A gate moved a level up makes its pin about 45 ps earlier, but its wire
and clock pin load the upper net, which has up to 15 loads, and every pin
and leaf below it comes later. In trial 4 three gates moved up made the
pins of banks 2 and 3 later by 4 to 8 ps. So every gate stays at the tap of
1.0's buffer.

The two gates of a register file put 11.8 fF of clock pins on their tap
net, where the buffer put 1.2 fF, and the tree builder never saw that
load. On trial 5's tree the latest flip-flop read 302.7 ps with the gates,
298.7 ps with ``ICGx4`` gates or with the gates taken off, and 298.7 ps with
the ten tap drivers as ``BUFx16f``, while ``BUFx24`` gave 301.9 ps. The tap
drivers have been ``BUFx16f`` since trial 6. In trial 6 the delay buffers
ahead of gated branches, rounded to whole 16 ps buffers, had made those
branches the latest sinks (config registers at 298.7 ps), so a branch is
now delayed only while its latest flip-flop stays no later than the
latest free one.

Output wire proved a poor control. Detailed placement after the choice
moved gates by up to 7 um in the narrow channel between facing register
files, whose rclk and wclk pins lie 0.1 um apart, and the placement
estimate of a net is dropped when a cell on it is swapped until the next
estimate, which misled one check of trial 7 outside the flow. Trial 8's
larger leaf buffers loaded their parent nets and made the skew worse, so
that change was dropped.

The DC family (``ICGx4DC``, ``ICGx5p33DC``, ``ICGx6p67DC``, ``ICGx8DC``) has
one footprint and identical pins and obstructions in every strength and
flavour in the kit's LEF, so a gate takes any of the 12 where it stands,
before routing and after it. In trial 9 each choice was tried on all gates
at once and each gate took the one nearest 1.0's arrival less 2 ps. All 32
pins landed at -3.4 to -0.4 ps on the estimate, with 11
``ICGx5p33DC`` (SLVT), 16 ``ICGx6p67DC`` (8 LVT, 8 SLVT) and 5 ``ICGx8DC``.
The routing ECO stage makes the same choice again on its own extraction,
which gave exactly sign-off's arrivals on these pins for run full_5's
routed database. A trial of that step on trial 9's tree, with the estimate
written as SPEF, found every pin inside its window and swapped 8 gates.

The read gates' enables are timed on the built tree. The worst is bank 4's
credit file, from ``u_matcher/phase[2]``, at +428.5 ps at SS::

    g_bank[4].u_bank_pipeline/u_credit_memory/u_read_gate/g_x8.u_clock_gate_cell/ENA (ICGx6p67DC_ASAP7_75t_L) 1323.0  894.4  428.5 (MET)

The drop
========

The drop's first tree in run drop_6 (commit a1496b7) left 18 of its 32
pins later than release 1.0, by up to 18.8 ps on the estimate, and its
skew at 45.0 ps against 29.2 ps for release 1.0's drop on the same
estimate. Its tree came out about 4 ps later than 1.0's at the root and up
to 8 ps later two levels above the leaves, and the nearest leaves of four
register files shared one tap net, so that eight gates loaded it. Its
leaves became the latest sinks (307.6 ps). On a copy of that database,
offline in one OpenROAD session, the following changes were measured
(estimate, gates ``ICGx8DC`` in SLVT unless chosen).

======================================================  =====  ====  ===========
Change                                                  Late   Max   Sinks, min
                                                        pins   (ps)  and max (ps)
======================================================  =====  ====  ===========
As built                                                18     18.8  255.3, 307.6
Each gate on the nearest tap net of its level           12     9.4   n/k
At most 4 gates a tap net, then the strength choice     9      7.7   262.5, 301.6
At most 2 gates a tap net, then the strength choice     9      14.2  262.6, 300.8
The 9 late gates a level up, then the strength choice   13     16.3  n/k
Root and upper tree buffers as ``BUFx16f``              2      4.5   241.0, 305.4
======================================================  =====  ====  ===========

A gate moved a level up makes later the pins and leaves under the net it
loads, as in trial 4. Faster upper levels make the register-file pins
earlier but leave the latest sinks, which hang under the tap nets, where
they were, so the skew grows. The flow now limits a tap net to four gates
(commit b22a421), which leaves the base's tree as it was (at most four a
net), and the drop's tree was built again with it in run drop_6: 14 pins
late by up to 8.8 ps on the estimate, and 43.9 ps of skew, with bank 0's
leaves the latest (306.5 ps) under a net of four gates. Commit bac5eeb
replaced that limit, along with the ``BUFx16f`` tap drivers, by the buffer
of trials 10 and 11.

Trials 10 and 11: the buffer kept
==================================

In run full_6 the gates hung on the tap nets left bank 6's pins 12.7 ps
late at SS after routing (``runs/full_6.rst``): the routed branch of its tap
net into the channel between the two register files took 37.1 ps against
18.9 ps on the estimate, with four gates' clock pins (23.6 fF) at its end.
So each register file keeps release 1.0's own ``BUFx12``, and the buffer
drives the file's two gates beside it, which puts 1.2 fF at the end of the
branch again.

=====  =========================================  =======  =====  =========
Trial  Tree stage                                 Pins     Skew   Insertion
                                                  outside  (ps)   (ps)
=====  =========================================  =======  =====  =========
10     Buffer two levels above the leaf, as in    32 late  n/k    n/k
       1.0, driving the two gates
11     Buffer three levels above the leaf         4 late   35.9   298.9
=====  =========================================  =======  =====  =========

In trial 10 the buffer took 27.7 ps and the gate 27.3 ps, so every pin came
about 14 ps late. A level higher (commit bac5eeb), four pins of bank 2 are
0.5 to 1.9 ps late in the fastest gate and the rest within their window.
The drop's tree with the same stage, built on the placement of the same
commit in the working build, put 16 pins 0.3 to 3.4 ps late in the fastest
gate and read 38.5 ps of skew, against 45.0 ps for its first tree and
29.2 ps for release 1.0's drop. As ``BUFx16f`` the buffer made the pins 2
to 3 ps earlier but loaded the upper nets with 2.3 fF each, and the latest
sinks came 3.1 ps later, so the buffer stays a ``BUFx12``.

Run full_7: trial 11 routed
===========================

The base's database of trial 11 (commit bac5eeb, in the working build, at
6 threads and the router at 12) was routed and taken through the routing
ECO stage and the final stage, without views or a sign-off run. The
clock check read the ECO stage's extraction, which gave sign-off's
arrivals on these pins exactly in release 1.0::

    insertion delay 276.2 ps (limit 300), skew 44.1 ps (limit 40)
    latest       276.2 ps  u_grant_packer/g_entry[43].word[2]$_DFF_P_/CLK  (clknet_2_2__leaf_u_grant_packer/entry_clock[43])

The latest sink came 13 ps earlier than in run full_6, but 12 register-file
pins were still late at SS after the ECO stage's own choice: bank 6 by 7.8
to 8.3 ps, bank 7 by 4.9 to 9.9 ps and bank 2 by 0.7 to 1.8 ps, all already
in the fastest gate, and at FF the same 12 pins by up to 10.6 ps. The ECO
stage read setup at +39.1 ps and hold at +3.7 ps. The branches to banks 6
and 7, which lie on the east side, ran later after routing than on the
estimate, as bank 6's did in run full_6, and this was not yet analysed.

Why banks 6 and 7 came late
===========================

Run full_7's tree database (estimate, slow corner) and its final database
with the final stage's extraction were read in two OpenROAD sessions, and
each register-file pin's clock path was split into its wires and cells.
Only one part differed by more than 5 ps: the wire of tree net
``clknet_3_7_0_core_clk_regs`` into the register-file buffers of banks 6
and 7.

=============================================  ==========  =========  =========
Part of the path                               Bank        Estimate   Extracted
                                                           (ps)       (ps)
=============================================  ==========  =========  =========
Tree net wire into the register-file buffer    0, credit   8.7        6.9
Tree net wire into the register-file buffer    2, credit   14.6       14.3
Tree net wire into the register-file buffer    6, credit   8.1        22.8
Tree net wire into the register-file buffer    7, credit   7.8        18.4
Register-file buffer                           6, credit   31.9       36.8
=============================================  ==========  =========  =========

The estimate read 27.9 to 32.0 ps above the extraction on the pins of
banks 0 to 5, and only 19.6 to 23.2 ps on those of banks 6 and 7. The
routed net starts at its driver west of bank 7's credit register file,
runs north on M5 to two of its other sinks at y = 98.4 um, east on M4 above
the register files, and south on M5 through the channel to bank 7's
buffers at y = 88.6 um and on to bank 6's at y = 58.4 um: about 85 um to
bank 6's buffers, against 39 um in a straight line. The router's Steiner
tree shares the branch with the net's other sinks and goes round the
macro between the driver and the channel, which the estimate does not see.
The global route's estimate of the same database saw the detour (banks 6
and 7 read 38.5 to 44.0 ps above the extraction), but read banks 0 to 5
at 34.2 to 40.4 ps, as wide a spread, so choosing the gates there would
not have settled it either.

Trial 12: the buffer beside the tree
====================================

On run full_7's tree database, in one session with every register file
changed at once, the pins' range was measured against 1.0's arrival (on
the estimate, less 29.9 ps) between the fastest choice (buffer and gate in
SLVT, ``ICGx8DC``) and the slowest (both in RVT, ``ICGx4DC``). The
buffer's LVT and RVT flavours make a pin about 6.7 and 17.6 ps later.

==========================================  ==============  ==============  ==========
Register-file buffer                        Fastest (ps)    Slowest (ps)    Latest
                                                                            flop (ps)
==========================================  ==============  ==============  ==========
Three levels above the leaf, beside the     -10.7 to +0.7   +43.1 to +57.8  298.9
macro (run full_7)
Four levels above, beside the macro         -35.5 to -20.6  +22.3 to +39.5  313.5
Four levels above, beside the tree buffer   -41.1 to -19.8  +14.5 to +40.2  298.9
==========================================  ==============  ==============  ==========

Beside the macro, eight long branches on each of the two level-1 nets made
every flip-flop below them 14.6 ps later. Beside the level-1 driver, the
buffer puts one short branch on the tree net and drives its own net of
three pins to the gates, which the router takes by the shortest way round
the macros; the tree's flip-flops stay where they were. Commit e2ea58e
takes that stage: the buffer four levels above the nearest leaf, beside
the tree buffer that drives that net, and the buffer's flavour chosen
with the gates' strength and flavour, on the estimate after the tree and
again in the routing ECO stage on extracted wires, where a new pass times
the fast corner alone and chooses from both corners (no later than 1.0 at
FF, the window at SS).

The same commit takes the latest gated branches down in the ECO stage.
Run full_7's latest sinks were flip-flops behind two entry gates of the
grant packer and their delay buffers (276.2 ps), above the latest free
flip-flop (272.8 ps). A gated branch whose latest sink lies above the
earliest register-file target less the aim plus the skew goal of 36 ps,
or above the latest free sink if that is later, now gets its delay
buffers, then its gate, in a faster flavour of the same footprint. The
ECO stage's analysis and register-file passes were run on a copy of run
full_7's routed database: three branches came down (entry gate 43 from
276.2 to 271.1 ps, entry gate 22 from 274.5 to 269.2 ps, a rate gate of
the configuration registers from 273.0 to 267.6 ps) to the bound of
272.8 ps, and the register-file pass found the same 12 pins of full_7's
structure outside their window in the fastest choice, with the other 20
at -6.5 to -1.8 ps at FF.

Trial 12's tree (commit e2ea58e, working build, 8 threads, floorplan and
placement made again with the base's pins from release 1.0) put every
register-file buffer 33.9 to 78.3 um from its pins, and all 32 pins inside
their window on the estimate in choices with room both ways (bank 6 in
``BUFx12`` RVT and ``ICGx6p67DC`` RVT, for instance). On the estimate at SS:

=========================  =======================  =======================
Figure                     Base                     Drop
=========================  =======================  =======================
Pins outside the window    0                        0
Flip-flops (ps)            267.6 to 296.6           274.5 to 304.5
Register-file pins (ps)    262.3 to 272.8           262.0 to 270.2
Skew over all sinks (ps)   34.3                     42.5
Setup, hold (ps)           +77.8, +18.7             +46.2, +20.2
=========================  =======================  =======================

The worst read-gate enable on the base's tree is bank 2's request file at
+344.3 ps. The latest sinks of both revisions on the estimate are again
flip-flops behind entry gates of the grant packer, which the ECO stage
now takes down.

Trial 12 routed
===============

Trial 12's stage was built from an empty build in runs full_8 and drop_8
(``runs/full_8.rst``). The base met review G3 at SS and FF and the skew
target (38.6 ps in run full_9, after the routing ECO stage's half-ps guard
of commit 9c8b153). The drop missed both: a leaf in the channel between
bank 0's register files, fed from the other side of a macro, made its
latest flip-flops 24.6 ps later than on the estimate (skew 52.6 ps), and
the long nets of bank 0's buffers carry about 35 ps of wire, which does not
shrink at FF, so bank 0 came up to 5.7 ps late at FF.
