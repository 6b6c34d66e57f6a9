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

![Routed slice, run slice-eco3-01](runs/hxm_slice_route.png)

The picture shows the routing metals of the signed-off slice after its
third ECO round (run slice-eco3-01): the two bank rows of four SRAMs in the
middle, one M4 pitch apart, the table SRAM in the south band, M5 (orange)
crossing the macros and M6 (purple) carrying the bands' east-west wiring.
The routed cluster of run top-eco-07, with its eight slices, the spine
between the rows and the M7 straps of its grid, is in
`runs/hxm_top_route.png`.

The design is not signed off. The RTL was changed at commit 12b9b44 to mend
two defects that directed tests showed (a drain held off by a stream of
first beats into its bank, Design Review R36, and a packet applied during a
fabric reset, R14). On that RTL the slice is signed off: its third ECO
round (slice-eco3-01, `runs/sixteenth_pass.rst`) gives SIGNOFF PASS with 28
checks, setup +8.5 ps at SS, hold +4.6 ps at FF and port skew 38.8 ps. The
cluster on those slice views (top-eco-07, `runs/seventeenth_pass.rst`)
gives SIGNOFF FAIL with 26 groups passed. Hold is met at every corner
(+2.4 ps at FF), the static drop is within the share (VDD 1.96%, VSS
2.26%), and DRC, LVS and routing pass. Open are setup at SS (-50.7 ps on
127 endpoints: spine switch paths, R35, and the core inputs into the
slices, R28), 7 pins over the slew limit, and a failed macros check: the
slice LEF that the cluster was laid out with does not cover 41 nm of slice
wiring at the slice's west edge (R39). The open items are listed below and
in `signoff/pending`.

A new layout of both levels is under way and has not finished. It carries
four mends made since: routing blockages on the slice's west and east edge
strips, so that its routes stay inside the abstract that the cluster is laid
out on (R39); an ECO slew repair that acts on every pin that the stage's own
count shows over the limit at any corner; an early derate of 0.86 on the
slice view's arcs at the cluster, since the view holds the slice's late
clock-to-output delay, which made the cluster's hold on slice outputs read
about 20 ps better than flat timing (R40); and a clock uncertainty of its
own on each slice's clock pin at the cluster (33 ps hold, 57 ps setup),
since the view's input checks hold undrated delays too (R40). Of it, the
slice ran through its three ECO rounds with no router violation, every
wire inside its core, and the LEF of its final stage is the one that the
cluster is laid out on, byte for byte; its sign-off (slice-eco3-02) gives
SIGNOFF FAIL on port skew alone: 6 port registers behind one spare gate
clone stood 49.0 ps ahead of the mean at SS (bound 45.45 ps) once the
first round had taken the clone's other 10 early registers behind a
buffer, and the later rounds sized only late drivers. They now move early
port registers behind a clock buffer of their own too, so the slice's
second and third rounds run again. The cluster is routed with no
violation (top-route-11). The slice's rounds with that change, the
cluster's ECO on the final slice views and the sign-off of both were not
finished (`runs/eighteenth_pass.rst`, `runs/twentieth_pass.rst`,
`runs/twentyfirst_pass.rst`). Every figure
below is of the last finished layout, slice-eco3-01 and top-eco-07, whose
flow is that of commit 2d27e00; the current flow lays the slice out with
the strips and the cluster with the new derate and pin uncertainty, so it
does not rebuild those runs.

## Targets and results

The RTL is frozen at commit 12b9b44. The bench rows below come from commit
84a5a94 on that RTL, the mutants row from commit c8f1303. The slice rows
come from the full `signoff run` on slice-eco3-01 (ECO rounds and
sign-off at commit 16d8aab, record
`runs/sixteenth_pass.rst`). The cluster rows come from top-eco-07 (ECO
stage at commit 695e463, final stage and sign-off at commit 2d27e00, on the
views of slice-eco3-01), and the own checks ran on those two runs at
commit 2d27e00 (record `runs/seventeenth_pass.rst`, run table
`runs/runs.csv`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Accumulate rate, `merge_rate_pct` (accumulates only) | at least 98 | 100.00 at seed 1 (84a5a94); on a8f93fb 100.00 on 30 of seeds 1 to 32, 94.89 on seeds 3 and 12 | `make bench`, workload | 84a5a94 |
| Drain rate, `drain_rate_pct` | none set | 42.86 | `make bench`, workload | 84a5a94 |
| Release latency, `release_latency_cycles` | at most 13 | 11 (local and remote) | `make bench`, latency | 84a5a94 |
| Drain beside a stream of writes to its bank | output beats at most 8 - ceil(LANES/4) cycles apart | 6 at 8 lanes (cluster, 8 cases); 6, 5, 4 at 6 to 16 lanes | `make bench` (drain_stream), `make lanes` | 84a5a94 |
| Packets offered across a fabric reset | none applied after the fall | none in 16 cases | `make bench` (fabric_reset) | 84a5a94 |
| Bench, mutants on the current RTL | pass | lock, design, bench and mutants pass (survivors 15 and 19 as before); the bench's figures as in the rows above | `make signoff-function` | c8f1303 |
| Four-state outputs after reset | no unknown control output | pass, and fails with `+skip_reset` | `make xcheck` | 84a5a94 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-eco3-01 | 16d8aab |
| Slice setup at 909 ps, extracted | met | +8.5 ps SS, +98.3 TT, +132.3 FF | slice-eco3-01 | 16d8aab |
| Slice hold, extracted | met | +6.3 ps SS, +13.4 TT, +4.6 FF | slice-eco3-01 | 16d8aab |
| Slice port skew, clock slew | 45.45 ps, 60 ps | 38.8 ps SS, 52.9 ps | slice-eco3-01 | 16d8aab |
| Slice signal slew | 0.32 ns | none over; worst 0.27 ns SS | slice-eco3-01 | 16d8aab |
| Static IR drop, slice | 0.5% | VDD 0.342%, VSS 0.345% | slice-eco3-01 | 16d8aab |
| Slice DRC, LVS, routing, equivalence, gate simulation, bench, coverage, mutants | pass | pass | slice-eco3-01 | 16d8aab |
| Slice scan shift, four chains of 2,068 | pass | pass (`make scan-sim-slice`) | slice-eco3-01 | b170019 |
| Slice die area | at most 27,500 um2 | 27,426 um2 (144.288 x 190.08 um) | slice-eco3-01 | 2d27e00 |
| Slice utilization | 53% routed | 54.44% (open, `make check-targets`) | slice-eco3-01 | 2d27e00 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL (26 groups pass; macros fails; slack and electrical open) | top-eco-07 | 2d27e00 |
| Cluster setup at 909 ps, extracted | met | -50.7 ps SS on 127 of 15,434 endpoints (TNS -1.52 ns): 42 in the spine switch (R35), 85 core inputs into the slices (R28) (open); +125.5 TT, +181.5 FF | top-eco-07 | 2d27e00 |
| Cluster hold, extracted | met | +7.3 ps SS, +10.7 TT, +2.4 FF | top-eco-07 | 2d27e00 |
| Cluster signal slew | 0.32 ns | 7 pins over at SS, worst 0.363 ns (open) | top-eco-07 | 2d27e00 |
| Cluster clock slew, port skew | 60 ps, 45.45 ps | 27.8 ps TT, 10.1 ps SS; sign-off's clock checks pass | top-eco-07 | 2d27e00 |
| Cluster slice views | the LEF the layout was made with | 12 obstruction layers start at 1.039 um in the final slice, 1.080 um in the layout's (open, R39) | top-eco-07 | 2d27e00 |
| Cluster routing, DRC, LVS | clean | no router violation, DRC and LVS pass | top-eco-07 | 2d27e00 |
| Static IR drop, cluster | 2.5% | VDD 1.96%, VSS 2.26% | top-eco-07 | 2d27e00 |
| Cluster scan shift, 34 chains | pass | pass (`make scan-sim-top`) | top-eco-07 | 2d27e00 |
| Scan inputs in the functional mode | reach no functional register | pass (`make scan-func-proof`) | slice-eco3-01, top-eco-07 | 2d27e00 |
| Cluster die area | at most 295,000 um2 | 292,594 um2 (624.24 x 468.72 um) | top-eco-07 | 2d27e00 |
| Channels between slices | at most 12 um | 11.664 um | top-eco-07 | 2d27e00 |
| M7 tracks left for the NoC | a third | 33.59% blocked, no wire in them | top-eco-07 | 2d27e00 |
| Cluster clock arrival | about 550 ps at SS | spine flops 642.3 ps SS (median, 620.4 to 658.8), slice flops 637.7 ps; spine 507.2 ps TT, 433.7 ps FF (open) | `make clock-arrivals` on top-eco-07 | 2d27e00 |
| Flat timing, both levels | met | setup -53.4 ps SS (306 endpoints), hold -12.5 ps SS (142), -3.5 ps TT (32), -6.3 ps FF (94) (open) | flat timing on slice-eco3-01 and top-eco-07 | 2d27e00 |
| Wire RC fit, stage margins | within 5% per layer, 90% of nets; 25 ps | see `runs/correlation.rst` (open) | slice-eco3-01, top-eco-07 | 2d27e00 |
| Cells at first synthesis | about 25,000 a slice, 1.5 bar on the planned 50,000 | 55,856 a slice (8,272 flops), 21,992 in the spine | `make synth-slice`, sign-off's synthesis | a8f93fb, 2d27e00 |

## What is closed and what is open

Closed in the bench (no layout stage was run for these):
- The arbiter test runs each head in turn as the forwarded one beside
  reads of the written bank. A fault in the inbound head's free term (its
  last `||` made `&&`) had passed every run; it now fails
  `sums,arbiter,drain_stream`, in any one slice as in all
  (`runs/bench_mutants.rst`, section 8).
- The arbiter test also runs both heads on alternate banks, each core
  streaming one beat a cycle, at seven start offsets. A fault that drops
  the inbound head's bank term (free under a write only when forwarded)
  had passed every run; the unchanged RTL gives each head 100 beats in
  200 cycles, and the fault gives the inbound head none, in any one slice
  as in all (`runs/bench_mutants.rst`, section 8.5).

Done in the twenty-first pass, not yet shown on a finished layout
(`runs/twentyfirst_pass.rst`):
- The slice's second and third ECO rounds move the port registers that
  stand more than 40 ps ahead of the mean behind a clock buffer of their
  own, measured again after each pass (R41). On slice-eco3-02, whose
  rounds did not, sign-off's port skew check failed at SS (49.0 ps against 45.45 ps,
  6 of 3,411 port registers); a BUFx2 in front of those 6 brings them to
  -28.7 ps on its extraction. Every other group of that sign-off passed,
  the macros check included: setup +5.0 ps and hold +5.7 ps at SS, hold
  +3.9 ps at FF, no pin over the slew limit.

Done in the twentieth pass, not yet shown on a finished layout
(`runs/twentieth_pass.rst`):
- The core port spare registers among the flat hold endpoints traced
  (R40): the slice view's input checks hold the slice's clock latency and
  data delay undrated, 9.8 to 24.7 ps short of the slice's own derated
  hold requirement and 10.4 to 31.6 ps short for setup, over all data
  inputs and corners. The slices' clock pins take a clock uncertainty of
  33 ps for hold and 57 ps for setup at the cluster, the largest gap on
  the clock's own; it is up to about 15 ps pessimistic at FF. At the
  cluster's global route it leaves the `core<i>_out_ready` inputs at
  -53.5 ps setup (SS) and -30.2 ps hold (FF): setup fails there with no
  delay added (the specification's 360 ps input budget, R28), and the hold
  repair, which does not trade setup, left them. On the cluster's first
  ECO round of the twenty-first pass (on the views of slice-eco3-02) its
  setup repair ended at -114.2 ps at SS on 891 endpoints, the slices'
  core inputs, against -50.7 ps on top-eco-07: one value for all of a
  slice's inputs at every corner is too pessimistic to keep to the listed
  setup figure, and a correction of each input's check in the slice views
  by its own gap is the proposed mend (`runs/twentyfirst_pass.rst`,
  section 5).

Done in the eighteenth pass, not yet shown on a finished layout
(`runs/eighteenth_pass.rst`):
- Routing blockages on the slice's edge strips outside its core, left out
  of its abstract (R39). On the new slice's detailed route every wire lies
  inside the core and the abstract equals the global-route abstract; the
  test, sign-off's macros check of the cluster on the final slice, was not
  reached.
- The ECO rounds size up the driver of, or buffer beside, every pin that
  their count still shows over the slew limit at SS, TT or FF, and list a
  pin that they leave with its reason; a long-wire chain point inside a
  macro or slice moves beyond its edge instead of being dropped.
- The flat hold gap traced (R40): the slice view holds the late
  clock-to-output delay, while the slice's early arrival at an output is
  0.910 to 0.957 of it within a corner; the cluster derates the view's
  arcs early by 0.86 in the flow and at sign-off.

Closed in the seventeenth pass:
- The cluster of the current RTL is laid out and signed off, on the views
  of the signed-off slice (top-eco-07): hold met at every corner, static
  drop within the share, DRC, LVS, routing, clocks, crossings, bench,
  mutants and the levels check pass; SIGNOFF FAIL on setup, slew and the
  slice LEF (`runs/seventeenth_pass.rst`, sections 1 and 2).
- The cluster's first ECO round routes the whole block again, as the
  slice's does, and its final stage reads that round; the keep-wires route
  had stopped on DRT-1231 in each of three sessions. The whole reroute ran
  with no DRT-1231 and no violation left in 4,616 s, and setup at SS read
  -50.7 ps after it, against -84.7 ps on top-eco-05.
- The own checks ran on slice-eco3-01 and top-eco-07: scan input proof,
  targets check, flat timing, correlation, clock arrivals, the cluster's
  scan shift and the hand-off views (section 4).

Closed in the sixteenth pass:
- The slice of the current RTL signs off: SIGNOFF PASS on its third ECO
  round (slice-eco3-01), setup +8.5 ps, hold +4.6 ps, port skew 38.8 ps
  (`runs/sixteenth_pass.rst`, section 4). `make scan-sim-slice` on its
  final netlist shifts four chains of 2,068 flops (SCAN-SIM PASS, section 6).
- R38 traced and mended: the ECO round looked port registers up by their
  escaped database names and skipped 1,804 of 1,825 of them without a
  message; it now compares unescaped names, stops on a register that no
  clock reaches, and sizes late clock drivers step by step up to ICGx8DC.
- A third ECO round for the slice (`5_6_eco`), which its final stage
  reads; the rounds are one make rule.

Closed in the fifteenth pass:
- The ECO stage's detailed route runs in sessions of its own and starts
  again after a stop on DRT-1231 (a pin without an access point) with that
  pin's net rerouted too. Its first round on the cluster, which then kept
  every unchanged wire, did not finish (sixteenth pass), and both levels
  now route the whole block again in the first round. `make eco-retry` runs the restart logic against a stub router
  in CI and fails when a stopped pin is not recorded.
- A second ECO round (`5_5_eco`) repairs on the routed and extracted first
  round, with delay cells only in front of hold endpoints, and reroutes
  only the changed nets; the final stage reads it. On the slice it needed
  two restarts on DRT-1231 at scan enable pins of nets it had not touched.
- Both levels rebuilt from an empty build folder repeat the fourteenth
  pass's stage figures exactly up to the slice's first ECO round and the
  cluster's global route (`runs/fifteenth_pass.rst`, section 1).

Closed in the fourteenth pass, on the RTL (commit 12b9b44 and after):
- A drain issues no later than the fifth cycle after it enters the drain
  register, whatever keeps its bank busy: a stream of first beats into its
  bank had held it off for as long as the stream lasted (R36;
  `+test=drain_stream`, `make lanes`).
- A fabric reset alone no longer applies a packet that it accepted after
  its fall: the write pointer that the core side sees stops at once on the
  asynchronously asserted synchronizer output (R14; `+test=fabric_reset`).
- `make xcheck` is a step of `make signoff` and of CI; the scan_en
  exception in the cluster's flow constraints states what is timed.

Closed in the thirteenth pass:
- The slice's sign-off on slice-eco-13, the slice that the cluster is
  built on: SIGNOFF PASS, setup +9.4 ps and hold +5.2 ps
  (`runs/thirteenth_pass.rst`, section 1).
- The cluster's ECO and full sign-off on the current flow (top-eco-05):
  hold met at every corner, static drop within the share on both rails
  (R34 measured: VSS 3.33% to 2.29%), slew pins from 18 to 6 (R33
  measured), clocks, DRC, LVS and routing pass (sections 2 and 4).
- Both scan shift simulations, the scan input proof, the targets check,
  flat timing and the correlation report on those two runs (section 5).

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
- The new layout with the three mends above is not finished: the slice's
  ECO rounds and sign-off, the cluster's detailed route, ECO and sign-off,
  and the flow's own checks on them were not run to their end in the
  eighteenth pass.
- On top-eco-07 the slice LEF that the cluster was laid out with (from the
  slice's global-route stage) starts the slice's obstructions at x = 1.080
  um; the signed-off slice has three nets routed on the M3 track at 1.053
  um, left of its core edge, so its final LEF starts them at 1.039 um, and
  sign-off's macros check fails (Design Review, R39). The cluster's GDS
  passes DRC with the slice's real layout. The mend (edge strip
  blockages) is in the flow; the check has not been run on a layout made
  with it.
- The cluster's second ECO round, which keeps unchanged wires, did not
  finish: its route left 4,249 and 1,499 violations after its first two
  iterations (about 30 minutes each) and its session was ended by the
  machine's memory limit during the third; the final stage reads the
  first round.
- The slice RTL builds without error at odd lane counts and above 16, where
  it is wrong (an odd count leaves its top lane without a bank macro, and
  the drain spacing counter wraps above 16); no elaboration check stops it.
- The testbench's older reset helpers drop the fabric master's queue at a
  reset, so valid falls without a transfer, which Interface Specification
  section 2.3 does not allow; only `+test=fabric_reset` keeps the packet
  offered across the fall.
- Cluster setup, spine switch (Design Review, R35): 42 of the 127
  endpoints failing at SS on top-eco-07, worst -50.7 ps from
  `u_xbar.gen_source[2].hold_valid` through a 99-load buffer net to
  `gen_dest[1].beat_q[264]`. A second ECO round on the routed first round
  is the repair planned (above).
- Cluster core inputs (R28): 85 of the 127 endpoints, the slices'
  `core_psum_data` inputs down to -44.9 ps and their `core_out_ready`
  inputs (top-eco-07). The cluster's reference register and the slice pin
  sit on different clock branches, and their late and early arrivals cost
  each core input about 50 ps against the slice's own sign-off. Three
  attempts did not close it (`runs/sixth_pass.rst`, sections 1 to 3); the
  fix proposed is the core port's head and spare registers on flop enables
  instead of clock gates, an RTL change outside the two that this revision
  opened.
- Cluster slew: 7 pins over the limit at SS, worst 0.363 ns, on four long
  nets of 1 to 3 loads driven by placement buffers, which the ECO's slew
  repair left (top-eco-07). The repair now acts on every such pin; its
  effect on the cluster is not yet measured.
- Slice utilization is 54.44% routed against 53%, at the die-area goal.
- The wire RC fit (`make rc-check`) misses its per-layer values on four
  cluster layers, on the cluster's signal and clock wire and the slice's
  clock wire, and its 90% net target at both levels (69.1% and 41.3%). Of
  the stage margins, the cluster's placement stage, less its margin, lies
  75.0 ps above its routed WNS; the slice's stages pass
  (`runs/correlation.rst`).
- Flat timing misses setup by -53.4 ps at SS (152 of the slices'
  `u_requant.core_out_data` registers, 94 of their core port registers and
  39 switch registers) and hold by -12.5 ps at
  SS, -3.5 ps at TT and -6.3 ps at FF, on the spine's source hold
  registers and the core port's spare registers, below the cluster's
  sign-off on the slice views (+7.3, +10.7 and +2.4 ps). The source hold
  registers' gap is traced to the slice view (R40) and the derate that
  mends it is in the constraints; the core port spare registers were not
  traced.
- The cluster's clock arrival is about 550 ps at SS in the
  specification; on top-eco-07 `make clock-arrivals` reads a median of
  642.3 ps on the spine's flops and 637.7 ps on the slices' flops, and 27
  of 5,413 clock pins (spine clock gates) over 60 ps of slew at SS, worst
  74.2 ps; sign-off judges clock slew at TT (27.8 ps).
- The stage figures' `slvt_pct` counts the filler cells after the fill
  (194.6 on the cluster's ECO stage); `make check-targets` counts standard
  cells only (14.2% on the cluster, 11.2% on the slice).
- The accumulate rate depends on how the cores' bursts line up; with a
  beat order by direction from each core it is about 90 (Design Review,
  R18, and E1 for the bank-port bound).
- Mutant survivors 15 and 19, which act only with `scan_en` or
  `test_mode` high, where no document states a port behaviour for the RTL
  (`runs/bench_mutants.rst`, section 6).
- The workload's merge rate reads 94.89 on seeds 3 and 12 of 32 (100.00 on
  the rest), so the workload run fails on those seeds (Design Review, R18).
- Release 1.0 has not been made, since closure has not landed. On the
  machine of the twelfth and thirteenth passes the slice's ECO took 4,565 s
  and the cluster's detailed route 9,031 s and its ECO 8,509 s, each
  rerouting the whole block; the cluster's sign-off took about two hours.
  A clean `make signoff` from an empty build folder therefore takes longer
  than one eight-hour session.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the lint of all
three HDL readers, the four-state reset check, the slice drain bench, the
ECO routes' restart against a stub router, `signoff run --only lock,design,bench,mutants` on the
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
| `make xcheck` | four-state Icarus run that fails on any unknown control output after reset, in CI and the first step of `make signoff` |
| `make lanes` | slice bench of the drain's spacing beside a stream of writes, at every accepted lane count (even 6 to 16), in CI |
| `make place-slice`, `make place-top` | synthesis to detailed placement, a database after each stage |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets on the placed database |
| `make check-floorplan-faults` | the slice check on nine damaged copies, each of which must fail |
| `make gds-slice`, `make gds-top` | the flow on through the clock tree, global and detailed routing, fill and extraction to the GDS |
| `make eco-slice`, `make eco-top` | the ECO rounds on the filled layout (edits, then the detailed route in sessions that restart on DRT-1231; then further rounds on the routed round before: three on the slice, one on the cluster), which the final stage of each level reads; `make eco-top-round2` builds the cluster's second round, which its final stage does not read |
| `make eco-retry` | the ECO routes' restart on DRT-1231 against a stub router, six cases each, in CI |
| `make signoff-views` | the routed slice's LEF and its Liberty at each corner, one session a corner |
| `make signoff-slice`, `make signoff-top` | the full `signoff run` of one level |
| `make signoff` | `xcheck`, both levels to GDS and through the full `signoff run`, then `check-targets`, `flat-timing`, both scan shift simulations, `scan-func-proof`, `rc-check`, `stage-margins` and `correlation`, outside CI |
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
