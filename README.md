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

![Routed slice, run slice-eco-09](runs/hxm_slice_route.png)

The picture shows the routing metals of the routed slice after the ECO (run
slice-eco-09): the two bank rows of four SRAMs in the middle, one M4 pitch
apart, the table SRAM in the south band, M5 (orange) crossing the macros and
M6 (purple) carrying the bands' east-west wiring. The picture of a routed
cluster in `runs/hxm_top_route.png` is from the first pass; the cluster of
this pass has no GDS.

The design is not signed off. The slice has SIGNOFF PASS: the full `signoff
run` on its routed layout after the ECO stage (run slice-eco-09, commit
77514cf) passes all 28 of its checks. The cluster has no sign-off run on the
current flow; its global route on the signed-off slice's views misses setup
and hold on the core inputs into the slices. The open items are listed below
and in `signoff/pending`.

## Targets and results

The RTL is frozen at commit a8f93fb. The slice figures below come from the
full `signoff run` on slice-eco-09: the ECO stage of commit 77514cf on the
routed slice of slice-route-04, whose clock stage is that of commit b615220
(record `runs/fifth_pass.rst`, run table `runs/runs.csv`). The cluster
figures come from top-grt-06 (global route on the views of slice-grt-07,
commit b615220) and, for the routed cluster, from top-route-03 (flow of
commit dbdea2f), the last cluster that was routed.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Accumulate rate, `merge_rate_pct` (accumulates only) | at least 98 | 100.00; 98.22 or more over 16 seeds, 95.04 at one seed of 32 | `make bench`, workload | a8f93fb |
| Drain rate, `drain_rate_pct` | none set | 42.86 | `make bench`, workload | a8f93fb |
| Release latency, `release_latency_cycles` | at most 13 | 11 (local and remote) | `make bench`, latency | a8f93fb |
| Bench, coverage, mutants, equivalence, gate simulation (slice) | pass | pass (sign-off run) | slice-eco-09 | 77514cf |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-eco-09 | 77514cf |
| Slice setup at 909 ps, extracted | met | +2.4 ps SS (-8.7 with the ECO's previous version, slice-eco-08) | slice-eco-09 | 77514cf |
| Slice hold, extracted | met | +5.0 ps FF, +30.1 ps SS | slice-eco-09 | 77514cf |
| Slice signal slew | 0.32 ns | none over at any corner, worst 0.318 ns at FF | slice-eco-09 | 77514cf |
| Slice port skew | 45.45 ps | 39.2 ps SS | slice-eco-09 | 77514cf |
| Slice clock slew | 60 ps | 47.6 ps | slice-eco-09 | 77514cf |
| Slice routing, DRC, LVS | clean | no router violation, DRC and LVS pass | slice-eco-09 | 77514cf |
| Static IR drop, slice | 0.5% | 0.49%, pass on both rails | slice-eco-09 | 77514cf |
| Slice scan shift, four chains of 2,068 | pass | pass (`make scan-sim-slice`) | slice-eco-09 | 77514cf |
| Slice die area | at most 27,500 um2 | 27,426 um2 (144.288 x 190.08 um) | slice-eco-09 | 77514cf |
| Slice utilization | 53% routed | 55.6% (open) | slice-eco-09 | 77514cf |
| Slice hold buffers at the tree stage | none set | 3,551 | slice-cts-15 | b615220 |
| Cluster die area | at most 295,000 um2 | 292,594 um2 (624.24 x 468.72 um) | top-route-03 | dbdea2f |
| Channels between slices | at most 12 um | 11.664 um | top-route-03 | dbdea2f |
| Cluster setup and hold, global route | met with the stage margin | -39.9 ps SS and -34.5 ps FF hold, core inputs into the slices (open) | top-grt-06 | b615220 |
| Cluster routing | no marker | 36 "Rect Only" markers on M5 on the double-width trunk nets; the marker reroute was stopped (open) | top-route-03 | dbdea2f |
| Cluster setup and hold, routed and extracted (own extraction, not sign-off) | met | -119.4 ps SS inside the spine switch, -39.7 ps FF on core inputs (open) | top-route-03 | dbdea2f |
| Cluster clock slew | 60 ps | 169.5 ps SS at a trunk stage input (open) | top-route-03 | dbdea2f |
| Cluster clock arrival | about 550 ps at SS | spine 743.9 ps SS at global route (open) | top-grt-06 | b615220 |
| Flat timing, both levels | met | not run on this pass's layouts | `make flat-timing` | |
| Cells at first synthesis | about 25,000 a slice, 1.5 bar on the planned 50,000 | 55,856 a slice (8,272 flops), 19,232 in the spine | `make synth-slice`, `make synth-top` | a8f93fb |

## What is closed and what is open

Closed in the fifth pass:
- Slice sign-off: SIGNOFF PASS on slice-eco-09, with setup +2.4 ps at SS,
  hold +5.0 ps at FF and no slew pin over at any corner
  (`runs/fifth_pass.rst`, section 4).
- The core port's clock gates are cloned at 16 flops, every gated net of 16
  flops or fewer is driven by its gate alone instead of a two-level tree,
  and gates are sized by their flops and taken to LVT. The gates were
  clocked about 170 ps ahead of the port registers; the slice's tree stage
  went from -9.1 to +2.1 ps and its global route from -12.9 to +6.0 ps
  (Design Review, R32).
- The ECO stage splits the long fanout nets that are over the slew limit at
  any corner, and the nets of the buffers that its own slew repair inserts,
  which had left -8.7 ps and 24 slew pins at FF after the reroute
  (slice-eco-08; Design Review, R29).

Closed in the fourth pass: slice port skew (the ECO clocks early port
registers through a buffer of their own), the ECO stage in the slice's
chain, and a legal trunk rule for the cluster (double spacing only, Design
Review, R31), with which the cluster has not been routed.

Closed in earlier passes: the two reviewed RTL changes (empty flags with a
drain lane, registered exchange handshake), the accumulate-only figure at
100.00 on the workload, scan ports timed in shift with
`make scan-func-proof`, the slice clock tree and bank clock lead, the bank
row gap, the cluster trunk and its tap buffers, the chain order by clock
branch, slice static IR drop, the RC fit and hand-off targets.

Open (each with its figure in `signoff/pending` or below):
- The slice's margins are thin: setup +2.4 ps at SS and the worst slew
  at FF 2 ps inside its limit, both after the ECO's whole reroute, which
  moves untouched paths by 10 to 25 ps (`runs/fifth_pass.rst`, section 4).
- Slice utilization is 55.6% routed against 53%, at the die-area goal; the
  hold buffers are about 2.4 points of it.
- Cluster core ports (Design Review, R28): on the signed-off slice's
  global-route views the cluster misses setup by -39.9 ps at SS and hold by
  -34.5 ps at FF on the same core inputs (top-grt-06). The reference
  register's late arrival and the slice pin's early arrival on about 740 ps
  of clock, with no reconvergence credit for the reference, open 118 ps at
  SS that the slice's own sign-off does not see. A minimum input delay of
  -45 ps on the slice's core inputs, tried again on the new gates, cost the
  slice 43 ps of setup where its hold repair put nine buffers ahead of the
  head and spare registers' split (`runs/fifth_pass.rst`, sections 2 and
  3).
- Cluster spine (Design Review, R30): the routed switch path missed by
  -119.4 ps (top-route-03), from the unshared clock between spine roots at
  different taps and a 94-load select net. Spine roots at the trunk's first
  split gained 40 ps at the tree stage but drifted 45 ps against the slices
  at global route, so the roots stay at the taps (`runs/fourth_pass.rst`,
  section 4).
- The cluster has no routed layout on the current flow, no GDS and no
  sign-off run. It was not routed on the signed-off slice, since its global
  route misses on the core inputs, and its detailed route (36.5 GB at its
  peak) cannot run beside the slice's route or ECO on this machine.
- Flat timing, the cluster's scan simulations, `check-targets`, `rc-check`,
  `stage-margins` and `correlation` were not run on this pass's layouts.
- The accumulate rate depends on how the cores' bursts line up; with a
  beat order by direction from each core it is about 90 (Design Review,
  R18, and E1 for the bank-port bound).
- Mutant survivors 15, 19 (scan mode), 20 (reset synchronizer) and 92.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the lint of all
three HDL readers, `signoff run --only lock,design,bench,mutants` on the
cluster and `--only lock,design,bench` on the slice, coverage, the slice flow
through placement, the project's floorplan check and its damaged-input runs,
and `signoff run --early` on both levels. It ends with a line
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make lint` | Verilator, Icarus and Yosys read every RTL file |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-iverilog` | the same runs under Icarus |
| `make model`, `make model-rmw` | the Murphi models (needs the Debian package rumur), outside CI |
| `make xcheck` | four-state Icarus run that fails on any unknown control output after reset, outside CI |
| `make place-slice`, `make place-top` | synthesis to detailed placement, a database after each stage |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets on the placed database |
| `make check-floorplan-faults` | the slice check on nine damaged copies, each of which must fail |
| `make gds-slice`, `make gds-top` | the flow on through the clock tree, global and detailed routing, fill and extraction to the GDS |
| `make eco-slice`, `make eco-top` | the ECO stage on the filled layout (in the slice's chain; at the cluster a trial outside it) |
| `make signoff-views` | the routed slice's LEF and its Liberty at each corner, one session a corner |
| `make signoff-slice`, `make signoff-top` | the full `signoff run` of one level |
| `make signoff` | both levels to GDS and through the full `signoff run`, then `check-targets`, `flat-timing`, both scan shift simulations, `scan-func-proof`, `rc-check`, `stage-margins` and `correlation`, outside CI |
| `make coverage` | sign-off's bench coverage check at both levels |
| `make check-targets`, `make check-targets-faults` | the targets that sign-off does not judge, on the final databases, and twelve damaged copies that must fail |
| `make flat-timing`, `make flat-timing-fault` | both levels' final netlists and parasitics timed flat in sta, each mode and corner |
| `make scan-sim-slice`, `make scan-sim-top` (and `-fault`) | scan shift simulations of the final netlists in Icarus, outside CI |
| `make scan-func-proof`, `make scan-func-proof-fault` | that no scan input reaches a functional register with scan_en at 0, and the check failing on two damaged netlists |
| `make rc-fit`, `make rc-check`, `make rc-check-fault` | the per-layer wire RC fit and its check against extraction |
| `make stage-margins`, `make stage-margins-fault`, `make correlation` | each stage's WNS less its margin against the routed WNS, and the correlation report |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff/`, and their read-back timing |
| `make clock-arrivals` | spine and slice flop clock arrivals at each corner |
| `make bumps` | the bump feed points for static IR, written into the cluster's sign-off configuration |
| `make routed-pictures` | pictures of both routed levels from their GDS |
| `make early` | `signoff run --early` on both levels |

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
| `tb/` | testbench, reference model and scan shift benches |
| `formal/murphi/` | protocol and pipeline models, counterexamples |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the flow library, technology generator and per-block scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, constraints, review, models, integration |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | damaged inputs that the project's checks must fail on |
