Tenth pass, rebuild on a replaced machine and the resistance-aware cluster route
===============================================================================

The machine that held the build folder was replaced again between passes,
so every database of the ninth pass was lost, among them the cluster's ECO
run (top-eco-04), which had not ended (ninth-pass run record, section 5).
This pass rebuilt both levels from an empty build folder with ``make``,
from the committed files of commit d99c45d (frozen RTL of commit a8f93fb),
on 8 threads a stage as before, the slice and the cluster side by side. The
machine has 15 cores at 2.0 GHz and 47 GB of memory.

A dry run of the continuous integration on a clean clone of commit d99c45d
(empty HOME, the same command as ``.ci/run``) ended ``7 passed, 0 failed``.

1. Rebuild
----------

Every stage run again up to global route reads exactly as the run it
repeats, so the flow repeats on a fresh machine at a fixed thread count:

=========  ===============  ================  ==============  =========
Level      Stage            Run repeated      Setup, hold     Time (s)
                                              (ps)
=========  ===============  ================  ==============  =========
hxm_slice  synthesis        (55,856 cells)                    198
hxm_slice  placement        slice-place-11    +43.1, +3.1     571
hxm_slice  clock tree       slice-cts-15      +2.1, -0.3      159 + 901
hxm_slice  global route     slice-grt-07      +6.0, +7.0      2,509
hxm_top    grid                                               486
hxm_top    placement        top-place-07      +60.4, +30.9    837
hxm_top    clock tree       top-cts-18        -15.3, -30.8    509 + 850
=========  ===============  ================  ==============  =========

The slice's three timing views of its global route took 77 to 82 s each, one
corner a session, three sessions side by side.

2. The cluster grid beside the slices
-------------------------------------

The grid of commit 98b6d51 (Design Review, R34) was read on the rebuilt
``2_3_pdn.odb`` with a short script of this pass (not committed): each of
the four VSS rails beside a slice edge (y = 5.4, 197.64, 271.08 and
463.32 um) now holds 349 via shapes of the VSS grid, the same count as the
rail at y = 4.86 um that the ninth pass used as its reference, against vias
in 8 columns only on top-eco-03. The static drop on the routed cluster has
not been measured on this grid (section 5).

3. Cluster global route, resistance-aware (top-grt-09)
------------------------------------------------------

The global-route stage of commit d99c45d passes ``-resistance_aware`` to
each of its global routes. The stage run repeats the trial of the ninth pass
(ninth-pass run record, section 4) figure for figure:

===========  ===========  ===========  ===========  ========  ========
Run          Setup (ps)   TNS (ps)     Hold (ps)    Cells     Overflow
===========  ===========  ===========  ===========  ========  ========
top-grt-08   -40.5        -420.6       -33.2        33,365    0
top-grt-09   -18.4        -108.4       -12.9        32,458    0
===========  ===========  ===========  ===========  ========  ========

The first route uses 18.8% of M2, 14.1% of M3, 21.9% of M4, 5.7% of M5,
21.4% of M6 and 2.0% of M7 (0.26% of M7 without the option); the NoC's M7
tracks stay blocked. The worst setup and hold paths are now both core
inputs into the slices (``core1_psum_valid`` into ``u_slice1``, -18.4 ps;
``core6_psum_valid`` into ``u_slice6``, -12.9 ps), the window of Design
Review R28; the spine switch's paths (R30) are no longer the worst. The six
slew pins over the limit are the loads of the reset synchronizers' tie net,
which the ECO stage gives tie cells of their own.

The stage took 1,684 s.

4. Detailed routes, and why neither level reached its ECO's end
---------------------------------------------------------------

The slice's detailed route ended with no router violation in 9,005 s, and
its fill stage took 199 s. The ECO stage then read the routed slice exactly
as slice-eco-11 read slice-route-04 (setup -39.8 ps at SS, hold -1.1 ps at
FF, 146, 138 and 180 slew pins at SS, TT and FF), and chose the same
changes: 243 cells added, 65 resized, 2 moved, 504 nets to reroute. So the
routed slice repeats slice-route-04.

The slice's detailed route took 2.2 times as long as in the eighth pass
(4,049 s), beside the cluster's route as then: its first two iterations
took 33.5 and 41.9 minutes (19,436 and 2,784 violations). The cluster's
detailed route of top-grt-09 took 73.3 minutes for its first iteration
alone (20,939 violations, 920 mm of wire), against 6,843 s for the whole
of top-route-06 on the earlier machine. At that pace the slice's ECO, whose
reroute of the whole block is a detailed route of the same size, and the
cluster's detailed route would each have ended more than an hour after
the end of this pass's working time, and the cluster's ECO, which
needs the slice's routed views, could not have started. Both runs were
therefore stopped at 22:28, the slice's ECO in its reroute and the
cluster's route at the start of its second iteration, and the machine was
given to the trial of section 5. Neither run's result is recorded as a
run.

5. Trial: the ECO's reroute kept incremental
--------------------------------------------

The ECO stage destroys every signal wire before its detailed route, since
an incremental route once stopped the session on DRT-1231 at a pin of an
untouched net (slice-route-03). At this machine's pace that makes each
level's ECO a second full detailed route, which is the largest part of the
time a clean ``make signoff`` takes. A trial measured the other way on the
rebuilt slice: a copy of the ECO stage outside the repository that differs
only in leaving the wires of unchanged nets in place (the 504 changed nets
lose theirs, as in the stage), run on 8 threads on a copy of the slice's
``5_3_fix.odb`` and ECO input parasitics in a scratch folder, with no other
run on the machine but a dry run of the continuous integration.

The trial made the same changes as the stage (243 cells added, 65 resized,
2 moved, 504 nets). Its detailed route passed pin access and its first two
iterations, and then stopped the session with DRT-1231 in its third:

=========  ===============================  ===============================
Iteration  Full reroute (this pass's         Incremental reroute (trial)
           detailed route of the slice)
=========  ===============================  ===============================
0          33.5 min, 19,436 violations      28.0 min, 3,710 violations
1          41.9 min, 2,784 violations       25.7 min, 713 violations
2          1,943 violations                 stopped 7.6 min in, at 649
=========  ===============================  ===============================

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_port.lane_data\[104\]$_DFF_P_/SI does not have access point
   Error: route_eco_inc.tcl, 703 DRT-1231

Each iteration of the router visits the whole block, so an incremental
iteration costs nearly as much as a full one; it starts from far fewer
violations, but here it ended as on slice-route-03, an hour into the
route, on a scan input that the log of the trial does not name among the
changes. A fallback to the full reroute after such a stop would cost that
hour on top of the full reroute, so the stage is unchanged, and the
shorter ECO stays open.

6. What was not run
-------------------

- The slice's ECO, final stage, views and sign-off on this machine (the
  routed slice repeats slice-route-04, whose ECO slice-eco-11 signs off).
- The cluster's detailed route, ECO and sign-off on the flow of commits
  98b6d51 and d99c45d, so the effect of the ECO's net mapping and buffer
  chains (R33) and of the grid beside the slices (R34) on sign-off's slew
  and static drop checks has still not been measured.
- Clock arrivals, flat timing, the scan simulations and the correlation
  scripts on any new database.
