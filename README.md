# Tephroite-SCH credit scheduler

`credit_scheduler` is the egress credit grant scheduler of a fabric-access
chip. It issues 1 KB credits for the chip's 16 egress ports of 400 Gb/s to up
to 32 source chips, matching sources to ports every 6 clocks with three
iterations of round-robin request, grant and accept. It is one flat block in
ASAP7 at 800 MHz with 16 `fakeregfile_64x64` register files.

![Placed layout](runs/credit_scheduler_place.png)

## Status

The block is not signed off. The trial netlist is complete at full size:
the RTL of every unit, the reference model and self-checking testbench, the
constraints of both modes, and the flow through placement with scan chains.
Clock tree, routing, GDS and a whole sign-off run are the next work, and
each open item stands in `signoff/pending`. The RTL is not frozen yet.

Closed so far: the bench (10 runs, all pass), mutants (29 of 30 and 19 of 20
in control logic), line and branch coverage (100%), the sustained workload
(2,666 grants per 1,000 clocks), early sign-off of the constraints on the
placed database, and setup at placement.

Open: the clock tree, hold, routing, DRC, LVS, IR drop and the final timing,
all not yet run beyond a first clock tree trial (run cts_trial), whose
findings are the next work; the cell count, 65,518 placed against about 48,000 planned
(every unit is over its first estimate); and `scan_out` reads unknown in
functional mode on the chains that end on a register file's read-data
flip-flop (the four-state reset check). The picture shows the placement of
run place_3: register files in dark blue, banks in light blue, matcher in
yellow inside the centre region, eligibility matrix in red, packer in
purple, pacers in green and ingest in orange.

## Targets and results

Figures are from commit 5cb57b5: run place_3 (placement, slow corner SS
0.63 V 100 C, 5% derates, placement parasitics) and the bench, mutant and
coverage runs of `make test`. Paths through the register files use their
typical-only timing view with a 10% derate, so slack on those paths is an
estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 40 ps uncertainty | +130.7 ps worst slack at placement, TNS 0 | met at placement; routed timing not run |
| Matcher phases | 100 ps positive slack at placement | no path under 200 ps | met |
| Reference clock | 156.25 MHz, asynchronous | crossings bounded, early sign-off passes | met in the early run |
| Scan shift | 100 MHz, full scan | 17 chains, core 511 to 512 flip-flops, shift simulation clean | met at placement |
| Hold | 8 ps uncertainty, at SS and FF | not measured | open (no clock tree) |
| Port budgets | inputs 650/500/450 ps, outputs 625/600 ps | in the SDC from the mean clock arrival, early sign-off passes | met in the early run |
| Outline | 3:2, wide side north | die 182.250 x 121.500 um | met |
| Utilization | 52% at the start | 52.1% at floorplan (60.7% with macros) | met |
| Routing layers | signals on M1 to M7 | `MAX_ROUTING_LAYER` M7 | not routed yet |
| Power grid and IR drop | M8 and M9, 3% per rail | mesh built, drop not measured | open |
| Vt mix | SLVT at most 28% of cells | 0.0% | met at placement |
| Grant cycle and latency | 6 clocks, 7 clocks | 6-clock cycle (`cycle_length`), records on the stream within 7 clocks of the last accept (`a_record_window`, `a_two_clock_wait`), in every bench run | met in RTL simulation |
| Throughput | at least 2,600 grants per 1,000 clocks | 2,666 | met |
| Cells | about 48,000 placed | 65,518 at `UPDATE_QUEUE_DEPTH` 4 | missed, units over estimate |
| Clock skew and insertion | 40 ps and 300 ps at SS | not measured | open (no clock tree) |
| Sign-off | SIGNOFF PASS | not run whole | open |

## Known weaknesses

- Two mutants survive: the reset value of `base_valid` in `tick_receiver`
  and the message filter of a waiting pair in `eligibility_matrix`. Both are
  argued to change no output, but neither was proved.
- The bench assumes bounds that the interface does not state: an update
  reaches the counters within 96 clocks, a configuration write takes effect
  within 12, and the round-robin pointers are 0 after a core reset.
- The scan simulation maps every Vt flavour onto the kit's RVT models and
  does not test capture. The four-state reset check drives no traffic, so
  its check of `grant_data` has judged nothing yet.
- The centre region holds the matrix and matcher at 44.5% rather than the
  40% planned, and two pacers were placed south of it.
- The whole design is timed with the register file's typical-only view,
  derated by 10%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification (ports, records, registers), block specification, units, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `credit_scheduler.sv` is the top |
| `macros/` | Simulation model of the register file, written from its Liberty view |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD flow settings, floorplan, power grid, scan and repair scripts |
| `scripts/` | The project's own checks: scan shift, four-state reset, Vt mix, lint waivers |
| `signoff/` | Sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | Run table, run records, layout picture and report excerpts |
| `tests/cases/` | Inputs and damage steps that the project's own checks are tried on |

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
| `make bench` | Sign-off checks `lock`, `design` and `bench` |
| `make place` | Synthesis, floorplan, scan insertion and placement, with reports in `build/flow/summary/` |
| `make check-targets`, `make check-scan`, `make check-reset`, `make check-vt` | The project's own checks on the placed database (`CHECK_DB` selects another) |
| `make check-cases` | The same checks on damaged copies, each of which must fail |

Build results go to `build/`, which may be a link to a cache folder. Stages
follow a hash of their inputs, so a fresh checkout rebuilds only what changed.
