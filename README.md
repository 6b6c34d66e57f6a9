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

![Routed slice, run slice-eco-11](runs/hxm_slice_route.png)

The picture shows the routing metals of the routed slice after the ECO (run
slice-eco-11, ninth pass): the two bank rows of four SRAMs in the middle, one M4 pitch
apart, the table SRAM in the south band, M5 (orange) crossing the macros and
M6 (purple) carrying the bands' east-west wiring. The routed cluster of run
top-eco-03, with its eight slices, the spine between the rows and the M7
straps of the new grid, is in `runs/hxm_top_route.png`.

The design is not signed off. The slice has SIGNOFF PASS: the full `signoff
run` on its routed layout after the ECO stage (run slice-eco-12, made from
commit bd84160 on the slice rebuilt from an empty build folder) passes all
28 of its checks, as slice-eco-11 (flow of commit 98b6d51) and slice-eco-10
(commit 6a76e98) did. The cluster was routed, taken through
its ECO stage and given its first full `signoff run` on the current flow
(run top-eco-01, commit d7d492e): it passes DRC, LVS, routing, equivalence,
gate simulation, coverage, mutants, crossings and power, and fails setup
and hold on the core inputs into the slices, clock slew at 67 pins (from
an ECO step that compared the fab_clk registers with clk's mean, since
fixed), signal slew on a tie net (since given its own tie cells by the
ECO) and static IR drop. On the new grid above M6 the cluster was routed
again and taken through the ECO stage (run top-eco-03, flow of commit 6a76e98). Sign-off's slack and
electrical checks on it read setup -73.4 ps at SS and hold -20.6 ps at FF
on the core inputs and 18 slew pins at SS, worst 0.345 ns; no full
`signoff run` has been made on it. The flow of commit 98b6d51 fixes the
causes of its slew and VSS drop misses (Design Review, R33 and R34), and
commit d99c45d makes the cluster's global route resistance-aware, which
took its global route from -40.5 to -18.4 ps (top-grt-09); no cluster run on
these commits has yet reached the end of its ECO stage: the ninth pass's
run was lost with its machine during the ECO, and the tenth pass's rebuild
from an empty build folder ended before it (`runs/ninth_pass.rst`,
section 5; `runs/tenth_pass.rst`); the eleventh pass routed that rebuild
with no router violation (top-route-07, `runs/eleventh_pass.rst`); the
twelfth pass rebuilt both levels on another replaced machine, where every
stage up to the cluster's filled layout repeated (top-route-08 equals
top-route-07) and the slice's ECO reroute gave another route
(slice-eco-13, setup +10.3 ps on its own extraction; `runs/twelfth_pass.rst`).
The cluster's ECO is the next run. The open items
are listed below and in `signoff/pending`.

## Targets and results

The RTL is frozen at commit a8f93fb. The slice figures below come from the
full `signoff run` on slice-eco-12: the ECO stage run from commit bd84160
(whose flow files are those of commit d99c45d) on the routed slice of the
tenth pass, which repeats slice-route-04 (records `runs/eleventh_pass.rst`
and `runs/tenth_pass.rst`). The cluster figures come from the full
`signoff run` on top-eco-01: the ECO stage of commit d7d492e on the routed
cluster of top-route-04, whose global route is top-grt-06 of commit
b615220, timed on the views of slice-eco-09 (record `runs/sixth_pass.rst`,
run table `runs/runs.csv`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Accumulate rate, `merge_rate_pct` (accumulates only) | at least 98 | 100.00 at seed 1; 100.00 on 30 of seeds 1 to 32, 94.89 on seeds 3 and 12 | `make bench`, workload | a8f93fb |
| Drain rate, `drain_rate_pct` | none set | 42.86 | `make bench`, workload | a8f93fb |
| Release latency, `release_latency_cycles` | at most 13 | 11 (local and remote) | `make bench`, latency | a8f93fb |
| Bench, coverage, mutants, equivalence, gate simulation | pass | pass at both levels (sign-off runs) | slice-eco-12, top-eco-01 | bd84160, d7d492e |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-eco-12 | bd84160 |
| Slice setup at 909 ps, extracted | met | +6.0 ps SS | slice-eco-12 | bd84160 |
| Slice hold, extracted | met | +5.4 ps FF, +29.7 ps SS | slice-eco-12 | bd84160 |
| Slice signal slew | 0.32 ns | none over at any corner, worst 0.270 ns at SS | slice-eco-12 | bd84160 |
| Slice port skew | 45.45 ps | 39.6 ps SS | slice-eco-12 | bd84160 |
| Slice clock slew | 60 ps | 46.7 ps | slice-eco-12 | bd84160 |
| Slice routing, DRC, LVS | clean | no router violation, DRC and LVS pass | slice-eco-12 | bd84160 |
| Static IR drop, slice | 0.5% | VDD 0.48%, VSS 0.30% | slice-eco-12 | bd84160 |
| Slice scan shift, four chains of 2,068 | pass | pass (`make scan-sim-slice`) | slice-eco-12 | bd84160 |
| Slice die area | at most 27,500 um2 | 27,426 um2 (144.288 x 190.08 um) | slice-eco-12 | bd84160 |
| Slice utilization | 53% routed | 55.2% (open, `make check-targets` on slice-eco-09) | slice-eco-09 | 77514cf |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL | top-eco-01 | d7d492e |
| Cluster setup at 909 ps, extracted | met | -73.4 ps SS, 270 endpoints, all core inputs into the slices (open) | top-eco-01 | d7d492e |
| Cluster hold, extracted | met | -22.0 ps FF, 10 endpoints on `core*_psum_valid` (open) | top-eco-01 | d7d492e |
| Cluster spine switch paths, extracted | met | -24.0 ps SS on the ECO stage's own extraction (open) | top-eco-01 | d7d492e |
| Cluster on the new grid, sign-off's slack and electrical checks | met | setup -73.4 ps SS (343 endpoints), hold -20.6 ps FF (10), 18 slew pins at SS, worst 0.345 ns; the ECO stage reads 196 pins with the slice inputs (open) | top-eco-03 | 6a76e98 |
| Cluster global route on the current flow (resistance-aware) | setup at least its 15 ps stage margin | setup -18.4 ps SS, TNS -108.4 ps, hold -12.9 ps, no overflow; worst paths core inputs into the slices (stage figures, open) | top-grt-09 | d99c45d |
| Cluster signal slew | 0.32 ns | 33 pins over at SS, worst 0.763 ns on one tie net (open) | top-eco-01 | d7d492e |
| Cluster clock slew, port skew, tree | 60 ps at TT | sign-off's clock checks pass (the 64.6 ps at 67 pins of top-eco-01 is gone) | top-eco-03 | 6a76e98 |
| Cluster routing, DRC, LVS | clean | no router violation, DRC and LVS pass | top-eco-01 | d7d492e |
| Static IR drop, cluster | 2.5% | VDD 1.99% (pass), VSS 3.33% at a hold buffer by the south edge (open) | top-eco-03 | 6a76e98 |
| Cluster scan shift, 34 chains | pass | pass (`make scan-sim-top`) | top-eco-01 | d7d492e |
| Scan inputs in the functional mode | reach no functional register | pass (`make scan-func-proof`) | slice-eco-09, top-eco-01 | d7d492e |
| Cluster die area | at most 295,000 um2 | 292,594 um2 (624.24 x 468.72 um) | top-eco-01 | d7d492e |
| Channels between slices | at most 12 um | 11.664 um | top-eco-01 | d7d492e |
| M7 tracks left for the NoC | a third | 33.59% blocked, no wire in them | top-eco-01 | d7d492e |
| Cluster clock arrival | about 550 ps at SS | spine 743.9 ps SS at global route (open) | top-grt-06 | b615220 |
| Flat timing, both levels | met | setup -67.6 ps SS (1,005 endpoints), hold -36.6 ps FF (269) (open) | `make flat-timing` on slice-eco-09 and top-eco-01 | d7d492e |
| Cells at first synthesis | about 25,000 a slice, 1.5 bar on the planned 50,000 | 55,856 a slice (8,272 flops), 19,232 in the spine | `make synth-slice`, `make synth-top` | a8f93fb |

## What is closed and what is open

Closed in the twelfth pass:
- The flow rebuilt from an empty build folder on a machine of another
  processor kind repeats every stage up to the slice's detailed route and
  the cluster's filled layout (top-route-08 equals top-route-07 in every
  iteration, wire and via count), in about half the earlier router time
  (`runs/twelfth_pass.rst`, sections 1, 2 and 4).
- Open from it: the slice's whole ECO reroute gives a different route on
  each machine (setup after the ECO +6.0, +10.3 and +12.0 ps on the three
  machines; section 3); the full sign-off of slice-eco-13 did not end in
  the pass, so slice-eco-12 stays the slice's signed-off run.

Closed in the eleventh pass:
- The slice's ECO and full sign-off on the slower machine of the tenth
  pass, on the slice rebuilt there from an empty build folder: SIGNOFF
  PASS (slice-eco-12, `runs/eleventh_pass.rst`, sections 1 and 2).
- The cluster's detailed route on the current flow (top-route-07), with no
  router violation (section 3 of the same record).

Closed in the ninth and tenth passes:
- The ECO stage maps each net of the timer's reports to the block's net
  and stops on one that does not map; before, it silently skipped every net
  whose name holds brackets, the spine switch's beat nets among them (R33).
  Far load groups of a long net are led to through chains of buffers.
- The cluster grid's straps reach the VSS rails beside the slice edges,
  which now hold as many vias as every other rail (R34, seen on the grid
  database of the tenth pass).
- The cluster's global route is resistance-aware (top-grt-09: setup -18.4
  ps, hold -12.9 ps, against -40.5 and -33.2 ps on top-grt-08).
- The whole flow up to global route, rebuilt from an empty build folder on
  a replaced machine, repeats every earlier stage run figure for figure
  (`runs/tenth_pass.rst`, section 1).

Closed in the seventh and eighth passes:
- The slice's ECO on the current code (slice-eco-10) signs off with setup
  +8.6 ps and hold +6.3 ps, and the whole slice, rebuilt from an empty
  build folder, gives the same figures and SIGNOFF PASS again
  (`runs/eighth_pass.rst`).
- The cluster's grid above M6 was redesigned for the static drop: three
  M7 pairs in the open part of every NoC period and M8/M9 pairs every
  6.048 um took the grid trials from 6.32% to 1.99% on VDD and 2.29% on
  VSS at the slices' pins (`runs/seventh_pass.rst`, section 2). Sign-off
  reads 1.99% on VDD on the routed cluster, which passes, and 3.33% on VSS.
- The ECO buffers long nets still over the slew margin after
  `repair_design` halfway along their wire.
- Mutants 20 and 92 of the cluster's draw and 91 and 101 of the slice's
  are caught by the bench (`runs/bench_mutants.rst`, sections 6 and 7).

Closed in the sixth pass: the cluster routed on the current flow with no
router violation, its ECO stage in the flow, its GDS passing DRC and LVS,
its scan chains shifting in simulation, and its scan inputs into the
slices listed as a static crossing with `make scan-func-proof` as proof.

Closed in earlier passes: slice sign-off (SIGNOFF PASS on slice-eco-09),
the core port's clock gates driven directly and sized by their flops (R32),
the ECO stage's net splitting (R29), slice port skew, a legal trunk rule
(R31), the two reviewed RTL changes (empty flags with a drain lane,
registered exchange handshake), the accumulate-only figure at 100.00 on the
workload, scan ports timed in shift, the slice clock tree and bank clock
lead, the bank row gap, the cluster trunk and its tap buffers, the chain
order by clock branch, slice static IR drop, the RC fit and hand-off
targets.

Open (each with its figure in `signoff/pending` or below):
- Cluster core inputs (Design Review, R28): setup -73.4 ps at SS and hold
  -22.0 ps at FF on the core inputs into the slices (top-eco-01). The
  cluster's reference register and the slice pin sit on about 740 and 440
  ps of clock, and their late and early arrivals cost each core input about
  50 ps of setup and of hold against the slice's own sign-off. Three
  attempts did not close it (`runs/sixth_pass.rst`, sections 1 to 3): a
  minimum input delay on the slice's core inputs, an inverting tap driver
  in the trunk, and the core port's gates balanced to the mean with the
  control inputs' hold delay at their own registers, which closed the
  control inputs but cost the data inputs 69 ps. The fix proposed is the
  core port's head and spare registers on flop enables instead of clock
  gates, an RTL change outside the two that this revision opened.
- Cluster spine (R30): the switch paths read -24.0 ps after the ECO, on
  the ECO stage's own extraction (top-eco-01). On the new grid the
  unrepaired route read -130.2 ps on long nets, and the ECO's repair began
  at -36.5 ps on the core inputs once it had split and buffered them
  (top-eco-03).
- Cluster slew on the new grid: 196 slice input pins (`xi_data`,
  `dtk_in_seg`) miss at SS after the ECO, worst 0.590 ns. The ECO's one
  buffer per long net cannot serve the token nets, whose loads spread over
  four or five slices, or the switch's 360 um data nets; a repeater chain
  toward each group of far loads is the proposed fix
  (`runs/eighth_pass.rst`, section 4).
- Cluster slew: sign-off reads 18 pins over the limit at SS on top-eco-03,
  worst 0.345 ns, against 33 on top-eco-01, whose tie net now has a tie
  cell for each load. The clock slew miss of top-eco-01 is gone, and
  sign-off's clock checks pass on top-eco-03.
- Cluster slew: one `TIEHI` cell drives the slices' `slice_id` bits and
  both reset synchronizers' set pins over 470 um (0.763 ns at SS); the
  resizer does not repair tie nets. The cluster's clock slew (64.6 ps at
  TT) came from the ECO's port-register step, which hung the 218 fab_clk
  registers of the configuration crossing behind `BUFx2` clock buffers
  because it compared them with clk's mean. Commit 46727b4 gives each
  further load of a tie net its own tie cell and compares each register
  with its own clock. With both, the ECO (top-eco-02) found no early
  register, and a run of sign-off's slack, clock and electrical checks
  alone read 28 slew pins at SS, worst 0.357 ns, with the tie net gone, and
  setup -75.6 ps and hold -22.8 ps on the core inputs
  (`runs/sixth_pass.rst`, section 5); it is not a full sign-off run.
- Cluster static IR drop: on the grid of commit 6a76e98 sign-off reads
  1.99% on VDD, within the cluster's 2.5% share, and 3.33% on VSS at a hold
  buffer by the cluster's south edge (top-eco-03, 6.33% and 6.65% on
  top-eco-01).
- The slice's setup margin is thin: +6.0 ps at SS on slice-eco-12 (+7.2
  ps on slice-eco-11, whose whole ECO reroute of the same changes gave
  another route on an earlier machine).
- Slice utilization is 55.2% routed against 53%, at the die-area goal.
- The wire RC fit (`make rc-check`) misses its per-layer C on four cluster
  layers and the clock wire, and its 90% net target at both levels (68.6%
  and 43.0%); two stage margins miss by more than 25 ps
  (`runs/correlation.rst`).
- Flat timing misses setup by -67.6 ps at SS (core inputs and the spine's
  switch) and hold by -36.6 ps at FF; at SS it finds at least 21 ps less
  hold on the slices' exchange outputs into the spine than the slice views give
  (`runs/sixth_pass.rst`, section 7).
- The accumulate rate depends on how the cores' bursts line up; with a
  beat order by direction from each core it is about 90 (Design Review,
  R18, and E1 for the bank-port bound).
- Mutant survivors 15 and 19, which act only with `scan_en` or
  `test_mode` high, where no document states a port behaviour for the RTL
  (`runs/bench_mutants.rst`, section 6). Mutants 20 and 92 are now caught
  by the minimum-reset run and by the workload's merge-rate floor.
- The workload's merge rate reads 94.89 on seeds 3 and 12 of 32 (100.00 on
  the rest), so the workload run fails on those seeds (Design Review, R18).
- Release 1.0 has not been made, since closure has not landed, and a clean
  `make signoff` does not fit in eight hours on the machine of the
  tenth pass: there the slice took 3.8 hours from synthesis to its filled
  layout (its detailed route 9,005 s), its ECO reroutes the whole block
  again, and the cluster's ECO must wait for the slice's routed views. An
  ECO reroute that keeps the unchanged wires, tried on the slice, stopped
  on DRT-1231 an hour into its route (`runs/tenth_pass.rst`, section 5),
  so the stage still reroutes the whole block. On that machine the
  slice's ECO took 9,520 s and the cluster's detailed route 18,780 s at 8
  threads (`runs/eleventh_pass.rst`), so the cluster's ECO, which reroutes
  the whole cluster again, and its sign-off need a session each. On the
  machine of the twelfth pass the slice's ECO took 4,565 s and the
  cluster's detailed route 9,031 s (`runs/twelfth_pass.rst`).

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
| `make eco-slice`, `make eco-top` | the ECO stage on the filled layout, which the final stage of each level reads |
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
