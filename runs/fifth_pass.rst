Fifth pass, clock gates driven directly
=======================================

The slice's sign-off run of the fourth pass (slice-eco-07) missed setup by
-24.2 ps at SS, on the enables of the core port's clock gates, and the
cluster's global route on that slice's views missed by -63.4 ps on the same
class of path seen from the cluster. This pass found the cause in the tree
below the gates, fixed it in the slice's clock stage, and took the slice
through global route, detailed route, the ECO stage and a full sign-off run.
The cluster was taken to global route twice, on the views of the old and the
new slice. Every run used 8 threads, on the frozen RTL of commit a8f93fb.

1. Clock gate enables
---------------------

The worst path of slice-eco-07 runs from ``core_psum_valid`` through four
gates to the enable of ``u_core_port.u_gate_head.u_icg_clone13``, a clone of
two flops::

   0.7975   input external delay (reference flop at 0.3775)
   1.0486   data arrival at u_core_port.u_gate_head.u_icg_clone13/ENA
   1.1173   clone's clock pin (0.2083 after the edge)
  -0.0679   library setup time (ICGx1, RVT)
  -0.0242   slack (VIOLATED)

The clone's clock pin is 170 ps ahead of the reference flop. The tree
builder gave every gated net a tree of its own, two buffer levels even for
two flops, and then balanced the gated flops to the ungated ones by moving
the gate earlier. The enable of a gate that drives few flops therefore lost
two buffer levels and the gate's own delay, and paid the RVT gate's setup
of 55 to 67 ps at SS (the LVT gate asks 41 to 54 ps in the same table).

The clock stage now clones the core port's gates at 16 flops (32 elsewhere),
leaves every gated net of 16 flops or fewer out of the tree builder, so that
its gate drives the flops itself, and sizes each gate by its flops
(``ICGx2`` for up to 4, ``ICGx3`` up to 8, ``ICGx4`` up to 16, ``ICGx5``
above), taken to LVT. The builder's own option for skipped nets
(``set_cts_config -skip_nets``) fails to parse in the installed build, so
the stage calls the builder's underlying command.

The tree stage (after its repair) compares as below. Run slice-cts-14 had
the 16-flop clones and direct drive with the old sizes (``ICGx1`` up to 12
flops, RVT); there an ``ICGx1`` clone took 105 ps to drive eight flops
itself, and the worst path moved to another clone of the spare register.
Run slice-cts-16 also cloned the link's gates at 16 flops.

==========================  ============  ============  ============  ============
Figure                      slice-cts-10  slice-cts-14  slice-cts-15  slice-cts-16
==========================  ============  ============  ============  ============
Core port clones            32 flops      16 flops      16 flops      16 flops
Link clones                 32 flops      32 flops      32 flops      16 flops
Sizes                       x1 to x3 RVT  x1 to x3 RVT  x2 to x5 LVT  x2 to x5 LVT
Setup WNS                   -9.1 ps       -13.7 ps      +2.1 ps       +3.5 ps
Setup TNS                   -54.9 ps      -67.5 ps      0             0
Hold WNS                    0.0 ps        0.0 ps        -0.3 ps       0.0 ps
Cells                       59,130        59,283        59,067        58,350
Utilization                 53.9%         53.6%         53.5%         53.1%
==========================  ============  ============  ============  ============

In slice-cts-15 the core port's gates left the list of worst paths, and the
worst is the link's skid gate, whose enable comes from ``xo_ready`` through
three hold buffers and a 34-load buffer. Run slice-cts-16 gained 1.4 ps
there, and came too late for the session's route, so slice-cts-15 went on.
Its global route (slice-grt-07) read +6.0 ps of setup and +7.0 ps of hold
against -12.9 and +5.7 ps for slice-grt-05 of the third pass, at 55.0%
utilization against 55.5%, with no overflow.

2. Cluster at global route
--------------------------

The cluster was built to global route on the views of the slice of
slice-eco-07 (top-place-05, top-cts-14, top-grt-05, commit 0a4cec9) and on
the views of the new slice's global route (top-place-06, top-cts-15,
top-grt-06, commit b615220), with the spine roots at the taps. Both read no
overflow.

==================  ===========  ===========  ===========  ===========
Figure              top-cts-14   top-grt-05   top-cts-15   top-grt-06
==================  ===========  ===========  ===========  ===========
Slice views         slice-eco-07 slice-eco-07 slice-grt-07 slice-grt-07
Setup WNS (SS)      -42.5 ps     -63.4 ps     -15.3 ps     -39.9 ps
Setup TNS           -325.6 ps    -919.7 ps    -107.7 ps    -403.2 ps
Hold WNS (FF)       -27.0 ps     -26.2 ps     -30.8 ps     -34.5 ps
Hold buffers        6,879        1            5,256        3
Cells               33,911       35,297       32,040       33,544
==================  ===========  ===========  ===========  ===========

Every worst path, setup and hold, is a core input into a slice
(``core*_psum_valid`` for setup, ``core*_psum_data[100]`` or
``core*_psum_valid`` for hold). The slice view's setup requirement at
``core_psum_valid`` fell from 136.1 to 116.1 ps at SS with the new gates,
which gained 23 ps of setup at global route, but its hold requirement at FF
rose from 129 to 141 ps. Setup and hold on one pin miss together by 74 ps
(89.6 ps on the old views), and the hold repair stopped after 1 and 3
buffers because any delay on these paths fails their setup.

The clock arrivals of top-grt-06, midway between early and late
(``make clock-arrivals`` at the global route stage), put the spine on the
slices at SS and ahead of them at FF:

======  ================  ===================  ======================
Corner  Slice clock pins  Slice flops (pin     Spine flops (gated,
                          plus view)           ungated)
======  ================  ===================  ======================
SS      439.6 ps          747.2 ps             741.8, 743.9 ps
TT      371.2 ps          618.4 ps             595.7, 597.9 ps
FF      335.8 ps          550.8 ps             516.9, 518.9 ps
======  ================  ===================  ======================

The spine is balanced at SS by chains of ``BUFx24`` delay buffers, whose
delay at FF is about 0.55 of that at SS, while the slices' share of the
path is more wire, so at FF the spine leads the slices by 33 ps. The setup
path of ``core1_psum_valid`` takes its launch from the reference register
(the spine's mean) at its late arrival, 810.2 ps against the 743.9 ps
midpoint, and its capture at the slice pin's early arrival, 387.9 ps
against 439.6 ps. The reference register's clock path gets no
reconvergence credit (the report shows 0.0 ps), so the 5% derates and the
corner's minimum and maximum slews on about 740 ps of clock open 118 ps at
SS, which the slice's own sign-off, with about 350 ps of clock, does not
see. Moving the spine trades SS setup for FF hold, so the window
narrows only with a shorter cluster clock (the specification's target of
about 550 ps at SS) or a slice whose setup and hold requirements at the
core inputs are smaller together (Design Review, R28). The cluster was not
routed.

3. Core input hold budget, second trial
---------------------------------------

The trial of the fourth pass (a minimum input delay of -45 to -55 ps on the
slice's core inputs, so that the slice carries the cluster's hold window)
was repeated on the new gates without its other changes (slice-cts-17,
from placement, not routed). The tree stage read -43.0 ps of setup
against +2.1 ps. Its hold repair put nine ``BUFx2`` cells on
``core_psum_data[81]`` ahead of the split between the head and spare
registers and one behind it on the head register's branch, which left +70 and +98 ps of hold at FF on
the two registers after repair while the head register's setup path missed
by 43 ps. The repair fixes hold far beyond the need on these inputs, and the
cause was not found in this pass. The budget stays at 0 ps.

4. Slice route, ECO and sign-off
--------------------------------

Run slice-route-04 routed slice-grt-07 in 55 minutes with no violation.
The ECO stage's extraction of it read -39.8 ps of setup at SS, +29.6 ps of
hold at SS and -1.1 ps at FF, and 146, 138 and 180 pins over the slew
limit at SS, TT and FF. The worst path, from ``u_pipe.s0_seg[1]`` into the
scoreboard, ran over a placement buffer of 97 loads whose far load took
180 ps, the class of Design Review R29, and no port register was more than
40 ps ahead of the mean (321.7 ps), so the port clock step added nothing.

The ECO stage (slice-eco-08, commit b615220) split 18 long fanout nets,
added 161 cells, resized 65 and moved 2, and rerouted every signal wire in
56 minutes with no router violation:

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -39.8         -8.7          +29.6        +30.7       146          0
TT      +75.3         +73.3         +15.4        +16.5       138          2
FF      +97.7         +95.5         -1.1         +5.3        180          24
======  ============  ============  ===========  ==========  ===========  ==========

Its session had ended at +15.6 ps of setup and +6.2 ps of hold. The full
``signoff run`` on slice-eco-08 passed every check but two, with the
figures below:

::

   fail setup/func/SS: -0.008674 ns, u_requant.capture_scale[6]$_DFFE_PP_/QN to
        u_requant.gen_lane[3].u_lane.partial_sum[31]$_DFF_P_/D; 4 of 17400 endpoints miss
   fail slew/func/TT: 2 pins over; worst _060009_/B 0.3204 ns (at most 0.32)
   fail slew/func/FF: 24 pins over; worst _060009_/B 0.3332 ns (at most 0.32)
   fail pending/hold/*: nothing fails under the pending row hxm_slice:slack:hold/*: remove the row

Hold passes at every corner (+5.3 ps at FF), port skew is 39.2 ps against
45.45, static IR drop 0.49% against 0.5%, and utilization 55.6%. DRC, LVS,
routing, equivalence, gate simulation, coverage and mutants pass. The
verdict was SIGNOFF FAIL only because the hold row in the pending list no
longer fails.

Both remaining misses have one cause. The worst setup path runs through
``wire21105``, a ``BUFx24`` that the ECO's own slew repair put on a net of
55 loads after the split, so the buffer drove the whole net from one end
and its far load took 160.6 ps once routed. Every slew pin at TT and FF
lies on ``net9437``, a placement buffer's net of 64 loads, which is over
the limit at TT and FF but not at SS, while the split looked at SS alone. The ECO now splits
every net over the slew limit at any corner, and splits again the nets of
the buffers that its slew repair inserts.

The ECO ran again on the same routed slice with both changes (slice-eco-09,
commit 77514cf). It split 19 nets before its repair and the nets of the 18
buffers that the slew repair inserted (up to 89 loads each), added 229
cells, resized 65 and moved 2, and rerouted every signal wire in 53
minutes with no router violation. A second copy of the same run, started
beside it in another build folder, was ended by the kernel for lack of
memory (two ECO sessions of about 26 GB each). Its session figures were the same as
slice-eco-08's (+15.6 ps of setup, +6.2 ps of hold), since the estimates
of the split nets hardly change, but the routed result kept them:

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -39.8         +2.4          +29.6        +29.7       146          0
TT      +75.3         +73.0         +15.4        +15.5       138          0
FF      +97.7         +95.3         -1.1         +4.6        180          0
======  ============  ============  ===========  ==========  ===========  ==========

The full ``signoff run`` on slice-eco-09 gave SIGNOFF PASS, the slice's
first: 28 checks pass, none is open, and the pending list holds no slice
row. Its figures:

==========================  ==============  ==============
Figure                      slice-eco-08    slice-eco-09
==========================  ==============  ==============
Setup at SS                 -8.7 ps (4)     +2.4 ps
Hold at FF                  +5.3 ps         +5.0 ps
Hold at SS                  not read        +30.1 ps
Slew pins at SS, TT, FF     0, 2, 24        0, 0, 0
Worst slew at FF            0.333 ns        0.318 ns
Port skew at SS             39.2 ps         39.2 ps
Clock slew                  not read        47.6 ps
Static IR drop              0.49%           0.49%
Utilization                 55.6%           55.6%
Verdict                     FAIL            PASS
==========================  ==============  ==============

The slice's scan shift simulation passes on slice-eco-09's netlist (four
chains of 2,068, ``make scan-sim-slice``). The worst slew at FF
(``_060009_/B``, 0.318 ns) is still on ``net9437``, 2 ps inside the limit,
and the slack at SS is 2.4 ps, so a later change to the slice can reopen
either.

5. Not run
----------

The cluster was not routed on the new slice's views: its global route
already misses by -39.9 and -34.5 ps on the core inputs (section 2), and
its detailed route (36.5 GB at its peak) cannot run beside the slice's ECO.
Flat timing, the cluster's scan simulations, ``check-targets``,
``rc-check``, ``stage-margins`` and ``correlation`` were not run. The
link's gates at 16 flops (slice-cts-16) were not routed.
