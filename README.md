# Notornis-HXM

Notornis-HXM is the halo-exchange and partial-sum merge unit of an NPU cluster
of eight cores. Each core splits a convolution's output spatially and sends the
partial sums of its border outputs to the slice that owns them. The slice adds
the contributions of up to four cores in a read-modify-write pipeline over two
interleaved SRAM banks, waits for every contributor's ordering token, and
returns requantized INT8 outputs to its core. The design is built on the ASAP7
kit at 1.1 GHz (909 ps at SS, 0.63 V, 100 C, with 5% OCV) in two levels: the
partition `hxm_slice`, hardened once and placed eight times, and the top
`hxm_top`, which holds the eight slices and the spine (exchange switch, token
network, configuration decoder and clock-domain crossing).

![Placed cluster, run top-07](runs/hxm_top_place.png)

The picture shows the placed cluster of run top-07: two rows of four slices
(the south row at R0, the north row mirrored) with the spine logic between
them. The placed slice is in `runs/hxm_slice_place.png`.

## Targets and results

Figures are from the commit named in each row. Placement figures are at the
slow corner with ideal clocks, so they are not sign-off figures.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Merge rate, `merge_rate_pct` | at least 98 | 98.79 | `make bench`, workload | 0b992ca |
| Accumulates alone, `accumulate_rate_pct` | none set | 69.22 | `make bench`, workload | 0b992ca |
| Release latency, `release_latency_cycles` | at most 13 | 11 (local and remote) | `make bench`, latency | 0b992ca |
| Bench, twelve runs | BENCH PASS | pass | `signoff run --only lock,design,bench` | e4b3b23 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff run --only mutants` | e4b3b23 |
| Protocol models | no error | 22 configurations as expected (9 pass, 13 fail on their planted fault) | `make model` | d4e0a16 |
| Slice placed WNS at 909 ps | within about 45 ps | +46.0 ps (50 ps stage margin: -4.0) | slice-07, `make place-slice` | e330e4a |
| Cluster placed WNS at 909 ps | within about 45 ps | +20.8 ps (60 ps stage margin: -39.2) | top-07, `make place-top` | e330e4a |
| Slice utilization | 53% routed | 50.2% placed, about 52.7% routed (estimate) | slice-07 | e330e4a |
| Slice outline and aspect | about 1:1.3 | 139.968 x 181.44 um, 1:1.30 | slice-07 | e330e4a |
| Cluster outline and aspect | about 1.3:1 | 606.96 x 451.44 um, 1.34:1 | top-07 | e330e4a |
| Channels between slices | at most 12 um | 11.664 um | top-07 | e330e4a |
| M7 tracks reserved for the NoC | a third | 33.2% | top-07 | e330e4a |
| SLVT share | at most 28% | 13.5% slice, 17.9% spine (placed) | slice-07, top-07 | e330e4a |
| Cells at first synthesis | about 25,000 a slice, 217,000 in all | 47,649 a slice, 395,617 in all | `make synth-slice synth-top`, `make lanes-trial` | 550840b, 0b992ca |
| Constraints before routing | SIGNOFF PARTIAL | PARTIAL at both levels | `signoff run --early` in `make ci` | see CI |
| Setup and hold, every mode and corner | met | not run | | |
| Static IR drop | 0.5% slice, 2.5% cluster | not run | | |
| DRC and LVS | clean | not run | | |

The run names are those of `runs/runs.csv`, whose records in `runs/` give
the reports and the figures before and after each change.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the constraints (`doc/constraints.rst`), the review table
  (`doc/design_review.rst`) and the protocol models (`doc/protocol_models.rst`).
- Murphi models of the ordering protocol and of the read-modify-write
  pipeline (`make model`), each counterexample replayed by the bench's models run.
- The full RTL at `LANES` = 8, the reference model and the self-checking
  top-level testbench with twelve runs, passing under Verilator and Icarus.
- SDC for the func and shift modes at both levels, passing `signoff run --early`.
- The flow from synthesis through detailed placement at both levels, with
  scan flops swapped in and stitched (four chains a slice, one a clock domain
  in the spine), clock gates in place and the floorplans of the plan.

Open:
- Size: the slice has 1.9 times the planned cells (47,649 against about
  25,000), most of it in the four requantization multipliers and in 7,220
  flops against about 5,000. The outline was sized for 53% from the placed
  slice (139.968 x 181.44 um rather than the planned 126 x 164 um), and the
  lane count trial (`runs/cell_counts.rst`) records why `LANES` stays at 8.
- Throughput counted as accumulates alone: with drains taking pipeline slots,
  the workload's mix reaches 69% accumulates per cycle (design review R13).
  The empty-flag scheme that would free drain slots is proposed, not built.
- Stage margins: both levels place with positive WNS, but short of their
  placement margins (by 4 ps in the slice and 39 ps in the cluster).
- Clock trees, routing, GDS, extraction and the full `signoff run` at both
  levels; the spine's clock trunk balanced to the slices' insertion delay;
  IR drop, DRC, LVS, flat timing across the levels, the per-layer RC fit and
  the margin and correlation report.
- Coverage is not measured yet. Four mutants of the sign-off draw survive,
  one above the bar: one changes only the arbitration timing that the
  specification leaves free, two act only in scan mode (a clock gate's test
  pin and a slice's registered scan enable), and one delays the core reset
  synchronizer inside the allowed window.
- Scan shift is simulated on the placed slice only (`make scan-sim-slice`,
  four chains of 1,805 flops, untimed), not on the cluster's chains or after
  the clock tree. The functional bench holds `scan_en` low, so the pipelined
  scan enable's one-edge delay in shift mode is not simulated. The
  four-state reset check (`make xcheck`) runs on the RTL only, not on a
  netlist.

Nothing here is signed off: no run has given SIGNOFF PASS.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the lint of all
three HDL readers, `signoff run --only lock,design,bench,mutants` on the
cluster and `--only lock,design,bench` on the slice, the slice flow through
placement, the project's floorplan check and its damaged-input runs, and
`signoff run --early` on both levels. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make lint` | Verilator, Icarus and Yosys read every RTL file |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-iverilog` | the same runs under Icarus |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make xcheck` | four-state Icarus run that fails on any unknown control output after reset, outside CI |
| `make place-slice`, `make place-top` | synthesis to detailed placement, a database after each stage |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets on the placed database |
| `make check-floorplan-faults` | the slice check on eight damaged copies, each of which must fail |
| `make scan-sim-slice`, `make scan-sim-slice-fault` | shifts a pattern through the four scan chains of the placed slice netlist in Icarus, and sees the check fail on two damaged copies, outside CI |
| `make lanes-trial` | synthesizes the slice at 6, 8 and 10 lanes for the cell count record |
| `make gds-slice`, `make gds-top` | the flow on through the clock tree, global and detailed routing, fill and extraction to the GDS |
| `make signoff-views` | the routed slice's LEF and its Liberty at each corner, one session a corner |
| `make signoff-slice`, `make signoff-top` | the full `signoff run` of one level |
| `make signoff` | both levels to GDS and through the full `signoff run`, then `check-targets`, `flat-timing` and both scan shift simulations, outside CI |
| `make coverage` | sign-off's bench coverage check at both levels |
| `make check-targets`, `make check-targets-faults` | the targets that sign-off does not judge, on the final databases, and twelve damaged copies that must fail |
| `make flat-timing`, `make flat-timing-fault` | both levels' final netlists and parasitics timed flat in sta, each mode and corner |
| `make scan-sim-top`, `make scan-sim-top-fault` | the cluster's 34 scan chains shifted in Icarus |
| `make clock-arrivals` | spine and slice flop clock arrivals at each corner |
| `make bumps` | the bump feed points for static IR, written into the cluster's sign-off configuration |
| `make routed-pictures` | pictures of both routed levels from their GDS |
| `make early` | `signoff run --early` on both levels |
| `make ci` | lint, `signoff-function`, `coverage`, `place-slice`, the floorplan checks and `early` |

Builds go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
read at run time and never copied. The Murphi models need rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL (`common`, `slice`, `top`) and simulation models of the SRAMs and the clock gate (`models`) |
| `tb/` | testbench and reference model |
| `formal/murphi/` | protocol and pipeline models, counterexamples |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the flow library, technology generator and per-block scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, constraints, review, models |
| `runs/` | run table, run records and layout pictures |
