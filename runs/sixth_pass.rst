Sixth pass, core input window and the first routed cluster ECO
==============================================================

The fifth pass left the cluster missing setup at SS and hold at FF on the
same core inputs into the slices (top-grt-06: -39.9 and -34.5 ps, Design
Review R28). This pass measured what the cluster's clock costs those
inputs, tried two changes at the cluster's trunk and three at the slice,
and took the cluster of top-grt-06 through detailed routing, the ECO stage
and a sign-off run on the views of the signed-off slice (slice-eco-09).
Every run used 8 threads, on the frozen RTL of commit a8f93fb.

1. What the cluster's clock costs a core input
----------------------------------------------

A core input is timed from the cluster's reference register (the spine
flop nearest the mean arrival) at its late arrival, and captured inside
the slice behind the slice pin's early arrival. At SS the clock cells of
both paths run about 9% slower late and 12% faster early than their
midpoint, since the 5% derates come on top of the kit's minimum and maximum
pin capacitances and the slews that follow from them. On the worst path of
top-grt-06 this reads:

==============================  ==========  ==========  ==========
Point (SS)                      Early       Mid         Late
==============================  ==========  ==========  ==========
Trunk tap driver output         346.6 ps    --          438.7 ps
Slice clock pin                 387.9 ps    439.6 ps    about 480 ps
Reference register (spine)      --          743.9 ps    810.2 ps
==============================  ==========  ==========  ==========

The reference register's path gets no reconvergence credit for the shared
trunk, as OpenSTA gives none to an input delay with a reference pin. Against
the slice's own sign-off, where the reference register sits about 320 ps
behind the slice's clock port, the cluster therefore adds about 0.21 ps of
setup at SS (1.09 late against 0.88 early) for every picosecond of clock
latency from the cluster's pin to the slice pin, on every core input, and
hold at FF loses a similar share. On
top-grt-06 that was 50 ps of setup on ``core_psum_valid`` (+10.1 ps in the
slice's sign-off, -39.9 ps in the cluster) and 52 ps of hold (+17.8 and
-34.5 ps). The other core inputs lose about as much. On ``core_psum_data`` the
cluster's own hold buffers, which add more delay at SS than at FF, take
the rest of the setup.

2. Trunk with an inverting tap driver
-------------------------------------

The tap driver, a ``BUFx24`` between the last trunk stage and the slice pin
buffers, was replaced by a trunk inverter, with 90 um segments so that the
inverter count to each tap stayed even (top-cts-16, clock stage only, on
the placement of top-grt-06). The slice pins came out where they were:

==================  ===============  ===============
Slice pin, SS       top-cts-15       top-cts-16
==================  ===============  ===============
``u_slice0/clk``    351.5, 442.4 ps  350.3, 446.4 ps
``u_slice1/clk``    347.3, 437.7 ps  343.7, 438.6 ps
``u_slice2/clk``    347.0, 437.4 ps  342.5, 437.2 ps
==================  ===============  ===============

The tree step's own slack, before repair, was -197.7 ps of setup and
-69.1 ps of hold against -194.7 and -61.6 ps. The longer segments and the
heavier load of the tap inverter took what the removed stage had cost. The trunk's latency follows its wire, about 0.6 ps
per um to a tap 590 um from the pin on ``M4``, which the Specification,
section 4.3, had found for every trunk tried. The change was not kept.

Read with the flow's clock wire estimate, about half of each 64 um trunk
stage is its wire (17.8 ps of wire and 16 to 20 ps of cell at SS), so a
wider wire would help. The kit allows five times the minimum width on M2
to M7. A trunk rule of that width and three times the spacing (top-cts-17,
from the same placement) built the tree and passed its repair with the
figures of top-cts-15, since the estimates do not see the width, but its
global route stopped at once, for M2 to M7 and again for M4 to M7:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
   (451, 410) usage=65485 limit=3300

The rule was not taken further in this pass.

3. Slice changes for the core input window
------------------------------------------

Three changes were tried together on the slice, from its placement, in a
build of its own:

* The core port's clock gates were balanced after the tree was built: each
  gate whose flops' median arrived more than 8 ps ahead of the mean
  register arrival got ``BUFx2`` delay cells before its clock pin. The
  tree builder had hung some of these gates 57 ps earlier than others, and
  the earliest bound the setup of the ``core_psum_valid`` enables.
* The state registers behind ``core_psum_valid`` and ``core_out_ready``
  (``head_valid``, ``spare_valid``, ``core_psum_ready``,
  ``core_out_valid``) took their hold delay at their own D pins, before the
  hold repair, so that the gate enables, which share the first gates of
  these inputs, keep their setup.
* The flow's SDC kept 50 ps more setup on every core input (470 ps) and
  45 ps more hold on the two control inputs (-45 ps) than the sign-off SDC.

Run slice-cts-18 gave every core input -45 ps of hold, slice-cts-19 only
the two control inputs (both from the placement of slice-eco-09), and
slice-cts-20 and slice-grt-08 went again from placement with the flow SDC
above:

==================  ============  ============  ============  ============
Figure              slice-cts-18  slice-cts-19  slice-cts-20  slice-grt-08
==================  ============  ============  ============  ============
Setup WNS           -30.4 ps      -17.0 ps      -1.5 ps       -20.2 ps
Worst path          data into     valid into    scan input    data into
                    head register spare gate    (flow only)   head register
Hold WNS            0.0 ps        0.0 ps        0.0 ps        +7.9 ps
Hold buffers        3,143         2,104         2,765         --
Cells               58,728        57,689        58,417        65,414
Utilization         53.5%         53.2%         53.4%         55.3%
==================  ============  ============  ============  ============

Setup is counted against the flow's 470 ps, so -20.2 ps at global route is
+29.8 ps against the sign-off budget. In slice-cts-18 each data input
took four hold buffers (145 ps at SS), and the data paths missed setup. The cluster was then timed on the database of
top-grt-06 with the views of slice-grt-08 in place of those of slice-grt-07
(placement estimates, one corner a session, sign-off SDC):

========================  ===============  ===============
Worst input class         slice-grt-07     slice-grt-08
                          setup, hold      setup, hold
========================  ===============  ===============
``core*_psum_valid``      -15.2, -30.8 ps  +27.8, +18.6 ps
``core*_out_ready``       +5.1, -22.4 ps   +6.7, +19.7 ps
``core*_psum_data*``      +16.3, -20.5 ps  -60.0, -12.7 ps
``core*_psum_addr*``      +20.9, +0.2 ps   +4.1, -13.3 ps
``core*_psum_last``       +33.4, -6.8 ps   -2.6, +0.9 ps
========================  ===============  ===============

The control inputs close, 92 ps wider than before, but the data inputs
lose 69 ps. The gates of the head and spare registers clock those
registers' flops too. Balanced to the mean, the flops no longer stand about
30 ps ahead of it, their data inputs miss hold inside the slice, and the
slice's hold buffers widen the setup-and-hold window of every data pin
(the view's window at ``core_psum_data[127]`` grew from 120 to 163 ps).
Delaying a gate helps its enable and hurts its data by the same amount, so
with gated port registers no clock placement closes both input classes
against a cluster penalty of about 50 ps a side. The slice route of this
trial was stopped, and none of the three changes is in the flow.

Neither side can shrink the penalty much. The trunk's stages are limited by
the inverters' own drive: an ``INVx13`` stage of 64 to 80 um takes 35 to
40 ps at SS, of which the wire is about a quarter, so a wider wire on the
upper layers would save little, and the farthest slice pin is 590 um of
trunk from the clock pin. With the core port's registers behind clock
gates, the ``core_psum_valid`` enables are captured at a gate that runs 60
to 110 ps ahead of the mean and asks 54 to 64 ps of setup at SS. Closing
the core inputs against the cluster therefore needs the head and spare
registers of the core port on flop enables rather than clock gates, so that
the valid is captured at the registers themselves. That is an RTL change
outside the two that this revision opened, and is left open (Design
Review, R28).

4. Cluster route, ECO and sign-off
----------------------------------

Run top-route-04 routed the cluster of top-grt-06 in 75 minutes with no
router violation, on 8 threads beside the slice trials, with a peak of
13.5 GB, against 36.5 GB for the cluster routes of earlier passes. Its final stage, timed on the routed slice's views, read
-64.2 ps of setup at SS and -39.2 ps of hold at FF.

The worst setup paths had moved into the spine's switch (Design Review,
R30). From ``u_slice2/xo_valid`` the grant runs through the round robin to
the select of the destination register, a tree of placement buffers with
71, 51 and 61 loads, whose last net took 138 ps to its far load::

    71   73.0   86.5   43.7 1247.5 v place12641/Y (BUFx8_ASAP7_75t_SL)
    51   47.2   43.9   64.2 1311.7 v place12639/Y (BUFx12f_ASAP7_75t_SL)
    61   52.3   25.8   91.8 1403.5 v wire22958/Y (BUFx24_ASAP7_75t_L)
     1    0.7   29.9  138.1 1541.7 v _25728_/Y (AO222x2_ASAP7_75t_SL)
                              -57.3   slack (VIOLATED)

The ECO stage ran on the cluster for the first time (top-eco-01, commit
d7d492e), timed on the views of the routed slice of slice-eco-09. It split
74 long fanout nets and the nets of 16 buffers that its slew repair
inserted, moved 218 spine port registers that stood more than 40 ps ahead
of the mean (685.1 ps) behind 12 clock buffers, added 273 hold buffers and
97 delay cells at the slice pins that hold repair left, and rerouted every
signal wire in 90 minutes with no router violation. It added 1,132 cells,
resized 375 and moved 126.

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -64.2         -73.7         +4.8         +5.7        804          33
TT      +73.8         +54.8         -15.4        +3.3        575          15
FF      +136.3        +123.3        -39.2        -23.6       584          14
======  ============  ============  ===========  ==========  ===========  ==========

The switch paths went from -64.2 to -24.0 ps. The worst setup paths are
now ``core*_psum_valid`` into the slices again (-57.2 to -73.7 ps), since
the delay cells that the stage put at the slice pins for hold took the
same window's setup (section 1), and ``core*_out_ready`` at -38 to -40 ps.
The remaining slew pins include a tie net: one ``TIEHI`` cell drives the
slices' ``slice_id`` bits and the reset synchronizers' set pins across
470 um of the cluster, at 0.76 ns of slew, which the resizer does not
repair.

The full ``signoff run`` on top-eco-01 (commit d7d492e, 12 cores, 97
minutes, about an hour of it in DRC) ended:

::

   SIGNOFF FAIL hxm_top (not signed off): 23 passed; failed: routing, ir,
   electrical, levels; open: slack, clocks

Routing and levels failed only because their rows in the pending list no
longer fail: the cluster routes with no marker, open or short, and the
slice has passed a whole run on this GDS. DRC, LVS, equivalence, gate
simulation, coverage, mutants, crossings, power, the constraint checks and
the goals pass. The misses are listed below.

::

   setup/func/SS: -0.073368 ns, core4_psum_valid to u_slice4/core_psum_valid;
        270 of 15432 endpoints miss
   hold/func/FF: -0.022009 ns, core6_psum_valid to u_slice6/core_psum_valid;
        10 of 15455 endpoints miss
   clocks slew/func/TT: 64.615 ps (at most 60), u_cfg_cdc.memory[3][1]$_DFFE_PP_/CLK;
        67 of 5148 pins over
   slew/func/SS: 33 pins over; worst u_core_reset_sync.rst_n$_DFF_PN0_/SETN 0.7628 ns
   drop/VDD: 6.3344 % (at most 2.5), 44.3 mV at u_slice5 (234.144, 368.463)
   drop/VSS: 6.6456 % (at most 2.5), 46.5 mV at u_slice7 (546.048, 368.847)

The setup and hold misses are the core input window of section 1. The
clock slew miss came from the ECO itself: its step for early port
registers compared every port register with the mean of ``clk``
(685.1 ps), so it found all 218 registers of the ``fab_clk`` side of the
configuration crossing "early" (about 145 ps, their own mean being
145.4 ps) and hung them behind 12 ``BUFx2`` clock buffers. Each register
is now compared with its own clock's mean, and on the extraction of
top-route-04 the step then finds no early register on either clock. The
tie net of section 4 now gets a tie cell for each further load in the ECO
stage (70 new cells on the cluster, none on the slice, which has no tie
cell). Both changes are in commit 46727b4 and had not been through a
whole ECO run when this record was written.

The static drop is worst at the slices' supply pins. The sign-off run's
current file shows each slice's 113.8 mA entering through 210 vias from
the cluster's M7 straps to the slice's 35 M6 straps, and fed into each
strap at its middle. Along the 8.8 um of strap between the nearest M7
strap and that point the current drops 23 of the 44 mV. The spine's own
cells see at most 1.95% on VDD. A cluster grid with M7 straps at half the
pitch over the slices would halve that distance; the M7 reservation for
the NoC (a third of the tracks, in strips of 12.096 um) bounds where they
can go. This was not tried.

The other project checks ran on slice-eco-09 and top-eco-01:

==========================  =========================================================
Check                       Result
==========================  =========================================================
``make check-targets``      fails on slice utilization (55.21% against 53%); every
                            cluster target passes, the M7 reservation at 33.59%
``make scan-sim-top``       passes, 34 chains in 9 runs at 5 ns
``make scan-func-proof``    passes: 34 cluster scan inputs reach only scan flop SI
                            pins and slice scan inputs, each held by scan_en = 0
``make rc-check``           fails (see the Correlation and Margin Report)
``make stage-margins``      fails on the slice's tree stage (25.3 ps) and the
                            cluster's placement (74.1 ps)
``make handoff``,           builds every view; the read-back timing gives the
``make handoff-check``      cluster -73.4 ps of setup at SS and -22.0 ps of hold at
                            FF, as sign-off does
==========================  =========================================================

5. ECO with both fixes
----------------------

The ECO stage of commit 46727b4 ran again on the same routed cluster
(top-eco-02, started by hand in the build folder, since ``make`` would
first have rerun the slice's ECO, whose key the change also moved). It
found no early port register on either clock (means 685.1 ps on ``clk``
and 145.4 ps on ``fab_clk``), added 70 tie cells, 1,053 cells in all, and
rerouted every signal wire in 97 minutes with no router violation:

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -64.2         -74.5         +4.8         +5.6        804         28
TT      +73.8         +54.3         -15.4        +3.0        575         11
FF      +136.3        +122.6        -39.2        -25.1       584         7
======  ============  ============  ===========  ==========  ===========  ==========

A ``signoff run`` of its slack, clock and electrical checks alone
(``--only slack,clocks,electrical``, so not a sign-off) read setup
-75.6 ps at SS on 311 endpoints and hold -22.8 ps at FF on 12, both on the
core inputs into the slices as before, and 28 slew pins at SS, the worst
0.357 ns on ordinary signal nets: the tie net is gone. Its clock check had
not reported when this record was written. The full sign-off of the pass
remains that of top-eco-01.

6. Not run
----------

The slice of the third trial (slice-grt-08) was not routed, and the wide
trunk rule was not taken past its global route (top-cts-17). The cluster's
grid was not changed for the static drop. The wire RC was not fitted again
on the runs of this pass. Flat timing is recorded in section 7.

7. Flat timing
--------------

``make flat-timing`` read both levels' final netlists and the parasitics of
the sign-off runs of slice-eco-09 and top-eco-01 in sta, one session per
mode and corner (552,476 leaf cells, about 8.5 minutes a session). It
fails:

=====  ======  =========  ==========  ========  =========
Mode   Corner  Setup WNS  Setup viol  Hold WNS  Hold viol
=====  ======  =========  ==========  ========  =========
func   SS      -67.6 ps   1,005       -15.4 ps  140
func   TT      +43.8 ps   0           -21.0 ps  37
func   FF      +104.0 ps  0           -36.6 ps  269
shift  SS      +155.1 ps  0           -15.4 ps  140
shift  TT      +286.9 ps  0           -21.0 ps  37
shift  FF      +357.7 ps  0           -36.6 ps  269
=====  ======  =========  ==========  ========  =========

The setup misses at SS lie in the slices' core port (450 endpoints, its
gate enables and head registers) and readout (316, the registers behind
``core_out_ready``), four in the link, and 235 in the spine's switch
registers. The hold misses at FF lie in the core port (211, most of them
spare registers), the readout (18) and the spine's source hold registers
(40). The 140 hold misses at SS, all on the spine's source hold registers,
read at least +5.7 ps in the cluster's own sign-off on the slice views, so
flat timing finds at least 21 ps less hold on the paths from the slices'
``xo_*`` outputs than the views give. On the worst of them the view gives
the clock-to-output arc of ``xo_data[217]`` one value at SS, 355 ps, which
the cluster's 5% early derate takes to 337 ps, while flat timing reads the
same path, slice pin to pin, in 325 ps at its early arrival: inside the
slice the clock runs faster early than the derate alone, as on the trunk
(section 1). That accounts for about 12 ps; the rest was not traced.
