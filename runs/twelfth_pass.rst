Twelfth pass, rebuild on another replaced machine
=================================================

The machine that held the build folder was replaced between passes, so every
database of the eleventh pass was lost, among them the cluster's detailed
route (top-route-07) and the slice's ECO and sign-off (slice-eco-12). The
new machine is of another kind: 15 cores of an AMD EPYC processor and 47 GB
of memory, against 15 cores of a 2.0 GHz Xeon in the tenth and eleventh
passes. This pass rebuilt both levels from an empty build folder with
``make``, from the committed files of commit 5aa800d, whose flow files are
those of commit d99c45d (frozen RTL of commit a8f93fb), on 8 threads a
stage, the slice and the cluster side by side as before.

1. Rebuild up to global route
-----------------------------

Every stage run again up to global route reads exactly as the run it
repeats, so the flow repeats on a machine of another processor kind at a
fixed thread count. Times in brackets are those of the tenth pass.

=========  ===============  ================  ==================  ================
Level      Stage            Run repeated      Setup, hold (ps)    Time (s)
=========  ===============  ================  ==================  ================
hxm_slice  synthesis        (55,856 cells)                        123 (198)
hxm_slice  placement        slice-place-11    +43.1, +3.1         329 (571)
hxm_slice  clock tree       slice-cts-15      +2.1, -0.3          96 + 606
                                                                  (159 + 901)
hxm_slice  global route     slice-grt-07      +6.0, +7.0          2,457 (2,509)
hxm_top    synthesis                                              30
hxm_top    grid                                                   539 (486)
hxm_top    placement        top-place-07      +60.4, +30.9        895 (837)
hxm_top    clock tree       top-cts-18        -15.3, -30.8        494 + 840
                                                                  (509 + 850)
hxm_top    global route     top-grt-09        -18.4, -12.9        1,706 (1,684)
=========  ===============  ================  ==================  ================

The cluster's global route again reads TNS -108.4 ps, 32,458 cells and no
overflow. The slice's three timing views of its global route took 92, 81
and 72 s, one corner a session. The slice's stages before its detailed
route ran alone and took about 0.6 of their earlier time; the cluster's ran
beside the slice's detailed route and took about as long as before.

2. Slice: detailed route
------------------------

``make THREADS=8 eco-slice`` routed the slice from its global route with
no router violation in 5,923 s (9,005 s in the tenth pass), beside the
cluster's stages to global route and the first part of its detailed route.
The iterations read the same violation counts as the tenth pass's route,
which repeated slice-route-04: 19,436, 2,784, 1,943, 54, 14, 14 and 0. The
route has 419,835 um of wire (M2 91,896, M3 183,912, M4 56,062, M5 71,461,
M6 16,502). The fill stage took 177 s and the ECO stage's extraction 86 s.

3. Slice: ECO (slice-eco-13)
----------------------------

The ECO stage then read the routed slice exactly as slice-eco-11 and
slice-eco-12 did and chose the same changes: 243 cells added, 65 resized,
2 moved and 504 nets changed. The detailed router routed the whole slice
again (64,879 signal nets) with no violation. Times below are read off the
log at 30 s steps:

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          20,045      19.5
1          2,826       21.0
2          1,845       15.5
3          35          7.0
4          1           0.5
5          1           0.5
6          0           0.5
=========  ==========  ============

The router took 4,448 s and the stage 4,565 s (9,366 and 9,520 s for
slice-eco-12). The route has 421,951 um of wire (421,922 um on
slice-eco-12, 421,937 um on slice-eco-11). The stage's record
(``5_4_eco.changes``), in ps and pins over the slew limit, from the stage's
own extraction:

=======  =============  ============  ===========
Corner   Setup before,  Hold before,  Slew pins
         after          after         before, after
=======  =============  ============  ===========
SS       -39.8, +10.3   +29.6, +28.6  146, 0
TT       +75.3, +73.5   +15.4, +14.4  138, 0
FF       +97.7, +95.3   -1.1, +3.7    180, 0
=======  =============  ============  ===========

The "before" column and the change counts repeat the two earlier ECO runs,
but the whole reroute gave a third route: the violation counts of its
iterations differ from slice-eco-12's (20,028, 2,673, 1,841, 30, 4, 4, 0),
and its setup after the ECO reads +10.3 ps at SS, between slice-eco-12's
+6.0 and slice-eco-11's +12.0 ps. So the detailed router's whole reroute
of the same changed database repeats at a fixed thread count on one
machine (the tenth pass's first route repeated slice-route-04) but not
from one machine to another, while every stage up to the detailed route
repeats across all three machines. The cause was not traced; the slice's
setup margin after the ECO spans 6.0 to 12.0 ps over the three routes.

4. Cluster: detailed route (top-route-08)
-----------------------------------------

``make THREADS=8`` of the cluster's filled layout routed the global route
of top-grt-09, beside the slice's detailed route and ECO, and repeated
top-route-07 exactly: the same violation counts in each iteration, the
same 920,660 um of wire (205,568 on M2, 210,509 on M3, 259,145 on M4,
66,020 on M5, 169,124 on M6 and 10,292 on M7) and 432,205 vias. Times
below are read off the log at 30 s steps:

=========  ==========  ============  =====================
Iteration  Violations  Time (min)    top-route-07 (min)
=========  ==========  ============  =====================
0          20,939      36.5          80.2
1          6,037       51.1          101.4
2          5,678       24.0          49.0
3          609         18.0          37.7
4          45          7.5           16.8
5          2           3.5           9.1
6          1           2.0           5.1
7          1           1.0           1.8
8          0           3.5           7.5
=========  ==========  ============  =====================

The stage took 9,031 s (18,780 s for top-route-07) and the fill stage
630 s (954 s).

5. What was not run, or did not end
-----------------------------------

- The slice's full sign-off on slice-eco-13 (``make THREADS=6
  signoff-slice``, after the final stage, 96 s, and the three routed
  views, 29 to 37 s each) had passed 23 groups, among them lock, design,
  equivalence, LVS, grid, coverage, crossings, parasitics, electrical,
  slack, corners, bench, clocks and routing, with none failed, and was
  still running its later groups when this record was written; its
  verdict is not part of this record, so slice-eco-12 remains the slice's
  signed-off run.
- The cluster's ECO and sign-off, so the effect of the ECO's net mapping
  and buffer chains (R33) and of the grid beside the slices (R34) on
  sign-off's slew and static drop checks is still not measured. At this
  machine's pace the cluster's ECO, whose reroute takes about as long as
  its detailed route (about 2.5 hours here), and its sign-off fit in one
  session once the filled layouts of both levels are at hand.
- Clock arrivals, flat timing, the cluster's scan simulation and the
  correlation scripts on any new database.
- A full ``make signoff`` from an empty build folder (release 1.0). On
  this machine the slice reached its filled layout in 2.8 hours from
  synthesis and its ECO took 1.3 hours, and the cluster reached its filled
  layout in 4.8 hours from synthesis.
