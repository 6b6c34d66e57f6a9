Twenty-first Pass: the New Layout's Slice ECO Rounds and the Cluster's Route
===========================================================================

The build folder of the twentieth pass was still on the machine, so every
stage up to the slice's first ECO round (slice-eco-17) and the cluster's
global route (top-grt-13) was kept; no stage before them ran again. The RTL
is unchanged (commit 12b9b44); the flow and the constraints were those of
commit 66d0472 until the change of section 4. The slice's ECO rounds ran
on eight threads (``make eco-slice THREADS=8``, cores 0 to 7) beside the
cluster's detailed route (``make route-top``, eight threads, cores 8 to
14).


1. Slice: the second ECO round
------------------------------

The second round (slice-eco2-03, from slice-eco-17) read setup +0.2,
+79.6 and +104.1 ps at SS, TT and FF, hold -4.9, -1.6 and -6.6 ps, and 6
slew pins at SS, as slice-eco-17 did. It sized the head and spare gate
clones ``u_icg_clone3`` from ICGx4 to ICGx6p67DC (their registers then
+36.8 and +35.1 ps after the mean register arrival), put a buffer on each
of the 17 nets over the slew limit (``repair_design``; no pin was left
over after it), resized one gate for setup and put 19 delay cells in front
of 15 core port register inputs. It added 36 cells, resized 3, moved 2 and
rerouted 74 nets, keeping 62,841 wires, as slice-eco2-02 did on the
earlier layout.

Its route stopped twice on DRT-1231, each time in the router's third
iteration at a scan flip-flop's pin of a net that the round had not
touched: ``u_core_port.back_addr[5]/SI`` after 3,865 s and
``u_xlink.xo_data[5]/D`` after 3,606 s. Both pins have one access point
each in the first round's database, and the router's pin access of each
session reported no standard cell pin without one, so the stop does not
come from the pin access step. ``drt_retry.sh`` started the round again
each time with those nets' wires destroyed too; the third session routed
with no violation in 4,937 s (iterations 1,298, 474, 468, 14, 2, 2 and 0).
On its own extraction, in ps and pins over the slew limit, before and
after:

=======  ===============  =============  ===========
Corner   Setup            Hold           Slew pins
=======  ===============  =============  ===========
SS       +0.2 / +11.7     -4.9 / -12.3   6 / 0
TT       +79.6 / +78.2    -1.6 / -6.9    0 / 0
FF       +104.1 / +103.0  -6.6 / -8.0    0 / 0
=======  ===============  =============  ===========

62,229 cells, 8,575.0 um2 of cells, 54.5% utilization. The worst hold path
is again a core input into a spare register, ``core_psum_data[182]`` into
``u_core_port.spare_data[182]`` at SS (port buffer 38.4 ps and wire 28.2
ps, against the register's clock at 316.7 ps), which the round had not
touched, as on slice-eco2-02 (-10.3 ps).


2. Slice: the third ECO round
-----------------------------

The third round (slice-eco3-02, from slice-eco2-03) found every port
register within 40 ps of the mean (289.5 ps), no pin over the slew limit
and no setup endpoint within its 10 ps margin, and put one delay cell each in
front of ``u_core_port.spare_data[182]`` and ``spare_data[64]``: 2 cells
added, 4 nets rerouted, 62,913 wires kept. Its route ran in one session,
with no stop, and ended with no violation in 4,457 s (iterations 312,
311, 311, 4 and 0). On its own extraction:

=======  ===============  =============  ===========
Corner   Setup            Hold           Slew pins
=======  ===============  =============  ===========
SS       +11.7 / +11.7    -12.3 / -2.6   0 / 0
TT       +78.2 / +77.8    -6.9 / +0.4    0 / 0
FF       +103.0 / +102.5  -8.0 / -1.9    0 / 0
=======  ===============  =============  ===========

62,231 cells, 8,575.1 um2 of cells, 54.5% utilization. The worst hold
paths on the flow's constraints are core inputs into core port registers
that neither round touched (``core_psum_data[67]`` into ``spare_data[67]``
at SS and into ``head_data[67]`` at FF).

The slice views written from its final stage (``make signoff-views``, one
session a corner) give a LEF identical, byte for byte, to that of the
global-route stage (``views_5_1_grt/hxm_slice.lef``), on which the
cluster's flow is built: every wire of the routed and ECO-routed slice
lies inside the obstruction that the cluster's router saw (R39).


3. Slice sign-off of the third round
------------------------------------

``make THREADS=8 signoff-slice`` on slice-eco3-02 ran the final stage, the
GDS, the three views and the full ``signoff run`` (1,930 s for its
groups):

::

   SIGNOFF FAIL hxm_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- port skew at SS 49.0 ps against 45.45 ps: 6 of 3,411 port registers
  over, ``u_core_port.spare_data[205]`` at 240.3 ps against a mean of
  289.3 ps (37.7 ps at TT and 31.2 ps at FF pass); clock slew 52.1 ps
  against 60 ps;
- setup +5.0 ps at SS (``scan_in[3]`` into ``u_pipe.s0_seg[2]``), +95.6 ps
  at TT, +132.9 ps at FF; output setup +44.1 ps at SS;
- hold +5.7 ps at SS (``core_psum_data[67]`` into
  ``u_core_port.spare_data[67]``), +9.4 ps at TT, +3.9 ps at FF
  (``u_core_port.spare_data[207]`` into ``head_data[207]``);
- slew worst 0.270 ns against 0.32 ns, no pin over at any corner;
- static IR drop 0.397% on VDD and 0.344% on VSS against 0.5%;
- power 78.26 mW (workload, TT);
- macros, DRC, LVS, routing, equivalence, gate simulation, bench, coverage
  and mutants pass.

The run rewrote ``runs/signoff.csv``; that file was restored to the
figures of slice-eco3-01 and top-eco-07, which the README gives, and the
figures of this run are those above.

The six registers are those that the spare gate clone
``u_core_port.u_gate_spare.u_icg_clone12`` (ICGx4) still drives directly.
The first round (slice-eco-17) had found 26 port registers more than 40 ps
ahead of the mean on the filled layout and clocked them through two
buffers of their own (``port_clock_delay0``, 16 head registers, and
``port_clock_delay1``, 10 of the 16 spare registers of that clone). With
10 sinks fewer the clone's edge arrives earlier at the other 6, and the
second and third rounds sized only late drivers. On the final stage's
database and extraction, in a session of the SS corner with the flow's
constraints and sign-off's arrival procedure, the six stood -49.0 to
-48.6 ps from the mean; with the clone at ICGx3, ICGx2 and ICGx1 they
stood -48.4, -45.7 and -31.9 ps, the last at 86.7 ps of clock slew at
their pins (limit 60 ps); with a BUFx2 in front of the six, -28.7 ps at
21.2 ps of slew.


4. Mend: early port registers in the later rounds
-------------------------------------------------

The second and third ECO rounds now also measure the port registers that
stand more than 40 ps ahead of the mean, and move those of one clock net
behind a clock buffer of their own beside them (BUFx2, the first round's
port clock buffer), measuring again after each pass, up to three passes;
a register still ahead after them is listed in the round's log (commit
235a164). A session of the new step on the final stage's database (three
corners, the extraction) found the 6 registers in its first pass, put them
behind one buffer, and found none in its second.

The change is in the script of the second and third rounds, so both run
again, and after them the final stage, the views and the cluster's ECO,
which reads them. The second round was started again with it; it had not
ended when the pass ended.


5. Cluster: detailed route
--------------------------

The cluster's detailed route (top-route-11, from top-grt-13) ran beside
the slice's rounds and ended with no violation (iterations 20,304, 4,527,
3,876, 253, 41, 1 and 0) in 16,641 s, against about 2.5 hours alone in
earlier passes: 941,696 um of wire and 474,728 vias. The fill stage
(``5_3_fix``, 885 s) read, on the flow's estimate and constraints, setup
-56.3 ps at SS (a ``scan_en`` path, which the flow's constraints leave
free; TNS -4,174.8 ps) and -52.6 ps on the core<i>_out_ready inputs into
the slices, and hold -47.7 ps at FF on ``core0_out_ready``, as the
twentieth-pass record gives for the global route; 37,081 cells and 77.4%
utilization. Its figures file gives ``slvt_pct`` as 117.4, since the
count of SLVT cells includes the filler cells and the count of all cells
does not; the figure is informational and judged nowhere, and the report
script is unchanged, since it is an input of every stage.

The cluster's first ECO round was started on the views of slice-eco3-02
(``make eco-top THREADS=7``, cores 8 to 14). Those views will change with
the slice's rounds of section 4, so the round's result can only show how
the cluster's repairs meet the pin uncertainty and the slew step, not a
layout to sign off. Its edit session read the filled layout's extraction
at setup -170.4, +30.7 and +142.5 ps at SS, TT and FF, hold +0.1, +0.7
and -23.6 ps, and 739, 447 and 573 slew pins (top-eco-07 on the flow of
commit 2d27e00: -101.2, +95.1 and +182.6 ps; +8.4, +1.1 and -10.8 ps;
494, 299 and 320 pins). Its slew repair left no pin over on its own
estimate (181 nets repaired). Its setup repair resized 4,908 cells and
ended at -114.2 ps at SS with 891 endpoints failing, the worst
``u_slice0/core_psum_data[69]``; its hold repair inserted 243 buffers and
left -14.9 ps, on ``u_slice5/core_out_ready``; the round then put delay
cells in front of core inputs of the slices. So on the slices' core
inputs the uniform pin uncertainty of the twentieth pass (57 ps setup, 33
ps hold), which exceeds the view's gap at most inputs and corners (median
gaps 21.2 ps setup at SS, 12.2 ps hold at FF), leaves the cluster's setup
about twice as far from its target as top-eco-07 (-50.7 ps) and the
listed figure (-84.7 ps on top-eco-05), since those inputs have a
specification budget that does not move (R28) and their hold repair costs
setup. The gap differs by input and corner, and a clock pin's uncertainty
is one value for all of a slice's inputs at every corner. On the final
stage of slice-eco3-02 (its extraction, the SS corner, the views'
constraints, an input delay of 0 on the 575 data inputs, each input's
worst hold and setup slack without and then with the slice's derates)
the gaps are 13.8 to 27.8 ps for hold (median 19.1) and 11.4 to 33.0 ps
for setup (median 21.0), so on the routed slice the uniform value does not
bound every input either (25 and 32 ps beyond the clock's own); a correction of
each input's check in the slice views, by its own gap at its own corner,
would carry it without that pessimism. Its route had not ended when the
pass ended.


6. Not run
----------

- The slice's second and third rounds with the mend of section 4, and
  its final stage, views and sign-off on them.
- The cluster's ECO on the final slice's views, its final stage and
  sign-off: sign-off's macros check of the cluster (the test of R39), its
  slew count after the new slew repair, and its hold with the slice
  view's derate and the pin uncertainty (R40) were not measured.
- Flat timing, the correlation report (the wire RC fit of the new
  layout), clock arrivals, the scan shift simulations and the scan input
  proof on the new layout.
