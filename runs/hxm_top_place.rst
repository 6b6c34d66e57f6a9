Cluster placement at 909 ps
===========================

1. Runs
-------

The cluster was taken from synthesis to detailed placement with
``make place-top`` on ``constraints/hxm_top/flow.sdc`` (clk at 909 ps, fab_clk
at 1250 ps, 5% derates, crossings bounded to one core period) at the SS corner.
The slices are hard macros, read from an abstract of the placed slice: its LEF
from ``write_abstract_lef`` and timing models from ``write_timing_model`` for
the slow, typical and fast corners, each written in a session of its own
(``make abstract-slice``, on ``constraints/hxm_slice/views.sdc``). Placement
reads the slow model, and ``signoff run --early`` on the cluster netlist
(SIGNOFF PARTIAL, lock, constrained, exceptions and sdc passed) reads all
three. That model comes from a slice without a
clock tree, so the cluster figures are estimates that leave out the slice's
insertion delay. The spine's scan flops form two chains, one for each clock,
and the 22 synchronizer flops stay off them.

2. Power grid needed M7 ties
----------------------------

The first grid put M8 and M9 straps over the M1 to M6 grid and joined M6 to M8
directly. ``pdngen`` stopped:

::

  [WARNING PDN-0178] Remaining channel (1.0800, 168.8490) - (551.8800, 250.1370) on M6 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east-west, so they never cross and no via joins them. The
grid now has M7 straps 0.544 um wide in pairs every 24.192 um, two NoC periods,
placed in the open part of each period so that they take none of the reserved
tracks. They cross the slices and drop onto the slice M6 strap pins. They take
4.5% of M7, so 62% of its tracks are left to the cluster's signals.

3. Scan enable and setup repair
-------------------------------

The first placement ended at -214 ps, TNS -106 ns. Nearly every failing path
was the scan enable, which the resizer had buffered as a long chain of weak
buffers from the west pin across 540 um of spine:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: gen_slice_reset[3].slice_rst_n_q$_DFF_P_
  ...
     23   26.4  164.9  125.9  900.3 ^ place18816/Y (BUFx2_ASAP7_75t_L)
     47   56.1  147.2  110.1 1010.4 ^ place18815/Y (BUFx5_ASAP7_75t_L)
                            -213.6   slack (VIOLATED)

A ``repair_timing -setup`` pass after ``repair_design`` was added, as on the
slice, and sizing now keeps the synthesis thresholds. The table below gives
the runs. Utilization counts cells without taps plus the eight slices over
the core, so it says little at this level.

===============================  =======  ==========  =======  =======  ======  =====
Run                              WNS ps   TNS ps      Hold ps  Cells    Util.   SLVT
===============================  =======  ==========  =======  =======  ======  =====
First placement                  -213.6   -106,050    37.9     23,127   73.9%   0.1%
Later RTL, ``repair_design``     -169.3   -54,600
Later RTL, ``repair_timing``     -72.7    -252.5      23.7     18,701   73.6%   13.5%
RTL 550840b, ``repair_design``   -175.5   -40,879
RTL 550840b, ``repair_timing``   -42.8    -42.8       26.4     19,102   73.7%   22.0%
===============================  =======  ==========  =======  =======  ======  =====

One run in between, on earlier spine RTL and with thresholds free, ended at
-38.8 ps but with 29.9% SLVT, over the 28% limit. The last run was made from a
clean build directory with ``make place-top check-floorplan-top pictures``
after the slice, in 10 min (synthesis 32 s, slice views 14 s, netlist edits
8 s, floorplan 16 s, power grid 181 s, placement 341 s). Global placement
stopped at an overflow of 0.0999.

4. Paths left
-------------

In the last run a single endpoint fails, the scan enable of the slice at the
east end of the south row. The slice model asks for ``scan_en`` 373.5 ps
before the clock, which is the slice's own 450 ps input budget, while the
cluster constraints let it arrive at 200 ps and that slice pin is 500 um from
the west edge. The run before the last failed the same way on four slices
(-72.7 ps to -53.8 ps) and on ``scan_in[28]`` (-1.9 ps).

=================  ====================  =======
Start              End                   Slack
=================  ====================  =======
``scan_en``        ``u_slice3/scan_en``  -42.8
``scan_en``        ``u_slice7/scan_en``  +0.9
``scan_en``        ``u_slice1/scan_en``  +1.3
``scan_in[28]``    ``u_slice7/scan_in``  +5.6
=================  ====================  =======

The worst register paths meet, with little margin:

==================================  =================================  =======
Start                               End                                Slack
==================================  =================================  =======
``u_xbar`` arbitration state        ``u_slice4/xo_ready``              +22.1
``u_xbar`` arbitration state        ``u_slice6/xo_ready``              +23.0
``u_xbar`` source select            ``u_xbar.gen_dest[6].beat_q``      +49.9
==================================  =================================  =======

The exchange ready is formed by the switch from its arbitration state and
driven into the slice without a register, where it gates the slice's outbound
register. On the run before the last, the FIFO read of the configuration path
(``u_cfg_cdc.read_bin`` to ``u_cfg_dist.cfg_data``) was the worst register
path at +19.1 ps, a word read fanned out to the per-slice registers across the
spine.

4a. Larger slices and the scan enable
-------------------------------------

With the slice at 139.968 x 181.44 um, channels of 11.664 um (the 12.096 um
of the earlier runs broke the 12 um limit) and the 60 ps placement margin,
the cluster is 606.96 x 451.44 um. Run top-06 ended at -121.1 ps:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk)
                      200.0  200.0 v input external delay
                11.2    1.2  641.2 v u_slice7/scan_en (hxm_slice)
                     -363.9  520.1   library setup time
                            -121.1   slack (VIOLATED)

Only the four scan enable endpoints of the slices farthest from the west edge
fail (-121.1, -118.7, -75.8 and -75.5 ps). Every register path meets, the
worst at +21.5 ps, against a margin of 60 ps. The scan enable is timed at the
core period only because the flow leaves it free, and the slice's own scan
enable tree takes 364 ps of the period, so the spine registers it once per
slice beside each slice (a pipelined scan enable).

4b. Pipelined scan enable
-------------------------

Commit 0b992ca registers ``scan_en`` once per slice in the spine
(``gen_slice_scan[i].slice_scan_en_q``, kept off the chains), so the long
wire from the west pin ends at eight flops, and each slice pin is driven from
its own flop. The sign-off modes hold the slice pins by case analysis, since
case analysis does not pass a register. Run top-07 (with slice-07, the same
placement as slice-06, rerun from a changed synthesis script) placed the
cluster with every endpoint met:

=======  ============================  =======  =========  =======  ======  =====
Run      Change                        WNS ps   Less mrg.  Hold ps  Cells   SLVT
=======  ============================  =======  =========  =======  ======  =====
top-06   607 x 451 um, 60 ps margin    -121.1   -181.1     +13.0    19,012  22.7%
top-07   scan enable registered        +20.8    -39.2      +14.8    20,149  17.9%
=======  ============================  =======  =========  =======  ======  =====

The worst path is now ``scan_in[12]`` into ``u_slice3`` (+20.8 ps), then the
switch's arbitration into ``xo_ready`` (+35.4 ps). Repair stopped 39 ps short
of the 60 ps placement margin, which the clock tree stage has to make up.
``make check-floorplan-top`` passes every item, with channels of 11.664 um.

5. Floorplan check
------------------

``make check-floorplan-top`` passes every item: outline 552.960 x 416.880 um,
no cell in the slice halos, all 2,653 pins on their edges (core ports over
their slice pins, the rest on the west edge within the spine), slices R0 in
the south row and MX in the north row with 12.096 um channels and a 75.6 um
spine, signals up to M7, the grid on M1, M2 and M5 to M9, 33.5% of the M7
tracks blocked, and both spine chains complete.

6. Clock tree trials
--------------------

``make cts-top`` was run twice, beyond what this stage is judged on. On the
views of the placed slice the tree builder balanced against the slice model's
clock pin, which carries the slice's unbuffered clock net (1.8 pF and a
``max_clock_tree_path`` of 790 ps). It inserted 788 delay buffers, and the
spine flops were clocked 6.1 ns late:

::

  6109.83 source latency u_tokens.gen_dest[5].gen_position[0].gen_link.valid_q$_SDFF_PN0_/CLK ^
 -3075.49 target latency u_slice5/clk ^

Views must therefore come from a slice with its own tree. With
``ABSTRACT_STAGE=4_cts`` the model's clock pin reads 19.8 fF and 230 to 297 ps
of insertion, and on that model (and newer spine RTL, 2,914 scan flops) the
cluster placed at -102.3 ps (TNS -674 ps). The cluster tree then reached the
spine flops at up to 897 ps and the slice pins at 512 ps, and after repair the
level stood at -363 ps (TNS -188 ns) with 808 hold buffers. The spine's trunk,
planned along the spine with the slices' insertion delay allowed for, is still
to be built. The records above keep the views of the placed slice, which is
what ``make place-top`` uses by default.

7. Not done
-----------

No routing or extraction was run at this level, and no flat timing across the
levels.
