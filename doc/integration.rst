Integration Notes
=================

Notornis-HXM is handed to chip integration as the hardened cluster
``hxm_top``, one per cluster of eight cores and four per chip. It is
624.24 x 468.72 um, routes on M1 to M7 and carries its power on an M8 and M9
mesh. It holds eight copies of the hardened slice ``hxm_slice``
(144.288 x 190.08 um), whose views are handed over for flat timing only.

Figures below name the run they come from. The runs are those of the run
table, and the hand-off figures were measured on the routed databases of
runs slice-route-01 and top-route-01 (commit 4c02e83). Every figure will be
measured again on the final run.


1. Hand-off views
-----------------

``make handoff`` builds the views listed below into ``build/handoff/<level>/``
from a checkout, for both levels. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout with the standard cells merged. The SRAMs are abstracts of the
       kit and hold no layout.
   * - ``<level>.lef``
     - Abstract, written on the routed database, with every layer that holds
       a shape obstructed whole, except the cluster's M7, which is
       obstructed only between the NoC strips (section 4)
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of each corner, each written in a session of its own
   * - ``<level>.v``
     - Final netlist
   * - ``<level>.spef``
     - Parasitics extracted by OpenRCX. The kit has one set of extraction
       rules, so one SPEF serves every corner.
   * - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - Constraints of each mode and corner

The constraint files stand alone. They source no file, and they state the
clock arrival of each corner as values, measured on the routed, extracted
database, with every port delay counted from it (section 3).
``make handoff-check`` reads each level back from these files and the kit's
Liberty alone in OpenSTA, at every mode and corner. On runs slice-route-01
and top-route-01 it gave sign-off's setup and hold of mode ``func`` at every
corner for both levels. Mode ``shift`` differs (section 3).


2. Pins
-------

Every signal pin of the cluster is on the north, south or west edge. The core
ports of each slice lie directly over that slice, on M5. The pins of the
routed cluster (run top-route-01) are grouped by interface below, with x
measured from the west edge and y from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 30 20

   * - Interface
     - Edge
     - Layer
     - Position (um)
     - Pins
   * - ``core0_*`` to ``core3_*``
     - south
     - M5
     - x 33.4 to 116.6 for core 0, then every 151.632
     - 314 each
   * - ``core4_*`` to ``core7_*``
     - north
     - M5
     - x as cores 0 to 3
     - 314 each
   * - ``core<i>_out_*`` within the above
     - as above
     - M5
     - x 80.3 to 83.9 for core 0 and 4, then every 151.632
     - 39 each
   * - ``fab_cfg_*``
     - west
     - M4, M6
     - y 221.6 to 260.3
     - 66
   * - ``clk``
     - west
     - M4
     - y 260.4
     - 1
   * - ``fab_clk``, ``rst_n``, ``fab_rst_n``
     - west
     - M6
     - y 223.8, 222.0, 222.5
     - 3
   * - ``err_irq``
     - west
     - M6
     - y 229.8
     - 1
   * - ``scan_en``, ``test_mode``
     - west
     - M6, M4
     - y 226.4, 259.4
     - 2
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - west
     - M4, M6
     - y 187.9 to 263.5
     - 68
   * - ``VDD``, ``VSS``
     - M9 mesh
     - M9
     - section 5
     -

The west pins lie within the spine (y 187.9 to 263.5). The east edge has no
pin.


3. Clocks and port budgets
--------------------------

Both clocks enter on the west edge. ``clk`` runs at 909 ps (1.1 GHz) and
``fab_clk`` at 1250 ps, asynchronous to it. In scan shift both run at 5 ns.

Every port delay counts from the mean clock arrival at the cluster's
registers, at each corner. The spine registers set that mean, since the
slices are timed through their views and their own registers are balanced
against the spine's. The arrivals of the routed cluster in mode ``func`` are
listed below (run top-route-01, ``make handoff``). The hand-off constraints
count each port delay from the register nearest the mean, its maximum delays
from that register's late arrival and its minimum delays from the early one,
which is how sign-off reads the project's own constraints.

==========  ============  ===================  ============  ===================
Corner      ``clk`` mean  ``clk`` reference,   ``fab_clk``   ``fab_clk``
            (ps)          early to late (ps)   mean (ps)     reference (ps)
==========  ============  ===================  ============  ===================
SS          774.8         722.5 to 826.5       123.7         113.5 to 133.9
TT          605.0         564.9 to 645.1       94.1          86.6 to 101.7
FF          507.9         474.5 to 541.2       77.5          71.5 to 83.6
==========  ============  ===================  ============  ===================

The slice's own tree adds 297.1 ps at SS, 221.4 ps at TT and 179.8 ps at FF
from its clock pin to the mean of its registers (run slice-route-01). In mode
``shift`` the cluster's ``clk`` mean reads 737.2, 580.0 and 490.7 ps,
because OpenSTA passes no clock edge through a clock gate whose test enable
is held at 1, so the mean counts only the ungated registers. For the same
reason, a tool that reads the ``shift`` files leaves the registers behind the
clock gates untimed, and the cluster's hold at its ports then reads up to
35 ps worse than sign-off's.

The cores' port flops must be clocked within 30 ps of the ``clk`` arrival of
their corner, the window that sign-off allows the cluster's own port
registers (Design Review, R16). Each side covers that skew in its own hold
timing. The port budgets are listed below, with the minimum delay of every
port at 0.

=====================  ============================  ===========  ============
Interface              Ports                         Clock        Budget
=====================  ============================  ===========  ============
Core ports             ``core<i>_psum_*``,           ``clk``      360 of 909 ps
                       ``core<i>_out_*``
Interrupt              ``err_irq``                   ``clk``      360 ps
Fabric port            ``fab_cfg_*``                 ``fab_clk``  625 of 1250 ps
Scan, slices and       ``scan_in[32:0]``,            ``clk``      360 ps
spine core chain       ``scan_out[32:0]``
Scan, fabric chain     ``scan_in[33]``,              ``fab_clk``  625 ps
                       ``scan_out[33]``
Test control           ``scan_en``, ``test_mode``    ``clk``      200 ps
=====================  ============================  ===========  ============

A core input must be valid 360 ps after the mean arrival and must not change
before it. A cluster output is valid 360 ps before the next edge and does not
change before the mean arrival. Both resets are asynchronous and bounded to
one core period from their pins (section 6).


4. Routing and the NoC
----------------------

The cluster routes its signals on M2 to M7, its slices on M2 to M6. A third
of the M7 tracks over the cluster is left to the chip's NoC as routing
blockages in vertical strips of 4.032 um at a 12.096 um pitch. The routed
cluster (run top-route-01, ``make check-targets``) blocks 3,150 of its 9,484
M7 tracks (33.21%) in 50 strips, with no wire in them. The NoC may route
over the whole cluster in those strips. The cluster's own M7 carries its
signal wires and the narrow power straps that join M6 to M8, so the chip
may not route on M7 outside the strips.


5. Power
--------

The cluster has one supply, ``VDD`` and ``VSS``, and it is fed from the
chip's bumps on its M9 straps. The M9 straps (vertical) and M8 straps
(horizontal) are 1.6 um wide, one pair every 6.048 um with 1.4 um between
the rails, over the whole cluster, and the chip's mesh connects to them on
M9. Three pairs of 0.544 um M7 straps in the open part of every NoC period
join the M6 straps of the slices and the spine to M8.

The static IR drop may reach 3% of the supply on each rail, shared as 0.5% in
the slice and 2.5% in the cluster. The cluster's figures assume each rail's
bumps on M9 straps of that rail, 48.384 um apart in both
directions, with the other rail's array offset by half a pitch, and each
bump as its 16 x 16 um pad on the strap (130 VDD and 117 VSS bumps). A chip
bump map with a larger pitch invalidates the cluster's share. The figures
measured so far are listed below.

=========  ==========  ======================  ===================================
Level      Share       Measured                Run
=========  ==========  ======================  ===================================
Slice      0.5%        0.49% worst rail        slice-eco-13, sign-off (pass)
Cluster    2.5%        VDD 1.99%, VSS 2.29%    top-eco-05, sign-off (pass)
=========  ==========  ======================  ===================================

The cluster's worst points are the slices' supply pins (VDD at
``u_slice5``, VSS at ``u_slice7``). Sign-off counts each slice with the
79.56 mW of its own run, about 114 mA, fed into the middle of each of the
slice's 35 M6 straps, which meet the cluster's M7 straps every 24.192 um.

The macro currents rest on the estimates of 2.0 mW per ``fakeram_256x64``
and 1.0 mW per ``fakeram7_256x32``, 136 mW for the cluster's 72 macros.


6. Resets
---------

Both resets are asynchronous and active low. Each is synchronized into its
own domain (asserted at once, released after two edges of that clock), and
both clocks must run during either reset. Their minimum lengths and the
effect of each alone are listed below (Interface Specification, section 8).

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum low time
     - Effect when asserted alone
   * - ``rst_n``
     - 8 ``clk`` and 4 ``fab_clk`` cycles (7.3 ns in ``func``, 40 ns in
       ``shift``)
     - Clears the whole core domain: slices, registers, pipelines,
       exchange, tokens, configuration distribution and ``err_irq``. The
       configuration FIFO is cleared by its handshake and packets not yet
       applied are lost. The fabric side keeps running. ``core<i>_psum_ready``
       rises at the 260th ``clk`` edge after the release.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` and 8 ``clk`` cycles
     - Clears the fabric side of the configuration path. The FIFO is cleared
       by the handshake and packets not yet applied are lost. Packets
       accepted before the reset falls may still be applied, each whole and
       in order, and none accepted after it falls is applied. The core
       domain keeps its registers, its traffic and ``err_irq``.

At power-up both resets must be asserted, each for at least its minimum
length. A fabric reset alone does not start the design from power-up. No
port accepts a transfer while the logic behind it is in reset.
``fab_cfg_ready`` falls at the second ``fab_clk`` edge after either reset
falls, or the third, and a packet accepted in between is lost. It rises no
later than 35.2 ns after either reset ends in ``func``.


7. Test
-------

The cluster has full scan with 34 chains, all rising-edge ``SDFH`` flops,
and no chain crosses a clock domain, so no lockup latch is needed. The
chains as stitched in the placed slice and cluster of runs slice-place-13
and top-place-09 (RTL of commit 12b9b44) are listed below.

=============================  ================  ===========  =============
Chains                         Ports             Clock        Flops each
=============================  ================  ===========  =============
Slice i, chain k (32)          bit 4i + k        ``clk``      2,068
Spine, core domain             bit 32            ``clk``      4,891
Spine, fabric domain           bit 33            ``fab_clk``  224
=============================  ================  ===========  =============

The tester drives both clocks at 5 ns in shift and holds ``test_mode`` at 1
for the whole test, which forces every clock gate open. The spine registers
``scan_en`` once for each slice, so the slices see it one ``clk`` edge after
the spine. The tester therefore asserts ``scan_en`` at least one shift cycle
before the first shift edge and releases it at least one shift cycle before
the capture edge. A load of the longest chain takes 4,891 cycles, 24.5 us.
``SDFHx1`` has only an inverting output, so a chain may invert data between
flops, and the expected values are taken from the final netlist. Every chain
shifted a pattern through in a four-state simulation of the routed netlist
(``make scan-sim-top``), last on run top-eco-05 of the frozen RTL. In functional operation
``scan_en`` and ``test_mode`` are held at 0.


8. SRAM models and estimates
----------------------------

The 72 macros (``fakeram_256x64`` and ``fakeram7_256x32``) have one Liberty
view, at 0.7 V and 25 C, which every corner uses with a 10% derate. Their
LEF and that view are the kit's abstracts, and the GDS holds no layout for
them. The figures that rest on these views are estimates: every path into or
out of a macro at every corner (the bank reads, the S1 address and enable
and the S4 write port), the slices' timing models, which carry those paths,
the macro power, and the static IR drop that uses it.


9. Status
---------

The slice is signed off and the cluster is not. The table below gives
each level's last sign-off run, both full runs of ``signoff run`` on the
frozen RTL and the flow files of commit d99c45d: the slice's on its routed
layout after the ECO stage (slice-eco-13), the cluster's on its routed
layout after the ECO stage (top-eco-05), timed on the slice's views of
slice-eco-13.

=========  ==============  =====================================================
Level      Verdict         Misses
=========  ==============  =====================================================
Slice      SIGNOFF PASS    none (run slice-eco-13); setup +9.4 ps at SS, hold
                           +5.2 ps at FF, port skew 39.1 ps, static IR drop
                           0.49%
Cluster    SIGNOFF FAIL    run top-eco-05: setup -84.7 ps at SS on 297
                           endpoints, nearly all in the spine switch, where
                           the ECO's whole reroute moved untouched paths
                           (Design Review, R35), and on the core inputs into
                           the slices (-43.9 to -48.0 ps, R28); 6 pins over
                           the slew limit at SS (worst 0.346 ns). Hold, static
                           IR drop, clocks, DRC, LVS, routing, equivalence and
                           the rest pass
=========  ==============  =====================================================

The figures of sections 2 to 8 that name the first pass's runs have not
been measured again on the later passes' layouts.

Flat timing across both levels misses setup by 84.7 ps at SS and hold by
9.1 ps at SS and 8.3 ps at FF (the sessions and summary of ``make
flat-timing``, runs slice-eco-13 and top-eco-05). The wire RC fit misses
its per-layer and net targets and both levels miss stage margins
(Correlation and Margin Report). Every open item stands with its figure in
``signoff/pending``.

On the hand-off set itself, ``make handoff`` built every file of section 1
from the routed databases of runs slice-eco-13 and top-eco-05, and
``make handoff-check`` timed both levels from those files alone at every
mode and corner (cluster: setup -84.7 ps at SS and hold +3.5 ps at FF in
the functional mode, as in sign-off; Hand-off views of the first routed runs, section 5). The GDS was not compared again with the layout, and no
chip-level timing or power analysis was run.
