Second pass, routed slice and cluster
=====================================

Run slice-route-02 took the slice from synthesis to GDS with the changed
flow of this pass (clock gates split by span and sized, level balancing,
measured bank clock lead, bank rows one M4 pitch apart, M5 straps at
2.7 um, scan outputs buffered, the fitted wire RC, the 144.288 x 190.08 um
outline) on the RTL of commit e1fd99a: the empty flags and drain lane and
the registered exchange handshake, but not yet the second local-lane
register or the arbiter without the flag lookup, which came after it. The
sign-off command then ran on it without the function checks
(``--only`` size, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals), because the RTL had moved
on and equivalence against it could not pass.

1. Slice stages
---------------

Each stage's figures come from its own report at SS, and the routed figure
from the extracted database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
   * - Placement
     - 50 ps
     - +32.8 ps
     - 0
     - +3.1 ps
     - 52,097
     - 49.9%
   * - Clock tree
     - 25 ps
     - -164.2 ps
     - -7,519.7 ps
     - -4.5 ps
     - 59,569
     - 53.6%
   * - Global route
     - 10 ps
     - -182.0 ps
     - -12,114.2 ps
     - -4.1 ps
     - 59,915
     - 53.7%
   * - Routed, extracted
     - 0
     - -204.1 ps
     - -20,002.5 ps
     - -13.8 ps
     - 59,915
     - 53.7%

The setup miss from the tree stage on is one path family, found at the
stage and by the fresh review (Design Review, E4)::

    setup/func/SS : -0.20413 ns, u_xlink.inbound_addr[0]$_DFFE_PP_/QN to
    u_core_port.u_gate_head.u_icg_clone6/ENA; 758 of 16813 endpoints miss

The head address ran through the 512-entry flag lookup and the arbiter's
skip terms into the grants and the core port's clock gate enables, which
are clocked about 170 ps before the flops. The arbiter no longer reads the
flags (commit 9e5f029), and the tree stage of that RTL read -43.0 ps in a
separate trial, on the core port's gate enables.

2. Slice sign-off items against the first pass
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - slice-route-01
     - slice-route-02
   * - Routing markers
     - 4 (M4 spacing at the bank rows)
     - 0
   * - Clock pin slew, worst
     - 70.1 ps at TT, 2 pins over 60
     - 35.9 ps
   * - Scan output port buffers
     - 4 missing
     - none missing
   * - Signal slew over 0.32 ns at SS
     - 10 pins, 0.367 ns
     - 26 pins, 0.333 ns
   * - Hold at SS, TT, FF
     - -31.7, -26.3, -25.1 ps
     - -20.4, -15.3, -16.9 ps
   * - Static IR drop, VDD and VSS
     - 0.59% and 0.73%
     - 0.78% and 0.40%
   * - DRC (258 rules), LVS
     - clean
     - clean
   * - Power, workload at TT
     - 72.6 mW
     - 76.3 mW
   * - Die area, utilization (sign-off's count)
     - 25,396 um2, 54.9%
     - 27,426 um2 (goal 27,500), 54.1%

The halved M5 pitch took VSS under the slice share, but the VDD drop rose
to 0.78% at a clock tree buffer in the south band
(``clkbuf_4_4_0_clk_regs`` at 65.7, 27.3 um). That was not analysed
further. The hold misses are core port inputs into the spare register
(``core_psum_data[255]``), fewer and smaller than before; the ECO stage
that would repair them on the routed database is not in the chain
(runs/route_eco.rst).

3. Slice on the frozen RTL
--------------------------

Runs slice-place-10, slice-cts-08 and slice-grt-04 took the frozen RTL
(commit a8f93fb: second local-lane register, arbiter without the flags)
through global route in a separate build folder, with the flow of this pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
   * - Placement
     - 50 ps
     - +43.1 ps
     - 0
     -
     -
     - 50.7%
   * - Clock tree
     - 25 ps
     - -9.1 ps
     - -50.1 ps
     - -0.6 ps
     - 62,567
     - 54.8%
   * - Global route
     - 10 ps
     - -9.3 ps
     - -79.5 ps
     - -4.7 ps
     - 63,092
     - 55.0%

The 204 ps miss of the flag path is gone. The worst path at global route
runs from ``core_psum_valid`` into the enable of a clone of the core port's
spare-register clock gate (14 endpoints), whose gates are clocked ahead of
the flops. Utilization at global route is 55.0% against 53%, with the
outline at the die-area goal.

4. Cluster stages
-----------------

Runs top-place-02, top-cts-07 and top-grt-02 took the cluster of commit
7cf38c6 (registered exchange handshake, clock trunk, shift-only scan
budgets, ``test_mode`` buffered) through global route, on the slice views of
slice-route-02's global-route stage. The first attempt stopped in the tree
stage's hold repair at the resizer's buffer limit::

    final |  0 | 9087 |  0 | +0.3% | -69.426 | -28859.395 | u_slice6/core_out_ready
    [ERROR RSZ-0060] Max buffer count reached.

The limit was raised to 45% of the instances for the cluster, and the flow
constraints stopped timing ``test_mode``'s setup, which had missed by 65 to
152 ps on its route across the cluster at 909 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - WNS
     - TNS
     - Hold
     - Cells
   * - Placement
     - 60 ps
     - +60.6 ps
     - 0
     - +26.3 ps
     - 25,239
   * - Clock tree
     - 35 ps
     - -90.3 ps
     - -707.2 ps
     - -73.8 ps
     - 38,824
   * - Global route
     - 15 ps
     - -136.4 ps
     - -4,375.6 ps
     - -69.7 ps
     - 37,195

Placement met its margin, where the first pass had missed by 125 ps on the
same-cycle ready path, and the exchange round trip kept 69.7 ps at SS in a
placed trial. From the tree stage on, the core ports bind both ways: the
tree stage inserted 12,017 hold buffers on the core port bits into the
slices and still missed hold by 73.8 ps, and those buffers cost setup on the
same inputs (``core4_psum_valid`` into ``u_slice4``, -136.4 ps at global
route). The core ports' registers lie inside the slices, and the port
budgets count from their mean clock arrival, so the slice tree's spread of
about 135 ps at SS between its earliest and latest port registers appears as
hold on one side and setup on the other. The balance of the slice's port
registers (Design Review, R23) must be taken further before the cluster can
close.

The cluster was then routed (run top-route-02): the detailed router ended
with 0 violations after 79 minutes, and the extracted database reads setup
-148.7 ps and hold -102.0 ps at SS in the flow's own report. The cluster's
sign-off run was not made on it.

5. Not run
----------

Equivalence, gate simulation, coverage and mutants were not run on this
netlist, because the RTL had changed after it. The slice has not been
routed with the final RTL of this pass. The cluster's sign-off run, flat
timing and the scan shift simulations were not run on this pass's layouts.
