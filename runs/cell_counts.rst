Cell counts at first synthesis
==============================

1. Run
------

Both levels were synthesized with ``make synth-slice synth-top`` at 909 ps on
the SS Liberty (LVT, RVT and SLVT, LVT first), with an empty adder map, ABC
mapping for delay and ``DFFHQx4`` barred. The slice was built at ``LANES`` = 8,
the only value that the floorplan holds. The top reads ``hxm_slice`` as a black
box, so its count is the spine alone.

2. Counts
---------

The table below is read from ``1_synth.stat`` of each level, on the RTL of
commit 550840b. Cells include the ``BUFx2`` that ABC inserts, which the
placement stage removes before it builds its own buffering. Areas are standard
cells only.

=================  ========  ==========  =======  ======  =========  ======
Level              Cells     ABC BUFx2   Flops    ICG     Area um2   SLVT
=================  ========  ==========  =======  ======  =========  ======
``hxm_slice``      47,640    5,569       7,220    15      6,019      20.4%
``hxm_top`` spine  14,497    1,379       2,940    8       1,959      35.8%
Cluster            395,617   45,931      60,700   128     50,111
=================  ========  ==========  =======  ======  =========  ======

The slice count leaves out its nine SRAM macros and the spine count its eight
slice instances. The cluster row is eight slices plus the spine.

3. Against the plan
-------------------

The plan counts about 25,000 cells, 5,000 flops and 3,500 um2 per slice at
first synthesis, and 17,000 cells in the spine. The slice comes out at 1.91
times the planned cells, 1.44 times the flops and 1.72 times the area. Without
the ABC buffers it is still 42,071 cells. The spine is under its estimate. The
cluster's 395,617 cells compare with about 217,000 in the requirement. The
SLVT shares are those of synthesis. Placement removes the ABC buffers and
keeps the thresholds of the rest.

The area is what matters for the floorplan. Placed with scan flops, port
buffers and repair, the slice holds 6,456 um2 of cells, and with the 5,969 um2
of macros it reads 61.9% of the 126.144 x 164.160 um core, against the 53%
that the routed layout must meet. The records of the slice placement give the
figures and the outline that would hold this netlist.

4. Lane count trial
-------------------

``make lanes-trial`` synthesized the slice alone at each allowed ``LANES`` with
the same script (RTL of commit 0b992ca). The table below is read from each
run's ``1_synth.stat``. Cells include the ABC buffers.

=======  ========  ==========  =======  ======  =========
LANES    Cells     ABC BUFx2   Flops    SRAMs   Area um2
=======  ========  ==========  =======  ======  =========
6        41,811    5,033       6,193    7       5,320
8        47,649    5,569       7,220    9       6,019
10       53,050    6,119       8,481    11      6,763
=======  ========  ==========  =======  ======  =========

Each step of two lanes moves the slice by about 5,500 cells (12%), because
much of the slice is per-entry and per-segment control that does not scale
with the lanes. ``LANES`` = 6 comes nearest to the planned 25,000 cells, and
it would still be 1.7 times that. It gives three macros per bank row, 56 in
the cluster, where the requirement's banks are four 256x64 macros each and
the cluster holds 72, and the slice floorplan holds at 8 lanes only. The
slice is therefore built at ``LANES`` = 8, and the cell count above the
estimate is recorded as an open item against the plan rather than met by
narrowing the datapath.
