Slice placement at 909 ps
=========================

1. Runs
-------

The slice was taken from synthesis to detailed placement with
``make place-slice`` on the constraints in ``constraints/hxm_slice/flow.sdc``
(clk at 909 ps, 25 ps setup and 18 ps hold uncertainty, 5% cell and net
derates, 10% on the SRAM macros), at the SS corner with scan flops stitched
into four chains and the 14 clock gates in place. The first floorplan and
power grid ran on a stub netlist with the slice ports and the nine macros,
before the slice RTL could be read. Clocks are ideal at this stage, so hold is
only indicative.

2. Early sizing moved the logic to RVT
--------------------------------------

The first placement of the real RTL ended at -286 ps. Its worst path ran
through 21 cells, nearly all RVT, although synthesis had mapped 17% of the
cells to SLVT. Counting thresholds after each step showed the cause:

::

  VT start   ASAP7_75t_R 29703  ASAP7_75t_SL 8195  ASAP7_75t_L 11366
  VT pre     ASAP7_75t_R 39791  ASAP7_75t_SL   48  ASAP7_75t_L  7930

``repair_design -pre_placement`` resizes every gate, and picks RVT among
equal footprints. The stage now sets ``set_opt_config -keep_sizing_vt true``
before any sizing, which keeps the thresholds that synthesis chose.

The same stub run had shown the scan enable built as a chain of 25 buffers
(1.39 ns) by ``repair_design`` after placement, because the resizer leaves a
net driven straight from a port alone before placement. The stage therefore
buffers every port first and builds the high-fanout trees before placement.

3. Setup repair at placement
----------------------------

With the thresholds kept, the slice placed at -34 ps. A ``repair_timing
-setup`` pass after ``repair_design`` was then added to the stage. The table
below gives the figures of each run. Utilization counts cells without taps,
plus macros, over the core.

=====================================  =======  ==========  =======  ========  ======  =====
Run                                    WNS ps   TNS ps      Hold ps  Cells     Util.   SLVT
=====================================  =======  ==========  =======  ========  ======  =====
Stub netlist, scan enable chained      -457.9   -119,273    36.4     4,144     33.3%   23%
First RTL, early sizing to RVT         -286.4   -221,315    4.8      47,098    62.1%   0.1%
Thresholds kept                        -34.2    -2,004      -4.7     44,786    61.1%   8.3%
Later RTL, after ``repair_design``     -13.0    -51.3
Later RTL, after ``repair_timing``     +3.2     0.0         2.7      44,203    61.1%   9.4%
RTL 550840b, after ``repair_design``   +23.5    0.0
RTL 550840b, after ``repair_timing``   +21.7    0.0         -6.5     45,205    61.9%   13.3%
=====================================  =======  ==========  =======  ========  ======  =====

The last run was made from a clean build directory with
``make place-slice check-floorplan`` in 5 min 38 s (synthesis 86 s, netlist
edits 7 s, floorplan 8 s, power grid 35 s, placement 193 s). Global placement
stopped at an overflow of 0.0992 (target density 0.70, which the placer raised
from 0.55 on the first runs because the cells did not fit).

4. Long paths in the RTL
------------------------

The paths below set the slice's clock. The first table is from the run before
the last, where they met only after setup repair. The second is from RTL
550840b. Both are on an ideal clock, so the margin left for the clock tree and
routing is small.

==========================================  ====================================  =======
Start                                       End                                   Slack
==========================================  ====================================  =======
``u_pipe.s0_seg``                           ``u_scoreboard.queue``                +3.2
``u_scoreboard.read_ptr``                   ``u_readout.y``, ``x``, ``chan``      +3.3
``u_scoreboard.read_ptr``                   ``u_readout.remaining``, ``row``      +8.4
==========================================  ====================================  =======

The worst paths of RTL 550840b are listed below.

==========================================  ====================================  =======
Start                                       End                                   Slack
==========================================  ====================================  =======
``u_scoreboard.read_ptr``                   ``u_readout.remaining``, ``addr``     +21.7
``u_pipe.s2_from_sum4``, ``s2_from_sum3``   ``u_pipe.s3_sum``                     +22.7
``u_scoreboard.read_ptr``                   ``u_readout.chan``                    +26.1
==========================================  ====================================  =======

The first is the S1 token count. ``s0_seg`` fans out to the 16 segment
descriptors through three buffer levels (250 ps), and 14 levels of logic follow
for the descriptor select, the mask compare, the release and the queue write.
The second is the release queue head: the read pointer selects a segment and
its descriptor, which loads the drain sequencer's counters in the same cycle.
On earlier RTL the requantization scale register (``u_requant.capture_scale``)
also missed by 30 ps, with a fanout of 63 into the eight lane multipliers. The
``s3_sum`` paths of RTL 550840b are the S3 operand select and saturating add,
the single-cycle forwarding loop of the pipeline.

5. Utilization
--------------

The placed slice of RTL 550840b holds 6,456 um2 of cells and reads 61.9% of
the core, against the 53% that the routed layout must meet, so
``make check-floorplan`` fails on that item while every other item passes:

::

  FAIL utilization            61.9% placed, limit 53.0% (cells 6456 um2, macros 5969 um2, core 20085 um2)

The outline was sized for 5,000 um2 of routed cells. This netlist places at
6,456 um2 before the clock tree and hold repair. With 10% more by routing,
about 7,100 um2, the core for 53% is (5,969 + 7,100) / 0.53 = 24,660 um2, or
about 138 x 179 um at 1:1.3 (140 x 181 um outline). The cluster would grow
to about 609 x 451 um.
The outline was left at the planned size until the architects choose between
a larger outline and a smaller slice netlist.

5a. Outline for 53% and the placement margin
--------------------------------------------

The outline was then sized for the routed netlist, as the Notornis-HXM
Specification, section 7.1, derives it: 139.968 x 181.44 um with a 54 um
south band, for about 7,040 um2 of routed cells at 53%. Run slice-05 placed
the same RTL (commit 550840b) in it without a margin, and run slice-06 with
the placement stage's 50 ps setup margin (``repair_timing -setup_margin``),
which is carried forward and released at detailed routing.

=========  ============================  =======  =========  =======  ======  =====
Run        Change                        WNS ps   Less mrg.  Hold ps  Util.   SLVT
=========  ============================  =======  =========  =======  ======  =====
slice-04   126 x 164 um, no margin       +21.7    \-         -6.5     61.9%   13.3%
slice-05   140 x 181 um, no margin       -0.7     \-         +3.1     50.2%   13.4%
slice-06   140 x 181 um, 50 ps margin    +46.0    -4.0       +3.1     50.2%   13.5%
=========  ============================  =======  =========  =======  ======  =====

The larger outline lengthened the wires of the drain counter and token count
paths by a few picoseconds. With the margin, repair reached +46.0 ps, 4 ps
short of the margin, and ``make check-floorplan`` passes every item,
utilization among them (50.2% placed against the 53% routed target).

6. Clock tree trial
-------------------

``make cts-slice`` was run once on the placed slice, beyond what this stage is
judged on. The SRAM clock pins were taken off the net and hung on the nearest
register leaf afterwards (1.9 to 5.3 um away). The tree reached the flops at
about 400 ps and the 14 clock gates at 170 ps, so the gate enables lost the
difference:

::

  399.43 source latency u_scoreboard.read_ptr[1]$_SDFF_PN0_/CLK ^
 -170.05 target latency u_core_port.u_gate_head.u_icg/CLK ^
  254.38 setup skew
  worst slack max -253.2

Setup repair brought it to -1.9 ps (TNS -2.3 ps), and hold repair inserted
2,758 buffers, leaving -7.1 ps of hold against the 18 ps hold uncertainty.
Cells grew to 6,759 um2 (63.4%). The tree and the gate latency need work
before this stage is judged.

7. Not done
-----------

No routing, extraction or sign-off timing was run. The SRAM figures
rest on their typical-only Liberty and are estimates. The wire RC is the kit's
correlation table, not yet fitted to an extraction of this block.
