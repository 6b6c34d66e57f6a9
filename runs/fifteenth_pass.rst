Fifteenth pass, the changed RTL laid out again, a second ECO round
==================================================================

The machine had been replaced again before this pass, so the build folder
was empty, and both levels of the RTL of commit 12b9b44 were built again
from synthesis with ``make`` on 8 threads a stage (4 for the second ECO
round and the sign-off runs), the slice first and the cluster from the
slice's global-route views on. Every stage up to the slice's first ECO
round repeated the fourteenth pass's figures exactly, so the runs of that
pass that had not finished (slice-eco-14, top-route-09) are superseded by
those below. This record gives what the runs reached when the pass had to
land.

1. Stages to global route
-------------------------

=========  ===============  ===================  ===================  ================
Level      Stage            Run                  Setup, hold (ps)     Time (s)
=========  ===============  ===================  ===================  ================
hxm_slice  synthesis        (55,367 cells)                            104
hxm_slice  placement        slice-place-14       +44.6, +3.1          278
hxm_slice  clock tree       slice-cts-22         +24.7, -0.2          94 + 573
hxm_slice  global route     slice-grt-10         +7.6, +2.4           2,163
hxm_top    synthesis        (22,000 cells)                            39
hxm_top    grid                                                       296
hxm_top    placement        top-place-10         +84.3, +12.9         446
hxm_top    clock tree       top-cts-21           -12.0, -27.2         214 + 365
hxm_top    global route     top-grt-11           -15.0, -7.9          1,680
=========  ===============  ===================  ===================  ================

Setup, hold, cell counts and areas equal those of the fourteenth pass's
runs of the same stages (slice-place-13 to top-grt-10) in every figure;
only the times differ, since fewer runs shared the machine. Both global
routes have no overflow.

2. Slice: detailed route and the first ECO round
------------------------------------------------

The detailed route (slice-route-06) took 3,355 s with no router violation,
its iterations reading 20,137, 3,136, 2,076 and so on to 0, as in
slice-route-05. The fill stage took 133 s and read +17.3 ps and -0.6 ps on
its estimate.

The ECO stage now runs in two parts (commit b11c51e): ``route_eco.tcl``
makes the edits and the incremental global route and saves
``5_4_eco_edit.odb``, and ``eco_droute.sh`` runs the detailed route, fill,
extraction and record in a session of its own, started again with the
stopped pin's net rerouted after a stop on DRT-1231. The slice still routes
the whole block again; the cluster will keep its unchanged wires (Design
Review, R35). On the slice the split repeated the one-session stage: the
same 448 added, 8 resized and 3 moved cells (750 nets) as slice-eco-14, and
the whole reroute's iterations read 19,998, 2,979 and so on down to 0 in
4,034 s.

The first round (slice-eco-15) in ps and pins over the slew limit, read by
the stage on its own extraction before and after:

=======  ===============  =============  ===========
Corner   Setup            Hold           Slew pins
=======  ===============  =============  ===========
SS       -26.4 / -26.2    -28.3 / -7.8   72 / 6
TT       +78.4 / +79.0    -25.4 / -1.7   53 / 0
FF       +103.1 / +104.3  -25.1 / -4.3   71 / 0
=======  ===============  =============  ===========

Setup repair had read +16.0 ps once its edits were made, but the routed
result read -26.2 ps at SS on the core input ``core_psum_data[75]`` into
``u_core_port.head_data[75]``: the hold repair had put two of that path's
three new buffers (``hold18062``, ``hold17900``) in the middle of the
slice, 68 um from the port buffer ``input284``, a BUFx2 that then drove
37.4 fF with 251 ps of slew. Repair had judged the new wires on estimates.
The full ``signoff run`` of this round (``make THREADS=6 signoff-slice``)
ended:

::

   SIGNOFF FAIL hxm_slice (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -33.3 ps at SS on 4 endpoints (the two core inputs above
  and two internal paths), hold -0.7 ps at SS on ``spare_data[210]``;
- electrical: 6 pins over the 0.32 ns slew limit at SS, worst 0.387 ns;
- clocks: port skew 46.9 ps against 45.45 ps, the 16 head registers
  behind one clone of the core port's head gate
  (``u_core_port.u_gate_head.u_icg_clone3``, ICGx4).

DRC, LVS, routing, equivalence, gate simulation, bench, coverage, power and
static IR drop passed.

A probe of sign-off's own timing session on that layout showed why the
flow did not see the port skew miss: sign-off takes each register's clock
arrival midway between its early and late arrival, here 308.4 ps early
(the setup path's capture clock) and 362.7 ps late (the hold path's), so
335.5 ps against a mean of 288.8 ps. The second round's own reading, with
sign-off's arrival procedure in the flow's session of three corners, found
no port register more than 42 ps after the mean, so it sized no clock
driver; why the two readings differ was not traced.

3. Slice: the second ECO round
------------------------------

The second round (``eco_round.tcl``, stage ``5_5_eco``, run slice-eco2-01)
starts from the first round's routed database and its extraction, so every
wire it judges is extracted. On the slice it read the first round's figures
(-26.2, -7.8 and 6 slew pins at SS), inserted 17 buffers on 17 nets over
the slew margin (among them the port buffer's net of the path above, which
took setup repair's list from 4 endpoints to 1), resized one cell for
setup, and put 19 delay cells in front of 11 core port register inputs in
three steps; one endpoint stayed below 0 ps on its estimate. It added 36
cells, resized 1 and moved none, and rerouted 63 nets, keeping the wires of
the other 62,838.

Its detailed route stopped on DRT-1231 twice, each time at a scan enable
pin of a net that the round had not touched (``u_requant.partial_seg[2]``
on net9601, then ``u_core_port.head_addr[5]`` on net9503), 17 and 25
minutes into the session; ``drt_retry.sh`` started the round again each
time with those nets' wires destroyed too. The third session routed with
no violation (iterations 1,475, 659 and so on down to 0) and ended 4,814 s
after its start. The round's own extraction, before and after, in ps and
pins over the slew limit:

=======  ===============  =============  ===========
Corner   Setup            Hold           Slew pins
=======  ===============  =============  ===========
SS       -26.2 / -20.2    -7.8 / -9.9    6 / 0
TT       +79.0 / +77.9    -1.7 / -5.2    0 / 0
FF       +104.3 / +103.3  -4.3 / -6.6    0 / 0
=======  ===============  =============  ===========

The slew pins and the core input's setup miss are gone, but the route
moved paths that the round did not touch: ``u_scoreboard.read_ptr[1]`` to
``u_readout.chan[7]`` went from -1.8 to -20.2 ps, and hold on the core
input into ``spare_data[182]`` reads -9.9 ps at SS. The wires of 62,836
unchanged nets were kept, but 1,475 violations after the first iteration
show that the router ripped up wires around the 36 new cells, which were
legalized into the filled rows. ``make THREADS=6 signoff-slice`` on this round ended:

::

   SIGNOFF FAIL hxm_slice (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -20.2 ps at SS on 10 endpoints, worst
  ``u_scoreboard.read_ptr[1]`` to ``u_readout.chan[7]``; hold -3.6 ps at
  SS on the core input into ``u_core_port.spare_data[182]``;
- clocks: port skew 47.3 ps against 45.45 ps, the same 16 head registers
  as on slice-eco-15 (R38).

Electrical now passes (no slew pin over the limit), and DRC, LVS, routing,
equivalence, gate simulation, bench, coverage, mutants, power and static IR
drop pass. ``runs/signoff.csv`` holds this run's figures. A first try of the round had
stopped before its route, when a loop variable replaced the list of
corners (mended at commit e91a639).

4. Cluster: detailed route
--------------------------

The cluster's detailed route (top-route-10) ran from top-grt-11 beside the
slice's route and ECO rounds, in 8,831 s, with no router violation (20,959,
4,798, 4,099, 256 and so on to 0). Its fill stage was running when the pass
landed. The cluster's ECO rounds need the slice's final views, and were
not started.

5. Continuous integration
-------------------------

A dry run of ``.ci/run`` on a clean clone of commit e91a639, with an empty
home folder, beside the runs above: 10 passed, 0 failed, among them the new
``eco-retry`` step.

6. Not run
----------

- The cluster's ECO rounds and sign-off, so the keep-unchanged-wires route
  (R35) has not been run on the cluster.
- Clock arrivals, flat timing, scan shift simulations, the scan input
  proof, the correlation scripts and the hand-off views on any database of
  this pass.
