Fourth pass, routed-wire fixes in the ECO and the cluster's spine roots
=======================================================================

This pass worked on the misses that the slice's sign-off run of the third
pass (slice-route-03) and the cluster's own extraction (top-route-03)
left. Two fixes were first tried early in the flow, at placement and at
the slice's tree stage, and withdrawn when the tree stage lost 46 ps on
another path class. Both moved to the ECO stage on the routed slice, which
is now part of the slice's chain. The cluster's spine tree was rebuilt from
the trunk's first split and judged at the tree stage and global route.
Every run below used 8 threads, at most two runs at once, on the frozen
RTL of commit a8f93fb.

1. Long fanout nets
-------------------

The setup miss of slice-route-03 (-49.3 ps at SS, 155 endpoints) lay on
the first of four buffer nets that the placement stage's repair built for
slew and capacitance alone, and its slew misses (123 pins) on all four. The
routed database (6_final) gave:

==========  ======  =====  ========================  ========================
Net         Driver  Loads  Span of the loads (um)    Reported
==========  ======  =====  ========================  ========================
net11150    BUFx10  62     17 x 35                   177 ps stage, 0.37 ns
net11547    BUFx5   49     20 x 38                   slew 0.37 ns
net11478    BUFx10  97     9 x 18                    slew 0.36 ns
net10925    BUFx10  112    14 x 11                   slew 0.36 ns
==========  ======  =====  ========================  ========================

The first net carries ``u_requant.capture_scale[12]`` to the lanes'
partial products, and the wire alone took about 150 ps on the worst path
at SS, while at global route the path was not among the worst (those read
-12.9 ps, on the core port's gate enables). Among all signal nets of the slice, 81 had more than 64 loads and
477 from 33 to 64.

A fanout limit of 24 was set for the resizer (placement slice-place-12,
then the tree stage with the limit at every stage, slice-cts-11, and with
the limit at placement only, slice-cts-12 and global route slice-grt-06). Placement came out as before (+46.1 ps, 51.1% against +43.1
ps, 50.7%), but the tree stage lost 46 ps on the core port's clock gate
enables, a path class that slice-cts-10 had passed at +12.4 ps:

=====================================  ============  ============  ============
Figure                                 slice-cts-10  slice-cts-11  slice-cts-12
=====================================  ============  ============  ============
Fanout limit                           none          24, all       24, placement
                                                     stages        only
Setup WNS before repair                -186.1 ps     -344.6 ps     -231.0 ps
Setup WNS after repair                 -9.1 ps       -57.8 ps      -55.3 ps
Setup TNS after repair                 -189.2 ps     -885.9 ps     -920.5 ps
=====================================  ============  ============  ============

The worst path runs from ``u_core_port.lane_valid`` through 17 gates to the
enable of a clone of ``u_core_port.u_gate_head``, whose clock pin arrives
about 186 ps before the flop's and asks 80 ps of setup. Its launch clock
came 21 ps later than in slice-cts-10 and its logic 45 ps longer
(slice-cts-11), with more buffer levels from the limit's trees. Global route (slice-grt-06) read
-65.2 ps with 4,898 hold buffers and 56.0% utilization, and the run was
stopped before detailed routing. The limit was withdrawn.

The ECO stage now splits, on the routed and extracted slice, every net
that is over the slew limit at SS and has more than 24 loads: the loads are
grouped by location into groups of at most 24 within 20 um, each behind a
``BUFx12f`` at its centre. Buffers that the resizer inserted on such nets in
the third pass's ECO (slice-eco-05) had no extracted wire, so the resizer
judged them on estimates, read +0.4 ps, and the rerouted slice missed by
-49.0 ps again. The split is made from the placement alone.

2. Port register clock
----------------------

Sign-off bounds each port register's clock arrival, taken midway between
early and late, to 45.45 ps from the mean of its port registers. Six link
registers of slice-route-03 stood 46.2 ps ahead, behind a small clone of
the link's inbound clock gate.

A balance at the slice's tree stage (runs slice-cts-11 and 12) clocked
every port register more than 30 ps ahead of the mean through a buffer of
its own clock net: 240 registers, after which the estimated spread was
354.0 to 403.4 ps about a mean of 383.6 ps. It was withdrawn with the
fanout limit, since both runs lost the tree stage, and moved to the ECO,
where the extracted arrivals show which registers are early. The ECO's
extraction session finds the port registers by a netlist walk from the
data ports (the registers of a clock gate whose enable comes from a port
count too) and lists those more than 40 ps ahead of sign-off's own mean
(``mean_clock_arrival``); the ECO clocks each clock net's early registers
through a ``BUFx2`` beside them. On slice-route-03 this listed 99 registers
on 13 clock nets, against a mean of 348.8 ps.

3. ECO on slice-route-03
------------------------

The ECO stage (run slice-eco-06) ran on slice-route-03's filled layout with
both changes, then slew, setup and hold repair as before and the reroute of
every signal wire.

It added 55 cells (20 split buffers, 13 port clock buffers, 12 hold
buffers and the resizer's own), resized 27 and moved 3, and rerouted every
signal wire in 68 minutes with no router violation. Its record gives setup
and hold slack in ps and slew as pins over the limit, from its own
extraction:

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -49.3         -13.3         +32.0        +20.1       123          3
TT      +74.4         +77.5         +17.0        +5.0        107          6
FF      +96.4         +99.7         -0.1         -1.8        197          26
======  ============  ============  ===========  ==========  ===========  ==========

The split took 36 ps off the worst path. What remained::

  u_requant.capture_scale[8] -> u_requant.gen_lane[2].u_lane.partial_carry[37]   -13.3 ps (SS)
  core_psum_valid -> u_core_port.u_gate_head.u_icg_clone13/ENA                    -11.1 ps (SS)
  xi_data[82] -> u_xlink.spare_data[82]                                            -1.8 ps hold (FF)
  u_pipe.g_bank[0].u_gate_buffer.u_icg_clone9/SE                          0.322 ns slew (SS)

The full ``signoff run`` on this layout gave setup -13.3 ps at SS (22
endpoints), hold -3.9 ps at FF (12 endpoints), slew at 3, 6 and 26 pins at
SS, TT and FF, and port skew 41.1 ps at SS, which passes; IR, DRC, LVS,
routing, equivalence, gate simulation, coverage and mutants pass.

Another scale bit's tree, which was not over the slew limit, stayed slow.
In the session every endpoint had read at least +0.4 ps on the old wires,
the skid registers of the link (behind the new port clock buffers) had
been repaired to 2 ps of hold, and the scan enable nets of two gates lay
inside the 10% slew margin, so the whole reroute moved paths that the stage had not
touched by about 10 ps. The stage now keeps margins of that size (setup 15
ps, hold 6 ps, slew 20%) and also splits the long fanout nets on every
setup path within its margin (slice-eco-07).

The second version (slice-eco-07, on the same filled layout) split 17
nets against 4, added 158 cells, resized 86 and moved 12, and rerouted in
70 minutes with no router violation. Its session ended with setup at
+15.0 ps and hold at +6.0 ps. The full ``signoff run`` compares the two:

==========================  ==============  ==============  ==============
Figure                      slice-route-03  slice-eco-06    slice-eco-07
==========================  ==============  ==============  ==============
Setup at SS                 -49.3 ps (155)  -13.3 ps (22)   -24.2 ps (44)
Hold at FF                  -0.06 ps (1)    -3.9 ps (12)    -1.4 ps (3)
Slew pins, SS / TT / FF     123 / 107 /     3 / 6 / 26      0 / 0 / 6
                            197
Worst slew                  0.373 ns        0.336 ns        0.322 ns
Port skew at SS             46.2 ps (fail)  41.1 ps         40.5 ps
==========================  ==============  ==============  ==============

The margins closed the slew at SS and TT and nearly all of the hold, but
the worst setup path went from -13.3 ps to -24.2 ps at sign-off. The
stage's hold repair, working to its larger margin on the path from
``core_psum_valid`` into the core port's skid logic, hung a hold buffer 55
um along the net of ``core_psum_valid``'s input buffer, which also feeds
the gate enables. On the stage's own extraction that net came out 6 fF
heavier (16.8 to 23.0 fF) and its first gate 24 ps slower; in the session
the new branch had no extracted wire. The core port's gate enables are clocked about 179 ps before the budget's
mean arrival (each clone drives its flops through two tree levels) and ask
68 to 80 ps of setup, so about 220 ps are left for five gates after the
port's 420 ps budget. The slice's scan shift simulation passes on the
netlists of both runs (``make scan-sim-slice``, four chains of 2,068 flops).
Two weaknesses of the stage stand: its repairs judge
new nets without extracted wire, so a hold buffer on a net that a
setup-critical path shares is not seen to cost, and the whole reroute
moves untouched paths by up to about 10 ps.

4. Cluster spine roots
----------------------

The routed cluster of the third pass missed setup by -119.4 ps inside the
spine's switch (source 5's hold register to destination 6's beat
register). At the tree stage that path already had 140 ps of skew: each
tap carried its own gate and flop roots with a chain of five ``BUFx24``, so
a path between spine flops of two taps ran over about 570 ps of unshared
clock at SS (three trunk stages, the tap's chain and its tree), whose 5%
derates and about 70 ps of tap-to-tap mismatch it paid in full.

In a trial the spine's sinks hung on two roots (gates and free flops) at
the trunk's first split, so that the chains are shared and the tree
builder balances the whole spine. A first run with only a ``BUFx24`` chain
behind the split (top-cts-09, on the fanout-limited placement top-place-04)
met the slices at SS but came 60 to 80 ps ahead of them at FF:
the kit has one RC set, so wire delay is the same at every corner, while a
lightly loaded buffer's delay at FF is about 0.55 of SS, and the slices'
clock runs mostly over the trunk's wire. Hold on the core inputs went from
-43.3 to -63.1 ps at the tree stage. The spine's path from the split
therefore copies the slices' branch: three ``INVx13`` stages, each driving
78 um of wire, zigzagging about the split, then the roots' delay chains.
Clock gates whose median flop stands more than 15 ps ahead of the target
get a ``BUFx4`` in front of their clock pin, measured again each time. The
table gives the tree stage on the third pass's placement and slice views:

========================================  =================  ======================
Figure                                    top-cts-08         top-cts-12
========================================  =================  ======================
Spine roots                               one pair per tap   one pair at the split
Medians of the gated branches (SS)        not measured       683.0 to 739.3 ps
Switch path, source 5 to destination 6    +87.1 ps           +126.6 ps
Setup WNS                                 -26.2 ps           -33.5 ps
Setup TNS                                 -189.2 ps          -262.0 ps
Hold WNS (FF)                             -43.3 ps           -42.3 ps
Hold buffers                              7,931              8,338
========================================  =================  ======================

At global route (top-grt-04) the split roots lost what the tree stage had
shown. The spine's registers arrived 84 ps later than at the tree stage at
SS and the slice pins 38 ps later, so the core inputs read -78.4 ps of
setup (TNS -1,342.6 ps) against -26.6 ps in top-grt-03, and the links from
the slices into the switch's source registers -39.6 ps of hold against
-15.8 ps. The spine's long tree from the split carries more wire than its
estimate at the tree stage, where the taps' local trees carried little.
The roots therefore stay at the taps (``spine_roots taps``), and the split
is kept as a setting for a later run that balances the spine again on
global-route parasitics. The switch path's data side is the other half of
the routed -119.4 ps: its 94-load select net took 183 ps on the routed
cluster, the same kind of long fanout net as in the slice.

The double-width rule on the trunk nets is replaced by double spacing
alone. The kit's width tables on M2 to M7 allow only the minimum width and
five times it, so the double width was not a legal width, and the routed
cluster of the third pass kept 36 "Rect Only" markers on M5.

5. Core input budgets (Design Review, R28)
------------------------------------------

The cluster's core inputs reach the slice pins from its ports with no
register between, and the cluster times them from the spine's mean arrival
with 5% derates on the trunk and slice pin clock that the slice's own
sign-off does not see. A trial (slice-cts-13 and top-cts-13) set the
slice's minimum input delay on the core inputs to -55 ps, so that the
slice takes their hold delay itself, with the split spine roots of section
4 set 10 ps before the slices for setup at SS. The trial's slice also
carried a placement fanout limit of 40 and the tree-stage port balance of
section 2. On those views the cluster's tree stage met hold (0.0 ps)
with 157 hold buffers against 8,338, but the slice's own tree stage read
-117.1 ps: its hold repair put twelve buffers (460 ps at SS) on
``core_psum_data[81]`` ahead of the split between the head register and
the skid register, whose clock the same trial had delayed. The budget is
not changed; the trial shows that the hold side of R28 can be carried
inside the slice once each branch gets its own delay.

6. Not run
----------

The cluster was not routed on this pass, because its detailed route (36.5
GB at its peak) cannot run beside the slice's route or ECO (24 and 27 GB)
on this machine's 48 GB. Flat timing, the cluster's scan simulations,
``check-targets``, ``rc-check``, ``stage-margins`` and ``correlation`` were
not run.
