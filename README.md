# Tephroite-SCH credit scheduler

`credit_scheduler` is the egress credit grant scheduler of a fabric-access
chip. It issues 1 KB credits for the chip's 16 egress ports of 400 Gb/s to up
to 32 source chips, matching sources to ports every 6 clocks with three
iterations of round-robin request, grant and accept. It is one flat block in
ASAP7 at 800 MHz with 16 `fakeregfile_64x64` register files.

![Final layout of run full_4](runs/credit_scheduler_full_4.png)

## Status

The base revision is not signed off: the whole sign-off run on it ends in
SIGNOFF OPEN, with one item open, a fault of the design review that no
bench run catches (below). The RTL is frozen at commit 1373e5a, and the
outline with it. Run full_4 built the frozen RTL from an empty `build/`
on a clean checkout with one `make signoff` call (commit 628e5b4 at its
start; the checkout moved to b080f59 before the ECO stage, with no change to
any earlier stage's inputs, `runs/full_4.rst`). Its whole `signoff run`
passed every check but `faults`: among others equivalence, gate-level
simulation, LVS, routing, DRC, IR drop (VSS 1.86%, VDD 1.66%), setup and
hold at every corner in both modes, electrical rules, clocks, constraints,
power and the outline goals. The own checks passed on its final database:
scan shift through all 17 chains, four-state reset with the grant beats
compared with the RTL, Vt mix, floorplan targets and the clock tree.

Closed since run full_3: the IR drop (new M8 and M9 mesh and a bump map
required of the chip, `runs/grid_2.rst`), the DRC markers at the register
files' via stacks (six rows of cuts), hold at FF and the bare scan input
(chains start behind their port buffers), the two surviving mutants (proved
equivalent by `make formal`, each proof seen to fail on a non-equivalent
case), the bench's unstated bounds (now in the interface specification),
and the corrected cell plan (block specification, section 8).

Open:
- The fault `packer_room_held` (design review R3) passes every bench run.
  With the 48 places of R14 the packer has room at full rate without R3's
  fix, and the fault only slows the recovery after `grant_ready` was held
  low, which no bench run bounds. It stands in `signoff/pending`.
- The routing ECO stage sizes cells within their footprint (flavour swaps)
  but cannot add cells: an added buffer made the router go over the whole
  block twice (`runs/eco_trial.rst`). Run full_4 needed no fix.
- The cell count: 68,441 final (65,495 at placement) at the lowest queue
  depth, against the first estimate of about 48,000; the corrected plan is
  65,495 at placement, with the reason by unit in the block specification,
  section 8.
- The final drop is not implemented. Its review findings D1, D3 and D4 have
  patches in `eco/` and a bench at enable 1; D2 (area in the centre region,
  68.8% in run drop_trial against about 52%) is open.

The picture shows run full_4's final database: register files in dark
blue, banks in light blue, matcher in yellow inside the centre region,
eligibility matrix in red, packer in purple, pacers in green and ingest in
orange.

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

The first version of the final drop (`eco/priority_matching.patch`) was
placed in this outline before the freeze (run drop_trial). Its matcher phases
keep 195.3 ps of slack, but it adds 1,209 um2 against the 520 um2 planned, so
the centre region reaches 68.8% against about 52%. The centre region or the
drop's logic must change before the drop is implemented.

## Targets and results

Figures are from run full_4 and its whole `signoff run` (sign-off's record
is in `runs/signoff.csv`), with run drop_trial and the bench, mutant and
coverage runs of `make test`. Timing is sign-off's on extracted parasitics
with 5% derates, at SS (0.63 V, 100 C) unless a corner is named. Paths
through the register files use their typical-only timing view with a 10%
derate, so slack on those paths and the register files' share of power and
IR drop are estimates.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 40 ps uncertainty | worst setup slack +69.7 ps at SS, +208.2 ps at TT, +269.2 ps at FF in functional mode; +235.7 ps at SS in shift mode | met |
| Matcher phases | 100 ps positive slack at placement | no path under 200 ps at placement | met |
| Reference clock | 156.25 MHz, asynchronous | both crossings pass sign-off's `crossings` | met |
| Scan shift | 100 MHz, full scan | 17 chains, core 511 to 512 flip-flops, each behind its port buffer; shift simulation clean on the final netlist; setup met in shift mode at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | +21.0 ps at SS, +14.8 ps at TT, +6.2 ps at FF | met |
| Port budgets | inputs 650/500/450 ps, outputs 625/600 ps | in the SDC from the mean clock arrival, read again after the tree; no miss | met |
| Outline | 3:2, wide side north | die 182.250 x 121.500 um, within the locked die-area goal | met, frozen |
| Utilization | 52% at the start | 52.1% at floorplan, 52.3% final (60.9% with the register files) | met |
| Routing layers | signals on M1 to M7 | M2 to M6, no router violation, no open or short | met |
| Power grid and IR drop | M8 and M9, 3% per rail | VSS 1.86% (13.0 mV), VDD 1.66% (11.6 mV) at 113.0 mW, 95.1 mW of it the register files' Liberty power (estimate) | met |
| DRC | the kit's deck | no marker outside the stock classes in the windows that sign-off draws | met |
| Vt mix | SLVT at most 28% of cells | 2.2% of 68,441 cells | met |
| Grant cycle and latency | 6 clocks, 7 clocks | 6-clock cycle (`cycle_length`), records on the stream within 7 clocks of the last accept (`a_record_window`, `a_two_clock_wait`), in every bench run | met in RTL simulation |
| Throughput | at least 2,600 grants per 1,000 clocks | 2,666 | met |
| Cells | about 48,000 placed (first estimate) | 68,441 final, 65,495 at placement at `UPDATE_QUEUE_DEPTH` 4, the lowest; corrected plan 65,495 | over the first estimate, at the corrected plan |
| Clock skew and insertion | 40 ps and 300 ps at SS | 34.5 ps and 268.2 ps over 8,221 sinks on sign-off's SS parasitics (own check) | met |
| Final drop | room in the centre region, 100 ps on the matcher phases | trial placement of the first version: centre 68.8%, matcher phases +195.3 ps | slack met, area missed, not implemented |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes but `faults` (R3's fault not caught) | open |

## Known weaknesses

- Detailed routing takes over two hours at 8 threads (2 h 15 min in run
  full_4, six passes). The flow has no way to stop the router early and
  keep its work.
- The routing ECO stage cannot add or move cells (`runs/eco_trial.rst`). A
  fix that needs a new cell goes back to placement.
- The fault of design review R3 is caught by no bench run (above).
- The shift-mode constraints bound the core reset to the ready and valid
  outputs by a second set_max_delay of 6,000 ps, which names both ends and
  takes over from the one-period bound for those paths. Sign-off's timing
  of those paths rests on that precedence.
- The clock tree is balanced by own scripts after the tree builder: a
  buffer of its own for each register file, up to three buffers ahead of
  each early clock gate, and after routing an LVT flavour for SLVT buffers
  of the earliest sinks (none needed in run full_4). The clock check counts
  in its insertion figure the 53.4 ps up to the clock pin's loads that the
  constraints' driving cell adds, and the 5% late derate. Clock gates are
  not counted as sinks.
- Scan chains are put in leaf order after the tree, so test patterns must
  be built from `scan_chains_tree.txt` of the delivered database.
- The scan simulation maps every Vt flavour onto the kit's RVT models and
  does not test capture. The four-state reset check compares the grant
  beats with the RTL run of the same stimulus, not with the reference
  model, which Icarus cannot compile.
- The proof of mutant 92 repeats the matcher's request formula and names
  internal signals, so it must follow any RTL change. The latency bounds
  of the interface (32 clocks for an update, 12 for a configuration write)
  are derived by hand and not proved.
- The centre region holds the matrix and matcher at 45.8% rather than the
  40% planned, and two pacers are placed south of it.
- The whole design is timed with the register file's typical-only view,
  derated by 10%, and its Liberty power (95.1 of 113.0 mW) dominates the IR
  drop, so both are estimates. Gating the register files' clocks would save
  about 60 mW (block specification, section 5.2) and is left out of the
  frozen RTL.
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
| `formal/` | Equivalence proofs of the two surviving mutants, with a failing case for each |
| `eco/` | The final drop as RTL, testbench and interface patches, and its trial placement |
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
| `make test` | What CI runs, sized for a 15-core machine: lint, the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` at 6 cores and the mutant proofs beside the flow through global placement at 8 threads, then on the placed database the flow's constraint, macro and supply checks, `signoff run --early` and the own checks of floorplan targets, scan chains and Vt mix. The logs are kept in `build/ci/` |
| `make signoff` | The whole flow to GDS from an empty `build/`, the final report and picture, a whole `signoff run` with its figures added to `runs/signoff.csv`, and the own checks on the final database (scan shift, four-state reset, Vt mix, targets, clock tree) |
| `make bench` | Sign-off checks `lock`, `design` and `bench` |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow up to a stage, with reports in `build/flow/summary/`; `eco` is the routing ECO stage (`flow/scripts/eco_route.tcl`) |
| `make check-targets`, `make check-scan`, `make check-reset`, `make check-vt`, `make check-clock` | The project's own checks on a database (`CHECK_DB`, and `CHECK_CHAINS` for the chain map) |
| `make check-cases` | The same checks on damaged copies, each of which must fail |
| `make formal`, `make formal-cases` | Equivalence proofs of the two surviving mutants, and the non-equivalent cases on which they must fail |
| `make grid-drc` | The kit's DRC deck on the floorplan's power grid, before placement |
| `make -f eco/drop.mk drop-source drop-grt` | The final drop applied to a copy and taken through global routing in the base floorplan |

Build results go to `build/`, which may be a link to a cache folder. Stages
follow a hash of their inputs, so a fresh checkout rebuilds only what changed.

`.ci/run` with an empty `HOME` on a clean clone of commit 5ad5589 passed in
18 min 3 s on an otherwise idle 15-core machine, against 35 minutes before
the RTL checks ran beside the flow.
