Ninth pass, ECO net lookup, long-wire chains and the grid beside the slices
==========================================================================

This pass traced the two cluster misses that the eighth pass left with no
cause, the slice input pins over the slew limit after the ECO and the static
drop on VSS at the south edge, fixed both in the flow (commit 98b6d51), ran
the slice's ECO again on its routed database, and rebuilt the cluster from
its power grid on. The RTL is unchanged (frozen at commit a8f93fb). Every
stage ran on 8 threads.

1. Slew at the slice inputs: nets that the ECO never saw
---------------------------------------------------------

What was read. The ECO stage's own slew report at SS on top-eco-03
(``5_4_eco.slew_slow.rpt``, 196 pins), the geometry of each net of those
pins on ``5_4_eco.odb`` and ``5_3_fix.odb`` (a script of this pass, not
committed), the nets' records in the ECO's input and output SPEF, and the
ECO's log.

What it shows.

- 172 nets hold the 196 pins: 159 of the switch's beat nets, four token
  segments, three outputs of the ECO's own long-wire buffers and six
  placement or repair buffer nets. On a beat net,
  ``u_xbar.gen_dest[d].beat_q[b]``, an ``INVx2`` or ``INVx3`` in the spine
  drives one slice ``xi_data`` pin 120 to 180 um away. The router put them
  on M2: ``gen_dest[0].beat_q[16]`` has 152.8 um of M2 and 2.7 um of M3,
  4,760 Ohm in the SPEF, the same wire before and after the ECO.
- Before the ECO none of the slice input pins was over the limit at SS
  (1,024 pins over, none of them a slice pin). The ECO's reroute of the
  whole block gave those nets new neighbours: the same net's coupling rose
  from 18.2 to 30.5 fF (25.3 to 34.8 fF in all), and its slice pin read
  0.522 ns.
- No net whose name holds brackets appears in the ECO's log: none was split
  and none buffered as a long wire. The stage found each net with
  ``[$block findNet [get_full_name ...]]``; the timer gives the plain name
  ``u_xbar.gen_dest[0].beat_q[16]``, while the block holds the escaped
  ``u_xbar.gen_dest\[0\].beat_q\[16\]``, so ``findNet`` returned ``NULL``
  and the net was left out without a message. A net over the margin before
  the ECO but named with brackets was therefore never seen by the long-wire
  step (Design Review, R33).
- The token nets (``dtk_in_seg[...]``, loads in three to five slices over
  about 230 um) and ``long_wire28_net`` (five loads, the farthest 208.5 um
  away) show the second cause that the eighth pass named: one buffer
  halfway to the centre of all loads leaves the far loads on a long wire.

Fix (commit 98b6d51, ``flow/lib/route_eco.tcl``).

- Each net taken from the timer's reports maps to the block's net through
  ``sta::sta_to_db_net``; a net that does not map stops the stage.
- The long-wire step groups the loads of each net still over the 20%
  margin (at most 24 within 40 um). A group within 20 um of the driver
  stays on the net; every other group is led to by a chain of
  ``BUFx12f`` buffers, ceil(d / 80 um) of them, evenly along the Manhattan
  path of length d, x first or y first, whichever puts fewer of them inside
  a macro or slice. 80 um of M2, the worst case, is about 2.5 kOhm and
  18 fF with coupling.

Trial of the selection, on each level's filled database with its ECO
input SPEF, up to the end of the long-wire step (not a stage run): the
cluster takes 544 nets (398 beat nets, 18 token segments) into 610 load
groups behind 1,346 buffers, against 140 buffers on top-eco-03; the slice
takes the same four nets as slice-eco-10, now 12 groups behind 14 buffers.

2. Static drop on VSS at the south edge: rails without vias
-----------------------------------------------------------

What was read. The VSS voltage map of the partial sign-off run on
top-eco-03 (``ir/VSS.voltage.csv``) and the power wires of
``2_3_pdn.odb``.

What it shows.

- Every one of the 2,375 cell pins over 2.5% on VSS lies below y = 50 um,
  the south rows under the lower slices; none elsewhere. VDD has no pin over
  2.5%.
- At x = 60 to 85 um the M1 rail at y = 5.4 um reads 23.3 mV, while the
  rails at y = 4.86 um and below read at most 4.0 mV.
- The rail at y = 5.4 um is the last row's VSS rail under the slices' halo
  (slices from y = 6.48 um, halo 1.08 um). It has its M2 to M3, M3 to M4 and
  M4 to M5 vias at 8 places only (x = 1, 153, 158, 309, 315, 466, 471 and
  622 um, the edge and channel columns), while the rail at y = 4.86 um has
  116. The other three VSS rails beside a slice edge (y = 197.64, 271.08
  and 463.32 um) are the same. The cluster grid stops at the slice grid's
  halo, which was the placement keep-out, so its M5 straps ended on these
  rails and pdngen put no via there.

Fix (commit 98b6d51, ``flow/hxm_top/pdn.tcl``). The slice grid's halo is
half a row short of the keep-out in y (0.945 um), so the straps reach past
the boundary rail. A trial grid on the floorplan (``pdn.tcl`` on
``2_2_floorplan.odb`` into a scratch folder) gives each of the four rails
116 via stacks, as every other rail. The straps stay in line with the
straps beyond, so no track beside a slice pin is taken.

3. Slice: ECO again (slice-eco-11) and sign-off
-----------------------------------------------

``make gds-slice signoff-views`` ran only the ECO and the stages after it,
on the routed slice of slice-route-04 (flow of commit 98b6d51). The ECO's
record (``5_4_eco.changes``):

======  =================  =================  ============
Corner  Setup before,      Hold before,       Slew pins
        after (ps)         after (ps)         before, after
======  =================  =================  ============
SS      -39.8, +12.0       +29.6, +29.7       146, 0
TT      +75.3, +74.4       +15.4, +15.6       138, 0
FF      +97.7, +96.7       -1.1, +4.7         180, 0
======  =================  =================  ============

It split 37 nets and 18 repair buffer nets as in slice-eco-10, led the same
four long nets to 12 load groups behind 14 buffers (four buffers in
slice-eco-10), added 243 cells, resized 65 and moved 2, and changed 504 nets
(494 in slice-eco-10); the whole reroute of 64,879 nets ended with no router
violation in 3,831 s.

``make signoff-slice`` gave SIGNOFF PASS (28 checks) on it:

- setup +7.2 ps at SS (slice-eco-10: +8.6 ps), on a scan input path into a
  bank's parked data register; +85.7 ps at TT and +106.2 ps at FF;
- hold +5.1 ps at FF (+6.3 ps), +29.7 ps at SS;
- no slew pin over the limit at any corner, worst 0.267 ns at SS;
- port skew 38.7 ps at SS (limit 45.45 ps), clock slew 47.0 ps at TT
  (limit 60 ps);
- static drop 0.49% (limit 0.5%), power 79.56 mW on the workload.

The ECO stage's own extraction read +12.0 ps where sign-off reads +7.2 ps;
in slice-eco-10 both read +8.6 ps. ``make scan-sim-slice`` passes on the new
netlist (four chains of 2,068 flops).

4. Global route: resistance-aware layers (trial)
------------------------------------------------

The cluster's global route of this pass (top-grt-08, below) used 18.8% of
M2's and 22.1% of M4's resources, and 6.6% of M5's and 0.3% of M7's: the
layer assignment keeps long nets low, which is how the switch's beat nets
came to 150 um of M2. The router has a resistance-aware layer assignment
(``global_route -resistance_aware``), which moves critical nets to
lower-resistance layers. Trials of this pass, each a copy of the
global-route stage (``flow/lib/groute.tcl`` with the option on its three
routing calls) run on the stage's own tree database into a scratch folder:

=========  ===============  ======================  ======================
Level      Tree             Without (stage run)     With (trial)
=========  ===============  ======================  ======================
hxm_top    top-cts-19       first route -83.3 ps;   first route -18.4 ps;
                            stage -40.5 ps setup,   stage -18.4 ps setup,
                            -33.2 ps hold, TNS      -12.9 ps hold, TNS
                            -420.6 ps, 33,365       -108.4 ps, 32,458
                            cells (top-grt-08)      cells
hxm_slice  slice-cts-15     first route -44.2 ps;   first route -25.3 ps;
                            stage +6.0 ps setup,    stage +1.1 ps setup,
                            +7.0 ps hold            +4.4 ps hold
                            (slice-grt-07)
=========  ===============  ======================  ======================

The cluster gains 22 ps of setup and 20 ps of hold at global route with
fewer cells; the slice, whose nets are short, ends its stage 5 ps worse
although its first route is better. So the cluster's setup now passes
``-resistance_aware`` to the global routes of its global-route stage and
to the ECO's incremental route (commit of this record); the slice keeps
the default. No routed run has been made with it yet.

5. Cluster: rebuilt from the grid on, and lost during the ECO
-------------------------------------------------------------

With the grid of commit 98b6d51 the cluster was rebuilt from its power grid
on, without the resistance-aware global route. Placement and the tree
repeated the earlier runs (top-place-08 as top-place-07, +60.4 ps setup and
+30.9 ps hold; top-cts-19 as top-cts-18, -15.3 ps and -30.8 ps). The global
route (top-grt-08) read -40.5 ps setup at SS, TNS -420.6 ps and -33.2 ps
hold, 33,365 cells and no overflow, with 18.8% of M2, 22.1% of M4, 6.6% of
M5 and 0.26% of M7 in use. Its detailed route (top-route-06) ended with no
router violation in 6,843 s, and the fill stage took 433 s.

The ECO stage (top-eco-04) then read the routed, extracted cluster as
follows before its repair, and chose its changes as listed:

======  ==========  =========  =========
Corner  Setup (ps)  Hold (ps)  Slew pins
======  ==========  =========  =========
SS      -107.4      +3.9       949
TT      +70.0       -26.7      696
FF      +136.7      -51.7      718
======  ==========  =========  =========

It gave the tie nets 70 tie cells, split 13 repair buffer nets and led 589
load groups of the long nets through 1,305 buffers (the nets with brackets
in their names now among them, R33); in all it added 3,076 cells, resized
233 and moved 102, and destroyed the wires of 5,302 nets. The machine was
replaced during the ECO's reroute, and the run and every database of this
pass were lost with it, so the ECO's result and the cluster's sign-off on
this flow were not seen. The figures above are the ones read in the stage
logs while the run was going.
