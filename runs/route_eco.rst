ECO on the routed slice
=======================

1. Stage
--------

Stage 5_4_eco sits between the filled layout (5_3_fix) and the final stage,
which now loads 5_4_eco. It mends on the routed database what extraction
shows and the earlier estimates missed: data slew, hold, clock leaves over
the clock slew limit, and scan outputs driven straight by a flop. Only new
and resized cells move, and only their nets are routed again. The stage runs
in two sessions, ``flow/lib/eco_extract.tcl`` and ``flow/lib/route_eco.tcl``,
with ``make eco-slice`` or ``make eco-top``.

The steps of the second session are listed below in their order.

=====================  =====================================================
Step                   Commands
=====================  =====================================================
Parasitics             ``read_spef -corner`` for SS, TT and FF from the
                       first session's ``5_4_eco.input.spef``
Clock leaves           a leaf buffer with a sink over 55 ps at TT is sized
                       up one step
Early port registers   each clock net's port registers more than 40 ps
                       ahead of sign-off's mean at SS (listed by the first
                       session) move behind a ``BUFx2`` of their own
Long fanout nets       a net over the slew limit at any corner, or on a
                       setup path within the margin, with more than 24
                       loads is split by location into groups of at most
                       24 within 20 um, each behind a ``BUFx12f``
Tie nets               every further load of a tie cell gets a tie cell of
                       its own beside its pin
Slew                   ``repair_design -slew_margin 20``; the net of each
                       buffer that it inserts is split as above
Long wires             a net still over the 20% slew margin whose farthest
                       load lies over 40 um from its driver has its loads
                       grouped (at most 24 within 40 um); each group beyond
                       20 um is led to by a chain of ``BUFx12f`` at most
                       80 um apart along the Manhattan path (before commit
                       98b6d51: one buffer halfway to the centre of all
                       loads)
Setup                  ``repair_timing -setup -setup_margin 15``
Scan outputs           a ``BUFx4`` at each ``scan_out`` pin that a flop
                       drives
Hold                   ``repair_timing -hold -hold_margin 6``, then a delay
                       cell (``insert_buffer -load_pins``) at each endpoint
                       still below 0
Legalisation           unchanged cells ``LOCKED`` around
                       ``detailed_placement``
Reroute                ``odb::dbWire_destroy`` on every net of a new, resized
                       or moved cell between ``global_route
                       -start_incremental`` and ``-end_incremental``, then
                       ``detailed_route``
Fill, record           fillers, ``5_4_eco.odb``, then extraction for the
                       after figures and ``5_4_eco.changes``
=====================  =====================================================

Every net that a step takes from the timer's reports is mapped to the
block's net by the timer's own link (``sta::sta_to_db_net``), and a net
that does not map stops the stage. Until commit 98b6d51 the steps looked the
nets up by name, which finds no net whose name holds brackets, so such nets
were left out without a message (Design Review, R33).

Buffer removal is turned off in both repairs, so every net whose pins change
is tied to a new or resized cell. The stage stops with ``FLOW-ERROR`` if a
cell was removed, if a rerouted net still has a pin outside its guides, or
if the router leaves a net open. The record ``5_4_eco.changes`` lists the
worst setup and hold slack and the count of slew violators per corner before
and after, and every cell added, resized and moved and every net rerouted.

2. Why the first ECO stopped
----------------------------

The first stage (before this record) changed 1,878 cells and rerouted 3,597
nets, and its detailed route stopped after the first iteration:

::

    Completing 100% with 1669649 violations.
  Error: xo_data[81] 2 pin not visited #guides = 20
  Error: checkConnectivity break, net xo_data[81]

The cause was its own extraction. That stage ran ``extract_parasitics`` on
the database that it then routed, and OpenRCX rewrites the wire of every net
that it extracts. A session that compared each net's wire before and after
extraction of 5_3_fix found 56,914 of 56,916 nets changed (``xo_data[81]``
went from 52 wire entries to 10). The router then read these wires as the
existing routing. It printed "pin not visited" for 6,397 nets and a
connectivity break for 2,078, and none of them was a net that the ECO had
touched. ``xo_data[81]`` is one of them. Its only cell, the port buffer
``output917``, was neither changed nor moved, its wire was never destroyed,
and its 10 guides covered both pins. It is named in the last line only
because the run stopped there.

The other suspects were checked on a replay of that stage up to the
incremental global route.

* The 3,597 nets follow from 1,866 hold buffers. A 5 ps hold margin over the
  slow and fast corners found 1,772 endpoints below it, where sign-off had
  38 misses at SS. This made the run large but did not stop it.
* The incremental global route rerouted 3,482 of the 3,597 nets (GRT-0009).
  The other 115 kept their old guides, and 5 of them had a pin outside every
  guide. None of the 5 is among the broken nets, but each would have failed
  in the same way.
* No port wire was destroyed. Only nets of new or resized cells lost their
  wires.

The stage now extracts in a session of its own (``eco_extract.tcl``), and
the ECO session reads only the SPEF. Its own extraction for the after
figures comes after ``5_4_eco.odb`` is written, as in the final stage. The
hold margin is 2 ps. Nets that the incremental global route leaves with old
guides are found by a check of every pin against the guides (the first run
of the new stage stopped on it at three nets, ``_06915_``, ``_08125_`` and
``_07868_``), and get guides over the box of their pins on M1 to M3.

3. Runs on the routed slice
---------------------------

The runs started from a copy of the routed slice of the last flow pass
(5_3_fix, the database that the first ECO read), with 4 threads. The
figures before the ECO are these, from the stage's own extraction (setup and
hold slack in ps, slew as pins over the Liberty limit of 320 ps):

==========  ========  ========  ========
Corner      Setup     Hold      Slew
                                pins
==========  ========  ========  ========
SS          +1.8      -31.0     10
TT          +82.3     -27.3     0
FF          +104.5    -28.4     0
==========  ========  ========  ========

Seven clock pins of the core port's spare register were over 55 ps at TT,
two of them over sign-off's 60 ps (``spare_data[187]`` at 70.1 ps). The
edits were the same in both runs and are listed below.

==============================  =========  ========================================
Edit                            Cells      Source
==============================  =========  ========================================
Clock leaf buffers sized up     2          ``clkbuf_2_0_0`` and ``clkbuf_2_3_0``
                                           of ``spare_clk_clone2``, ``BUFx16f`` to
                                           ``BUFx24``
Slew buffers                    13         ``repair_design``, 13 nets
Setup                           0          ``RSZ-0098`` no setup violations found
Scan output buffers             4          ``scan_out0_buffer`` to
                                           ``scan_out3_buffer``
Hold buffers                    643        596 endpoints below 2 ps
Delay cells after hold repair   0          no endpoint left below 0
==============================  =========  ========================================

Legalisation moved only the two resized clock buffers among the old cells.
The incremental global route rerouted 1,230 of the changed nets, and three
(``_06915_``, ``_08125_`` and ``_07868_``, each with a new hold buffer in
front of an old one) kept guides that missed the new pin, so the stage
stopped on its guide check in the first attempt. With guides over the box of
their pins the detailed router started clean, with no "pin not visited" and
no connectivity break.

The first full run rerouted the 1,284 nets of new, resized and moved cells.
The router ended its first iteration with 2,158 violations and its second
with 735, but M1 spacing stayed at about 215 markers. The third iteration
stopped 42 minutes into the run:

::

  [ERROR DRT-1231] Pin u_core_port.head_data\[225\]$_DFF_P_/SI does not have access point

A second run also rerouted the nets of the 706 cells within two sites of a
new or moved cell in the same row (2,790 nets in all). It ended the first
two iterations with 6,913 and 885 violations, M1 spacing again at 206, and
stopped on the same pin in the third iteration, 48 minutes in. The pin's
net ``_06962_`` (a scan connection from ``u_xlink.skid_data[210]``) was not
among the changed nets and no cell that the ECO added lies within 1 um of
the flop, so the pin lost its access when the router ripped up an untouched
wire, not through a new neighbour. The neighbour step was taken out again.
The stage then destroyed the wire of ``_06962_`` and started the router
again, and this round was stopped by hand, because it could not end within
the time set for the work.

4. Not done in the second pass
------------------------------

The stage has not finished on the slice, so there is no routed result, no
after figures, no extraction after the ECO and no sign-off run. The cluster
was not run. The committed stage (without the neighbour step) has not been
run to the router. On DRT-1231 it runs the whole router again, about 45
minutes a round here, and whether the second round passes is not known. The
M1 spacing markers that stayed from one iteration to the next were not read
from a DRC report, because neither run wrote one. Antenna rules on the
rerouted nets were not checked.

5. Third pass: the whole reroute
--------------------------------

On the routed slice of run slice-route-03 (slice-eco-03), the stage's edits
were small: ``repair_design`` buffered 15 nets (12 buffers), setup repair
resized 27 cells and cloned 2 and took setup from -23.2 ps to +0.4 ps, and
hold repair added one buffer (hold +3.2 ps at FF), so 15 cells were added,
27 resized and 3 moved, and 94 nets were to be routed again. The
incremental detailed route stopped ten minutes in::

  [ERROR DRT-1231] Pin u_pipe.s3_sum\[182\]$_DFF_P_/SE does not have access point

The flop and its scan enable net were not among the changed cells and nets.
The router ended the session at this error instead of returning it to the
script, so the stage's own retry, which destroys the named net's wire and
routes again, never ran. The stage now destroys every signal wire once the
incremental global route has updated the guides, and the detailed router
routes the whole slice again (up to 20 iterations), as a full detailed
route does.

That run (slice-eco-04) started on the same database with the cluster's
detailed route, the project's CI dry run and its placement stage beside it.
Its session held 25 GB, with the three timing corners and their parasitics
loaded, and the kernel ended it for lack of memory in the router's second
iteration (20,045 markers after the first). The same run was then
made alone (slice-eco-05, 10 threads). Its router ended with no violation
after 20,045, 2,870, 50 and 3 markers in its first iterations, in 53
minutes. Its record gives setup and hold slack in ps and slew as pins over
the limit, from its own extraction. The table below gives each corner's figure before and after the stage.

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -49.3         -49.0         +32.0        +32.0       123          2
TT      +74.4         +76.0         +17.0        +17.5       107          5
FF      +96.4         +98.1         -0.1         +3.9        197          20
======  ============  ============  ===========  ==========  ===========  ==========

So the whole reroute works, and it closes hold and most of the slew, but
not setup: the session's repair reached +0.4 ps on the old wires, and the
rerouted wires of the requantizer's scale tree brought back -49.0 ps. The
stage stays outside the chain until its setup repair holds after the
reroute, and the slice's figures stay those of slice-route-03. Its session
held 25 GB; routing in a session of its own, without timing loaded, would
take it to the plain detailed route's 21.5 GB.

6. Fourth pass: in the chain
----------------------------

The stage is now part of the slice's chain: the final stage loads
``5_4_eco``. Two steps were added ahead of the repairs, both judged on the
extracted slice rather than on estimates, since buffers that the resizer
inserts have no extracted wire in the session. Each port register more than
40 ps ahead of sign-off's mean arrival is clocked through a ``BUFx2`` of its
clock net, and each long fanout net over the slew limit is split by
location (Fourth Pass run record, sections 1 to 3). On slice-route-03 the
stage (slice-eco-06) took setup from -49.3 to -13.3 ps and the slew pins at
SS from 123 to 3, and port skew passed sign-off, while hold at FF went from
-0.1 to -3.9 ps on the link's skid registers that the new clock buffers
delay. The whole reroute moved untouched paths by about 10 ps, so the
repairs now keep margins of that size, and the split also takes the long
fanout nets on every setup path within the setup margin (slice-eco-07).
The cluster's final stage still reads ``5_3_fix``, because the cluster's
whole reroute (about two hours, 36.5 GB) has not been run.
