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

![Routed slice, run slice-route-02](runs/hxm_slice_route.png)

The picture shows the routing metals of the routed slice (run slice-route-02):
the two bank rows of four SRAMs in the middle, one M4 pitch apart, the table
SRAM in the south band, M5 (orange) crossing the macros and M6 (purple)
carrying the bands' east-west wiring. The routed cluster of the first pass is
in `runs/hxm_top_route.png`.

The design is not signed off. Neither level has had SIGNOFF PASS, and the
open items are listed below and in `signoff/pending`.

## Targets and results

The RTL of this pass is at commit a8f93fb and later (testbench checks were
added after it). The routed slice of this pass (slice-route-02) was built on
the RTL of commit e1fd99a, before the last two slice RTL changes, and the
cluster run of this pass (top-grt-02 and top-route-02, routed but not signed
off) on the slice views
of that run. The run records are `runs/second_pass.rst` and `runs/runs.csv`.
The first pass's full sign-off runs were on commit 4c02e83.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Accumulate rate, `merge_rate_pct` (accumulates only) | at least 98 | 100.00; 98.22 or more over 16 seeds, 95.04 at one seed of 32 | `make bench`, workload | a8f93fb |
| Drain rate, `drain_rate_pct` | none set | 42.86 | `make bench`, workload | a8f93fb |
| Release latency, `release_latency_cycles` | at most 13 | 11 (local and remote) | `make bench`, latency | a8f93fb |
| Bench, twelve runs, Verilator and Icarus | pass | pass | `make bench`, `make bench-iverilog` | a8f93fb |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `make coverage` | a4875f5 |
| Mutants | 26 of 30, 14 of 20 | cluster 27 of 30 and 19 of 20 | sign-off mutants | bench2 merge |
| Pipeline and protocol models | no error | every configuration as expected | `make model-rmw`, `make model` | 5d7b95a |
| Slice setup at 909 ps, extracted | met | -204.1 ps SS (open; the path was removed from the RTL after this run) | slice-route-02 | e1fd99a |
| Slice setup and hold, frozen RTL, global route | met with the stage margin | -9.3 ps and -4.7 ps at SS, 55.0% utilization (open) | slice-grt-04 | a8f93fb |
| Slice hold, extracted | met | -20.4 ps SS, -15.3 TT, -16.9 FF (open) | slice-route-02 | e1fd99a |
| Slice clock slew | 60 ps | 35.9 ps | slice-route-02 | e1fd99a |
| Slice signal slew | 0.32 ns | 26 pins at up to 0.333 ns (open) | slice-route-02 | e1fd99a |
| Slice routing, DRC, LVS | clean | no marker, DRC clean (258 rules), LVS clean | slice-route-02 | e1fd99a |
| Static IR drop, slice | 0.5% | VDD 0.78% (open), VSS 0.40% | slice-route-02 | e1fd99a |
| Slice power, workload at TT | none set | 76.3 mW | slice-route-02 | e1fd99a |
| Slice die area | at most 27,500 um2 | 27,426 um2 (144.288 x 190.08 um, 1:1.32) | slice-route-02 | e1fd99a |
| Slice utilization | 53% routed | 53.7% (open) | slice-route-02 | e1fd99a |
| Cluster die area | at most 295,000 um2 | 292,594 um2 (624.24 x 468.72 um, 1.33:1) | top-grt-02 | 7cf38c6 |
| Cluster setup and hold on the slice views | met | -136.4 ps setup and -69.7 ps hold at global route, core port inputs into the slices; routed and extracted -148.7 ps and -102.0 ps in the flow's report (open) | top-grt-02, top-route-02 | 7cf38c6 |
| Cluster routing | no marker | 0 router violations | top-route-02 | 7cf38c6 |
| Channels between slices | at most 12 um | 11.664 um | top-grt-02 | 7cf38c6 |
| Flat timing, both levels | met | not run this pass; first pass -423.9 ps setup (open) | `make flat-timing` | 4c02e83 |
| Cells at first synthesis | about 25,000 a slice, 1.5 bar on the planned 50,000 | 55,856 a slice (8,272 flops), 19,232 in the spine | `make synth-slice`, `make synth-top` | a8f93fb |

## What is closed and what is open

Closed in this pass:
- The two RTL changes the first pass called for, each reviewed by a fresh
  reviewer (Design Review, X1 to X4 and E1 to E4):
  - empty flags with a drain lane beside the accumulates, with the pipeline
    model extended first and each counterexample replayed in the testbench;
  - a registered exchange handshake, so that every slice-to-spine path is
    one flop to one flop.
- The RTL is frozen again at commit a8f93fb (Specification, section 12):
  55,856 cells a slice and 19,232 in the spine at first synthesis.
- The figure counts accumulates only, and the workload reaches 100.00 after
  a second register in the core port's local lane (Specification, section
  3.3). The testbench has directed runs for the one-contributor bound, the
  drain meetings and the exchange rates.
- The scan ports are timed in shift only, with `make scan-func-proof`
  showing on the final netlists that no scan input reaches a functional
  register when scan_en is 0.
- Slice clock tree: clock gates split by span and sized, level balancing,
  and the bank clocks led by a measured 60 ps. Clock slew fell from 70.1 to
  35.9 ps and the macro hold buffers went away.
- Slice floorplan: bank rows one M4 pitch apart (no routing marker), scan
  outputs buffered at the pin, outline at the die-area goal.
- Cluster clock trunk along the spine (clock slew 33 ps at the tree stage).
- Per-layer RC fit in the flow, `make rc-check`, `make stage-margins`,
  `make correlation`, `make handoff` and `make handoff-check`, and the
  integration notes (`doc/integration.rst`).

Open (each with its figure in `signoff/pending` or below):
- Neither level has been routed and signed off on the final RTL of this
  pass. Equivalence, gate simulation and the full `signoff run` are still to
  be made on it.
- Slice setup: the routed run missed by 204.1 ps on the empty-flag lookup
  into the arbiter's grants. The arbiter no longer reads the flags, and the
  tree stage then read -43.0 ps, on the core port's clock gate enables,
  whose gates are clocked about 170 ps early. On the frozen RTL the slice
  reads -9.3 ps at global route (slice-grt-04), on the same gate enables.
- Slice hold (-20.4 ps), slew on 26 pins and VDD IR drop (0.78%). The ECO
  stage on the routed database is a trial target (`make eco-slice`) whose
  router stopped on DRT-1231 (runs/route_eco.rst), so it is not in the chain.
- Slice utilization is 53.7% routed (55.0% at global route on the frozen
  RTL) at the largest outline within the die-area goal, against 53%.
- The accumulate rate depends on how the cores' bursts line up; with a
  beat order by direction from each core it is about 90 (Design Review,
  R18, and E1 for the bank-port bound).
- Cluster: core port hold needed 12,017 buffers at the tree stage and still
  missed by 73.8 ps there, and setup missed by 136.4 ps at global route on
  the same inputs, from the spread of the slice's port register clocks. The
  cluster clock arrival is about 700 ps at SS against the 550 ps target.
- RC fit: 65.1% and 46.7% of nets within 10% against 90%; stage margins miss
  at the cluster (runs/rc_fit.rst).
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
| `make eco-slice`, `make eco-top` | a trial ECO stage on the filled layout, outside the chain |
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
