Seventeenth pass, the cluster on the changed RTL
================================================

The build folder of the sixteenth pass was on the machine. The slice's
stages of slice-eco3-01, which signed off in that pass, were copied into
it, so the cluster's ECO read the views of the signed-off slice; the
cluster's filled layout (top-route-10) was kept. Runs used 13 threads for
the cluster's ECO route and 12 for its sign-off.

1. Cluster: the first ECO round, routing the whole block again
--------------------------------------------------------------

The keep-wires route of the sixteenth pass (top-eco-06) stopped on
DRT-1231 in the router's third iteration in each of three sessions of
about 90 minutes, after leaving 23,220 violations in its first iteration,
more than the whole route of top-route-10 left there (20,959). The
cluster's first round now routes the whole block again, as the slice's
does (commit 695e463), and its final stage reads that round (commit
2d27e00); the second round, which keeps unchanged wires, is built by
``make eco-top-round2``.

The round (top-eco-07) read the routed cluster on the views of
slice-eco3-01 at -101.2 ps of setup at SS, the worst endpoint being the
core input ``u_slice0/core_psum_data[75]``. It added 2,186 cells (70 tie
cells, long-wire buffer chains on the switch's ``beat_q`` nets, slew
buffers and 53 hold buffers), resized 999 (1,505 resizes by the setup
repair, which read -45.9 ps at its end) and moved 497, and changed 4,633
nets, in 326 s. The route ran on 13 threads with no DRT-1231 and no
violation left:

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          20,451      17.0
1          4,279       24.9
2          3,609       13.7
3          326         9.9
4          49          4.3
5          9           2.1
6          4           0.9
7          4           0.7
8          0           3.4
=========  ==========  ============

The route took 4,616 s (the stage 5,286 s) and left 953,535 um of wire and
501,867 vias. On the stage's own extraction, before and after:

=======  ===============  =============  ===========
Corner   Setup (ps)       Hold (ps)      Slew pins
=======  ===============  =============  ===========
SS       -101.2 / -50.7   +8.4 / +7.3    494 / 7
TT       +95.1 / +124.8   +1.1 / +10.7   299 / 4
FF       +182.6 / +181.0  -10.8 / +2.4   320 / 2
=======  ===============  =============  ===========

The worst path after the route runs in the spine switch, from
``u_xbar.gen_source[2].hold_valid`` through a 99-load buffer net
(``place15521``) to ``u_xbar.gen_dest[1].beat_q[264]``.

2. Cluster sign-off of top-eco-07
---------------------------------

``make THREADS=12 signoff-top`` ran the final stage (121 s) on the first
round, the GDS and the full sign-off run, whose last group (routing) ended
at 6,189 s of its own count:

::

   SIGNOFF FAIL hxm_top (not signed off): 26 passed; failed: macros; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The figures, beside those of top-eco-05 on the frozen RTL:

==============================  ========================  ====================
Figure                          top-eco-05                top-eco-07
==============================  ========================  ====================
Setup, SS (ps)                  -84.7                     -50.7
Setup endpoints failing, SS     297                       127
Setup TNS, SS (ns)              -13.87                    -1.52
Setup, TT / FF (ps)             not read                  +125.5 / +181.5
Hold, SS / TT / FF (ps)         +10.4 / not read / +3.5   +7.3 / +10.7 / +2.4
Slew pins over 0.32 ns, SS      6                         7
Worst slew, SS (ns)             0.346                     0.363
Static drop, VDD                1.99%                     1.96%
Static drop, VSS                2.29%                     2.26%
Clock slew, TT (ps)             20.1                      27.8
Port skew, clk, SS (ps)         9.6                       10.1
Power, workload (mW)            665.05                    653.99
Wire (um)                       939,155                   953,536
==============================  ========================  ====================

- Of the 127 setup endpoints at SS, 42 are spine switch registers and gate
  enables (39 ``gen_dest`` beat registers, worst -50.7 ps, Design Review
  R35), 77 are the slices' ``core_psum_data`` inputs (worst -44.9 ps at
  ``u_slice0/core_psum_data[75]``) and 8 their ``core_out_ready`` inputs
  (R28).
- The 7 slew pins lie on four long nets of 1 to 3 loads driven by
  placement buffers (``place14067`` and ``place14038``, BUFx5;
  ``place13221``, BUFx3; ``place16107``, BUFx2). The ECO stage's own count
  showed the same 7 at SS, so its slew repair left them.
- The macros check fails on the slice's LEF. The cluster was laid out
  with the slice LEF of the slice's global-route stage, whose obstructions
  on twelve layers start at x = 1.080 um, the slice's core edge. The
  signed-off slice routes three nets (``_34515_``, ``net7408`` and
  ``net7416``, 21 wire and via records) on the M3 track at x = 1.053 um,
  so its LEF starts them at 1.039 um. The cluster's router did not see
  those 41 nm; the cluster's GDS, with the slice's real layout, passes DRC
  (new review row R39).
- Every other group passes, among them DRC, LVS, routing, equivalence,
  gate simulation, bench, coverage, mutants, crossings, grid, ir, power,
  clocks, constraints and the levels check against the slice's report.

3. Cluster: the second ECO round, not finished
----------------------------------------------

``make THREADS=6 eco-top-round2`` ran beside the sign-off at low priority.
The round read the routed first round at -50.7 ps, found no port register
more than 40 ps after its clock's mean, added 45 cells, resized 68, moved
37 and changed 215 nets, keeping 39,613 wires. Its route left 4,249
violations after the first iteration and 1,499 after the second (about 30
minutes each), and during the third (1,434 at 80%) the kernel ended the
session for memory, as it had been set to do first while the sign-off and
the flat timing sessions ran. The round is not in the final layout.

4. Own checks on slice-eco3-01 and top-eco-07
---------------------------------------------

The own checks ran at commit 2d27e00 on the two signed-off layouts:

==========================  =====================================================
Step                        Result
==========================  =====================================================
``make scan-func-proof``    SCAN-FUNC PASS (31 s)
``make check-targets``      slice utilization 54.44% against 52.5 to 53.0%
                            (FAIL); every other item of both levels passes,
                            among them the cluster's channels (11.664 um), its
                            M7 reservation (33.59%, no wire in it) and SLVT
                            share (14.2%; the slice's 11.2%)
flat timing                 FAIL: setup -53.4 ps at SS (306 endpoints), hold
                            -12.5 ps at SS (142), -3.5 ps at TT (32) and
                            -6.3 ps at FF (94)
``make correlation``        rc-check FAIL (9 items), stage-margins FAIL (1
                            item); report ``runs/correlation.rst``
``make clock-arrivals``     ``clk`` at the spine's flops: median 642.3 ps at SS
                            (620.4 to 658.8), 507.2 ps at TT, 433.7 ps at FF;
                            slices' flops (pin plus the view's tree) 637.7,
                            512.1 and 443.8 ps; 27 of 5,413 clock pins over
                            60 ps at SS (spine clock gates of sources 3 to
                            5, worst 74.2 ps), 8 at TT
``make scan-sim-top``       SCAN-SIM PASS 34 chains in 9 runs (1,254 s on 2
                            threads)
``make handoff-check``      every view of both levels written; read back, the
                            functional mode gives sign-off's figures at every
                            corner within 0.1 ps (setup -50.7, +125.5, +181.6
                            ps and hold +7.3, +10.7, +2.4 ps on the cluster)
==========================  =====================================================

The flat timing sessions (``make -j1 flat-sessions``) ran once the
sign-off had written the cluster's parasitics, and the summary
(``scripts/flat_summary.py``) once both reports were complete. Of the 306
setup endpoints, 152 are the slices' ``u_requant.core_out_data``
registers, 57 ``head_data`` and 37 ``spare_data`` registers of their core
ports, and 39 switch beat registers. The hold endpoints are the spine's
source hold registers (134 at SS, 67 at FF) and the core ports' spare
registers, where the cluster's sign-off on the slice views reads +7.3 ps
at SS and +2.4 ps at FF.

The stage margins of this run:

=========  ============  ======  ======  ===========  ======  ========
Level      Stage         Margin  WNS     WNS less     Routed  Apart
                                         margin       WNS
=========  ============  ======  ======  ===========  ======  ========
hxm_slice  placement     50.0    +44.6   -5.4         +12.3   -17.7
hxm_slice  clock tree    25.0    +24.7   -0.3         +12.3   -12.6
hxm_slice  global route  10.0    +7.6    -2.4         +12.3   -14.7
hxm_top    placement     60.0    +84.3   +24.3        -50.7   +75.0
hxm_top    clock tree    35.0    -12.0   -47.0        -50.7   +3.7
hxm_top    global route  15.0    -15.0   -30.0        -50.7   +20.7
=========  ============  ======  ======  ===========  ======  ========

The stage figures' ``slvt_pct`` counts filler cells after the fill (194.6
on the cluster's ECO stage, 65.8 on the slice's final stage), which
``make check-targets`` does not; the figure was not corrected, since the
report script is an input of every stage.

5. Not run
----------

- The cluster's second ECO round to its end, and a sign-off on it.
- A new slice route with its edge strip blocked, and the cluster route on
  the final slice LEF, which R39 needs.
- A full ``make signoff`` from an empty build folder.

The ECO scripts' comments were brought up to date after these runs
(commit after 34369a5). The scripts are inputs of the ECO stages' keys, so
``make`` runs those stages of both levels again on this build folder.
