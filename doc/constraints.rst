Timing Constraints
==================

Notornis-HXM is timed as two levels. The slice (``hxm_slice``) is hardened
once and placed eight times, and the cluster (``hxm_top``) holds the eight
slices and the spine. Each level has its own constraints, written per mode
(``func`` and ``shift``) and arranged by clock and interface. The flow reads
a third set in which the test inputs are left free. All figures are at the
slow corner (SS, 0.63 V, 100 C) unless stated otherwise.

1. Clocks
---------

The two clocks have no phase relation. Their periods and uncertainties are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - core, slices and spine
     - 909 ps
     - 5 ns
     - 25 ps
     - 8 ps (18 ps in the slice)
   * - ``fab_clk``
     - fabric side of the configuration path
     - 1250 ps
     - 5 ns
     - 25 ps
     - 8 ps

The slice carries 10 ps of hold margin on top of the cluster's 8 ps. Hold
inside a hardened block reads a few picoseconds worse when the cluster is
timed flat than when the block is timed alone, so the margin is kept in the
slice's own sign-off rather than repaired at the top.

2. Derates
----------

Every cell and net delay is derated by 5%, early (0.95) and late (1.05), at
both levels. The SRAM macros ``fakeram_256x64`` and ``fakeram7_256x32`` have
a typical view only (218 ps access, 50 ps setup), which is used at every
corner. Their cell delays are derated by 10% early and late instead, and
every slack that rests on them is an estimate.

The slice's timing view holds one clock-to-output delay per arc, that of
the slice's late path, which the cluster would read as the early delay too.
Within one corner the slice's early arrival at an output is 0.910 to 0.957
of its late one, so the cluster derates the view's arcs early by 0.86 (its
0.95 times the smallest ratio, rounded down) and its hold checks on slice
outputs do not read better than the slice's own netlist gives.

The view's timing checks at the slice's inputs hold the slice's clock
latency and data delay with no derate too, while the slice's own timing
derates the capture clock late and the data early for hold (the reverse for
setup). Against the slice's own derated timing after global routing, the
view's hold checks are 9.8 to 24.7 ps short over the three corners (the
most at SS) and its setup checks 10.4 to 31.6 ps, over all 575 data inputs
that reach a register. A derate scales a check's value, which is negative
for setup, so it cannot carry that gap; instead the clock pins of the
slices take a clock uncertainty of their own, which replaces the clock's
for every check that the slice's clock pin captures: 33 ps for hold (8 plus
25) and 57 ps for setup (25 plus 32). The flat timing of the cluster times
the slice's netlist and sets neither the derate nor these uncertainties.

3. Port budgets
---------------

Port delays count from the mean clock arrival at the registers of the level,
so they hold before and after the clock tree is built. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 3 fF. The minimum
delay of every port is 0, so a port's hold check assumes that the far side
switches right at the mean clock edge.

3.1 Cluster ports
~~~~~~~~~~~~~~~~~

The cluster's port budgets are listed below. The core and fabric figures are
the specification's. The other ports follow the core port rule.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Core partial sums and outputs
     - ``core<i>_psum_*``, ``core<i>_out_*``
     - ``clk``
     - 360 ps
     - 360 ps
   * - Interrupt
     - ``err_irq``
     - ``clk``
     -
     - 360 ps
   * - Fabric configuration
     - ``fab_cfg_*``
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - Scan, slice chains and core spine chain (``shift``)
     - ``scan_in[32:0]``, ``scan_out[32:0]``
     - ``clk``
     - 360 ps
     - 360 ps
   * - Scan, fabric spine chain (``shift``)
     - ``scan_in[33]``, ``scan_out[33]``
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - Test control
     - ``scan_en``, ``test_mode``
     - ``clk``
     - 200 ps
     -
   * - Resets
     - ``rst_n``, ``fab_rst_n``
     - own domain
     - 0, bounded as in section 4
     -

A core port has 909 - 25 - 360 = 524 ps inside the cluster. The path runs
from the port through one buffer in the 6 um strip at the cluster edge to
the slice pin, and then to the capture flop inside the slice. The buffer and
its short wire take 60 ps, which leaves 464 ps to the slice. Outputs are
split the same way. The fabric port has 1250 - 25 - 625 = 600 ps for its
path to the configuration decoder on the west edge.

3.2 Slice ports
~~~~~~~~~~~~~~~

Every slice port is registered inside the slice, so each path between a
slice and the spine runs from one flop to one flop within a cycle. After
setup uncertainty such a path has 884 ps, which is shared between the spine
and the slice. The slice's port delay is the spine's share, and the slice
keeps the rest. The core ports take the cluster budget plus the edge buffer.
The split is given in the table below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Slice ports
     - Direction
     - Port delay
     - Slice share
     - What the outside part contains
   * - Core partial sums and outputs
     - ``core_psum_*``, ``core_out_*``
     - in and out
     - 420 ps
     - 464 ps
     - core budget (360 ps), edge buffer and wire (60 ps)
   * - Exchange out
     - ``xo_data``, ``_addr``, ``_seg``, ``_last``
     - out
     - 600 ps
     - 284 ps
     - wire of up to 190 um into the spine, five-way switch select, setup
   * - Exchange request
     - ``xo_valid``, ``xo_dest``
     - out
     - 700 ps
     - 184 ps
     - wire to the destination stage, round robin, grant back to the
       sources' hold registers (see below)
   * - Exchange out ready
     - ``xo_ready``
     - in
     - 350 ps
     - 534 ps
     - the spine's ready flop beside the slice, wire
   * - Exchange in
     - ``xi_valid``, ``_data``, ``_addr``, ``_seg``, ``_src``, ``_last``
     - in
     - 350 ps
     - 534 ps
     - switch register beside the slice, wire
   * - Exchange in ready
     - ``xi_ready``
     - out
     - 700 ps
     - 184 ps
     - wire, enable of the switch register, grant back to the sources'
       hold registers
   * - Drained tokens
     - ``dtk_in_*``
     - in
     - 350 ps
     - 534 ps
     - token register, wire of up to one slice pitch
   * - Drained tokens
     - ``dtk_out_*``
     - out
     - 600 ps
     - 284 ps
     - wire of up to one slice pitch, token register setup
   * - Configuration
     - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 450 ps
     - 434 ps
     - broadcast from the distribution register, up to 280 um
   * - Status
     - ``err``
     - out
     - 600 ps
     - 284 ps
     - wire, OR of eight slices into the sticky flag
   * - Reset
     - ``rst_n``
     - in
     - 200 ps
     - 684 ps
     - reset register of this slice in the spine, short wire
   * - Identity
     - ``slice_id``
     - in
     - 200 ps
     - 684 ps
     - tied at the top, timed like the reset
   * - Test control
     - ``scan_en``, ``test_mode``
     - in
     - 450 ps
     - 434 ps
     - cluster budget (200 ps), route across the cluster (250 ps)
   * - Scan
     - ``scan_in``, ``scan_out``
     - in and out
     - 610 ps
     - 274 ps
     - cluster budget (360 ps), route across the cluster (250 ps)

The slice's outputs come straight from registers near the north edge, so
284 ps covers the clock to output delay and the route to the pin, while the
spine side has the long wire and the switch select. The ready inputs gate
the enables of the 290-bit link registers and need a buffer tree, so they
get the larger inside share.

Until the exchange handshake was registered (Design Review, R17), one path
crossed the spine between two slices within a cycle: the switch answered a
request with ``xo_ready`` through a neighbour's round robin. It missed setup
by 241.7 ps in the first routed cluster. Now each source has a hold register
and a ready flop in the spine, ``xo_ready`` leaves that flop, and every path
between a slice and the spine runs from one flop to one flop. The longest
spine part is the request: ``xo_valid`` and ``xo_dest`` run to the
destination stage, through its round robin, and the grant returns to the
hold flags and ready flops of the competing sources, up to about 380 um of
wire and ten gates. The request pins and ``xi_ready``, which joins the grant,
therefore keep only 184 ps inside the slice, which covers the clock to
output delay of their registers and the route to the pin. ``xo_ready`` has
the ordinary 350 ps input budget. The slice's ``rst_n`` is the synchronized core
reset, registered once per slice in the spine. It is timed as ordinary data
and keeps 684 ps for its tree inside the slice. The scan chains must start
and end near the slice's scan pins to fit in 274 ps.

4. Clock-domain crossings and resets
------------------------------------

Only the configuration path crosses between ``fab_clk`` and ``clk``. The
configuration FIFO passes its Gray-coded pointers, its clear handshake
(request, acknowledgement and write hold) and the synchronized core reset
through two-flop synchronizers,
and its words are read on ``clk`` only after the synchronized write pointer
shows them. Every path between the two clocks, in either direction, is
bounded by ``set_max_delay 909 -ignore_clock_latency``, one core period, and
its hold check is removed by ``set_false_path -hold``. The bound keeps the
skew between pointer bits below one period of the faster clock, and a word
settles well before the pointer that releases it has passed two
synchronizer stages. A hold check between asynchronous clocks has no
meaning.

The cluster resets ``rst_n`` and ``fab_rst_n`` are asynchronous inputs. Each
reaches only its own reset synchronizer, which asserts at once and releases
through two flops of its domain. Each is bounded by the same 909 ps from its
port, with no hold check, and the release is timed as ordinary logic in its
domain. A reset reaches the other domain only after its own synchronizer,
through the crossings above.

No clock groups are used, and the only other false paths are the setup
exceptions of the scan ports in ``func`` (section 5), so every crossing keeps
a bound.

5. Shift mode
-------------

In ``shift`` both clocks run at 5 ns, ``scan_en`` and ``test_mode`` are held
at 1, and every clock gate is forced open. The spine has one chain per clock
domain, so no chain crosses between the clocks and the crossing bounds of
section 4 stay as they are. The port budgets are those of ``func``, because
they stand for wire and logic delays that do not change with the period.
They leave more than 4 ns of slack to the tester, and the hold checks on the
chains are the ones that matter.

In ``func`` both test inputs are held at 0. The flow's constraints hold
neither, so the shift paths through the forced-on clock gates are timed at
the functional period and get hold repair during implementation, and repair
builds a buffer tree for each of the two nets (``test_mode`` reaches 353
clock gate and bypass pins in the cluster).

The scan port budgets of the cluster apply in ``shift`` only. In ``func``
the cluster's ``scan_in`` and ``scan_out`` ports keep their delays, but their
setup is not timed (``set_false_path -setup``), and their hold is. With
``scan_en`` at 0 every scan flop loads D, so a scan input reaches no
functional register, and the tester samples ``scan_out`` only while the
chains shift. ``make scan-func-proof`` shows the first point on both final
netlists. It follows every scan input through buffers to the pins it reaches,
fails on any pin other than a chain's first SI pin or a slice's ``scan_in``
pin, reads from the kit's Liberty that each such flop ignores SI with SE at
0, and traces each of those SE pins and each slice's ``scan_en`` pin back to
the ``scan_en`` port with even inversion (through the spine's ``scan_en``
register for a slice). ``make scan-func-proof-fault`` damages each netlist
once (a chain's first flop taking the scan input on D, a slice's
``scan_en`` tied high) and passes only when both fail. Before this change
the ``func`` run timed the scan ports at 909 ps and failed setup by 248.5 ps
from ``scan_in[27]`` into ``u_slice6/scan_in[3]``, a path that never carries
data in that mode.

The spine registers ``scan_en`` once for each slice, beside the slice, and
drives the slice's ``scan_en`` pin from that register. Case analysis does not
pass a register, so both sign-off modes also hold the eight slice pins
``u_slice*/scan_en`` at the port's value. In the flow the path from each
register to its slice pin is timed like data at the functional period.

6. Checks
---------

The early run of the sign-off tool holds these files to the specification's
limits (``sdc``, ``constrained`` and ``exceptions``) on the placed slice and
on the synthesized cluster. It takes port delays as written, so the
reference pins of the budgets, the clock latencies and all slack are judged
only in the whole run, after the tree is built. The crossings check of the
whole run judges the cluster's crossing entries on its final netlist.

Before the first layout, the early checks passed on the synthesized slice,
on the placed slice and on the synthesized cluster. The cluster run used the
flow's slow view of the placed slice, with typical and fast views written
from the synthesized slice. The crossings check passed on the
synthesized cluster. The slice views carry a clock on the 32 slice scan
outputs once the chains are stitched, so they need no crossing entry. The
first cluster sign-off run failed the crossing entry that had listed them as
unclocked, because the entry then matched nothing, and it was removed.
