Eleventh pass, the slice's ECO and sign-off on the slower machine, and the cluster's detailed route
==================================================================================================

The build folder of the tenth pass was still in place on the same machine
(15 cores at 2.0 GHz, 47 GB of memory), so this pass went on from the
stages it held: the slice's ECO from its filled layout of the tenth pass,
and the cluster's detailed route from top-grt-09. The committed flow is the
one of commit d99c45d (the later commits change records only); the RTL is
the frozen RTL of commit a8f93fb. Both runs used 8 threads, side by side,
as in the tenth pass.

1. Slice: ECO (slice-eco-12)
----------------------------

``make THREADS=8 eco-slice`` ran the ECO stage on the slice's
``5_3_fix.odb`` of the tenth pass (routed slice repeating slice-route-04).
Its extraction took 124 s. It read the routed slice as slice-eco-11 did
and chose the same numbers of changes: 243 cells added, 65 resized, 2
moved and 504 nets changed. The stage then destroyed every
signal wire and the detailed router routed the whole slice again:

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          20,028      38.5
1          2,673       46.2
2          1,841       30.9
3          30          14.6
4          4           1.2
5          4           0.2
6          0           7.5
=========  ==========  ============

The router took 9,366 s (2 h 19 min), against 3,831 s for slice-eco-11 on
the machine of the ninth pass, and the stage 9,520 s. Its record
(``5_4_eco.changes``) reads, in ps and pins over the slew limit, from the
stage's own extraction:

=======  =============  ============  ===========
Corner   Setup before,  Hold before,  Slew pins
         after          after         before, after
=======  =============  ============  ===========
SS       -39.8, +6.0    +29.6, +28.4  146, 0
TT       +75.3, +73.6   +15.4, +14.4  138, 0
FF       +97.7, +96.1   -1.1, +3.6    180, 0
=======  =============  ============  ===========

The "before" column and the counts of changes equal slice-eco-11's, but the "after"
column does not (slice-eco-11: +12.0 ps setup at SS, +4.7 ps hold at FF),
and the wire length differs slightly (421,922 um against 421,937 um). So
on this machine the detailed router's whole reroute of the same changes
gave another route than on the ninth pass's machine at the same thread
count, though its earlier detailed route of the slice (tenth pass) had
repeated slice-route-04. The cause was not traced.

The final stage took 152 s, and the slice's three timing views of the
routed layout 66 to 76 s each, one corner a session.

2. Slice: sign-off (slice-eco-12)
---------------------------------

``make THREADS=6 signoff-slice`` (the full ``signoff run`` with
``--record``) ran beside the cluster's detailed route and took 2,591 s:

.. code-block:: text

   SIGNOFF PASS hxm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, read from its report (slice-eco-11 in brackets):

- setup +6.0 ps at SS (+7.2 ps), from ``u_requant.capture_scale[13]`` to
  ``u_requant.gen_lane[0].u_lane.partial_sum[31]``; +96.8 ps at TT and
  +125.6 ps at FF;
- hold +5.4 ps at FF (+5.1 ps), into the scan input of
  ``u_pipe.d2_table[7]``; +29.7 ps at SS;
- no slew pin over the limit at any corner, worst 0.270 ns at SS (0.267);
- port skew 39.6 ps at SS (38.7; limit 45.45 ps), clock slew 46.7 ps at TT
  (47.0; limit 60 ps);
- static drop 0.48% on VDD and 0.30% on VSS (0.49% and 0.30%; limit 0.5%),
  power 79.563 mW on the workload;
- 421,922 um of wire, 35,448 timed endpoints.

``runs/signoff.csv`` holds its recorded figures. Here sign-off's setup
equals the ECO stage's own extraction (+6.0 ps), where on slice-eco-11 it
read 4.8 ps less. The slice's setup margin at SS
is thinner than before.

``make scan-sim-slice`` on the new netlist shifts all four chains of 2,068
flops in Icarus (4,200 cycles at 5.0 ns, ``scan_en`` and ``test_mode`` at
1) and ends ``SCAN-SIM PASS 4 chains``.

3. Cluster: detailed route (top-route-07)
-----------------------------------------

``make THREADS=8 route-top`` started at the same time as the slice's ECO,
on the global route of top-grt-09, and ended with no router violation:

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          20,939      80.2
1          6,037       101.4
2          5,678       49.0
3          609         37.7
4          45          16.8
5          2           9.1
6          1           5.1
7          1           1.8
8          0           7.5
=========  ==========  ============

The router took 5 h 9 min (18,523 s) and the stage 18,780 s, against
6,843 s for top-route-06 on the ninth pass's machine. Its first two
iterations ran beside the slice's ECO reroute (the second in part), and the
later ones beside the slice's sign-off run, its scan simulation and a dry
run of the continuous integration. The route has
920,660 um of wire (205,568 on M2, 210,509 on M3, 259,145 on M4, 66,020 on
M5, 169,124 on M6 and 10,292 on M7) and 432,205 vias.

The fill stage (``5_3_fix``) then took 954 s. Its figures are on placement
estimates, as the stage states (setup -15.3 ps, hold -30.8 ps, nearly as
on the tree stage), so they are not routed figures; its six slew pins over the
limit (0.842 ns at SS) are the reset synchronizers' set and data pins on
the tie net that the ECO stage gives tie cells of their own. The routed,
extracted figures of the cluster come from its ECO stage, which was not
started in this pass: at this machine's pace its whole reroute alone would
take about as long as this detailed route.

4. The router's missing access point (DRT-1231)
-----------------------------------------------

The ECO trial of the tenth pass, which kept the wires of unchanged nets,
stopped in its third iteration on ``u_core_port.lane_data[104]$_DFF_P_/SI``
(tenth-pass run record, section 5). Two readings of this pass narrow where
the missing access point comes from:

- In the filled layout that the trial started from (``5_3_fix.odb``), every
  one of the 222,385 signal and clock pins of the slice's cells holds a
  preferred access point in the database, that pin among them (its net
  ``net17404``). A short probe script of this pass (not committed) read
  ``getPrefAccessPoints`` on each instance pin.
- The trial's own pin access step reported no pin without an access point
  (``#stdCellPinNoAp = 0`` of 222,871 pins, 635 unique instances).

So the pin had access points both in the database and after the router's
own pin access step, and lost it later, inside the router's search and
repair; why was not found, since the router's source is not on this
machine. The installed ``detailed_route`` offers no option to start at a
later iteration or to limit the search to a region, and in the trial each
iteration took nearly as long as in the whole reroute (tenth-pass run
record, section 5), so even without the stop an incremental reroute would
save little here. The stage keeps its whole reroute.

5. What was not run
-------------------

- The cluster's ECO and sign-off, so the effect of the ECO's
  net mapping and buffer chains (R33) and of the grid beside the slices
  (R34) on sign-off's slew and static drop checks is still not measured.
- Clock arrivals, flat timing, the cluster's scan simulation and the
  correlation scripts on any new database.
- A full ``make signoff`` from an empty build folder (release 1.0).
