.. ============================================================================
.. checks.rst   the project's own checks tried on damaged inputs
.. ============================================================================

====================================
Own checks on damaged inputs
====================================

Each check that the project writes was run once on a damaged copy of a
database, and failed there. The damage steps are in ``tests/cases`` and
``make check-cases`` repeats them. The scan and Vt cases used the placed
database of run place_2, and the targets case that of run place_3. The reset
case was run again on a placed database with gated scan outputs, after its
testbench was given traffic. The clock case used the clock tree trial
database, a tree built on a placed database with the register files hung on
the register tree.

``make check-cases`` was then run again on the placed database of run
full_1 and on its clock tree database, with the checks as committed at
173d68c and later. Every case failed as intended there, with the failing
lines below.

================================  ============================================================
Case                              Failing output on run full_1
================================  ============================================================
``scan_si_rewired``               ``check_scan_shift: FAIL 3 problems; 7777 flip-flops in 17
                                  chains, core 99 to 512, reference 5, 6 off-chain reset
                                  stages``
``scan_gate_enable_low``          ``check_scan_shift: FAIL 4 problems; ... 8324 of 8325 SE
                                  pins on scan_en, ... 303 mismatched``
``scan_out_gate_rewired``         ``check_scan_shift: FAIL 1 problems; ...`` with ``chain 5
                                  after ... position 512 reaches 0 scan inputs or outputs``
                                  (the gate ahead of ``scan_out[5]`` takes ``scan_en``
                                  instead of ``test_mode``)
``reset_ready_unreset``           ``check_reset_x: FAIL 5 problems; ... req_ready up never ...
                                  0 records and 0 reports sent, 0 grant beats``
``vt_slvt_swapped``               ``check_vt_mix: FAIL SLVT share 35.00 % is above 28 %``
``clock_leaf_delayed``            ``check_clock_tree: FAIL core_clk skew 261.0 ps is above 40
                                  ps``
``targets_damaged``               ``TARGETS FAIL (3)``: register file orientation, rows in a
                                  keep-out, ``req_valid`` on the south edge
================================  ============================================================

The failing lines of the first runs are given in the following table.

=========================  ====================================  ============================================================
Case                       Damage                                Failing output
=========================  ====================================  ============================================================
``scan_si_rewired``        Chain 3 skips one flip-flop           ``check_scan_shift: FAIL 3 problems; 8340 flip-flops in 17
                                                                 chains, core 99 to 550``
``scan_gate_enable_low``   One clock gate's SE tied low          ``check_scan_shift: FAIL 3 problems; ... 8956 of 8957 SE
                                                                 pins on scan_en, ... 204 mismatched``
``reset_ready_unreset``    ``req_ready``'s flip-flop loses its   ``check_reset_x: FAIL 5 problems; 1 of 20 control outputs
                           reset                                 ever X or Z ... req_ready up never ... 0 records and 0
                                                                 reports sent, 0 grant beats``
``vt_slvt_swapped``        35% of the cells swapped to SLVT      ``check_vt_mix: FAIL SLVT share 35.00 % is above 28 %``
``targets_damaged``        Bank 3's mirrored register file       ``FAIL: bank 3 register files are not one MY and one R0``,
                           turned to R0, ``req_valid`` moved to  ``FAIL: 108 rows reach into a register file's keep-out``,
                           the south edge                        ``FAIL: pin req_valid is on south, wanted north, west half``
``clock_leaf_delayed``     Eight ``BUFx2`` in front of the core  ``check_clock_tree: FAIL core_clk skew 241.7 ps is above 40
                           clock leaf with the most sinks        ps; core_clk insertion delay 548.8 ps is above 300 ps``
=========================  ====================================  ============================================================

The clock tree trial database already misses the skew target (see below), so
the clock case must report a ``core_clk`` skew of 100 ps or more. The five
latest sinks it listed were all on the delayed leaf
(``clknet_leaf_511_core_clk_regs``, 16 sinks).

Undamaged databases
===================

The results on the undamaged databases are given in the following table.

====================  ==========================  ======  ==========================================================
Check                 Database                    Result  Figures
====================  ==========================  ======  ==========================================================
``check_clock_tree``  Clock tree trial            FAIL    ``core_clk`` skew 45.0 ps, insertion delay 352.1 ps over
                                                          8,787 flip-flop and 32 register file clock pins.
                                                          ``ref_clk`` skew 0.2 ps, insertion delay 57.3 ps over 7
                                                          flip-flops.
``check_reset_x``     Placed, gated scan outputs  PASS    0 of 20 control outputs X or Z in 413 core clocks.
                                                          ``req_ready`` and ``arr_ready`` up 67 clocks after
                                                          release. 41 records and 4 reports sent, 53 grant beats
                                                          holding 96 grant words.
``check_scan_shift``  Placed, gated scan outputs  PASS    8,790 flip-flops in 17 chains, core 549 to 550,
                                                          reference 5. 650 shifts, 2,277 bits compared, none
                                                          mismatched.
====================  ==========================  ======  ==========================================================

On the clock tree trial database the latest ``core_clk`` sinks are register
file clock pins (``g_bank[2]``'s request memory at 352.1 ps), and the
earliest are flip-flops of ``g_bank[6]`` at 307.1 ps. The driving cell on the
``core_clk`` port accounts for 53.5 ps of every arrival.
``report_clock_skew`` gave 159.9 ps of setup skew for ``core_clk``, between a
flip-flop and a clock gate, with 40 ps of uncertainty included.

The scan outputs of this database pass through an AND gate with
``test_mode``. The scan check follows a chain through buffers, inverters and
an AND gate whose other input is driven from ``test_mode``. The same stimulus on the RTL gave the same 53
grant beats and 96 words as the netlist.

On the undamaged place_3 database the targets, scan and Vt checks pass. The
reset check fails there, on ``scan_out`` in functional mode, which stands
open in ``signoff/pending`` under ``reset_x``.

What the checks judge
=====================

The clock check takes the late arrival of the rising edge at every
flip-flop clock pin and at both clock pins of every register file, at the
slow corner alone, under the functional constraints read after the tree.
The arrivals therefore include the 5% late derate and the port's driving
cell. Insertion delay is the latest arrival, and skew is the latest less the
earliest arrival of the clock. Clock gates are not counted as sinks. Without
a SPEF file the clock wires are estimated on M5 from the placement, and that
is how every figure above was taken, apart from the final database of run
full_3 below.
The check does not judge hold, slew or the tree's shape, and it judges the
fast corner only through the register file window below.

The reset check holds both resets, releases them and samples ``req_ready``,
``arr_ready``, ``grant_valid`` and ``scan_out`` on every core clock. Once
``req_ready`` is up it writes ``CHIP_ID``, and ``RATE`` (two credits a tick)
and ``CAP`` (16) of ports 0, 5, 10 and 15. It then sends 32 credit requests
of 3 credits from sources 0 to 7 to those ports, and 4 arrival reports once
8 grant words have left. It fails on an unknown control output, on an
unknown ``grant_data`` bit in a beat with ``grant_valid`` high, on a ready
that never rises, on a record or report not transferred, and when no grant
beat is seen. It does not compare the grant words with the model, and it
samples ``scan_out`` only with ``test_mode`` low.

The scan simulation maps every Vt flavour onto the kit's RVT cell models,
gives flip-flops and register files a 20 ps output delay, and drives both
clocks in phase. It does not test capture.

Final database of run full_3
============================

The own checks were run on the final database of run full_3 after its
routing ECO stage (commit e38b2c7), with the chain map written after the
tree, and the clock tree check with the SS parasitics that the third whole
sign-off run extracted::

    check_scan_shift: PASS 8190 flip-flops in 17 chains, core 511 to 512, reference 5,
      6 off-chain reset stages, 8325 of 8325 SE pins on scan_en, 612 shifts,
      2231 bits compared, 0 mismatched, 6_final.odb
    check_reset_x: PASS 0 of 20 control outputs ever X or Z in 413 core clocks sampled,
      req_ready up 67 and arr_ready up 67 clocks after release, 41 records and
      4 reports sent, 53 grant beats with 96 words, 6_final.odb
    check_vt_mix: PASS SLVT 2.24 % (limit 28 %), LVT 95.57 %, RVT 2.19 % of 68502
      placed standard cells, 6_final.odb
    TARGETS PASS (outline 182.250 x 121.500 um, utilization 52.3% outside the
      macros, 60.9% with them, 0 of 414 pins off their side, top layer M7)
    check_clock_tree: PASS core_clk skew 35.7 ps insertion 270.3 ps over 8221 sinks,
      ref_clk skew 15.4 ps insertion 95.4 ps over 7 sinks, slow corner, SS.spef,
      6_final.odb

Before the ECO stage, the same clock tree check on the same parasitics
failed on skew (43.0 ps, the register files of bank 4 at 227.3 ps against
flip-flops of bank 6 at 270.3 ps), which is what the stage was written for.
The damage cases were not run again on these databases.

Final database of run full_4
============================

``make signoff`` ran the own checks on the final database of run full_4
after its whole sign-off run, with the chain map written after the tree
and the clock tree check on the SS parasitics that the run extracted. The
four-state reset check now also compares every grant beat with an RTL run
of the same stimulus::

    check_scan_shift: PASS 8190 flip-flops in 17 chains, core 511 to 512, reference 5,
      6 off-chain reset stages, 8325 of 8325 SE pins on scan_en, 612 shifts,
      2231 bits compared, 0 mismatched, 6_final.odb
    check_reset_x: PASS 0 of 20 control outputs ever X or Z in 413 core clocks sampled,
      req_ready up 67 and arr_ready up 67 clocks after release, 41 records and
      4 reports sent, 53 grant beats with 96 words as in the RTL run (53 beats,
      96 words), 6_final.odb
    check_vt_mix: PASS SLVT 2.24 % (limit 28 %), LVT 95.69 %, RVT 2.08 % of 68441
      placed standard cells, 6_final.odb
    TARGETS PASS (utilization 52.3% outside the macros, 60.9% with them)
    check_clock_tree: PASS core_clk skew 34.5 ps insertion 268.2 ps over 8221 sinks,
      ref_clk skew 8.9 ps insertion 91.3 ps over 7 sinks, slow corner, SS.spef,
      6_final.odb

The damaged-input case of each check was run inside the same sign-off run,
as its ``faults`` check, and each made its check fail (``signoff.rst``).

Register file clock window
==========================

From release 1.1 each register file clock pin (``rclk`` and ``wclk`` of the
16 register files) sits behind its own ``ICGx4`` clock gate. No such pin
may arrive later than at release 1.0 at SS or FF, nor more than 5.0 ps
earlier at SS. The release 1.0 figures are committed as generated tables,
one per revision, written by ``scripts/regfile_clock_arrivals.tcl`` (one
OpenROAD session a corner, with that corner's Liberty alone and the
functional constraints read after the tree) and merged by
``scripts/regfile_clock_table.py`` (``make regfile-arrivals``, which gives
the base table again byte for byte). The register file has a typical view
only, so the figures are estimates.

The tables' figures are given below, in ps of late rising arrival.

=======================================  ========  ===================  ===================
Table                                    Run       SS min, mean, max    FF min, mean, max
=======================================  ========  ===================  ===================
``regfile_clock_1_0_base.csv``           full_5    233.8, 238.1, 243.3  146.9, 150.1, 153.6
``regfile_clock_1_0_priority.csv``       drop_5    241.7, 245.0, 249.0  151.8, 154.5, 158.2
=======================================  ========  ===================  ===================

Both were taken on the final database with the SS and FF parasitics of the
run's sign-off. Sign-off extracts one RC corner, so its ``FF.spef`` equals
its ``SS.spef`` byte for byte, and the FF figures are fast cells on the same
wires. On run full_5's clock tree database the placement estimate gave
every pin 27.5 to 32.7 ps later than the final figure at SS (mean 29.9), and
13.5 to 18.5 ps later at FF (mean 15.5).

With ``CHECK_ARRIVALS`` naming a table and ``CHECK_CORNER`` set to SS or FF,
the clock check prints each pin's arrival, its release 1.0 figure, the
difference and the clock gate ahead of it, and fails on a pin outside the
window, on a pin without an arrival and on a pin missing from either side.
Figures are rounded to 0.01 ps as in the table. The check also lists the
clock gates among the tree cells and keeps their clock pins out of the
sinks. The final checks of both revisions run it at SS and at FF against
their own table. Run full_5's final database passes at both corners against
its table with every difference 0.00, and so does run drop_5's against the
drop's table.

``tests/cases/run_window_case.py`` first checks that the undamaged final
database passes at both corners, then runs each case below, which must
fail. The cases were run on run full_5's final database, once against the
committed table and once against a table taken from the same database.

==============================  ==============================================  =============================================
Case                            Damage                                          Failing line
==============================  ==============================================  =============================================
``regfile_clock_delayed``       A ``BUFx12`` ahead of one ``rclk``, at SS       ``... rclk arrives 35.47 ps later than at
                                                                                release 1.0 at SS``
``regfile_clock_delayed_ff``    The same, at FF                                 ``... rclk arrives 18.06 ps later than at
                                                                                release 1.0 at FF``
``regfile_clock_cut``           One ``wclk`` taken off its clock net            ``... wclk has no arrival``
``arrivals_shifted``            One pin 10 ps later in the table at SS          ``... arrives 10.00 ps earlier than at release
                                                                                1.0 at SS, more than 5.0 ps``
``arrivals_rows``               One row removed, one foreign row added          ``... has no release 1.0 figure``, ``... is no
                                                                                register file clock pin of the database``
``arrivals_header``             Header renamed                                  ``... is not the header pin,ss_ps,ff_ps``
``arrivals_unparsed``           An SS figure that is no number                  ``unparsed line ...``
``arrivals_duplicate``          A row listed twice                              ``unparsed line ...``
``arrivals_empty``              Every row removed                               ``no pin in ...``
``arrivals_corner_unknown``     ``CHECK_CORNER=TT``                             ``corner TT is neither SS nor FF``
==============================  ==============================================  =============================================

In the SS case the delayed pin becomes the latest sink, so the skew limit
fails as well (41.2 ps). With a ``BUFx2`` instead, the first run of the
cases, the pin was 118.8 ps late at SS and 49.2 ps at FF.

Clock gate latches in the reset check
=====================================

The kit's gate models hold their state in the latch primitive
``altos_latch``, which has no initial value, and nothing in the testbench,
the netlist or the cell models forces one. In the netlist run every gate
latch is transparent while ``core_clk`` is low and its enable is unknown
until reset, so the run cannot show a power-up value. Before that run the
reset check therefore simulates each gate model in use alone, with its
latch closed and a known enable, where the latch can only show its power-up
value, and fails if it is known or if a source of the run holds ``force``
or ``$deposit``. ``tests/cases/reset_gate_latch_initialized.py`` runs the
check against a copy of the kit's models in which the latch starts at 0
(``initial``), or in which the first gate model forces its latch
(``force``). Both fail on run full_5's final database::

    135 clock gate latches of ICGx1_ASAP7_75t_R power up at 0, not unknown
    ...asap7sc7p5t_SEQ_RVT_TT_220101.v line 940 forces a value: initial force int_fwire_IQ = 1'b1;

Release 1.1 placed database
===========================

The reset and scan checks were run on a copy of a release 1.1 placed
database with its chain map, built outside this branch from the gated RTL
and not yet a named run. It holds 135 ``ICGx1`` gates and the register
files' 32 ``ICGx8DC`` gates. The checks of the merged tree gave::

    check_reset_x: PASS 167 clock gate latches unknown at power-up, 0 of 20 control
      outputs ever X or Z in 413 core clocks sampled, req_ready up 67 and arr_ready
      up 67 clocks after release, 41 records and 4 reports sent, 53 grant beats with
      96 words as in the RTL run (53 beats, 96 words), 3_place.odb
    check_scan_shift: PASS 8190 flip-flops in 17 chains, core 511 to 512, reference 5,
      6 off-chain reset stages, 8357 of 8357 SE pins on scan_en (32 register file
      clock gates), 612 shifts, 2231 bits compared, 0 mismatched, 3_place.odb

An earlier placed database of the same build, with ``ICGx4`` gates, gave the
same figures.

No release 1.1 final database of either revision existed, so the clock
window and the scan check on final netlists were not run on release 1.1.
On the final databases of runs full_5 and drop_5 the reset check passes with
135 gate latches unknown at power-up, and the scan check with no register
file clock gate.

