.. ============================================================================
.. signoff.rst   whole sign-off runs on the final databases
.. ============================================================================

=========================================
Whole sign-off runs
=========================================

Each run below is ``signoff run signoff/credit_scheduler.toml -j 8
--record`` from the project's root, on the final database of run full_3
(runs signoff_1 to signoff_3) or of run full_4 (signoff_4, made by
``make signoff``, and signoff_5), in both modes (``func`` and ``shift``) at SS, TT and FF.
The drop's run uses ``signoff/credit_scheduler_priority.toml`` at 12 jobs.
The figures of the last run are in ``signoff.csv``, written by the
command; since runs signoff_13 and drop_11 they are those of runs full_11
and drop_11, release 1.1's build (equal to those of runs full_10 and
drop_10),
and release 1.0's are in that file at commit 44c5ca6.

============  ==========================================  ====================================
Run           Database and constraints                    Verdict
============  ==========================================  ====================================
signoff_1     6_final of commit e47881b (no ECO)          SIGNOFF FAIL: 7 passed; 19 failed
                                                          only on their pending rows (removed
                                                          since); open: ir, drc, slack,
                                                          electrical
signoff_2     after the first ECO stage, commit e2208de   stopped after ``lvs`` failed: 5 M2
                                                          shapes of the database missing from
                                                          the GDS (the ECO's extraction had
                                                          dropped the router's patches)
signoff_3     after the ECO stage of commit e38b2c7       SIGNOFF OPEN: 24 passed; open: ir,
                                                          drc, slack, electrical
signoff_4     run full_4, configuration of b080f59        SIGNOFF OPEN: 28 passed; open:
                                                          faults (R3's fault not caught)
signoff_5     run full_4, configuration of 9664cb6        SIGNOFF PASS: 30 passed
drop_3        run drop_3, drop's configuration of         SIGNOFF FAIL: 27 passed; failed:
              0cfd6dd                                     gatesim, frozen (a pending row with
                                                          nothing left under it); open:
                                                          electrical (``drop_3.rst``)
signoff_6     run full_5, configuration of 44c5ca6        SIGNOFF PASS: 30 passed
drop_5        run drop_5, drop's configuration of         SIGNOFF PASS: 31 passed
              44c5ca6
release_1     run full_5, ``--release``, 44c5ca6          SIGNOFF PASS: 31 passed
release_1p    run drop_5, ``--release``, 44c5ca6          SIGNOFF PASS: 32 passed
signoff_8     run full_8, configuration of e2ea58e        SIGNOFF FAIL: 29 passed; failed:
                                                          rebuilt (views not committed)
drop_8        run drop_8, drop's configuration of         SIGNOFF FAIL: 30 passed; failed:
              e2ea58e                                     rebuilt
signoff_9     run full_9, configuration of 9c8b153        SIGNOFF FAIL: 28 passed; failed:
                                                          rebuilt, faults (``targets_damaged``
                                                          without the floorplan database)
drop_9        run drop_9, drop's configuration of         SIGNOFF FAIL: 30 passed; failed:
              9c8b153                                     rebuilt
signoff_10    run full_9, configuration of cb84f8b        SIGNOFF PASS: 30 passed
drop_9b       run drop_9, drop's configuration of         SIGNOFF PASS: 31 passed
              cb84f8b
signoff_11    run full_10, configuration of d6e5a97       SIGNOFF FAIL: 29 passed; failed:
                                                          rebuilt (run full_9's views)
drop_10a      run drop_10, drop's configuration of        SIGNOFF FAIL: 30 passed; failed:
              d6e5a97                                     rebuilt
signoff_12    run full_10, configuration of 7a0cc7d       SIGNOFF PASS: 30 passed
drop_10       run drop_10, drop's configuration of        SIGNOFF PASS: 31 passed
              7a0cc7d
release_2     run full_10, ``--release``, 2198420         SIGNOFF PASS: 31 passed
release_2p    run drop_10, ``--release``, 2198420         SIGNOFF PASS: 32 passed
signoff_13    run full_11, configuration of 2198420       SIGNOFF PASS: 30 passed
drop_11       run drop_11, drop's configuration of        SIGNOFF PASS: 31 passed
              2198420
release_3     run full_11, ``--release``, 2198420         SIGNOFF PASS: 31 passed
release_3p    run drop_11, ``--release``, 2198420         SIGNOFF PASS: 32 passed
============  ==========================================  ====================================

Run signoff_1
=============

Besides the rows of ``signoff/pending`` that no longer had a failure under
them, it failed on::

    electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[16]
    slack       hold/func/FF and hold/shift/FF: -6.1e-05 ns, scan_in[16] to
                u_reference_ticker/count_gray[3]$_SDFFE_PN0P_/SI
    slack       output_setup/shift/SS: -3.2602 ns, core_rst_n to grant_valid
                (also arr_ready and req_ready; TT -3.1256, FF -3.0529)
    ir          drop/VDD: 3.3749 % (at most 3), 23.6 mV at
                g_bank[1].u_bank_pipeline/u_credit_memory/u_regfile (6.34, 46.32)
    ir          drop/VSS: 6.0481 % (at most 3), 42.3 mV at
                g_bank[5].u_bank_pipeline/u_request_memory/u_regfile (175.684, 16.08)
    drc         rule/M6.W.2: 26 of 'Max. vertical width of M6 : 640nm' at (172.10, 36.76),
                (29.98, 87.16), (9.96, 36.76) and 23 more
    drc         rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite
                sides : 11nm' at (172.10, 37.54), (9.96, 37.54), (142.73, 9.54) and 4 more

The shift-mode output misses came from the constraints: the reset ports'
bound of one functional period also covered their path through the test
bypass to the ready and valid outputs, whose output delay in shift mode is
4,000 ps. The shift SDC now gives that port-to-port path 6,000 ps by a
second set_max_delay that names both ends; the early run on the placed
database passes ``sdc``, ``constrained`` and ``exceptions`` with it.

Causes read from the run's reports:

- IR drop: the register files draw 95.1 of the 113.0 mW (their
  typical-only Liberty power). Along the row at y = 28.08 um the VSS drop
  is 9 to 13 mV in the middle of the core, 21 to 26 mV at x = 8 to 56 um
  and 128 to 136 um, and 37 to 39 mV at x = 160 to 168 um, between the
  east register files, where the nearest VSS bump site is 25 um away. The
  mesh and the register files' connection to it need more metal there.
- DRC: every marker lies on a register file's via stack from its 0.12 um M5
  straps to the 1.6 um M8 straps. pdngen fills the whole M8 width, so the
  M6 pad of each stack is 1.536 um tall (M6 allows 640 nm across) and the
  M7 pad is no wider than its cuts. A row limit on that connection
  (``add_pdn_connect -max_rows``) changes the grid and needs a new run
  from floorplan.
- Electrical and FF hold: the scan ports are added by the scan stitching
  after the flow has buffered the functional ports. The other 16 scan
  inputs reached their flip-flops through hold buffers, ``scan_in[16]``
  through none.

Run signoff_3
=============

Every check passes but four, each of which has its row in
``signoff/pending``::

    SIGNOFF OPEN credit_scheduler (not signed off): 24 passed; open: ir, drc, slack,
      electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are those of run signoff_1 less the shift-mode output
misses: ``ir`` (VSS 6.0477%, VDD 3.3749%), ``drc`` (the same 33 markers),
``slack`` (hold at FF on ``scan_in[16]``, -0.061 ps, in both modes) and
``electrical`` (``scan_in[16]`` bare). ``lvs`` passes again now that the
ECO keeps the router's patches.

=========================  ==========  ==========  ==========
Figure                     SS          TT          FF
=========================  ==========  ==========  ==========
Setup slack, func (ns)     0.0575      0.2071      0.2828
Hold slack, func (ns)      0.0088      0.0047      -0.0001
Setup slack, shift (ns)    0.2514      0.4914      0.6075
=========================  ==========  ==========  ==========

Other figures of the run: 68,502 placed cells, cell area 8,845.3 um2,
utilization 60.9% with the register files, 396,622 um of signal wire and
723,907 vias, clock latency 229.6 ps and skew 33.3 ps at SS by sign-off's
measure, power 113.0 mW at TT with the functional workload (95.1 mW in the
register files, 7.7 mW clock, 2.2 mW leakage), IR drop 6.05%. The 14
figures that the command records are in ``signoff.csv``. The run started
before the outline goals were added to the configuration, so its ``goals``
check judged the workload goal only.

Run signoff_4
=============

The last step of ``make signoff`` for run full_4, with the configuration,
bench, faults and own checks of commit b080f59. Every check passes but one,
whose row stands in ``signoff/pending``::

    OPEN  faults       13 of 14 items passed, 334 s
            fail packer_room_held: no item of bench:run/test=workload went from pass to fail
    SIGNOFF OPEN credit_scheduler (not signed off): 28 passed; open: faults; not applicable:
      frozen, antenna, rebuilt, levels, record

The faults of design review R1, R2, R11, R12 and R13 each failed the bench
run named for them, and the eight damaged inputs of the own checks each
made their check fail. ``ir``, ``drc``, ``slack`` and ``electrical``, open
after signoff_3, pass: the drop is VSS 1.86% (13.0 mV) and VDD 1.66%
(11.6 mV), the deck found no marker outside the stock classes, and every
scan port meets its buffer.

=========================  ==========  ==========  ==========
Figure                     SS          TT          FF
=========================  ==========  ==========  ==========
Setup slack, func (ns)     0.0697      0.2082      0.2692
Hold slack, func (ns)      0.0210      0.0148      0.0062
Setup slack, shift (ns)    0.2357      0.4836      0.6053
=========================  ==========  ==========  ==========

The worst paths at SS (setup) and FF (hold) in each mode, read from the
run's timing reports by ``scripts/worst_paths.py``:

.. code-block:: text

    func SS setup
          69.7 ps  grant_ready -> u_grant_packer/g_entry[0].u_entry_gate/u_clock_gate_cell
          72.3 ps  grant_ready -> u_grant_packer/g_entry[4].u_entry_gate/u_clock_gate_cell
          73.5 ps  grant_ready -> u_grant_packer/g_entry[2].u_entry_gate/u_clock_gate_cell
    func FF hold
           6.2 ps  g_bank[4].u_bank_pipeline/init_row[5]$_SDFFE_PN0N_ -> g_bank[4].u_bank_pipeline/u_request_memory/u_regfile
           6.3 ps  g_bank[4].u_bank_pipeline/init_row[4]$_SDFFE_PN0N_ -> g_bank[4].u_bank_pipeline/u_request_memory/u_regfile
           6.4 ps  pause[5] -> u_matcher/pause_pin[5]$_SDFF_PN0_
    shift SS setup
         235.7 ps  core_rst_n -> u_config_registers/g_port[0].cap[5]$_DFF_P_
         235.8 ps  core_rst_n -> u_config_registers/g_port[1].depth[5]$_DFF_P_
         235.9 ps  core_rst_n -> u_config_registers/g_port[1].cap[5]$_DFF_P_
    shift FF hold
           6.2 ps  g_bank[4].u_bank_pipeline/init_row[5]$_SDFFE_PN0N_ -> g_bank[4].u_bank_pipeline/u_request_memory/u_regfile
           6.3 ps  g_bank[4].u_bank_pipeline/init_row[4]$_SDFFE_PN0N_ -> g_bank[4].u_bank_pipeline/u_request_memory/u_regfile
           6.4 ps  pause[5] -> u_matcher/pause_pin[5]$_SDFF_PN0_

Other figures of the run: 68,441 placed cells, cell area 8,842.9 um2,
utilization 60.9% with the register files, 392,969 um of signal wire,
power 113.0 mW at TT with the functional workload. The 14 figures that the
command records are in ``signoff.csv``. The own checks that ``make
signoff`` ran after it passed on the same database (``checks.rst``).

The table below compares run full_4 with run full_3 (signoff_3).

=================================  ===================  ===================
Figure                             full_3 (signoff_3)   full_4 (signoff_4)
=================================  ===================  ===================
Verdict                            OPEN, 4 items        OPEN, 1 item
Setup slack, func, SS              +57.5 ps             +69.7 ps
Hold slack, func, FF               -0.061 ps            +6.2 ps
IR drop VSS / VDD                  6.05% / 3.37%        1.86% / 1.66%
DRC markers (non-stock)            33                   0
Bare scan ports                    1                    0
Router passes, time                7, 2 h 5 min         6, 2 h 15 min
Placed cells, final                68,502               68,441
Clock skew / insertion (own)       35.7 / 270.3 ps      34.5 / 268.2 ps
=================================  ===================  ===================

Run signoff_5
=============

``make judge-base SIGNOFF_CORES=4`` at commit 9664cb6, in a clean checkout
whose build folder held run full_4's complete build. The target wrote the
hand-off views, ran the whole sign-off run with ``--record`` and then the
own checks on the final database. The database, netlist and GDS are those
of signoff_4, so timing, power, IR drop and DRC are unchanged. What changed
is the configuration and the bench: the bench run ``recovery``, the fault
``packer_room_held`` named for it, the views under ``[[rebuilt]]`` and the
supply bumps in their own file::

    PASS  faults       14 of 14 items passed, 858 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        15 of 15 items passed, 1848 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record

The 14 recorded figures equal signoff_4's. The own checks passed: scan
shift through 17 chains (612 shifts, 2,231 bits compared, none mismatched),
four-state reset, SLVT 2.24%, floorplan targets, and the clock tree (34.5 ps
of skew and 268.2 ps of insertion at SS). The command judged ``antenna``
not applicable because the kit has no antenna rules, ``frozen`` because the
base configuration freezes nothing, and ``levels`` because no register file
is a hardened block. The worst paths are those of signoff_4.


Runs signoff_6 and drop_5
=========================

The last steps of one ``make signoff`` from an empty build on a clean
clone of commit 44c5ca6 (``full_5.rst``): for each revision, the hand-off
views, the whole sign-off run with ``--record`` (3 cores while the other
revision routed, 10 after) and the own checks. The drop's run judged its
``frozen`` table against the base's final database of the same call::

    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  frozen       3 of 3 items passed, 369 s
    PASS  electrical   13 of 13 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1104 s
    PASS  faults       3 of 3 items passed, 180 s
    SIGNOFF PASS credit_scheduler_priority: 31 passed; not applicable: antenna, levels, record

Both revisions' views equal the committed ones (``rebuilt``). The base's
14 recorded figures equal signoff_5's, so its rows in ``signoff.csv`` did
not change; the drop's rows are run drop_5's. The drop's worst slew is
0.3172 ns at SS against 0.32 ns, on a scan enable pin of bank 2, and the
tick's broadcast and the fanout buffer that run drop_4 left over the limit
are clean. Its mutants check drew mutant 21 again and proved it
equivalent itself; the survivors are the base's two, 12 and 92.

Worst paths of both runs, sign-off's reports in the functional mode (the
shift mode has more setup slack at every corner, and the same worst hold
slack):

=========  ======  ===========================================================  ========
Revision   Check   Path                                                         Slack
=========  ======  ===========================================================  ========
Base       setup   ``grant_ready`` (port) to the clock gate of packer entry 0   +69.7 ps
           SS
Base       setup   ``grant_ready`` (port) to packer entry 6, ``word[6]``        +269.2 ps
           FF
Base       hold    pacer 0 ``bucket[1]`` to packer entry 14, ``word[25]``       +21.0 ps
           SS
Base       hold    bank 4 ``init_row[5]`` to its request register file          +6.2 ps
           FF
Drop       setup   bank 0 ``request_forward`` to ``request_written[31]``        +14.7 ps
           SS
Drop       setup   ``grant_ready`` (port) to packer entry 29, ``word[11]``      +239.6 ps
           FF
Drop       hold    ``scan_in[16]`` (port, ``ref_clk``) to the reference         +17.6 ps
           SS      ticker's ``running``
Drop       hold    the same path                                                +5.5 ps
           FF
=========  ======  ===========================================================  ========

Paths into the register files use their typical-only view with a 10%
derate, so the base's worst hold at FF is an estimate.

Release 1.0
===========

After the ``make signoff`` call, ``signoff run signoff/credit_scheduler.toml
--release -j 4 --out build/so_release_base`` and the same for
``signoff/credit_scheduler_priority.toml`` at 7 jobs ran in the same clean
clone of commit 44c5ca6 on its build, the first beside the drop's whole run
and own checks::

    PASS  faults       14 of 14 items passed, 454 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS credit_scheduler: 31 passed; not applicable: frozen, antenna, levels
    real    37m17.634s

    PASS  faults       3 of 3 items passed, 151 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS credit_scheduler_priority: 32 passed; not applicable: antenna, levels
    real    20m42.852s

At a release the ``record`` check compares the recorded figures with
``signoff.csv`` instead of writing them; every other check gave the same
verdict as in runs signoff_6 and drop_5.

Release 1.1 builds
==================

Runs signoff_8 and drop_8 are the whole runs of ``make signoff`` on a clean
clone of commit e2ea58e, and signoff_9 and drop_9 those of ``make signoff``
called again on the same build at commit 9c8b153, which ran the routing ECO
stage and everything after it again (``runs/full_8.rst``). At commit
cb84f8b, with the views of that build committed, ``signoff run
signoff/credit_scheduler.toml -j 6 --record`` and the drop's at 12 jobs
ran on the same build in a second clone, one after the other (runs
signoff_10 and drop_9b)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  faults       16 of 16 items passed, 396 s
    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    real    16m58.765s

    SIGNOFF PASS credit_scheduler_priority: 31 passed; not applicable: antenna, levels, record
    real    10m36.048s

The drop's own clock check fails on the same build (``runs/full_8.rst``),
so release 1.1 was not released. The configuration of commit cb84f8b
names the floorplan database among the needs of the fault case
``targets_damaged`` (commit 605c74d), which failed without its fault in
run signoff_9 and passed in run signoff_10.

Runs signoff_11 to release_2p
=============================

Runs signoff_11 and drop_10a are the whole runs of ``make signoff`` on a
clean clone of commit d6e5a97 (runs full_10 and drop_10,
``runs/full_10.rst``); they failed ``rebuilt`` alone, since the committed
views were run full_9's and drop_9's. At commit 7a0cc7d, with this build's
views committed, ``signoff run`` of each configuration with ``-j 7
--record`` ran side by side on the same build (runs signoff_12 and
drop_10), and at commit 2198420 ``signoff run`` of each with ``-j 7
--release`` (runs release_2 and release_2p)::

    SIGNOFF PASS credit_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS credit_scheduler_priority: 31 passed; not applicable: antenna, levels, record
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS credit_scheduler: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS credit_scheduler_priority: 32 passed; not applicable: antenna, levels

The commits at which these runs were made did not land, since the hand-in
of their session was cut off. They are named here by the landed commits
that hold the same design files: d6e5a97 (the same configuration; its
change to ``flow/config.mk`` is a comment), 7a0cc7d (the same views) and
2198420 (the same views, with the run records).

These judge run full_10's build, which was made at commit d6e5a97 with
the earlier views committed. Release 1.1's own ``make signoff`` from an
empty build, at a commit that holds these views, is runs signoff_13 to
release_3p.

Runs signoff_13 to release_3p
=============================

Runs signoff_13 and drop_11 are the whole runs of release 1.1's ``make
signoff`` on a clean clone of commit 2198420 (runs full_11 and drop_11,
``runs/full_11.rst``), with ``--record``; ``runs/signoff.csv`` came out
byte for byte as committed. On the same build, ``signoff run --release``
of the base ran at 3 cores while the drop's whole run was going, and that
of the drop at 11 cores with its own output folder (runs release_3 and
release_3p)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS credit_scheduler: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS credit_scheduler_priority: 32 passed; not applicable: antenna, levels
