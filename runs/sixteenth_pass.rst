Sixteenth pass, the slice signed off on the changed RTL
=======================================================

The build folder of the fifteenth pass was still on the machine, so every
stage up to the slice's first ECO round (slice-eco-15) and the cluster's
filled layout (top-route-10) was kept. The slice's later rounds ran in a
second build folder that held a copy of the slice's stages, so that the
cluster's ECO, which ran beside them, read the slice views of the fifteenth
pass. Runs used 6 threads (slice) and 8 threads (cluster).

1. The port register lookup (Design Review, R38)
------------------------------------------------

A probe of the slice of slice-eco2-01 ran sign-off's arrival procedure in a
flow session of one corner and of three: both gave a mean of 289.1 ps at SS
and 336.4 ps for ``u_core_port.head_data[73]``, as sign-off does. The
difference lay in the second ECO round's lookup: it named the port
registers by their database names, in which brackets are escaped, and
looked them up among the timer's names, in which they are not, so 1,804 of
the 1,825 port registers were skipped without a message and no driver was
sized. Sizing the head gate clone on that layout moved its registers from
+47.3 ps after the mean to +46.5 ps with ICGx5 and +36.4 ps with ICGx8DC.

The round now compares the names unescaped, stops when a port register
reaches no clock's measure, and sizes each late driver one step at a time,
measuring again after each step, through ICGx5, ICGx6p67DC and ICGx8DC,
until its register is within 40 ps of the mean (commits 90a01c9 and
16d8aab).

2. Slice: the second ECO round again
------------------------------------

With the corrected lookup the second round (slice-eco2-02, from
slice-eco-15) found 32 port registers more than 40 ps after the mean and
sized the head and spare gate clones ``u_icg_clone3`` from ICGx4 to
ICGx6p67DC (+36.9 and +35.0 ps on its reading). It added 36 cells (17 slew
buffers, 19 delay cells), resized 3, moved 2 and rerouted 71 nets. Its
route stopped on DRT-1231 at the same two scan pins as in the fifteenth
pass (``u_requant.partial_seg[2]/SE`` after 771 s,
``u_core_port.head_addr[5]/SE`` after 939 s); the third session routed
with no violation in 2,985 s. On its own extraction, in ps and pins over
the slew limit, before and after:

=======  ===============  =============  ===========
Corner   Setup            Hold           Slew pins
=======  ===============  =============  ===========
SS       -26.2 / -15.6    -7.8 / -10.3   6 / 0
TT       +79.0 / +77.8    -1.7 / -5.5    0 / 0
FF       +104.3 / +103.2  -4.3 / -6.8    0 / 0
=======  ===============  =============  ===========

The worst paths were those of slice-eco2-01: ``u_scoreboard.read_ptr[1]``
to ``u_readout.chan[7]`` (setup) and the core input into
``u_core_port.spare_data[182]`` (hold), which the round had not touched.

3. Slice: the third ECO round
-----------------------------

The third round (stage ``5_6_eco``, slice-eco3-01, from slice-eco2-02; the
slice's final stage now reads it) sized the head gate clone on to ICGx8DC
(+39.0 ps), inserted 2 slew buffers, repaired 11 setup endpoints by 26
resizes (23 of them to SLVT, and ``read_ptr[1]`` to SDFHx2), put 5 delay
cells in front of 3 core port register inputs, and rerouted 92 nets,
keeping 62,817 wires. Its first session stopped on DRT-1231 at
``u_core_port.back_addr[5]/SI`` after 2,389 s; the second routed with no
violation in 3,046 s. On its own extraction:

=======  ===============  =============  ===========
Corner   Setup            Hold           Slew pins
=======  ===============  =============  ===========
SS       -15.6 / +12.3    -10.3 / -0.5   0 / 0
TT       +77.8 / +77.4    -5.5 / +5.7    0 / 0
FF       +103.2 / +102.7  -6.8 / +3.4    0 / 0
=======  ===============  =============  ===========

62,223 cells, 8,571.0 um2 of cells, 54.4% utilization at this stage.

4. Slice sign-off
-----------------

``make THREADS=6 signoff-slice`` on slice-eco3-01 ran the final stage, the
GDS, the three views and the full ``signoff run`` (1,383 s for its groups):

::

   SIGNOFF PASS hxm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +8.5 ps at SS (``scan_in[3]`` into ``u_pipe.s0_seg[2]``), +98.3 ps
  at TT, +132.3 ps at FF; output setup +42.5 ps at SS;
- hold +6.3 ps at SS (core input into ``spare_data[220]``), +13.4 ps at
  TT, +4.6 ps at FF (``read_ptr[3]`` into a scan input of ``u_pipe``);
- port skew 38.8 ps at SS against 45.45 ps (``head_data[73]`` at 328.0 ps,
  mean 289.2 ps), clock slew 52.9 ps against 60 ps;
- slew worst 0.27 ns against 0.32 ns, no pin over at any corner;
- static IR drop 0.342% on VDD and 0.345% on VSS against 0.5%;
- power 78.24 mW (workload, TT);
- DRC, LVS, routing, equivalence, gate simulation, bench, coverage and
  mutants pass.

``runs/signoff.csv`` holds this run's figures. ``make scan-sim-slice`` ran
on the same final netlist (result in section 6).

5. Cluster: the first ECO round, keeping unchanged wires
--------------------------------------------------------

The cluster's first ECO round (top-eco-06, on top-route-10 and the slice
views of slice-eco2-01) made its edits in the fifteenth pass: 2,200 cells
added, 975 resized and 475 moved, 4,630 nets to reroute. Its route, the
first one on the cluster that keeps the 35,611 unchanged wires (Design
Review, R35), read 23,223 violations after iteration 0 (20,959 in the
whole route of top-route-10) and 2,738 after iteration 1, and then stopped
on DRT-1231 in iteration 2 in each of three sessions, each time at a pin of
a spine switch register whose net the ECO had not touched:

=========  ==============================================  ===========
Session    Pin                                             Stopped at
=========  ==============================================  ===========
0          ``u_xbar.gen_dest[3].beat_q[246]/D``            4,907 s
1          ``u_xbar.gen_dest[5].beat_q[208]/SI``           5,772 s
2          ``u_xbar.gen_source[2].hold_beat[16]/SE``       5,366 s
=========  ==============================================  ===========

The fourth session was stopped when the pass had to land. With a stop an
iteration before the end and one new pin a session, the restart does not
serve a route of this size; the cluster has no ECO on the current RTL, and
the slice views it used are no longer the slice's. A cheaper restart, or
routing the stopped pins' neighbourhoods before the first session, is
still to be found. A probe of ``pin_access`` on the slice's first-round
layout (697 s) gave every pin that later stopped a route an access point,
so it does not predict the stops.

6. Slice scan shift simulation
------------------------------

``make scan-sim-slice`` on the final netlist of slice-eco3-01 traced four
chains of 2,068 flops each (8,272 of 8,272 scan flops, none inverting) and
shifted them in Icarus for 4,200 cycles at 5.0 ns with scan_en and
test_mode held at 1 (702 s of simulation):

::

   chain     length  inverting    X cycles  X after  mismatches   first error  result
   0           2068         no        2068        0           0            -1  pass
   1           2068         no        2068        0           0            -1  pass
   2           2068         no        2068        0           0            -1  pass
   3           2068         no        2068        0           0            -1  pass
   SCAN-SIM PASS 4 chains

7. Not run
----------

- The cluster's ECO rounds and sign-off on the current RTL, so every
  cluster figure still comes from the frozen RTL (top-eco-05).
- Flat timing, the scan input proof, the targets check, the correlation
  scripts, clock arrivals and the hand-off views, which need the cluster's
  final layout.
- The scan shift simulation of the cluster.
