.. ============================================================================
.. gate_trial.rst   register-file clock gates on the tree, trials 1 to 9
.. ============================================================================

===============================================
Run gate_trial: register-file gates on the tree
===============================================

Release 1.1 puts a clock gate ahead of each of the 32 register-file clock
pins. Each pin must arrive no later than in release 1.0 at SS and FF, and
no more than 5 ps earlier at SS, against the tables
``runs/regfile_clock_1_0_base.csv`` and ``_priority.csv`` (sign-off's
parasitics of runs full_5 and drop_5). The base revision was synthesized,
placed and put through ``make cts`` nine times on 2026-12-21, at 8 threads,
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

Left open
=========

The estimated skew of 37.1 ps is 5.1 ps above release 1.0's on the same
estimate, and 1.0's grew by 2.5 ps to sign-off, so the routed skew may come
near its 40 ps target. The drop's tree was not tried, and its offset
between estimate and sign-off (21.9 ps on run drop_5) is taken from 1.0.
The fast corner was not judged on the estimate.
