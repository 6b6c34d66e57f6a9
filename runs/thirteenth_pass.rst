Thirteenth pass, the cluster's ECO and sign-off on the current flow
===================================================================

The build folder of the twelfth pass survived on the same machine (15 cores
of an AMD EPYC processor, 47 GB), so this pass started from its databases:
the slice's ECO result slice-eco-13 with its filled layout and timing views,
and the cluster's filled layout top-route-08. The committed files are those
of commit 1dd0cd7, whose flow files are those of commit d99c45d (frozen RTL
of commit a8f93fb). No flow, constraint or RTL file changed in this pass.

1. Slice: full sign-off of slice-eco-13
---------------------------------------

``make THREADS=4 signoff-slice`` ran beside the cluster's ECO and ended in
about 1,935 s (its last group, the mutants, ended at 1,931 s):

::

   SIGNOFF PASS hxm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures beside those of slice-eco-12, the slice's signed-off run
of the eleventh pass (same ECO changes, another machine's reroute):

=============================  ===============  ===============
Figure                         slice-eco-12     slice-eco-13
=============================  ===============  ===============
Setup, SS (ps)                 +6.0             +9.4
Hold, FF (ps)                  +5.4             +5.2
Hold, SS (ps)                  +29.7            +29.6
Static IR drop, worst rail     0.48%            0.49%
Port skew (ps)                 39.6             39.1
Clock slew (ps)                46.7             46.0
Wire (um)                      421,922          421,951
Power (mW)                     79.56            79.56
=============================  ===============  ===============

The ECO stage's own extraction read +10.3 ps of setup at SS on this route
(twelfth-pass record, section 3) and sign-off reads +9.4 ps. slice-eco-13
is the slice whose views and layout the cluster of this pass is built on,
so it is now the slice's signed-off run; ``runs/signoff.csv`` holds its
figures (the ``--record`` of the run).

2. Cluster: ECO (top-eco-05)
----------------------------

``make THREADS=11 eco-top`` took the filled layout of top-route-08 through
the ECO stage on the flow of commit d99c45d, which holds the net mapping
and buffer chains of R33 and the grid of R34. This is the first cluster
run to reach the end of that stage on this flow. The extraction took 78 s
and found no port register more than 40 ps ahead of its clock's mean (606.2
ps for ``clk``, 161.4 ps for ``fab_clk``). The stage then:

- added 70 tie cells;
- split 58 long fanout nets by location;
- buffered 594 nets for slew (423 buffers, 88 resized) and then split 10 of
  the repair's own buffer nets;
- put 1,298 buffers on 584 far load groups of long wires, among them the
  switch's ``beat_q`` nets to the slice pins (about 140 to 220 um);
- resized 67 cells for setup and added 11 hold buffers and 8 delay cells
  before the slices' ``core_psum_valid`` pins.

In all, 2,081 cells were added, 155 resized and 40 moved, and 3,321 nets
were changed. The detailed router again routed the whole cluster, with no
violation after 8 iterations, in 8,391 s on 11 threads (the stage 8,509 s).
Times below are read off the log at 30 s steps:

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          27,471      22.5
1          5,720       35.0
2          5,507       20.5
3          715         16.0
4          105         8.0
5          10          3.0
6          9           0.5
7          9           0.5
8          0           4.5
=========  ==========  ============

The route has 938,995 um of wire and 482,513 vias (920,660 um and 432,205
vias before the ECO). The stage's record (``5_4_eco.changes``), in ps and
pins over the slew limit, from the stage's own extraction:

=======  ===============  ============  ==============
Corner   Setup before,    Hold before,  Slew pins
         after            after         before, after
=======  ===============  ============  ==============
SS       -97.6, -84.7     +10.6, +10.4  639, 12
TT       +43.8, +81.4     +6.2, +13.1   446, 0
FF       +118.0, +150.4   -9.8, +3.1    486, 0
=======  ===============  ============  ==============

3. Cluster: where the setup miss comes from (R35)
-------------------------------------------------

On the stage's own extraction of top-eco-05, 298 endpoints miss setup at SS
(a session of this pass on ``5_4_eco.odb`` and ``5_4_eco.spef`` with the
flow's constraints, listing every failing endpoint once):

======================================================  =========  ==============
Endpoints                                               Count      Slack (ps)
======================================================  =========  ==============
Switch beat registers ``u_xbar.gen_dest[6].beat_q``     270        to -84.7
Switch beat registers of destinations 0, 2, 5 and 7     14
Switch source registers ``ready_q``, ``hold_valid``     4          -29.5 to -58.7
Switch ``gen_dest[6].position_q[0]``                    1          -10.7
Core inputs ``u_slice*/core_psum_valid`` (R28)          8          -43.9 to -48.0
``u_slice7/core_out_ready``                             1          -0.8
======================================================  =========  ==============

The worst path runs from ``u_xbar.gen_dest[6].after_last[3]`` to
``beat_q[30]``. No cell on it was added, resized or moved by the ECO (none
is named in ``5_4_eco.changes``). A session on the filled layout before the
ECO (``5_3_fix.odb`` with the stage's input parasitics) timed the same pair
at -9.8 ps, with these wires on the path:

=========================  =================  =================
Driver                     Before the ECO     After the ECO
=========================  =================  =================
``place16015`` (BUFx3)     33.3 fF, 150 ps    46.1 fF, 208 ps
``place12731`` (BUFx5)     35.7 fF, 102 ps    41.5 fF, 116 ps
=========================  =================  =================

(load and output slew at SS). After the ECO the worst path also runs
through another branch of the same switch, a 56-load net behind
``place12678``, into an ``AO222x2`` that takes 136.6 ps. The stage's setup
repair had read the cluster at -20.4 ps before it started (worst endpoint
``u_cfg_dist.cfg_addr[38]``) and ended at -16.6 ps on
``u_slice4/core_psum_valid``, so the repair did not see these paths as
failing: they were made by the ECO's detailed route, which destroys every
signal wire and routes the whole cluster again (35,707 signal nets, of
which the ECO changed 3,321). The slice records showed the whole reroute
moving untouched paths by about 10 ps; in the cluster's spine it moved one
by 75 ps.

Four trials of this pass, each on a copy of the stage outside the
repository run on a copy of ``5_3_fix.odb`` and the input parasitics in a
scratch folder, tested the repair's view and the reroute:

- The stage's log warns that the resizer has no parasitic estimate and
  takes wire load models (EST-0027) for the nets that it creates. With the
  resizer's parasitic source set to the placement estimate (the SPEF kept
  on every other net), the setup repair began at the same -20.4 ps and made
  nearly the same changes (1,918 cells added against 2,081), so the missing
  estimate was not the cause. Reading the placement estimate before the
  SPEF stopped the stage (EST-0104, inconsistent parasitics state), and the
  global-route source stopped it on a net with no global route in the
  loaded database (RSZ-0074). The placement estimate reads 25.3 fF where
  the route gave 33.3 fF on the output of ``place16015``.
- A copy that kept the wires of unchanged nets (destroying only those of
  the 3,321 changed nets) reached 8,235 violations at 30% of its first
  router iteration, against 8,240 for the whole reroute of top-eco-05. It
  was stopped there, 37 minutes in, to give its memory to the flat timing
  sessions; whether the router kept the unchanged wires was not
  established.

The fix proposed (Design Review, R35) is an ECO route that keeps the
unchanged nets' wires, with a retry in a new session that also destroys
the wires of a net on which the router stops with DRT-1231 (tenth-pass
run record, section 5, and eleventh-pass run record, section 4).

4. Cluster: full sign-off of top-eco-05
---------------------------------------

``make THREADS=14 signoff-top`` ran the final stage (170 s) and the GDS,
and then the sign-off run, whose last group (routing) ended at 6,782 s of
its own count; DRC ended at 4,130 s:

::

   SIGNOFF FAIL hxm_top (not signed off): 26 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ir group failed only on its pending item: both rails now pass, and
sign-off asks for the pending row to be removed ("nothing fails under the
pending row hxm_top:ir"), which this pass did. The figures, beside the
last full sign-off run of the cluster (top-eco-01) and the partial run
top-eco-03:

==============================  =============  =============  =============
Figure                          top-eco-01     top-eco-03     top-eco-05
==============================  =============  =============  =============
Setup, SS (ps)                  -73.4          -73.4          -84.7
Setup endpoints failing, SS     270            343            297
Hold, FF (ps)                   -22.0          -20.6          +3.5
Hold, SS (ps)                                                 +10.4
Slew pins over 0.32 ns, SS      33             18             6
Worst slew, SS (ns)             0.763          0.345          0.346
Static drop, VDD                6.33%          1.99%          1.99%
Static drop, VSS                6.65%          3.33%          2.29%
Clock slew (ps)                                               20.1
Port skew (ps)                                                9.6
Wire (um)                       933,585                       939,155
==============================  =============  =============  =============

- R34 (the grid's vias on the VSS rails beside the slices) is measured:
  VSS drop 2.29% (16.1 mV at ``u_slice7``, 546.048, 368.847) against
  3.33%, and VDD 1.99% (13.9 mV at ``u_slice5``), both within the
  cluster's 2.5% share.
- R33 (net mapping and buffer chains) is measured: the ECO stage's own
  count of slew pins at SS fell from 639 to 12 (196 slice input pins on
  top-eco-03), and sign-off reads 6 pins, worst 0.346 ns at
  ``_24586_/B2`` and ``_19380_/B2``. These 6 were not traced.
- Hold is met at every corner of both modes for the first time at the
  cluster; the ECO's 8 delay cells before the slices' ``core_psum_valid``
  pins and 11 hold buffers took the stage's FF hold from -9.8 to +3.1 ps.
- Setup misses by -84.7 ps at SS (TNS -13.87 ns over 297 of 15,432
  endpoints), mostly on the switch paths of section 3.
- Every other group passes: DRC, LVS, routing, equivalence, gate
  simulation, bench, coverage, mutants, crossings, grid, power, clocks,
  constraints and the levels check against the slice's report.

5. Own checks on slice-eco-13 and top-eco-05
--------------------------------------------

==========================  =====================================================
Step                        Result
==========================  =====================================================
``make scan-sim-slice``     SCAN-SIM PASS 4 chains (8,272 of 8,272 scan flops)
``make scan-sim-top``       SCAN-SIM PASS 34 chains in 9 runs (5 at a time)
``make scan-func-proof``    SCAN-FUNC PASS (35 s)
``make check-targets``      slice utilization 55.22% against 52.5 to 53.0%
                            (FAIL); every other item of both levels passes,
                            among them the cluster's channels (11.664 um), its
                            M7 reservation (33.59%, no wire in it) and SLVT
                            share (9.4%)
flat timing                 FAIL: setup -84.7 ps at SS (548 endpoints), hold
                            -9.1 ps at SS (52) and -8.3 ps at FF (16)
``make handoff`` and         every view of both levels written; read back, the
``make handoff-check``      functional mode gives sign-off's figures at every
                            corner (``runs/handoff.rst``, section 5)
``make correlation``        rc-check FAIL (10 items), stage-margins FAIL (4
                            items); report ``runs/correlation.rst``
``make clock-arrivals``     ``clk`` at the spine's flops: median 672.6 ps at SS
                            (650.6 to 685.0), 530.6 ps at TT, 453.0 ps at FF;
                            slices' flops (pin plus the view's tree) 653.4,
                            532.5 and 468.6 ps; 3 of 5,412 clock pins over
                            60 ps at SS (worst 64.0 ps), none at TT. The
                            target read the slice's global-route views (671.2
                            ps at SS for the slices); it now reads the routed
                            slice's views from the ECO stage on, and these
                            figures are from that run
==========================  =====================================================

The flat timing sessions (``make -j2 flat-sessions``, the six sessions of
``make flat-timing``, 428 to 466 s each) ran beside the cluster's sign-off
once its layout and parasitics were written, and the summary of ``make
flat-timing`` (``scripts/flat_summary.py``) was run on them once both
sign-off reports were complete. Of the 548 setup endpoints, 288 are switch
registers and 256 are the clock gate enables of the slices' core ports
behind the core inputs (R28). The 52 hold endpoints at SS are the spine's
source hold registers; at FF they are the core port's ``head_valid`` in
eight slices, the requantizer's ``entry_done`` and ``core_out_valid`` and
two switch registers. The cluster's sign-off on the slice views reads hold
+10.4 ps at SS and +3.5 ps at FF, so flat timing finds up to 19.5 ps less
hold on these crossings, as on top-eco-01 (sixth-pass run record,
section 7).

The stage margins, measured on this run:

=========  ============  ======  ======  ===========  ======  ========
Level      Stage         Margin  WNS     WNS less     Routed  Apart
                                         margin       WNS
=========  ============  ======  ======  ===========  ======  ========
hxm_slice  placement     50.0    +43.1   -6.9         +10.3   -17.2
hxm_slice  clock tree    25.0    +2.1    -22.9        +10.3   -33.2
hxm_slice  global route  10.0    +6.0    -4.0         +10.3   -14.3
hxm_top    placement     60.0    +60.4   +0.4         -84.7   +85.1
hxm_top    clock tree    35.0    -15.3   -50.3        -84.7   +34.4
hxm_top    global route  15.0    -18.4   -33.4        -84.7   +51.3
=========  ============  ======  ======  ===========  ======  ========

The cluster's rows are apart by what the whole reroute did to the switch
(section 3). The slice's tree stage misses by 8.2 ps over the 25 ps bound,
where slice-eco-09 missed by 0.3 ps: its routed WNS moved from +2.4 to
+10.3 ps with the later ECO routes.

6. What was not run
-------------------

- A second ECO route of the cluster: the trials of section 3 were stopped
  or failed, and none ran to a routed result.
- A full ``make signoff`` from an empty build folder (release 1.0).
