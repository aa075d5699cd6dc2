.. ============================================================================
.. checks.rst   the project's own checks tried on damaged inputs
.. ============================================================================

====================================
Own checks on damaged inputs
====================================

Each check that the project writes was run once on a damaged copy of a
placed database, and failed there. The damage steps are in ``tests/cases``
and ``make check-cases`` repeats them. The runs below used the placed
databases of runs place_2 (scan, reset and Vt cases) and place_3 (targets
case).

The failing lines are given in the following table.

=========================  ====================================  ============================================================
Case                       Damage                                Failing output
=========================  ====================================  ============================================================
``scan_si_rewired``        Chain 3 skips one flip-flop           ``check_scan_shift: FAIL 3 problems; 8340 flip-flops in 17
                                                                 chains, core 99 to 550``
``scan_gate_enable_low``   One clock gate's SE tied low          ``check_scan_shift: FAIL 3 problems; ... 8956 of 8957 SE
                                                                 pins on scan_en, ... 204 mismatched``
``reset_ready_unreset``    ``req_ready``'s flip-flop loses its   ``check_reset_x: FAIL 11 problems; ... req_ready never
                           reset                                 rose``
``vt_slvt_swapped``        35% of the cells swapped to SLVT      ``check_vt_mix: FAIL SLVT share 35.00 % is above 28 %``
``targets_damaged``        Bank 3's mirrored register file       ``FAIL: bank 3 register files are not one MY and one R0``,
                           turned to R0, ``req_valid`` moved to  ``FAIL: 108 rows reach into a register file's keep-out``,
                           the south edge                        ``FAIL: pin req_valid is on south, wanted north, west half``
=========================  ====================================  ============================================================

On the undamaged place_3 database the targets, scan and Vt checks pass. The
reset check fails there as well, on ``scan_out`` in functional mode, which
stands open in ``signoff/pending`` under ``reset_x``.

The scan simulation maps every Vt flavour onto the kit's RVT cell models,
gives flip-flops and register files a 20 ps output delay, and drives both
clocks in phase. It does not test capture. The reset check drove no traffic,
so its check of ``grant_data`` while ``grant_valid`` is 1 had nothing to
judge in these runs.
