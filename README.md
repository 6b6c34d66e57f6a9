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

![Routed slice, run slice-route-01](runs/hxm_slice_route.png)

The picture shows the routing metals of the routed slice (run slice-route-01):
the two bank rows of four SRAMs in the middle, the table SRAM in the south
band, M5 (orange) crossing the macros and M6 (purple) carrying the bands'
east-west wiring. The routed cluster is in `runs/hxm_top_route.png`, and the
placed levels in `runs/hxm_slice_place.png` and `runs/hxm_top_place.png`.

## Targets and results

Figures are from the commit named in each row. The full sign-off runs are
`make signoff-slice` (SIGNOFF OPEN) and `make signoff-top` on the databases
of commit 4c02e83. Commit 80cd0ce then changed the cluster's final stage
(net names, see below), and the cluster was not rebuilt after it. Sign-off
figures are in `runs/signoff.csv`. Only SIGNOFF PASS is signed off, and
neither level has it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Merge rate, `merge_rate_pct` | at least 98 | 98.79 | sign-off bench, workload | 4c02e83 |
| Accumulates alone, `accumulate_rate_pct` | none set | 69.22 | `make bench`, workload | 0b992ca |
| Release latency, `release_latency_cycles` | at most 13 | 11 (local and remote) | sign-off bench, latency | 4c02e83 |
| Bench, twelve runs, RTL and both netlists | pass | pass (slice run) | `make signoff-slice` | 4c02e83 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `make coverage` | 2a5123f |
| Mutants | 26 of 30, 14 of 20 | cluster 26 of 30 and 19 of 20; slice 29 of 30 and 17 of 20 | sign-off mutants | ceaa2c8, 5fef419 |
| Protocol models | no error | 22 configurations as expected | `make model` | d4e0a16 |
| Slice setup at 909 ps, extracted | met | +1.8 ps (SS) | slice-route-01, sign-off | 4c02e83 |
| Slice hold, extracted | met | -31.7 ps SS, -26.3 TT, -25.1 FF (open) | slice-route-01, sign-off | 4c02e83 |
| Cluster setup on the slice views | met | -248.5 ps SS, 685 endpoints, worst from `scan_in` across the cluster into a slice (open) | top-route-01, sign-off | 4c02e83 |
| Cluster hold on the slice views | met | -19.8 ps SS, -33.5 TT, -42.0 FF (open) | top-route-01, sign-off | 4c02e83 |
| Flat setup and hold, both levels | met | setup -423.9 ps SS (1,627 endpoints), -267.1 TT, -173.5 FF; hold -47.9 ps (open) | `make flat-timing` | 4c02e83 |
| Slice utilization | 53% routed | 54.9% (open) | `make check-targets` | 4c02e83 |
| Slice outline and aspect | about 1:1.3 | 139.968 x 181.44 um, 1:1.296 | `make check-targets` | 4c02e83 |
| Cluster outline and aspect | about 1.33:1 | 606.96 x 451.44 um, 1.344:1 | `make check-targets` | 4c02e83 |
| Channels between slices | at most 12 um | 11.664 um | `make check-targets` | 4c02e83 |
| M7 tracks reserved for the NoC | a third | 33.21%, no wire in them | `make check-targets` | 4c02e83 |
| SLVT share | at most 28% | 11.8% slice, 15.3% cluster | `make check-targets` | 4c02e83 |
| Layers | slice M6, cluster M7 and power M8, M9 | as required | sign-off routing, `make check-targets` | 4c02e83 |
| Pin sides | as the plan | 0 of 955 and 0 of 2,653 pins off their edge | `make check-targets` | 4c02e83 |
| Static IR drop, slice | 0.5% | VDD 0.59%, VSS 0.73% (open) | sign-off ir | 4c02e83 |
| Slice DRC and LVS | clean | DRC clean (258 rules), LVS clean | sign-off drc, lvs | 4c02e83 |
| Slice routing | no marker | 4 M4 spacing markers (open) | sign-off routing | 4c02e83 |
| Slice equivalence | proved | 7,220 registers and 320 outputs proved against synthesis and RTL | sign-off equiv, rtl | 4c02e83 |
| Slice power, workload at TT | none set | 72.6 mW | sign-off power | 4c02e83 |
| Cells at first synthesis | about 25,000 a slice | 47,640 a slice (41,690 without buffers) | sign-off size | 4c02e83 |

The run names are those of `runs/runs.csv`, whose records in `runs/` give
the reports, the figures before and after each change, and each stage's WNS
beside the routed, extracted WNS.

## What is closed and what is open

Closed:
- The specification, interface, constraints, review table and protocol
  models (`doc/`), and the Murphi models (`make model`).
- The RTL is frozen (Specification, section 12). The reference model and the
  twelve-run testbench pass under Verilator and Icarus, and reach 100% of
  lines and branches at both levels.
- Both levels are taken by `make` from synthesis to GDS: scan insertion
  (four chains a slice, one a clock domain in the spine), clock gate clones,
  clock trees with the SRAM clock pins and the slice clock pins placed on the
  tree by script, global and detailed routing, fill, extraction and the
  slice views (LEF and one Liberty a corner, each in its own session).
- The full `signoff run` of both levels, with every miss in `signoff/pending`
  (the slice ends SIGNOFF OPEN; the cluster ended SIGNOFF FAIL, its misses now listed).
- The project's own checks: `make check-targets` (with twelve damaged
  copies), the scan shift simulations on the routed databases (`make
  scan-sim-slice`, four chains of 1,805 flops, and `make scan-sim-top`, all
  34 chains in nine runs, each with a fault target that fails as required),
  the four-state reset check (`make xcheck`) and `make clock-arrivals`.
  The records are in `runs/scan_shift.rst` and `runs/hxm_top_route.rst`.

Open (each with its figure in `signoff/pending` or below):
- The cluster's sign-off netlist joins a tie net that kept the name
  `scan_out[32]` to that port, so equivalence, RTL comparison, gate
  simulation, crossings, power and IR drop of the cluster fail or stop on 57
  tied slice inputs. The final stage now renames such nets (commit 80cd0ce),
  and the cluster must be rebuilt and signed off again.
- Flat timing across both levels fails setup by 423.9 ps at SS (1,627
  endpoints, 710 of them the switch registers) and hold by 47.9 ps. The
  cluster's own run on the slice views misses setup by 248.5 ps (scan
  inputs across the cluster in the functional mode), hold at its core
  inputs into the slices (-42.0 ps at FF) and clock slew (150.7 ps).
- The exchange switch answers a request with `xo_ready` in the same cycle
  through a neighbour's round robin (Design Review, R17). This path misses
  setup by 241.7 ps in the cluster's routed flow timing. A registered grant
  is proposed and not built.
- Slice hold at the core port inputs (-31.7 ps) and slew at ten of those
  nets, four unbuffered `scan_out` ports and two clock pins at 70 ps of slew.
  A repair stage on the routed database was written and tried, but its
  reroute stopped in the detailed router on a broken connection, so it is
  out of the flow.
- Four M4 spacing markers where the two bank rows abut in the slice, which
  need a gap between the rows in the floorplan.
- Slice IR drop over its 0.5% share (0.59% and 0.73%).
- Slice utilization at 54.9% against 53%, mostly from 3,766 hold buffers at
  the SRAM inputs. The outline is not enlarged in this pass, so the die-area
  goal that the RTL freeze calls for is not set yet.
- Accumulates alone reach 69% on the workload's mix (Design Review, R13).
- The flow's stage report counts filler cells in its SLVT share after
  routing, so the routed stage figures give SLVT from `make check-targets`.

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
| `make scan-sim-slice`, `make scan-sim-slice-fault` | shifts a pattern through the four scan chains of the slice netlist (`SCAN_STAGE`, default 6_final) in Icarus, and sees the check fail on two damaged copies, outside CI |
| `make lanes-trial` | synthesizes the slice at 6, 8 and 10 lanes for the cell count record |
| `make gds-slice`, `make gds-top` | the flow on through the clock tree, global and detailed routing, fill and extraction to the GDS |
| `make signoff-views` | the routed slice's LEF and its Liberty at each corner, one session a corner |
| `make signoff-slice`, `make signoff-top` | the full `signoff run` of one level |
| `make signoff` | both levels to GDS and through the full `signoff run`, then `check-targets`, `flat-timing` and both scan shift simulations, outside CI |
| `make coverage` | sign-off's bench coverage check at both levels |
| `make check-targets`, `make check-targets-faults` | the targets that sign-off does not judge, on the final databases, and twelve damaged copies that must fail |
| `make flat-timing`, `make flat-timing-fault` | both levels' final netlists and parasitics timed flat in sta, each mode and corner |
| `make scan-sim-top`, `make scan-sim-top-fault` | the cluster's 34 scan chains shifted in Icarus, one run for each slice and one for the spine, outside CI |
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
