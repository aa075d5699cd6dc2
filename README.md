# Tephroite-SCH credit scheduler

`credit_scheduler` is the egress credit grant scheduler of a fabric-access
chip. It issues 1 KB credits for the chip's 16 egress ports of 400 Gb/s to up
to 32 source chips, matching sources to ports every 6 clocks with three
iterations of round-robin request, grant and accept. It is one flat block in
ASAP7 at 800 MHz with 16 `fakeregfile_64x64` register files.

![Layout after global routing](runs/credit_scheduler_full_2.png)

## Status

The block is not signed off. The RTL is frozen at commit 1373e5a, and the
outline with it (see below). Run full_2 has taken the frozen RTL through
placement, scan, the clock tree, hold repair and global routing. Its
detailed routing came down from 27,555 violations after the first pass to
25 after the seventh (all on M3) and had not finished when the session
ended, so no GDS has been written and no whole sign-off run has been made.
Every item that is not met stands in `signoff/pending`.

Closed so far: the bench (10 runs, all pass), mutants (29 of 30 and 19 of 20
in control logic), line and branch coverage (100%), the sustained workload
(2,666 grants per 1,000 clocks), early sign-off of the constraints, setup at
placement and after the tree, global routing without overflow on M2 to M7,
and the own checks on the globally routed database: scan shift through all
17 chains, four-state reset with traffic, Vt mix and floorplan targets. On
the clock tree database, the sign-off checks `gatesim`, `equiv`, `rtl`,
`structure` and `crossings` pass.

Open: detailed routing, GDS, DRC, LVS, IR drop, power and the whole sign-off
run in both modes at every corner, which `make signoff` runs but which has
not yet been run end to end; the clock tree's insertion delay (336.1 ps
against 300 ps, skew 39.5 ps against 40 ps, both on the placement estimate);
the cell count (65,506 placed against about 48,000 planned); and the final
drop's area budget in the centre region (68.8% against about 52%).

The picture shows run full_2 after global routing: register files in dark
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

Figures are from commit 5d9c861: runs full_1 (synthesis to placement) and
full_2 (clock tree and global routing on full_1's placement, whose inputs
are unchanged at 5d9c861), run drop_trial, and the bench, mutant and
coverage runs of `make test`. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% derates, on estimated parasitics. Paths through the register files
use their typical-only timing view with a 10% derate, so slack on those
paths and the register files' share of power and IR drop are estimates.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 40 ps uncertainty | +123.3 ps worst slack at placement (full_1); no setup miss after the tree and at global routing (full_2) | met before detailed routing; routed timing not run |
| Matcher phases | 100 ps positive slack at placement | no path under 200 ps (full_1) | met |
| Reference clock | 156.25 MHz, asynchronous | both crossings pass sign-off's `crossings` on the tree database | met on the tree database |
| Scan shift | 100 MHz, full scan | 17 chains, core 511 to 512 flip-flops, leaf order after the tree, shift simulation clean on the globally routed database | met before detailed routing |
| Hold | 8 ps uncertainty, at SS and FF | repaired with a 10 ps margin at both corners after the tree (1,233 buffers) and at global routing (106) | met on estimated parasitics |
| Port budgets | inputs 650/500/450 ps, outputs 625/600 ps | in the SDC from the mean clock arrival, read again after the tree; no miss at global routing | met on estimated parasitics |
| Outline | 3:2, wide side north | die 182.250 x 121.500 um | met, frozen |
| Utilization | 52% at the start | 52.1% at floorplan (60.7% with macros), 52.4% after global routing | met |
| Routing layers | signals on M1 to M7 | global routing on M2 to M7, no overflow, 519 mm | met at global routing |
| Power grid and IR drop | M8 and M9, 3% per rail | mesh built, drop not measured | open |
| Vt mix | SLVT at most 28% of cells | 0.5% after global routing | met |
| Grant cycle and latency | 6 clocks, 7 clocks | 6-clock cycle (`cycle_length`), records on the stream within 7 clocks of the last accept (`a_record_window`, `a_two_clock_wait`), in every bench run | met in RTL simulation |
| Throughput | at least 2,600 grants per 1,000 clocks | 2,666 | met |
| Cells | about 48,000 placed | 65,506 at `UPDATE_QUEUE_DEPTH` 4 | missed, every unit over its estimate |
| Clock skew and insertion | 40 ps and 300 ps at SS | 39.5 ps and 336.1 ps (placement estimate, 53.4 ps of the insertion at the clock pin's loads) | skew met, insertion missed |
| Final drop | room in the centre region, 100 ps on the matcher phases | trial placement: centre 68.8%, matcher phases +195.3 ps | slack met, area missed |
| Sign-off | SIGNOFF PASS | not run whole | open |

## Known weaknesses

- Detailed routing of the full block is slow: the first three passes of
  run full_2 took 37 to 47 minutes each at 8 threads. Most violations of the
  early passes were M3 shorts, which may come from the M3 to M6 via pads
  under every M7 strap; that is not yet confirmed.
- The clock tree is balanced by own scripts after the tree builder: a
  buffer of its own for each register file, and up to three buffers ahead
  of each early clock gate. The clock check counts in its insertion figure
  the 53.4 ps up to the clock pin's loads that the constraints' driving cell
  adds, and the 5% late derate. Clock gates are not counted as sinks.
- Scan chains are put in leaf order after the tree, so test patterns must
  be built from `scan_chains_tree.txt` of the delivered database.
- Two mutants survive: the reset value of `base_valid` in `tick_receiver`
  and the message filter of a waiting pair in `eligibility_matrix`. Both are
  argued to change no output, but neither was proved.
- The bench assumes bounds that the interface does not state: an update
  reaches the counters within 96 clocks, a configuration write takes effect
  within 12, and the round-robin pointers are 0 after a core reset.
- The scan simulation maps every Vt flavour onto the kit's RVT models and
  does not test capture. The reset check does not compare the grant words
  with the model, and samples `scan_out` only with `test_mode` low.
- The centre region holds the matrix and matcher at 44.4% rather than the
  40% planned, and two pacers are placed south of it, because the north band
  cannot hold the pacers beside the ingest and the packer at these cell
  counts.
- The whole design is timed with the register file's typical-only view,
  derated by 10%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification (ports, records, registers), block specification, units, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `credit_scheduler.sv` is the top |
| `macros/` | Simulation model of the register file, written from its Liberty view |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD flow settings, floorplan, power grid, scan, clock tree and repair scripts |
| `scripts/` | The project's own checks: scan shift, four-state reset, Vt mix, targets, clock tree, lint waivers |
| `signoff/` | Sign-off configuration, locked limits, open items (`pending`) |
| `eco/` | The final drop as a patch, and its trial placement |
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
| `make test` | What CI runs: lint, the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the own checks of floorplan targets, scan chains and Vt mix |
| `make signoff` | The whole flow to GDS from an empty `build/`, the final report and picture, a whole `signoff run`, and the own checks on the final database (scan shift, four-state reset, Vt mix, targets, clock tree) |
| `make bench` | Sign-off checks `lock`, `design` and `bench` |
| `make place`, `make cts`, `make route`, `make final` | The flow up to a stage, with reports in `build/flow/summary/` |
| `make check-targets`, `make check-scan`, `make check-reset`, `make check-vt`, `make check-clock` | The project's own checks on a database (`CHECK_DB`, and `CHECK_CHAINS` for the chain map) |
| `make check-cases` | The same checks on damaged copies, each of which must fail |
| `make -f eco/drop_trial.mk drop-trial` | The final drop applied to a copy and placed in the base floorplan |

Build results go to `build/`, which may be a link to a cache folder. Stages
follow a hash of their inputs, so a fresh checkout rebuilds only what changed.
