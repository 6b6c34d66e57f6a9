Slice clock tree, second pass
=============================

Run slice-cts-07 built the slice's clock tree again on the first pass's
netlist (commit 4c02e83) with the changed flow: clock gates split by span as
well as by count and sized by fanout, the tree builder's level balancing,
the bank clock pins led by 60 ps and measured, the bank rows parted by one
M4 pitch and the M5 straps at half the pitch. It was judged at the clock tree
stage (``4_cts``), against run slice-cts-04, the tree stage of the first routed slice.

1. Causes
---------

The first pass's worst clock pin slew (70.1 ps at TT in sign-off, 83 ps at
SS at the tree stage) was a leaf of a clock gate clone of the core port's
spare register::

    clk net clknet_2_3_0_u_core_port.spare_clk_clone2 pins 9
     driver clkbuf_2_3_0_u_core_port.spare_clk_clone2 BUFx16f_ASAP7_75t_L
     sinks from (63.6, 108.3) to (100.6, 41.9) and (91.7, 140.7) um

The clone's 32 flops were grouped by count only, and the spare register is
spread over the lane channels, so one leaf spanned about 100 um. The split
now also bounds a clone's span to 30 um.

The bank macros were meant to be clocked ahead of the flops, but the buffer
beside each macro and its wire from the chosen tree net added more than the
30 to 70 ps lead. At the tree stage the banks were clocked 47 ps after the
median flop (413.9 against 367.1 ps at SS), so each of the 512 macro inputs
took hold buffers for about 100 ps at FF. The macros are now hung, measured
and moved by their error up to three times.

2. Results
----------

The figures below are from the tree stage at SS, by the project's own
queries of the two databases. The hold buffers are the ``hold*`` cells of
the database, sorted by what their output drives.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-cts-04
     - slice-cts-07
   * - Ungated flops, median clock arrival
     - 367.1 ps
     - 378.6 ps
   * - Gated flops, median
     - 356.4 ps
     - 380.9 ps
   * - Core port head and spare registers, medians
     - 354.7 and 363.2 ps
     - 381.5 and 377.2 ps
   * - Bank clock pins, median
     - 413.9 ps (47 ps late)
     - 310.6 ps (68 ps early)
   * - Worst clock pin slew
     - 83.1 ps
     - 30.8 ps
   * - Clock gates
     - 120 ICGx1
     - 61 ICGx1, 31 ICGx2, 97 ICGx3
   * - Hold buffers inserted at the tree stage
     - 3,766
     - 3,110
   * - Hold buffers driving a macro input, or a chain of hold buffers
     - 512 and 3,971
     - 0 and 1,592
   * - Cell area, utilization
     - 7,565.6 um2, 54.8%
     - 7,314.1 um2, 53.8%
   * - Setup WNS, hold WNS
     - +24.3 ps, -0.3 ps
     - +2.1 ps, -2.0 ps

The setup WNS of slice-cts-07 is set by ``xo_ready`` into the link's skid
clock gate, which still had the 450 ps input delay of the same-cycle ready
path. The registered handshake gives that pin the ordinary 350 ps. With the
60 ps lead the worst setup slack into the macros at SS is 26.9 ps, and the
hold slack at the S2 read register 131 ps at SS and 135 ps at FF.

3. Not checked
--------------

The trial stopped at the tree stage, so routed slew, IR drop with the denser
M5 straps and the spacing at the bank rows are judged on the changed netlist
in the next routed run.
