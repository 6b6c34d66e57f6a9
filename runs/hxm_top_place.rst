Cluster placement at 909 ps
===========================

1. Runs
-------

The cluster was taken from synthesis to detailed placement with
``make place-top`` on ``constraints/hxm_top/flow.sdc`` (clk at 909 ps, fab_clk
at 1250 ps, 5% derates, crossings bounded to one core period) at the SS corner.
The slices are hard macros, read from an abstract of the placed slice: its LEF
from ``write_abstract_lef`` and a slow timing model from ``write_timing_model``
(``make abstract-slice``, one corner in the session, on
``constraints/hxm_slice/views.sdc``). That model comes from a slice without a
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
Current RTL, ``repair_design``   -169.3   -54,600
Current RTL, ``repair_timing``   -72.7    -252.5      23.7     18,701   73.6%   13.5%
===============================  =======  ==========  =======  =======  ======  =====

One run in between, on earlier spine RTL and with thresholds free, ended at
-38.8 ps but with 29.9% SLVT, over the 28% limit. Global placement stopped at
an overflow of 0.0999.

4. Paths left
-------------

Every failing endpoint is a slice's ``scan_en`` or ``scan_in`` pin. The slice
model asks for ``scan_en`` 373.5 ps before the clock, the slice's own 450 ps
input budget, while the cluster constraints let it arrive at 200 ps and the
farthest slice pin is 500 um from the west edge.

=================  ====================  =======
Start              End                   Slack
=================  ====================  =======
``scan_en``        ``u_slice7/scan_en``  -72.7
``scan_en``        ``u_slice3/scan_en``  -65.2
``scan_en``        ``u_slice2/scan_en``  -58.9
``scan_en``        ``u_slice6/scan_en``  -53.8
``scan_in[28]``    ``u_slice7/scan_in``  -1.9
=================  ====================  =======

The worst register paths meet, with little margin:

==================================  =================================  =======
Start                               End                                Slack
==================================  =================================  =======
``u_cfg_cdc.read_bin``              ``u_cfg_dist.cfg_data``            +19.1
``u_xbar.gen_dest[*].after_last``   ``u_slice1/xo_ready``              +19.3
==================================  =================================  =======

The first reads a FIFO word and fans it out to the per-slice configuration
registers across the spine. The second is the exchange ready, which the switch
forms from its arbitration state and drives into the slice without a register.

5. Floorplan check
------------------

``make check-floorplan-top`` passes every item: outline 552.960 x 416.880 um,
no cell in the slice halos, all 2,653 pins on their edges (core ports over
their slice pins, the rest on the west edge within the spine), slices R0 in
the south row and MX in the north row with 12.096 um channels and a 75.6 um
spine, signals up to M7, the grid on M1, M2 and M5 to M9, 33.5% of the M7
tracks blocked, and both spine chains complete.

6. Not done
-----------

No clock tree, routing or extraction was run at this level, and no flat timing
across the levels. The slice abstract has no insertion delay yet.
