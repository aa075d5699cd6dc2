.. ============================================================================
.. design_review.rst   findings of the design review and their fixes
.. ============================================================================

============================================
Tephroite-SCH credit scheduler design review
============================================

1. Findings
===========

The architecture of the block was reviewed against its requirements before
design work began. Each finding below was shown with a failing case, worked
through the architecture step by step, and the architecture was fixed before
design. Findings R1 to R10 came from the first review, R11 to R13 from a
second review of the same architecture, and R14 from the design of the
packer. A serious finding breaks a requirement
or a target of the block, and a minor one breaks a stated figure or rule with
a small effect. Sections cited as "spec" are those of *Tephroite-SCH credit
scheduler specification*, "interface" those of *Tephroite-SCH credit scheduler
interface* and "units" those of *Tephroite-SCH credit scheduler units*.

The findings are given in the following table, with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 44 9 24 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` falls 0.3 ns after an edge at which ``req_valid`` and
       ``req_ready`` are both 1. A synchronously reset ready flop is still 1
       at the next edge, so the source counts a transfer that the ingest,
       cleared at that edge, loses. With the clock stopped, ready stays 1
       for the whole reset. ``arr_ready`` fails alike.
     - serious
     - ``req_ready``, ``arr_ready`` and ``grant_valid`` are ANDed with the
       core reset synchronizer's output, which falls with the pin
       (interface 7, spec 3.2).
     - ``core_reset``, with the reset asserted mid-clock while valid and
       ready are 1, and with ``core_clk`` stopped. No transfer may be
       counted. The sign-off fault ``ready_into_reset`` removes the fix, and
       ``core_reset`` fails.
   * - R2
     - A pair has cap 0 and nothing outstanding, so "below cap" is 0. It
       requests, and the cap is written to 32. A cap applied only at the
       next arrival report does not reach the pair, because with nothing
       outstanding no report will come. Caps reset to 0, so all pairs
       would stall at start-up.
     - serious
     - A cap write makes the bank pass over the port's 32 rows and
       recompute "below cap", within 256 clocks (interface 5.6).
     - ``caps``, and the configuration after reset that starts each
       run. The sign-off fault ``cap_without_pass`` makes ``caps`` fail.
   * - R3
     - Counted from c0 of cycle N, cycle N's second beat leaves at clock 11,
       the c5 of cycle N+1 at which the room for N+2 is sampled. The buffer
       of 32 holds those 8 records, and 16 of N+1 are in flight, so
       32 - 24 = 8 is under 16 and N+2 is not started. At full load one
       cycle in two is lost, 16 grants in 12 clocks or 1,333 per 1,000.
     - serious
     - The beat that leaves in a clock counts as free room in that clock,
       giving 32 - 16 = 16 (units 8).
     - ``workload``, with ``bench_grants_per_kcycle`` at 2,600 or more, and
       the assertion ``a_full_rate_room`` in ``grant_packer``. With the 48
       places of R14 the packer has room at full rate even without this
       fix, so only the recovery after ``grant_ready`` was held low shows
       it. Run ``recovery`` checks the bound of interface 5.2 (a cycle
       started within 7 clocks of the release) after 24 holds, and the
       sign-off fault ``packer_room_held`` makes it fail (a first beat 14
       clocks after the release).
   * - R4
     - No power budget was given. The macros alone draw 24 mW on
       0.016 mm2, about 40 mW or 2.5 W/mm2 in all. A drop of 2.7% at
       1.6 W/mm2 with one feed point a bump on a 50 um pitch scales to
       4.2%, over the 3% limit.
     - serious
     - Power estimate, bump model with points along the M9 straps under
       each 16 um pad, 1.6 um straps on M8 and M9, and an M9 strap over
       each bank tile. The estimate becomes 2.0% (spec 5).
     - Sign-off ``ir`` with ``power.sources`` at the bump model's points.
       Run full_3 missed (VSS 6.05%), and the mesh was rebuilt with 1.8 um
       straps every 5.6 um a rail (``runs/grid_2.rst``: VSS 1.96% on run
       full_3's placement). Run full_4 passes: VSS 1.86%, VDD 1.66% (block
       specification, section 5.3).
   * - R5
     - The centre held the matrix, matcher and pacers (about 17,500 cells,
       2,340 um2) in 4,500 um2 at 52%. The drop's 8% of the block (about
       520 um2) lands there alone and, with scan, takes it to about 69%. A
       placement at 65% has lost 130 ps in legalisation on this platform,
       more than the 100 ps kept on the pointer loop.
     - serious
     - The pacers move to the north band. The centre region keeps
       4,500 um2, about 41% in the base and 52% with the drop. The drop is
       placed on trial before the outline is frozen (spec 4.2, 9).
     - Run place_3 (``runs/place_3.rst``, centre density 44.5%),
       run drop_trial (``runs/drop_trial.rst``: matcher phases +195.3 ps,
       centre density 68.8% against about 52%, so the area budget is
       missed and stays open for the drop), and
       ``scripts/check_targets.tcl``.
   * - R6
     - The 52% target counted cells over the core outside the macros,
       6,500 / 12,500 um2. Sign-off's ``utilisation_pct`` counts the macros
       too, (6,500 + 3,745) / 16,250 = 63%. Left open, the frozen outline
       would be judged on the wrong figure.
     - serious
     - Utilization is defined as standard-cell area with taps over the core
       outside the macros, at floorplan with scan flops. Both figures are
       reported (spec 4.1).
     - ``scripts/check_targets.tcl``, which prints both figures and fails
       outside the target.
   * - R7
     - A matched pair was to be eligible again for iteration 2 of the next
       cycle. Traced through the bank schedule, the even port's grant-done
       arrived in time for iteration 3 of the next cycle, and the odd port's
       only for the cycle after. A pair's peak was 1 grant in 6 or in 12
       clocks, depending on its port.
     - minor
     - A matched pair sits out the next cycle on either port, by each
       port's last match in the matrix (interface 5.2, units 5). The peak is
       1 grant in 12 clocks, 1.37 times the port rate.
     - The assertion ``pair_rest`` in ``matcher``, and the reference model
       in all bench runs.
   * - R8
     - After a core reset the synchronized Gray count reads 0000 and then
       the live count, say 1010 (12 ticks), so a pacer adding the step
       would gain 12 x 0.3125 = 3.75 credits for time that did not pass.
       After a reference reset the count falls from, say, 11 to 0, read as a
       step of 5, while the running flag crosses apart from the count.
     - minor
     - Only a step of one tick adds ``RATE``. A larger step, or the flag at
       0, sets a new base, taken once the flag is 1 and two samples agree
       (units 7).
     - ``core_reset`` and ``ref_reset`` on pacer-limited ports, with grants
       checked against the rate within one bucket depth.
   * - R9
     - A cap is lowered below the outstanding counts of 31 of a port's 32
       pairs, whose "below cap" stays 1 until the pass reaches them. Each of
       their matches spends a token and is dropped at the check, so the one
       pair still under the cap wins 1 match in 32, and the port loses
       nearly all of the 16 tokens that it gains in 256 clocks.
     - minor
     - A dropped grant is marked in its grant-done, and its token returns
       to the pacer. The pass ends the window within 256 clocks. The delay
       itself is accepted, as no credit above the cap is granted
       (interface 5.6).
     - ``caps``.
   * - R10
     - The unit cell counts summed to 47,220, not the stated 48,500, and
       the matrix count left out each port's last match (16 x 6 flops and
       their logic).
     - minor
     - Matrix 2,500 cells, total about 47,700 (spec 8). The first synthesis
       sets ``UPDATE_QUEUE_DEPTH`` (spec 2.2).
     - Cell count by unit of runs place_2, place_3 and full_3
       (specification, section 8, with the corrected plan). These are
       records, not a test.
   * - R11
     - A pair has 20 credits outstanding when the core alone is reset. After
       the reset the pair is granted 4, and then the 20 late reports
       arrive. The 16-bit count underflows from 4 to 65,520, above any cap,
       and no further report will bring it down, so the pair is never
       granted again.
     - serious
     - The count is held at zero. After a core reset, sources drop their
       record of earlier grants and send no request until those credits are
       reported (interface 3.2, 7).
     - ``core_reset``, with arrival reports of grants from before the reset
       still in flight. The sign-off fault ``outstanding_wraps`` makes it
       fail.
   * - R12
     - A source asks one pair and class for 200 and then 100 credits. The
       overflow of the 8-bit counter was undefined. Wrapped, the counter
       holds 44, and the source waits for 256 credits that will not come. A
       carry could also reach the next class's counter in the same row.
     - serious
     - Class counters saturate at 255, and a source keeps at most 255
       ungranted credits for each port and class (interface 3.1).
     - ``limits``, which the sign-off fault ``counter_wraps`` makes fail.
   * - R13
     - A port's bucket holds 1.0 credit at c0 of cycle N, and the port is
       matched. Its token is spent at c0 of N+1, where the registered
       ``token_one`` still shows 1, so the port is matched again with
       another source. The bucket stops at 0, and one token gave two
       grants, up to twice the port's rate.
     - serious
     - A port matched in the previous cycle needs ``token_two``, two credits
       or more, and the token decision is held for the cycle (interface 5.4,
       units 4).
     - ``pacing``, with pacer-limited ports at depths 1 and 2: a depth-1 port
       must never be matched in two cycles running. The sign-off fault
       ``token_one_only`` makes it fail.
   * - R14
     - Found while the packer was designed. The matcher samples
       ``packer_room`` in c5 of cycle N, because ``grant_ready`` cannot reach
       the arbiters of c0 within one clock from its 650 ps input delay. At
       that edge none of cycle N's 16 records has arrived and the second
       beat of cycle N-1 is still being formed. With 32 places and
       ``grant_ready`` then held low, 8 + 16 + 16 = 40 records must fit, so a
       32-place packer either overflows or starts a cycle only every
       12 clocks (1,333 grants per 1,000 clocks).
     - serious
     - The packer holds 48 records (units 8), and its room rule counts the
       records still to come of both cycles in flight.
     - ``workload`` (2,666 grants per 1,000 clocks), ``stress`` with
       ``grant_ready`` low 55% of the time, and the assertions
       ``a_no_overflow`` and ``a_full_rate_room`` in ``grant_packer``.

2. Findings on the final drop
=============================

The plan of the final drop (specification, section 9, the patches in
``eco/`` and run drop_trial) was reviewed against the requirements after
the RTL freeze. The one round-robin pointer per arbiter, shared by both
levels, is a requirement and stays. The findings are given in the following
table, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 44 9 24 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Port 0 is paced so that it is matched at most every other cycle.
       Sources 0 to 8 and 10 to 31 (31 sources) have class 6 backlogs for
       it, and source 9 sends one class 1 credit after every seven grants of
       the port. Each class 1 grant to source 9 is accepted in the first
       iteration and sets the shared pointer to 10, so the normal level
       serves only the few sources after 10, and the others get nothing
       while this lasts. In a simulation of run ``priority`` with the first
       version's pointer rule, 6 of the 31 sources were granted. A source's
       accept pointer starves its ports in the same way (9 of 15 ports
       granted, one port waiting 59 normal-level accepts).
     - serious
     - The pointer stays shared and still moves only on a first-iteration
       accept. An accept of a high-level grant leaves it unchanged when
       that grant was the only high-level request at the port, or the only
       high-level grant at the source, and moves it one beyond otherwise.
       Normal-level accepts move it as in the base (interface 5.7). The
       normal level is then bounded while high-level requests do not meet
       at a port, and the high level stays round robin under incast. Where
       two high-level requests meet again and again, no rule for one
       shared pointer can bound the normal level and keep the high level
       round robin, so that case is listed as a miss and the cost of
       per-level pointers is given in the integration notes.
     - ``priority``: port 0 as in the failing case, 31 of 31 sources
       granted, longest wait 36 grants of the port (30 normal-level
       against the bound of 30, interface 5.7), class 1 waits up to
       30 clocks. Source 20 over 15 ports with class 1 grants from port 3,
       longest wait 14 normal-level accepts against 14. Class 0 incast of
       eight sources on port 5, 194 grants with none out of turn and no
       normal grant. ``matching``: exact matches of 30 phases at
       enable 1, among them a lone high-level grant at every source and
       from every port. The miss (sources 9 and 10 meeting after every eight
       grants) left 24 of 30 normal sources without a grant in 6,000
       clocks in a simulation outside the bench.
   * - D2
     - The drop places 1,209 um2 against the 520 um2 kept. The block
       reaches 58.9% at floorplan against about 56% (9,578 um2 of cells
       allowed, about 497 um2 over) and the centre region 68.8%. At 52% the centre
       holds 2,351 um2, less than the base's 2,011 um2 there plus the
       plane's 369 um2, so shrinking the logic alone cannot meet it.
       Growing the centre to 52% needs 5,981 um2 rather than the 5,550 um2
       of specification section 9, whose budgets rest on the first
       estimate and not on the measured 8,904 um2.
     - serious
     - The budgets of section 9 are worked again from the measured base.
       The drop's trial goes through the clock tree and global route
       before its region is set, and the area is brought toward 56% by a
       leaner drop, then area recovery off the matcher loop in the drop's
       synthesis, then new region budgets inside the frozen outline. A
       figure still off 56% is listed with its best value and cause.
     - Run drop_trial_2, three trials through global routing. No leaner
       form of the arbiters was found. Area mapping of the banks, pacers
       and ingest took 737 um2 off but cost the banks' register file paths
       about 200 ps, so only the pacers keep it (about 337 um2). A centre
       region of 5,972 um2 left the matcher phases 2.4 ps at global
       routing against 54.9 ps in the base's 4,520 um2, so the region
       keeps its size. Run drop_1: 58.1% at floorplan and 56.4% at
       placement, centre 73.3%, matcher phases +113.8 ps at placement. The
       misses of 56% at floorplan and of the centre's 52% are listed with
       this cause in specification section 9.
   * - D3
     - The enable is bit 16 of ``CHIP_ID``. An identifier write made from
       the register map (bits 4:0) clears priority matching mid-traffic,
       and any identifier write with bits 31:16 set turns it on. Registers
       cannot be read back, so neither shows.
     - serious
     - The enable is bit 0 of its own register ``PRIORITY`` at ``0x0008``,
       reset 0, in the register map and ordering table (interface 4, 6).
       The base revision ignores writes to it as to any unlisted address.
     - ``priority``: an identifier write at enable 1 leaves class 1 first
       (longest class 1 wait 36 clocks), and with the enable cleared an
       identifier write of ``0xFFFF0015`` leaves it clear (class 1 waits
       up to 954 clocks). The same run opens with enable writes with bit 0
       clear and identifier writes with bit 16 set, compared with the base
       revision on every clock, with no difference. The sign-off fault
       ``priority_in_chip_id`` (the first version's enable) fails it.
   * - D4
     - The bench never sets the enable, so ``request_high`` and
       ``offer_high`` are 0 on every clock. A mutant ``candidate =
       request`` in ``grant_arbiter`` survives, as does any in the plane
       update or the accept select, and D1 cannot show in any sign-off
       run.
     - serious
     - ``eco/priority_matching_bench.patch``: run ``priority`` at enable 1,
       30 phases of ``matching`` at enable 1 with the two-level rules in
       the reference model and the match predictor, a second window of
       ``workload`` at enable 1 (``bench_grants_per_kcycle_priority``), and
       in every run a comparison of the drop with the base revision's RTL
       on every clock until the enable is first set. The matching run
       checks that, in its exact phases, the high level decided a grant
       and an accept of each of the 512 pairs. The drop's bench keeps 12
       runs, and its sign-off runs bench, mutants and coverage with them.
     - The bench of the patched copy, 12 runs, all pass, with 2,666 grants
       per 1,000 clocks at enable 0 and at enable 1. Each run compares
       1,179 to 12,038 clocks with the base. The faults
       ``priority_pointer_pulled``, ``priority_accept_pulled`` and
       ``priority_in_chip_id`` each fail ``priority`` and ``matching``.
       With ``candidate = request`` and the RTL assertions taken out,
       ``matching`` fails at the first two-level phase (port 0 matched
       source 24, expected 16) and ``priority`` fails (a class 1 credit
       waited 4,074 clocks with the enable set), on a draft of the bench
       that differed only in ``random``. Sign-off's ``mutants`` on the
       patched copy catches 29 of 30 and 19 of 20 in control logic, with
       the base revision's two survivors left, and ``coverage`` reaches
       100% of lines and branches. In run drop_5's whole sign-off run
       (``runs/full_5.rst``) ``bench`` (12 runs), ``gatesim`` (24 of 24),
       ``mutants`` (29 of 30 caught, one more proved equivalent by the
       check, and that mutant also by ``formal/matcher_needs_two.sby``),
       ``coverage`` and the three faults pass.

3. Findings on release 1.1
==========================

The plan of release 1.1, which gates the 32 register-file clock pins
(specification, sections 3.4, 5.2 and 6), was reviewed against the
requirements, the whole plan and the files of release 1.0 before the RTL
change. No requirement or target was eased. The findings are given in the
following table, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 44 9 24 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``clock_gate`` instantiates ``ICGx1``, which the flow cannot resize.
       One ``rclk`` or ``wclk`` pin loads about 25 fF, and at SS the gate
       then takes about 188 ps with about 371 ps of transition, over the
       320 ps limit and past the register file's table (227 ps). Tapped
       where release 1.0's buffer was, each pin arrives about 143 ps later
       at SS and 53 ps later at FF, which takes the base's worst FF hold
       (+6.2 ps, into a register file) to about -47 ps.
     - serious
     - A strong gate chosen by the wrapper's ``DRIVE`` parameter: the RTL
       instantiates ``ICGx8DC``, and the tree stage and the routing ECO
       stage choose among the DC family from ``ICGx4DC`` to ``ICGx8DC``,
       which share one footprint, in three flavours.
     - ``runs/gate_trial.rst``: ``ICGx4`` in RVT took 76 to 94 ps at SS on
       the estimate, ``ICGx8DC`` in SLVT 29 to 35 ps. Sign-off's
       ``electrical`` and hold at FF, and the project's clock check, in runs
       full_6, drop_6, full_8, drop_8, full_9 and drop_9.
   * - G2
     - The 60 mW target took all 95.1 mW of the register files as edge
       power. It is 68.9 mW of edges, 2.1 mW of leakage and 24 mW that
       sign-off adds, so with exact enables at 32 to 36% the base reaches
       66 to 69 mW and the drop 68 to 71 mW.
     - serious
     - Targets of 70 mW (base) and 72 mW (drop) as ``[[goal]]`` entries of
       the sign-off configurations, with the register files' share taken
       from sign-off's power per instance.
     - Sign-off's ``power`` and ``goals`` on the locked workload in runs
       full_6 and drop_6 and again in runs full_8 and drop_8 (67.6 and
       71.2 mW), and ``scripts/power_share.py`` on their runs.
   * - G3
     - A window of 10 ps around release 1.0's arrival lets a pin arrive
       7 ps later at FF, giving -0.8 ps on the +6.2 ps hold path, or 10 ps
       earlier on bank 4, the earliest sinks, giving 44.5 ps of skew. A
       gate matched at SS also moves at FF, since its delay scales 2.0 to
       2.4 times between the corners against 1.66 for the buffer.
     - serious
     - No register-file clock pin later than in release 1.0 at SS or FF,
       nor more than 5 ps earlier at SS, against tables of 1.0's sign-off
       arrivals. The tree stage chooses each register file's buffer
       flavour and its gates' strength and flavour on the estimate, and
       the routing ECO stage again on its extraction, at SS and at FF,
       half a ps inside each edge.
     - The project's clock check at SS and at FF against
       ``runs/regfile_clock_1_0_base.csv`` and ``_priority.csv``, with cases
       that must fail (``tests/cases/run_window_case.py``), and hold at FF
       in sign-off. Met by the base in run full_9 (every pin inside at SS
       and FF, skew 38.6 ps); missed by the drop in runs drop_8 and drop_9
       (bank 0 up to 5.7 ps late at FF, bank 5 5.26 ps early at SS, skew
       52.6 ps), with the cause in ``runs/full_8.rst``. Met by both
       revisions in runs full_10 and drop_10 (every pin inside at SS and
       FF, skew 37.8 and 36.2 ps at SS), with the tree's channel copies
       (``runs/full_10.rst``), and again in runs full_11 and drop_11, the
       release build, which equal them (``runs/full_11.rst``).
   * - G4
     - The operation flags are loaded at the edge that reads the row. An
       even-port grant read at the end of c1 after an idle c0 sees every
       flag 0, so a read gate enabled by them stays shut while ``ren_in``
       is 1, ``rdata_out`` keeps the previous row, and in c2 the grant
       check writes counters computed from the wrong pair's row. A
       superset from flip-flops that change before the read
       (``match_held``) opens every read gate on every clock.
     - serious
     - Read gates take the port's exact read enable, which is timed to
       the gate's clock on the built tree. Write gates take a superset
       formed from ``~init_done``, ``op_request`` or ``op_arrival``, and
       ``op_grant``.
     - The locked bench on the RTL and netlists, ``make compare-gating``
       (86,026 clocks equal to release 1.0's RTL) with the faults
       ``read_gate_pass_missed`` and ``write_gate_arrival_missed``, the
       assertions ``request_write_gated`` and ``credit_write_gated``, and the
       read enables' setup on the tree of trial 9 (+428.5 ps at SS).
   * - G5
     - ``pre_cts.tcl`` takes the register files' clock pins off their net
       and ``post_cts.tcl`` hangs both on a ``BUFx12`` fed from a leaf named
       after that net. With gates in place the net is a gate output, no
       leaf matches and the flow stops at the first register file. Had one
       matched, the gates would drive nothing and the macros would run
       ungated.
     - serious
     - The clock scripts change with the RTL. The tree builder never sees
       the gates. Each register file keeps its own buffer, and the buffer
       drives the file's two gates beside it, with the macro pins behind
       them. Hung on the tap net without the buffer, the gates' clock pins
       at the end of a routed branch into the channel between two register
       files made bank 6's pins 12.7 ps late in run full_6, so the buffer
       stays. Fed three levels above the leaf from beside the macro (run
       full_7), the routed tree net went round a register file and left
       banks 6 and 7 up to 9.9 ps late in the fastest gate, so since commit
       e2ea58e the buffer hangs four levels up beside the tree buffer,
       drives its own net to the gates, and takes a flavour with them
       (``runs/gate_trial.rst``).
     - The flow of runs full_6, drop_6, full_8 and drop_8 from an empty
       build, sign-off's ``power`` (gated macro clocks), and the clock
       check's list of gates and their pins.

4. Findings on release 1.2
==========================

The plan of release 1.2, which lets each port take part in priority
matching on its own and makes the change as an ECO on the drop's routed
database (specification, section 11), was reviewed against the
requirements, the whole plan and the design's files before the RTL change.
No requirement or target was eased. The findings are given in the
following table, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 44 9 24 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``PRIORITY`` 1 with only ports 1 to 3 at two levels. Source 0 keeps
       class 0 backlogs at ports 1 to 3 and a class 4 backlog at port 4,
       sources 1 to 31 class 4 backlogs at port 4. In every cycle a
       storage port grants source 0 at the high level in the first
       iteration, source 0 accepts it and refuses port 4, whose pointer
       stays at 0. Port 4 then matches sources 1 and 2 in turn in the
       second iteration, and sources 3 to 31 wait as long as source 0's
       storage load lasts. The claim that a one-level port behaves as a
       base port is false, and so is the first bound of interface section
       5.7, which the drop has broken since release 1.0 for any port
       without high-level requesters.
     - serious
     - The claim is withdrawn. The interface states the bound that holds
       (section 5.7), and the README lists the case with the cost of the
       alternative, a first-iteration normal-level grant that skips
       sources holding a high-level request at a two-level port (32
       sixteen-input ORs ahead of the grant arbiters on the matcher loop),
       which changes the matching rules and is not in the release.
     - Interface section 5.7 as patched (``eco/port_priority_doc.patch``) and
       the README's known weaknesses. The bench run that measures this
       case's waits is part of the release's bench patch.
   * - E2
     - The drop's core chains hold 547 or 548 flip-flops each. The 16
       ``PRIORITY_PORTS`` flip-flops stand together beside the
       configuration registers, so stitching each into its nearest chain
       grows one or two chains by 8 to 16 and the scan and targets checks
       fail on any spread over one.
     - serious
     - New flip-flops are shared out by count so that the core chains end
       within one flip-flop of each other, assigned to chains from west
       to east, and each goes in ahead of its chain's nearest flip-flop on
       a core-tree leaf and hangs on the same leaf, so both new shift
       paths stay on one leaf. The chain map is written again.
     - The ECO's cell session in run pp_trial: core chains of 549 and 550
       flip-flops, every new shift path +15.1 ps or more at FF on the
       estimate (``runs/port_priority_trial.rst``). The scan shift check,
       the targets check and sign-off's shift-mode hold wait for a routed
       database.
   * - E3
     - The stock ECO round runs pin access on every cell and a first pass
       over every clip, about as long as routing the block again
       (``runs/eco_trial.rst``). At release 1.1's times the drop's final
       database is ready about 4 h 21 min into ``make signoff``, and a full
       route, one repair round and the ECO's sign-off end near 8 h 50 min.
       The router also moves neighbours and clock trunks, which breaks the
       nets-rerouted goal and risks review G3's window. The project's
       held-net method is local but has never come clean.
     - serious
     - Only the ECO's nets are routed again, and every other net keeps its
       wires, clock nets included. The held-net method's open items are
       closed at their cause on a trial on run drop_11's database, and the
       result must come clean in DRC. The ``make signoff`` schedule is set
       from the trial's measured times.
     - Run pp_trial: the cell session leaves the wires of all 81,300 other
       nets equal to run drop_11's, and sign-off's ``equiv``, ``rtl``,
       ``structure`` and ``frozen`` judge its netlist. Local routing of the
       252 changed nets has not come clean (``runs/route_trial.rst``,
       ``runs/port_priority_trial.rst``), so this finding is open.
   * - E4
     - With the drop's bench patch the bench already has 12 runs,
       sign-off's limit, so a new run for the port bits makes the ECO's
       sign-off fail.
     - minor
     - The port-bit cases join existing runs, under 40 s together, and the
       comparison with release 1.1's drop is a make target beside the
       gating comparison.
     - ``make compare-port-priority`` in CI, 12 of 12 runs and 116,159
       clocks equal, with the faults ``port_bits_every_clock`` and
       ``port_bit_neighbour`` failing it, and the port-bit cases of the
       release's bench patch in existing runs.

Checked and found sound in the same review: at the reset value each port's
flag equals release 1.1's ``priority_active``; with every bit at 0 the
high-level requests, grants and offers are 0 and both pointer-advance terms
are 1, as with ``PRIORITY`` at 0; the flags load at ``cycle_end``, so a
write mid-cycle leaves the cycle at one setting; no write can land in the
first clock after a core reset while the banks initialize; ``0x0009`` is
unlisted in the base and in release 1.1's drop, and the locked bench never
writes it; the new paths have a full period and little hold risk; new
sinks hang on existing leaves. The review's estimate of about 10 um2 for
the change compares with 20.92 um2 of added cells in run pp_trial, 32
scan flip-flops among them, before the 30 removed cells are counted.
