Cluster clock trunk at the tree stage
=====================================

1. Runs
-------

The cluster's tree stages (4_1_cts and 4_cts) and global routing were run
again from the placed cluster of the last full pass, on the views of the
globally routed slice, with ``make cts-top`` and ``make grt-top``. Only
``flow/hxm_top/clock.tcl`` and the new ``flow/lib/trunk.tcl`` changed, so
make started at 4_1_cts. The arrivals
were read with ``make clock-arrivals ARRIVALS_STAGE=4_cts``, one corner a
session, on estimated parasitics. The run names are those of ``runs.csv``.

2. Trunk
--------

The trunk is described in the Specification, section 4.3. Before the tree
was built, trunks of three kinds were built alone on the placed cluster and
timed at SS to the slice pins.

==============  ==========  ======  =============
Stage cell      Spacing     Stages  Slice pin
                (um)                (ps)
==============  ==========  ======  =============
``BUFx24``      80          8       443.4
``INVx13``      70          10      408.9
``INVx13``      80          8       407.9
``INVx13``      120         6       418.7
==============  ==========  ======  =============

``CKINVDCx20`` and ``BUFx24`` at 120 um were slower than ``INVx13`` at
80 um in a first series that left the spine sinks on the port net, and were
not timed again. The flow uses ``INVx13`` at 80 um.

The first tree run (top-trunk-01) drove each slice pin from a ``BUFx24`` on
the centre line. All eight slice pins then read over 60 ps of slew at TT
(up to 63.8 ps) at the end of their 38 um stubs, so the buffers were moved
beside the pins. That made the pins about 13 ps later at SS (median 415.0
to 427.9 ps), because the tap net now carries the stubs.

3. Clock slew on the spine reset register
-----------------------------------------

Sign-off failed clock slew at 150.7 ps (TT) on
``spine_rst_n$_DFF_P_/CLK``, 12 of 2,948 pins over 60 ps. The pin is the
clock pin of the register that drives the spine reset, not the reset net.
In the database the reset (``_00007_``, the register's QN) is a SIGNAL net,
and none of its loads carries a clock in timing. The register sits at
x = 279 um in the middle of the spine, where its spine-wide fanout pulled
it, and the tree builder had hung it on a leaf whose buffer and 15 other
registers lie at x = 382 to 390 um:

::

   clkbuf_leaf_13_clk_root2_regs/Y (BUFx16f)  381834 242730
   u_cfg_dist.cfg_data[196]$_DFFE_PP_/CLK      387828 246510
   spine_rst_n$_DFF_P_/CLK                     278910 225450

The other eleven pins are lone registers of the same kind (the slice reset
and scan enable registers, ``valid_q`` of the switch stages, a token
``seg_q``). The tree stage now moves every sink that lies more than 40 um
from its leaf buffer to the nearest leaf of the same tree. Run alone on the
last pass's tree (its 4_1_cts database), this moved 24 registers, all twelve
of sign-off's pins among them:

::

   spine_rst_n$_DFF_P_ moved from clknet_leaf_13_clk_root2_regs (120.2 um)
     to clknet_leaf_26_clk_root2_regs (12.8 um)
   far clock sinks moved: 24

With one tree for each tap's flops and one for its gates, every register of
the new tree lies within 40 um of its leaf, so the pass moved none there.
The worst clock pin at 4_cts is a clock gate clone at 32.9 ps (SS).

4. Spine offset
---------------

Balanced to the slices' mean flop (top-trunk-01) and 15 ps after it
(top-trunk-02), hold repair at 4_cts stopped at its buffer limit:

::

   final |  0 |  7762 |  0 | +0.3% | -36.453 | -13604.344 | u_slice4/core_out_ready
   [ERROR RSZ-0060] Max buffer count reached.

The failing endpoints are the core inputs into the slices. Their input delay
counts from the spine's mean arrival, early, their capture registers sit at
the late end of the slice tree (138.5 ps of hold from the slice pin at FF),
and the port shares no clock path with the capture for pessimism removal.
At 40 ps after the slices' mean flop (top-trunk-03), 4,668 hold buffers were
inserted and -24.5 ps remains at ``u_slice4/core_out_ready``. A later trial
at 28 ps (top-trunk-04) brought the spine to 21 to 28 ps after the slices at
SS, but needed 7,237 hold buffers and left -35.6 ps of hold and -12,339.7 ps
of TNS, so the flow keeps 40 ps. The last run (top-trunk-05) also removes
a spine root left without sinks, since no clock gate lies in the first
column, and inserted 4,307 hold buffers, leaving -20.7 ps at
``u_slice1/core_out_ready``.

5. Arrivals
-----------

The arrivals before the change (top-cts-06) and after it (top-trunk-05) are
listed below in ps, as medians with the range of the spine flops. The slice
flops are the slice pin median plus the view's mean insertion (267.7, 209.3
and 176.3 ps at SS, TT and FF).

======  ======  ===========  ===========  ===========  ===========
Corner  Run     Slice pins   Slice flops  Spine,       Spine,
                                          gated        ungated
======  ======  ===========  ===========  ===========  ===========
SS      before  551.5        819.2        830.6        782.1
                                          (750..866)   (744..822)
SS      after   427.9        695.6        742.3        726.9
                                          (737..748)   (715..741)
TT      before  435.8        645.1        642.6        614.4
                                          (583..669)   (577..649)
TT      after   364.3        573.6        597.1        591.9
                                          (584..602)   (580..601)
FF      before  368.3        544.6        535.0        518.5
                                          (488..557)   (482..551)
FF      after   331.0        507.3        518.4        518.0
                                          (503..523)   (507..525)
======  ======  ===========  ===========  ===========  ===========

The spine's port registers at SS (switch ``beat_q`` and ``valid_q``, token
links, slice reset registers, configuration distribution, ``err_irq``) lie
between 720.2 and 747.6 ps. The spine is balanced at SS only, so its offset
over the slice flops falls from 31 to 47 ps at SS to 18 to 24 ps at TT and
11 ps at FF.

6. Stage figures
----------------

The figures at 4_cts are listed below. Clock slew is the estimated worst
clock pin, with the count over 60 ps at TT.

==============  ==========  ==========  ==========  ==========  ==========
Run             WNS (ps)    TNS (ps)    Hold (ps)   Hold        Clock slew
                                                    buffers     (ps, TT)
==============  ==========  ==========  ==========  ==========  ==========
top-cts-06      -187.5      -2,838.5    -10.9       6,692       127.3 (8)
top-trunk-05    -173.5      -7,394.8    -20.7       4,307       26.8 (0)
==============  ==========  ==========  ==========  ==========  ==========

The eight worst setup paths are still the same-cycle ready path between
slices (-173.5 ps from ``u_slice7`` to ``u_slice5``), which the registered
grant removes. The TNS grew because ``scan_en`` now misses by about 60 ps at the enable of
every clock gate clone, which the cluster's flow file times at the
functional period and sign-off times only in shift. Each gate is clocked
ahead of its flops by its own delay and the gated tree below it.

7. Global route
---------------

The tree of top-trunk-05 was taken through global routing
(top-trunk-grt-02) to see the timing there. Routing found no overflow. WNS
is -256.8 ps (-256.3 ps in top-grt-01), TNS -42,419.3 ps (-35,752.5 ps) and
hold -25.0 ps (-20.0 ps), with 25,760 cells against 29,504. The worst path
is again the ready path, from ``u_slice3`` to ``u_slice5``. On the routed
estimate the branch and tap stages take 56 to 75 ps where placement gave
42 to 49 ps, and the two slices' clock paths part at the middle of the
spine, so only the port and the first five stages are credited back as
common path. The global router put the trunk's horizontal runs on M4, whose
wire has 16% more RC per um than the M5 estimate of the tree stage.

::

     2   33.1   42.3   36.6  196.1 v clk_trunk_stage4/Y (INVx13_ASAP7_75t_L)
     1   27.5   66.3   74.6  270.7 ^ clk_trunk_e_stage0/Y (INVx13_ASAP7_75t_L)
     2   31.7   59.6   57.9  328.6 v clk_trunk_e_stage1/Y (INVx13_ASAP7_75t_L)
     4   36.3   80.4   74.1  402.7 ^ clk_trunk_ee_stage0/Y (INVx13_ASAP7_75t_L)
                29.7    3.3  505.6 ^ u_slice3/clk (hxm_slice)
     ...
                28.5    2.9 1304.2 ^ u_slice5/clk (hxm_slice)
                       44.2 1323.5   clock reconvergence pessimism

The same split costs the paths from ``u_slice2`` into the switch stage of
slice 5 in the next column (-97.9 ps into ``u_xbar.gen_dest[5].beat_q``).
The ``scan_en`` paths to the clock gates reach -116.6 ps and make most of
the TNS. The tree of top-trunk-03 gave -294.0 ps at global route
(top-trunk-grt-01) on the same ready path.

8. Open points
--------------

Register arrival is about 700 ps at SS against the 550 ps planned, for the
reasons of the Specification, section 4.3. Hold remains at -20.7 ps on the
core inputs after the tree, and the 40 ps offset is taken from the
spine-to-slice setup paths. Adjacent slices in columns 1 and 2 share only
the first five trunk stages, so derates on the three stages and the pin
buffer after the split are not credited back on paths between them. The
slice's own tree spreads its flops over 135 ps at SS (200.4 to 335.0 ps),
which no balance at the cluster removes. The arrivals are read on placement
estimates at every stage before the final one, so the routed arrivals were
not reported. Detailed routing, extraction and sign-off were not run on
this tree.
