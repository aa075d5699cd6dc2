# Tephroite-SCH credit scheduler

`credit_scheduler` is the egress credit grant scheduler of a fabric-access
chip. It issues 1 KB credits for the chip's 16 egress ports of 400 Gb/s to up
to 32 source chips, matching sources to ports every 6 clocks with three
iterations of round-robin request, grant and accept. It is one flat block in
ASAP7 at 800 MHz with 16 `fakeregfile_64x64` register files.

![Final layout of runs full_10 and full_11, release 1.1's base](runs/credit_scheduler_full_10.png)

## Status

Release 1.1 is signed off in both revisions and is commit 2198420. One
`make signoff` call from an empty `build/` on a clean clone of that commit
built the base revision (run full_11) and the final drop (run drop_11) to
GDS and judged each one: SIGNOFF PASS with 30 and 31 checks passed, the
committed views reproduced byte for byte (`rebuilt`), and every own check
passing but the drop's utilization at floorplan, its listed miss
(`runs/full_11.rst`, `runs/signoff.rst`). `signoff run --release` then
passed on both, with 31 and 32 checks. A checkout of 2198420 rebuilds
release 1.1 with `make signoff`. The figures below come from runs full_11
and drop_11, which equal those of runs full_10 and drop_10, built from the
same design files. The picture above is the base's final layout in run
full_11, byte for byte that of run full_10 (the drop's is
`runs/credit_scheduler_priority_drop_10.png`), in the colours given under
release note 1.0.

Release 1.0 is commit 44c5ca6, and a checkout of it rebuilds release 1.0
with `make signoff` (runs full_5 and drop_5). The RTL of release 1.0 was
frozen at commit 1373e5a, and the outline with it; release 1.1 changes the
RTL of `bank_memory` alone (commit b8e21e5), with the pins, outline, macro
placement, grid and bump map as at 1.0. The final drop is built from the
patches in `eco/` as its own flow in a copy (`eco/drop.mk`).

### Release note 1.1

Release 1.1 gates the 32 register-file clock pins to recover power. On the
locked workload the base draws 67.6 mW against 113.0 mW at release 1.0,
and the drop 71.3 mW against 114.8 mW (estimates on the register file's
typical-only view).

Closed, for both revisions: every sign-off check (timing at SS, TT and FF
in both modes, hold, slew and capacitance, DRC, LVS, IR drop within 3% a
rail, power within the release's goals of 70 and 72 mW, equivalence,
crossings, constraints, the bench with 2,666 grants per 1,000 clocks,
gate-level simulation, mutants, coverage, the faults, and the reproduced
views), the drop's frozen outline, pins and pin order against the base's
final database, and the own checks of scan shift, four-state reset, Vt
mix, clock skew and insertion and the register-file clock window (review
G3); the base's floorplan targets.

Open at release 1.1:
- The drop's utilization: 58.3% at floorplan against about 56% (59.6%
  final), and its centre region near 75% against about 52%, with the cause
  in the block specification, section 9. The targets check fails on it as
  the listed miss, so `make signoff` ends with that one failing own check.
- The cell count: 68,249 final at the lowest queue depth, against the
  first estimate of about 48,000; the corrected plan is 65,495 at
  placement (block specification, section 8).
- Sign-off's `mutants` check passes, and lists mutants 11 and 92 as
  survivors in both revisions, since its own proof cannot decide them;
  `make formal` and `make formal-drop` prove them equivalent, mutant 92 on
  the drop at both request levels.
- The routing ECO stage adds cells only when `ECO_ADD_CELLS=1`, and that
  round does not yet come clean (Known weaknesses).

What each item of the release was judged by:
- RTL (commit b8e21e5): each `rclk` and `wclk` pin behind its own clock
  gate in `bank_memory`, `ICGx8DC` by the wrapper's `DRIVE` parameter (G1),
  read gates on the exact read enable and write gates on a superset from
  bank flip-flops (G4), test enable on `scan_en`. The locked bench passes
  unchanged (2,666 grants per 1,000 clocks), and sign-off's gate-level runs
  pass on the netlists of runs full_11 and drop_11. Mutants as at 1.0: 29 of
  30 caught and the two survivors (numbered 11 and 92 since the gates)
  proved equivalent by `make formal`.
- `make compare-gating` holds 1.1 against 1.0's RTL (taken from the reverse
  patch `eco/ungated_register_files.patch`) at every output on both edges
  of every clock of the bench's 11 runs: 86,026 clocks equal. Faults
  `read_gate_pass_missed` and `write_gate_arrival_missed` fail it, and both
  passed sign-off's `faults` check in runs full_8, full_9 and full_11. CI
  runs it.
- Four-state reset with the 167 gate latches unknown at power-up, and the
  scan shift through all 17 chains with the 32 register-file gates on
  `scan_en`, pass on the final netlists of both revisions (runs full_11
  and drop_11).
- Clock scripts (G5): the tree builder never sees the register-file gates.
  Each register file keeps its own buffer, which hangs four levels above
  its nearest leaf beside the tree buffer of that net and drives its own
  net to the file's two gates beside the macro. The buffer's flavour and
  the gates' strength and flavour (each of one footprint) are chosen on
  the estimate after the tree and again in the routing ECO stage, whose
  extraction gave sign-off's arrivals on these pins within 0.2 ps, at SS
  and FF, half a ps inside each edge of the window. The same stage takes
  gated branches above the skew bound to faster flavours. The clock check
  lists the gates as tree cells and holds each pin to release 1.0 at SS
  and FF (`runs/regfile_clock_1_0_*.csv`).
- Clock tree (skew, G3): where a tree buffer's loads stand behind a
  register file from it, the tree stage copies the buffer into their
  channel (`flow/scripts/clock_channels.tcl`, since commit 04757e2;
  trials in `runs/clock_channels.rst`). In runs full_11 and drop_11 the
  clock check passed on both revisions at SS and FF: skew 37.8 and 36.2 ps
  at SS, insertion 268.0 and 276.7 ps, every register-file pin inside
  G3's window.
- Targets as `[[goal]]` entries: `power_mw` at most 70 mW (base) and 72 mW
  (drop) (G2), met at 67.6 and 71.3 mW in runs full_11 and
  drop_11 (estimates). The register files' share comes from sign-off's
  power per instance (`scripts/power_share.py`).
- H1: `make views` writes SDCs of each mode and corner that stand alone,
  with the port budgets resolved to numbers, and reads them back without
  the sign-off helper (integration notes, section 9.1).
- H2: `make views` writes shift-mode Liberty models at each corner, one
  session a corner, named under `[[rebuilt]]`. Those of runs full_10 and
  drop_10 are committed (commit 7a0cc7d), and runs full_11 and drop_11
  reproduced them byte for byte.
- H3: mutant 92 on the drop is proved equivalent at both request levels
  (`formal/waiting_filter_priority.sby`), and its case fails as it must;
  `make formal-drop` passed at commit a1496b7.
- H4: the drop's fanout split moves ahead of global routing and is
  repaired there with a 25% slew margin, from the measured ratio of
  extracted to estimated slew (block specification, section 7.3). In runs
  drop_6, drop_8, drop_9, drop_10 and drop_11 the routing ECO stage found
  no pin over the limit on the routed database (drop_11: 0 flavour swaps
  for slew; sign-off's worst 0.2599 ns).
- H5: the targets check holds the floorplan figure to one point of its
  target and the later rise to the specification's allowance, so it fails
  on the drop's 58.3% as its listed miss.

#### How release 1.1 was reached

Runs full_8 and drop_8 (one `make signoff` from an empty build on a clean
clone of commit e2ea58e, 150 min 37 s): both ended in SIGNOFF FAIL on
`rebuilt` alone (views not yet committed), with 29 and 30 checks passed,
the drop's `frozen` among them. Base: setup +80.4 ps at SS, hold +5.4 ps
at FF, power 67.6 mW (register files 49.6 mW with sign-off's share),
IR 1.04%, skew 39.8 ps, and two register-file pins 0.04 and 0.09 ps later
than release 1.0 at SS, which the routing ECO stage had left 0.1 ps inside
its window. Drop: setup +8.3 ps, hold +5.9 ps, power 71.2 mW, IR 1.08%,
skew 52.6 ps, bank 0's four pins up to 5.7 ps late at FF and bank 5's
request pins 5.26 ps early at SS.

Runs full_9 and drop_9 (commit 9c8b153, which keeps the routing ECO
stage's choice half a ps inside each edge, on the same build, the stages
up to routing unchanged by content): the base passed every own check,
with skew 38.6 ps at SS and 33.5 ps at FF and every pin inside its window
at both corners. Its sign-off failed `rebuilt` and the fault case
`targets_damaged`, which lacked the floorplan database among its needs
(named since commit 605c74d). At commit cb84f8b, with the views of both
revisions committed from this build, `signoff run` of the base on the same
build ended in SIGNOFF PASS with 30 checks passed, and the drop's with 31.
The drop's own checks read as in run drop_8.

Runs full_10 and drop_10 (commit d6e5a97, `runs/full_10.rst`) add the
tree's channel copies: the base got 4 and the drop 6, one of them for the
leaves in bank 0's channel that had set run drop_9's skew at 52.6 ps.
Both revisions passed every own check but the drop's utilization at
floorplan (58.3%), its listed miss; `frozen` passed on the drop.

The figures against release 1.0 are given in the following table
(sign-off's, at SS unless a corner is named; power and IR rest on the
register file's typical-only view and are estimates).

| Figure | Base 1.0 (full_5) | Base 1.1 (full_11) | Drop 1.0 (drop_5) | Drop 1.1 (drop_11) |
|---|---|---|---|---|
| Power at TT, workload | 113.0 mW | 67.6 mW | 114.8 mW | 71.3 mW |
| Register files, with sign-off's 24 mW | 95.1 mW | 49.6 mW | 95.1 mW | 51.4 mW |
| IR drop, worst rail | 1.86% | 1.04% | 2.07% | 1.13% |
| Setup | +69.7 ps | +83.1 ps | +14.7 ps | +11.6 ps |
| Hold at FF | +6.2 ps | +5.5 ps | +5.5 ps | +7.7 ps |
| Worst slew (limit 320 ps) | not kept | 303.1 ps | 317.2 ps | 259.9 ps |
| Clock skew, own check | 34.5 ps | 37.8 ps | 34.0 ps | 36.2 ps |
| Insertion delay, own check | 268.2 ps | 268.0 ps | 274.5 ps | 276.7 ps |
| Register-file pins outside G3's window | none | none | none | none |
| Placed cells | 68,441 | 68,249 | 80,891 | 80,935 |
| Cell area | 8,842.9 um2 | 8,851.9 um2 | 10,015.5 um2 | 10,098.2 um2 |
| Utilization at floorplan | 52.1% | 52.3% | 58.1% | 58.3% |

### Release note 1.0

Closed, for both revisions: every sign-off check (timing at SS, TT and FF
in both modes, hold, slew and capacitance, DRC, LVS, IR drop within 3% a
rail, power, equivalence, crossings, constraints, the bench with 2,666
grants per 1,000 clocks, gate-level simulation, mutants, coverage, the
faults of the design review and of the own checks, and the reproduced
views), the drop's frozen outline, pins and pin order, and every own check
(scan shift through 17 chains, four-state reset, Vt mix, floorplan
targets, clock skew and insertion). Hand-off views of both revisions are
written by `make views` and described in the integration notes.

Figures resting on the register files' typical-only view (their share of
power, the IR drop, and slack on paths through them) are estimates.

Open at release 1.0:
- The cell count: 68,441 final (65,495 at placement) at the lowest queue
  depth, against the first estimate of about 48,000; the corrected plan is
  65,495 at placement, with the reason by unit in the block specification,
  section 8.
- The drop misses two area budgets with their cause (block specification,
  section 9): 58.1% at floorplan against about 56% (59.2% final), and its
  centre region near 75% against about 52%, which the matcher phases need.
- The routing ECO stage adds cells only when `ECO_ADD_CELLS=1`, and that
  round leaves corner spacing markers against held wires on run full_4's
  exercise (`runs/eco_trial.rst`, section 6). Runs full_5 and drop_5
  needed no fix that adds a cell; drop_5's one fix was a flavour swap.
- Mutant 92 (the waiting-pair message filter) survives on the drop, and
  at the release its proof covered the normal level only. After the
  release, `formal/waiting_filter_priority.sby` compares both request
  levels. In `make formal-drop` at commit 02087eb its k-induction passed
  in 80 s and its reach in 206 s, and its case failed as it must in 139 s
  (`formal/README.md`, section 5).

Release 1.0's picture, `runs/credit_scheduler_full_4.png`, shows run
full_4's final database, which run full_5's equals byte for byte:
register files in dark blue, banks in light blue, matcher
in yellow inside the centre region, eligibility matrix in red, packer in
purple, pacers in green and ingest in orange. The drop's is
`runs/credit_scheduler_priority_drop_4.png` (runs drop_4 and drop_5).

## RTL freeze and outline

The RTL was frozen at commit 1373e5a, the last commit that changed `rtl/`.
Since then an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The outline that gives 52% utilization at
floorplan with the frozen RTL (run full_1) is given in the following table.

| Figure | Width x height | Area |
|---|---|---|
| Die | 182.250 x 121.500 um | 22,143.4 um2 |
| Core | 177.930 x 117.180 um | 20,849.8 um2 |
| Core outside the 16 register files | | 17,104.5 um2 |
| Cells at floorplan, with scan flip-flops and taps | | 8,904.7 um2 (52.1%) |

The final drop is implemented in this outline, with the pins, power grid,
macros and centre region of the base. It adds 1,335 um2 at synthesis
against the 520 um2 first planned; run drop_trial_2 tried a leaner drop,
area mapping off the matcher loop and a larger centre region, and the drop
keeps the area mapping of the port pacers only (block specification,
section 9).

## Targets and results

Every figure is from one `make signoff` at commit 2198420 on an empty
`build/` (release 1.1): run full_11 and its whole sign-off run signoff_13
for the base revision, run drop_11 and its whole sign-off run for the drop
(`runs/full_11.rst`; sign-off's record is in `runs/signoff.csv`), with the
bench, mutant and coverage runs of those runs. Timing is sign-off's on
extracted parasitics with 5% derates, at SS (0.63 V, 100 C) unless a corner
is named. Paths through the register files use their typical-only timing
view with a 10% derate, so slack on those paths and the register files'
share of power and IR drop are estimates. Release 1.0's figures are in
this file at commit 44c5ca6.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 40 ps uncertainty | worst setup slack +83.1 ps at SS, +197.0 ps at TT, +248.1 ps at FF in functional mode; +207.3 ps at SS in shift mode | met |
| Matcher phases | 100 ps positive slack at placement | no path under 200 ps at placement | met |
| Reference clock | 156.25 MHz, asynchronous | both crossings pass sign-off's `crossings` | met |
| Scan shift | 100 MHz, full scan | 17 chains, core 511 to 512 flip-flops, each behind its port buffer; 8,357 scan enables on `scan_en`, the 32 register-file clock gates among them; shift simulation clean on the final netlist; setup met in shift mode at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | +18.4 ps at SS, +13.9 ps at TT, +5.5 ps at FF | met |
| Port budgets | inputs 650/500/450 ps, outputs 625/600 ps | in the SDC from the mean clock arrival, read again after the tree; no miss | met |
| Outline | 3:2, wide side north | die 182.250 x 121.500 um, within the locked die-area goal | met, frozen |
| Utilization | 52% at the start | 52.3% at floorplan, 52.4% final (60.9% with the register files) | met |
| Routing layers | signals on M1 to M7 | M2 to M6, no router violation, no open or short | met |
| Power grid and IR drop | M8 and M9, 3% per rail | VSS 1.04% (7.3 mV), VDD 0.91% (6.4 mV) at 67.6 mW (estimate) | met |
| Power, release 1.1 | at most 70 mW on the locked workload at TT (goal) | 67.6 mW, 49.6 mW of it the register files with the 24 mW that sign-off adds to them (estimate) | met |
| DRC | the kit's deck | no marker outside the stock classes in the windows that sign-off draws | met |
| Vt mix | SLVT at most 28% of cells | 2.2% of 68,249 cells | met |
| Register-file clock pins | no later than release 1.0 at SS and FF, nor more than 5 ps earlier at SS (review G3) | all 32 inside at both corners (own clock check) | met |
| Grant cycle and latency | 6 clocks, 7 clocks | 6-clock cycle (`cycle_length`), records on the stream within 7 clocks of the last accept (`a_record_window`, `a_two_clock_wait`), in every bench run | met in RTL simulation |
| Throughput | at least 2,600 grants per 1,000 clocks | 2,666 | met |
| Recovery after `grant_ready` low | a cycle within 7 clocks of the release (interface, section 5.2) | bound met after 24 holds at every phase of the cycle (run `recovery`) | met in RTL simulation |
| Hand-off views | GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDCs, chain map | written by `make views` for each revision; the LEF and the six Liberty models of each reproduced byte for byte in runs full_11 and drop_11 (`rebuilt`); SDCs of each mode and corner that need no sign-off file | met |
| Cells | about 48,000 placed (first estimate) | 68,249 final at `UPDATE_QUEUE_DEPTH` 4, the lowest; corrected plan 65,495 at placement | over the first estimate, at the corrected plan |
| Clock skew and insertion | 40 ps and 300 ps at SS | 37.8 ps and 268.0 ps over 8,221 sinks on sign-off's SS parasitics (own check); 32.5 ps and 168.5 ps at FF | met |
| Final drop | same outline and pins, about 56%, 100 ps on the matcher phases at placement, at most 72 mW, every target of the specification | run drop_11: base's pins, order and outline (`frozen` passes); setup +11.6 ps at SS, +173.5 ps at TT, +249.2 ps at FF, +82.0 ps at SS in shift mode; hold +14.0 ps at SS, +7.7 ps at FF; worst slew 0.2599 ns, with no pin over the limit before the routing ECO stage; matcher phases +139.9 ps at placement; 71.3 mW at TT (estimate); 2,666 grants per 1,000 clocks at enable 0 and 1; SLVT 2.0%; IR VDD 1.00%, VSS 1.13% (estimate); skew 36.2 ps, insertion 276.7 ps, all 32 register-file pins inside G3's window; 58.3% at floorplan, 56.4% at placement, 59.6% final, centre 75.8% | met but the area budgets, which are listed with their cause |
| Sign-off, base | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (signoff_13); `--release` 31 (release_3) | met |
| Sign-off, drop | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (run drop_11); `--release` 32 (release_3p) | met |

## Known weaknesses

- Detailed routing takes over an hour a revision at 12 threads (1 h 4 min
  in run full_5 and 1 h 9 min in run drop_5, against 2 h 15 min at 8
  threads in run full_4). The flow has no way to stop the router early and
  keep its work.
- The drop's slew margin at release 1.0 rested on the routing ECO stage:
  in run drop_5 a fanout split made by the repair at global routing left
  eight scan enable buffers that the repair never judged, one at 326 ps at
  SS before the ECO's slew round (worst 0.3172 ns against 0.32 ns after
  it). The drop's flow now splits ahead of global routing and repairs
  there with a 25% margin, derived from the measured ratio of extracted to
  estimated slew (block specification, section 7.3). In runs drop_6 to
  drop_11 the routed database had no pin over the limit before the ECO
  stage (worst 0.2599 ns in run drop_11); the margin rests on those runs
  of one design.
- The floorplan check holds the floorplan figure within one point of its
  target and the final figure within 2.0 points above it (block
  specification, section 4.1). It fails on the drop, at 58.3% against
  56% in run drop_11, the listed area miss, so the drop's own checks and
  `make signoff` end in a failure until that miss is resolved. On release 1.0's
  databases the base passes and the drop fails on that item alone
  (run slew_trial).
- The drop's matcher mutant 21 (`needs_two` loaded in every clock) is
  decided by sign-off's own proof in some runs and left to simulation,
  where it survives, in others; `formal/matcher_needs_two.sby` proves it
  equivalent. `make formal-drop` runs that proof, the proof of the tick
  receiver's mutant 11 (12 before the register-file gates), whose file the
  drop leaves as it is, and the proof of mutant 92 at both request levels
  (`formal/waiting_filter_priority.sby`), with the cases of the drop's two
  proofs. Sign-off's `mutants` check still lists mutants 11 and 92 as
  survivors on the drop, since its own proof cannot decide them.
- The routing ECO stage adds cells only when `ECO_ADD_CELLS=1`, and that
  round does not yet come clean: on run full_4 with 19 hold buffers its
  routing left 33 corner spacing markers against held wires, 15 after one
  round of routing again (`runs/eco_trial.rst`, section 6). By default a
  fix that needs a new cell goes back to placement.
- Run `recovery` catches the fault of design review R3 only when a release
  falls at one phase of the cycle with 48 words waiting (4 of its 24 holds
  under the fault), and its short holds do not check how full the stream
  was. The bound of 20 clocks for the first cycle's words has no slack, which
  holds only because the RTL's timing is deterministic.
- The timing models carry no derates. The delivered SDCs hold the port
  budgets as numbers for the database they were written from, and on the
  shift-mode paths from `core_rst_n` to the ready and valid outputs they
  allow the reference register's late clock arrival more than the
  project's SDC does (integration notes, section 9.1).
- The shift-mode constraints bound the core reset to the ready and valid
  outputs by a second set_max_delay of 6,000 ps, which names both ends and
  takes over from the one-period bound for those paths. Sign-off's timing
  of those paths rests on that precedence.
- The tree stage copies a tree buffer into a macro channel only where its
  loads lie behind a macro in x (a macro between them covering their
  whole y span), and leaves a net as built when all its loads lie behind
  one (warning FLW-0992; one net of the base in run full_10, bank 7's
  credit file). The copies were judged on trials t1 and t2 and on runs
  full_10 and drop_10 only.
- The clock tree is balanced by own scripts after the tree builder: a
  buffer of its own for each register file, which drives the file's two
  gates, a choice of each gate's strength and flavour before and after
  routing, up to three buffers ahead of each early clock gate, and after
  routing an LVT flavour for SLVT buffers of the earliest sinks (none
  needed in runs full_4, full_5 and drop_5; 510 in run full_6). The clock check counts
  in its insertion figure the 53.4 ps up to the clock pin's loads that the
  constraints' driving cell adds, and the 5% late derate. Clock gates are
  not counted as sinks.
- Scan chains are put in leaf order after the tree, so test patterns must
  be built from `scan_chains_tree.txt` of the delivered database.
- The scan simulation maps every Vt flavour onto the kit's RVT models and
  does not test capture. The four-state reset check compares the grant
  beats with the RTL run of the same stimulus, not with the reference
  model, which Icarus cannot compile.
- The proofs of mutant 92 on both revisions repeat the matcher's request
  formulas and name internal signals, so they must follow any RTL change.
  The latency bounds of the interface (32 clocks for an update, 12 for a
  configuration write) are derived by hand and not proved.
- The centre region holds the matrix and matcher at 45.8% rather than the
  40% planned, and two pacers are placed south of it.
- The whole design is timed with the register file's typical-only view,
  derated by 10%, and its Liberty power dominates the total and the IR
  drop (95.1 of 113.0 mW at release 1.0, 49.6 of 67.6 mW at release 1.1,
  run full_11), so both are estimates.
- The proofs' time limits hold CI's time, and a limit reached fails the
  proof. The drop's reach task of `formal/waiting_filter_priority.sby`
  (600 s) took 206 s on a quiet machine at commit 02087eb, and ended in
  TIMEOUT in a local `.ci/run` at commit 9221886 that shared the machine
  with release 1.1's `make signoff`, so CI needs the machine to itself.
- DRC ran on the windows that sign-off draws by default, and the grid check
  (`make grid-drc`) on the west and east columns of the die; other windows
  were not checked with the deck.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification (ports, records, registers), block specification, units, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `credit_scheduler.sv` is the top |
| `macros/` | Simulation model of the register file, written from its Liberty view |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD flow settings, floorplan, power grid, scan, clock tree and repair scripts |
| `scripts/` | The project's own checks (scan shift, four-state reset, Vt mix, targets, clock tree), lint waivers, the bump map's feed points, the IR split by segment and the worst-path excerpt |
| `signoff/` | Sign-off configuration, locked limits, open items (`pending`), and the deliberate test bugs of its faults (`faults/`) |
| `formal/` | Equivalence proofs of the three surviving mutants (two of the frozen RTL, and on the drop's RTL the matcher's mutant and the matrix mutant at both request levels), with a failing case for each |
| `eco/` | The final drop as RTL, testbench, interface and flow patches, and the make file that builds it from a patched copy |
| `views/` | Committed hand-off views (LEF abstract and Liberty models) of each revision, written by `make views` |
| `runs/` | Run table, run records, layout pictures, sign-off record and report excerpts |
| `tests/cases/` | Damage steps that the project's own checks are tried on |

## Tools

The build needs the tools installed on the ASIC machine: the `signoff` command,
which is the project's sign-off and the only judge of SIGNOFF PASS, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog and KLayout. `.ci/run` installs the
Debian packages that the scripts use.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs, sized for a 15-core machine: lint, the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` at 6 cores, the gating comparison at 3 threads and the mutant proofs (the drop's in its copy) beside the flow through global placement at 8 threads, then on the placed database the flow's constraint, macro and supply checks, `signoff run --early` and the own checks of floorplan targets, scan chains and Vt mix. The logs are kept in `build/ci/` |
| `make signoff` | Both revisions' flows to GDS from an empty `build/`, side by side at 7 threads each, with detailed routing one revision at a time at 12 threads (a lock in `build/`, since one router takes up to 27 GB); then for each revision as soon as its flow ends, its views, a whole `signoff run` with its figures added to `runs/signoff.csv` (3 cores while the other revision routes, 10 after), and the own checks on its final database (scan shift, four-state reset, Vt mix, targets, clock tree); `make judge-base` judges a built base alone |
| `make bench` | Sign-off checks `lock`, `design` and `bench` |
| `make compare-gating` | The gated register-file clocks against the ungated RTL (the committed RTL with `eco/ungated_register_files.patch`), every output at both edges of every clock in all bench runs, at 3 threads (block specification, section 10.2) |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow up to a stage, with reports in `build/flow/summary/`; `eco` is the routing ECO stage (`flow/scripts/eco_route.tcl`) |
| `make check-targets`, `make check-scan`, `make check-reset`, `make check-vt`, `make check-clock`, `make check-clock-ff` | The project's own checks on a database (`CHECK_DB`, and `CHECK_CHAINS` for the chain map); `check-targets` also needs `CHECK_STAGE` (`place` or `final`) and reads the run's floorplan database (`CHECK_FLOORPLAN_DB`); the clock check runs at SS or FF (`CHECK_SPEF`, `CHECK_SPEF_FF`), with `CHECK_ARRIVALS` naming a release 1.0 table of register file clock arrivals in `runs/` |
| `make check-cases` | The same checks on damaged copies, each of which must fail |
| `make regfile-arrivals` | The register file clock arrival table of a final database at SS and FF (`ARRIVALS_DB`, `ARRIVALS_SPEF` for the folder of sign-off's parasitics), as committed for release 1.0 in `runs/` |
| `make formal`, `make formal-cases`, `make formal-drop` | Equivalence proofs of the frozen RTL's two surviving mutants, the non-equivalent cases on which they must fail, and the proofs and cases of the drop's surviving mutants in the drop's copy |
| `make grid-drc` | The kit's DRC deck on the floorplan's power grid, before placement |
| `make views` | The hand-off views of a finished build (`flow/views.mk`), read back, with the SDC cases of `tests/cases` that must fail the read-back; another revision names its results, chain map and name |
| `make -f eco/drop.mk drop-source drop-final drop-signoff` | The final drop applied to a copy under `build/drop`, its flow to GDS, and its views, whole sign-off run and own checks; `drop-grt` stops after global routing |

Build results go to `build/`, which may be a link to a cache folder. Stages
follow a hash of their inputs, so a fresh checkout rebuilds only what changed.

`.ci/run` with an empty `HOME` passed in 22 min 11 s on the 15-core
machine with nothing beside it, on the tree of the last commit of the run
records of runs full_10 and drop_10, whose commit did not land; commit
2198420 holds the same files but for documents and run records, and later
commits change documents and run records only. A local run at commit 9221886 that shared
the machine with release 1.1's `make signoff` failed after 58 min, when
the drop's reach proof of mutant 92 reached its 600 s limit (Known
weaknesses). Earlier times: 15 min 19 s at commit 2ae4e2c, with two
OpenROAD sessions of two threads beside it for its first three minutes;
21 min 0 s at commit 60a98e0, which added the gating comparison and the
drop's proof of mutant 92 at both request levels; 31 min 30 s at commit
9e82bc6 with a routing run beside it; 10 min 51 s at commit b095903 before
those checks.
