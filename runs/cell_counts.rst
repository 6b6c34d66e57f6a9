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

The table below is read from ``1_synth.stat`` of each level. Cells include the
``BUFx2`` that ABC inserts, which the placement stage removes before it builds
its own buffering. Areas are standard cells only.

=================  ========  ==========  =======  ======  =========  ======
Level              Cells     ABC BUFx2   Flops    ICG     Area um2   SLVT
=================  ========  ==========  =======  ======  =========  ======
``hxm_slice``      46,364    5,579       6,932    14      5,865      16.6%
``hxm_top`` spine  14,061    1,416       2,886    8       1,905      23.5%
Cluster            384,973   46,048      58,342   120     48,825
=================  ========  ==========  =======  ======  =========  ======

The slice count leaves out its nine SRAM macros and the spine count its eight
slice instances. The cluster row is eight slices plus the spine.

3. Against the plan
-------------------

The plan counts about 25,000 cells, 5,000 flops and 3,500 um2 per slice at
first synthesis, and 17,000 cells in the spine. The slice comes out at 1.85
times the planned cells, 1.39 times the flops and 1.68 times the area. Without
the ABC buffers it is still 40,785 cells. The spine is under its estimate.

The area is what matters for the floorplan. Placed with scan flops, port
buffers and repair, the slice holds 6,302 um2 of cells, and with the 5,969 um2
of macros it reads 61.1% of the 126.144 x 164.160 um core, against the 53%
that the routed layout must meet. The records of the slice placement give the
figures and the outline that would hold this netlist.
