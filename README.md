# Tephroite-SCH credit scheduler

`credit_scheduler` is the egress credit grant scheduler of a fabric-access
chip. It issues 1 KB credits for the chip's 16 egress ports of 400 Gb/s to up
to 32 source chips, matching sources to ports every 6 clocks with three
iterations of round-robin request, grant and accept. It is one flat block in
ASAP7 at 800 MHz with 16 `fakeregfile_64x64` register files. The final drop
adds priority matching, and is built from the patches in `eco/` as its own
flow in a copy (`eco/drop.mk`).

![Final layout of runs full_10 and full_11, release 1.1's base](runs/credit_scheduler_full_10.png)

The picture is the base's final layout in run full_11, byte for byte that of
run full_10 (the drop's is `runs/credit_scheduler_priority_drop_10.png`).
Register files are dark blue, banks light blue, the matcher yellow in the
centre region, the eligibility matrix red, the packer purple, the pacers
green and the ingest orange.

## Status

Release 1.1 is signed off in both revisions and is commit 2198420, with its
documents and run records at commit 4a42bea. One `make signoff` from an empty
`build/` on a clean clone of 2198420 built the base (run full_11) and the
final drop (run drop_11) to GDS and judged each one with SIGNOFF PASS and the
committed views reproduced byte for byte ([Runs full_11 and
drop_11](runs/full_11.rst)). Every own check passes but the drop's
utilization at floorplan, its listed miss.

Release 1.1 gates the 32 register-file clock pins, and changes the RTL of
`bank_memory` alone (commit b8e21e5). Release 1.0 is commit 44c5ca6 (runs
full_5 and drop_5). A checkout of either commit rebuilds its release with
`make signoff`. Both releases are described in the [Tephroite-SCH credit
scheduler release notes](doc/releases.rst).

Release 1.2, per-port priority matching as an ECO on the drop's routed
database, is in progress and not signed off. Its function is in
`eco/port_priority*.patch` (register `PRIORITY_PORTS` at `0x0009`, one
priority flag a port), and `make compare-port-priority` holds it clock by
clock against release 1.1's drop in CI. The ECO stage
(`eco/port_priority.mk`, block specification, section 11) adds the change's
145 cells to run drop_11's final database, removes 30, moves none and
leaves the wires of every other net as they were. On that database, before
routing, sign-off's `equiv` (against the resynthesized patched RTL), `rtl`
and `structure` pass, and `frozen` counts 145 cells added, 30 removed and
none moved. Routing the 252 changed nets locally has not yet come clean,
so no routed ECO database has been judged ([ECO trial of release
1.2](runs/port_priority_trial.rst), [local routing on run
drop_11](runs/route_trial.rst)). Open for release 1.2: clean local routing
(review E3), the bench patch with the port-bit cases and the waits of
review E1's case (review E4), and then one `make signoff` of the base, the
drop and the ECO from an empty build. `make signoff` runs the ECO as a
third chain once the drop's flow has ended, but has not been run with it.

Closed at release 1.1, for both revisions: every sign-off check, the drop's
frozen outline, pins and pin order, the own checks of scan shift, four-state
reset, Vt mix and the clock tree (skew, insertion and review G3's
register-file window), and the base's floorplan targets. What is open is
listed under Known weaknesses.

## Targets and results

Every figure is from one `make signoff` at commit 2198420 on an empty
`build/`: run full_11 with its whole sign-off run signoff_13 for the base,
run drop_11 with its whole sign-off run for the drop, and the bench, mutant
and coverage runs of those runs (sign-off's record is `runs/signoff.csv`).
Timing is sign-off's on extracted parasitics with 5% derates, at SS (0.63 V,
100 C) unless a corner is named. Paths through the register files use their
typical-only view with a 10% derate, so slack on them and the register
files' share of power and IR drop are estimates. Release 1.0's figures are in
this file at commit 44c5ca6 and in the release notes, section 3.5.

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

The release notes, section 3.7, give each item in full.

- The drop misses two area budgets (block specification, section 9): 58.3%
  at floorplan against about 56%, and a centre region near 75% against about
  52% (run drop_11). The targets check fails on the first as the listed
  miss, so `make signoff` ends with that one failing own check.
- The cell count is 68,249 final (run full_11) against the first estimate
  of about 48,000. The corrected plan is 65,495 at placement (block
  specification, section 8).
- The register file's view is typical-only and its power dominates the total
  (49.6 of 67.6 mW in run full_11), so power and IR drop are estimates.
- The timing models carry no derates, and the delivered SDCs hold the port
  budgets as numbers for their own database (integration notes, section 9.1).
- The shift-mode reset paths to the ready and valid outputs are timed on the
  precedence of a second 6,000 ps set_max_delay that names both ends.
- Scan chains are in leaf order after the tree, so test patterns must be
  built from `scan_chains_tree.txt` of the delivered database.
- The scan simulation maps every Vt flavour onto RVT and does not test
  capture. The four-state reset check compares with the RTL run, because
  Icarus cannot compile the reference model.
- Sign-off's `mutants` check lists mutants 11 and 92 (and 21 on the drop in
  some runs) as survivors, and `make formal` and `make formal-drop` prove them.
- The latency bounds (32 clocks for an update, 12 for a configuration
  write) are derived by hand and not proved, and run `recovery` catches the
  fault of review finding R3 at one phase of the cycle only.
- The drop's slew rests on a 25% repair margin at global routing, judged on
  runs drop_6 to drop_11 of one design (worst 0.2599 ns in run drop_11).
- Channel copies of the clock tree are made only where loads lie behind a
  macro in x, and were judged on trials t1 and t2 and runs full_10 and drop_10.
- The centre region holds the matrix and matcher at 45.8% rather than the
  40% planned, and two pacers are placed south of it.
- With priority matching on, a port whose first-iteration grant goes to a
  source that another port grants at the high level is refused and keeps
  its pointer, so its normal-level requesters can wait without bound while
  that load lasts (interface, section 5.7, as patched for release 1.2). The
  drop has had this since release 1.0. Avoiding it would make a
  first-iteration normal-level grant skip every source holding a
  high-level request at a two-level port, 32 sixteen-input ORs ahead of
  the grant arbiters on the matcher loop, and change the matching rules.
- The routing ECO stage adds cells only with `ECO_ADD_CELLS=1`, which left 33
  corner spacing markers on run full_4, so by default a fix that needs a new
  cell goes back to placement.
- Detailed routing takes over an hour a revision at 12 threads (1 h 4 min in
  run full_5), and the flow cannot stop the router early and keep its work.
- CI no longer runs the proofs' reach tasks and failing cases, so after a
  change to a proof's files, its patches or the RTL they read, `make formal`
  and `make formal-drop` must be run by hand; their last results are in the
  formal proofs' notes, section 5.
- DRC ran on sign-off's default windows, and `make grid-drc` on the west and
  east columns of the die. Other windows were not checked with the deck.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification (ports, records, registers), block specification, units, design review, integration notes, release notes |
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
which is the project's sign-off and the only judge of SIGNOFF PASS (only that
verdict is signed off), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
Icarus Verilog and KLayout. `.ci/run` installs the Debian packages that the
scripts use.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs, sized for a 15-core machine, in three lanes at once: lint, the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` at 5 cores and the gating and port priority comparisons at 3 threads in one; the mutant proofs without their reach tasks (the drop's in its copy) in a second; the flow through global placement at 8 threads in a third, followed there by the flow's constraint, macro and supply checks, `signoff run --early` and the own checks of floorplan targets, scan chains and Vt mix. The logs are kept in `build/ci/` |
| `make signoff` | Both revisions' flows to GDS from an empty `build/`, side by side at 7 threads each, with detailed routing one revision at a time at 12 threads (a lock in `build/`, since one router takes up to 27 GB); then for each revision as soon as its flow ends, its views, a whole `signoff run` with its figures added to `runs/signoff.csv` (3 cores while the other revision routes, 10 after), and the own checks on its final database (scan shift, four-state reset, Vt mix, targets, clock tree); `make judge-base` judges a built base alone |
| `make bench` | Sign-off checks `lock`, `design` and `bench` |
| `make compare-gating` | The gated register-file clocks against the ungated RTL (the committed RTL with `eco/ungated_register_files.patch`), every output at both edges of every clock in all bench runs, at 3 threads (block specification, section 10.2) |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow up to a stage, with reports in `build/flow/summary/`; `eco` is the routing ECO stage (`flow/scripts/eco_route.tcl`) |
| `make check-targets`, `make check-scan`, `make check-reset`, `make check-vt`, `make check-clock`, `make check-clock-ff` | The project's own checks on a database (`CHECK_DB`, and `CHECK_CHAINS` for the chain map); `check-targets` also needs `CHECK_STAGE` (`place` or `final`) and reads the run's floorplan database (`CHECK_FLOORPLAN_DB`); the clock check runs at SS or FF (`CHECK_SPEF`, `CHECK_SPEF_FF`), with `CHECK_ARRIVALS` naming a release 1.0 table of register file clock arrivals in `runs/` |
| `make check-cases` | The same checks on damaged copies, each of which must fail |
| `make regfile-arrivals` | The register file clock arrival table of a final database at SS and FF (`ARRIVALS_DB`, `ARRIVALS_SPEF` for the folder of sign-off's parasitics), as committed for release 1.0 in `runs/` |
| `make formal`, `make formal-cases`, `make formal-drop` | Equivalence proofs of the frozen RTL's two surviving mutants with their reach tasks, the non-equivalent cases on which they must fail, and the proofs, reach tasks and cases of the drop's surviving mutants in the drop's copy; `make formal-proofs` and `make formal-drop-proofs` run the proofs alone, as CI does |
| `make grid-drc` | The kit's DRC deck on the floorplan's power grid, before placement |
| `make views` | The hand-off views of a finished build (`flow/views.mk`), read back, with the SDC cases of `tests/cases` that must fail the read-back; another revision names its results, chain map and name |
| `make -f eco/drop.mk drop-source drop-final drop-signoff` | The final drop applied to a copy under `build/drop`, its flow to GDS, and its views, whole sign-off run and own checks; `drop-grt` stops after global routing |
| `make compare-port-priority` | The per-port priority drop against release 1.1's drop, every output at both edges of every clock in all drop bench runs, with port bits 0 against `PRIORITY` 0 and the reset value against `PRIORITY` 1, at 3 threads |
| `make -f eco/port_priority.mk pp-source pp-synth pp-final pp-signoff` | Release 1.2: the drop's copy with the port priority patches under `build/port_priority`, its synthesis, the ECO stage on the drop's final database (cells, scan, clock, local routing) and the final stage, then its whole sign-off run and own checks |

Build results go to `build/`, which may be a link to a cache folder. Stages
follow a hash of their inputs, so a fresh checkout rebuilds only what changed.

`.ci/run` with an empty `HOME` passed in 22 min 8 s on a clean clone of
commit fd84a25, on the 15-core machine with other jobs of a few
threads beside it (load average 4 to 13). CI runs three lanes at once: the
sign-off checks with the gating and port priority comparisons, the mutant
proofs without their reach tasks, and the flow to global placement
followed by the placed checks, which sets its time (run record *CI of
release 1.2*). At release 1.1, with every check in one lane and without the
port priority comparison, CI took 22 min 11 s on a quiet machine. Earlier
times: 15 min 19 s at commit 2ae4e2c, 21 min 0 s at commit 60a98e0, which
added the gating comparison and the drop's proof of mutant 92 at both
request levels, and 10 min 51 s at commit b095903 before those checks.
