.. ============================================================================
.. clock_channels.rst   channel copies of tree buffers, trials t1 and t2
.. ============================================================================

==========================================================
Trials t1 and t2: tree buffers copied into macro channels
==========================================================

Run drop_9 missed the skew target (52.6 ps at SS) and review G3 at bank 0
(FF) and bank 5 (SS). Its latest free leaves were six tree buffers in bank
0's channel, fed by one tree buffer on the far side of a register-file
stack. The stacks block M1 to M4, so their net went round the macro.
Commit 04757e2 adds ``flow/scripts/clock_channels.tcl`` to the tree stage:
where a tree buffer's loads are all tree buffers and some of them stand
behind a macro from it, those loads get a copy of the driver placed at
their centroid and fed from the driver's input. The same commit let each
register file's buffer stand up to ``REGFILE_BUFFER_REACH`` from its gates
instead of beside its feeder.

Both trials ran synthesis to global routing (``make grt``) on 2026-12-22 at
7 threads. Figures are the slow corner's (SS) unless marked FF, read with
OpenSTA on global routing's parasitics, not sign-off's extraction; they
rest on the typical-only SRAM model and are estimates. "Free - RF min" is
the latest free flop's clock arrival less the earliest register-file clock
pin's; the skew target bounds the routed figure at 40 ps.

======  ==========  =====  ======================  ================  ==============
Trial   Revision    Reach  Channel copies          Free - RF min     Latest free
                    (um)                           (ps)              leaf (ps)
======  ==========  =====  ======================  ================  ==============
drop_9  drop        0      no                      54.3              323.3
t1      base        40     yes                     40.9              n/k
t1      drop        40     yes                     n/k               n/k
t2      base        0      yes                     33.4 (FF 34.3)    n/k
t2 D1   drop        0      yes                     44.1 (FF 39.1)    309.9
t2 D2   drop        50     yes                     44.0 (FF 43.4)    313.9
======  ==========  =====  ======================  ================  ==============

Readings:

- The copies took bank 0's six channel leaves off the top of the free tree
  in both t1 and t2: drop_9's latest free leaves (323.3 ps) were those six;
  without them its next free leaf read 309.8 ps, and t2 D1's latest reads
  309.9 ps.
- A reach of 40 um (t1) made the free tree 4 to 7 ps later: the feeder net
  ``clknet_1_0_0`` carried longer branches to the moved buffers, and the
  trunk stage to ``clkbuf_3_2_0`` went from 171.3 to 175.9 ps. The base's
  figure rose from 36.7 ps (run full_9, same estimate) to 40.9 ps.
- A reach of 50 um (t2 D2) left the slow figure where D1 has it and made the
  free tree's latest leaf 4 ps later.
- Review G3 at global routing, as the margin ``e_ff - 0.6 * e_ss`` of each
  bank's pins against release 1.0's arrivals (ps, read and write pin),
  t2 D1: bank 0 -1.2 / -5.3, bank 5 -6.7 / -5.5, bank 7 -5.4 / -2.6. Run
  drop_9 read +1.4 / +2.6 at bank 0 and +1.8 at bank 5 on the same estimate
  and failed G3 there after routing; pins at -1 or below passed.

Decision: both revisions keep the channel copies and a reach of 0
(``flow/config.mk``, commit a63cb6e onward). In drop_9 the routed free tree
read about 35 ps below its global routing figure (275.1 against 309.8 ps at the same leaves); taken alike, t2 D1 points to
a routed skew of about 35 to 37 ps. This is an estimate; only the clean
``make signoff`` run of the release commit settles it.
