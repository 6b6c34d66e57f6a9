Scan shift simulation
=====================

1. Design under test
--------------------

The slice ``hxm_slice`` contains 7,220 scan flops (SDFHx1, SDFHx2 and SDFHx4
in LVT and SLVT) stitched into four chains from ``scan_in[k]`` to
``scan_out[k]``. Every flop has only an inverted output, so each flop inverts
the shifted bit, while the buffers on a chain do not. Clock gates (ICGx1) are
held open in shift mode by ``scan_en`` or ``test_mode``.

The cluster ``hxm_top`` has 34 chains, which are listed in the table below.
Each slice takes ``scan_en`` through its own spine flop
(``gen_slice_scan[i].slice_scan_en_q`` on ``clk``), so the slices start to
shift one ``clk`` edge after the spine.

========  ===================================  ============================  ===========
Chain n   Ports                                Contents                      Clock
========  ===================================  ============================  ===========
0 to 31   ``scan_in[n]``, ``scan_out[n]``      slice n/4, its chain n mod 4  ``clk``
32        ``scan_in[32]``, ``scan_out[32]``    spine                         ``clk``
33        ``scan_in[33]``, ``scan_out[33]``    spine                         ``fab_clk``
========  ===================================  ============================  ===========

2. Method
---------

2.1 Netlists
~~~~~~~~~~~~

Both netlists are written with OpenROAD from the stage databases
``build/hxm_slice/<stage>.odb`` and ``build/hxm_top/<stage>.odb`` into
``build/scan/<stage>/``. The stage is the make variable ``SCAN_STAGE``
(``6_final`` by default). The cluster database holds its own copy of the slice
master, so the slice LEF and Liberty are not read. A cluster netlist written
with them read was byte-identical. The scan targets never start a flow stage,
and they stop when the stage database is missing.

2.2 Trace
~~~~~~~~~

``tb/scan/trace_chains.py`` follows each chain backwards from ``scan_out[n]``
through buffers, inverters and flop SI pins. In the cluster, a chain that
reaches ``scan_out[k]`` of a slice instance takes the length and polarity of
slice chain k from the slice trace and continues from the instance's
``scan_in[k]``. The trace fails in each of the following cases:

- a chain does not end at its own ``scan_in``,
- a cluster chain passes a slice or slice chain other than its own,
- a net on a chain has more than one driver (cell output, tie cell or
  ``assign``),
- a scan flop is on no chain,
- a flop of chain 32 or 33 is clocked from a port other than ``clk`` or
  ``fab_clk`` respectively (the clock is traced back through buffers,
  inverters and clock gates).

The clock item was seen to fail on a copy with one chain 33 flop moved to
``clk``. The driver item was seen to fail on the netlist of section 5.

2.3 Simulation
~~~~~~~~~~~~~~

The netlists run in Icarus with the kit's cell models and the project's SRAM
models. The kit ships RVT models only, so a run-time copy under
``build/scan/`` repeats them under the LVT and SLVT names. The conditions of
both levels are given in the table below.

======================  ==============================  ====================================
Item                    Slice                           Cluster
======================  ==============================  ====================================
Simulator               Icarus Verilog 13.0             Icarus Verilog 13.0
Mode                    ``-g2012``, four-state          ``-g2012``, four-state
Start state             X in every flop                 X in every flop
``scan_en``             1 from time 0                   1 from time 0
``test_mode``           1 from time 0                   1 from time 0
Enable cycles           none                            2 ``clk`` cycles with ``scan_in`` X
Clocks                  ``clk`` 5 ns                    ``clk`` and ``fab_clk`` 5 ns,
                                                        ``fab_clk`` 1 ns later
Functional inputs       undriven (z)                    undriven (z), both resets too
Pattern                 32-bit LFSR, one seed a chain   32-bit LFSR, one seed a chain
Cycles                  2 L + 64                        L + 64 (``SCAN_WINDOW=64``)
======================  ==============================  ====================================

The enable cycles let the slices' ``scan_en`` flops load 1. During them the
chains are fed X, so no known bit enters a chain before every flop shifts.
Inputs change at the start of a cycle and outputs are sampled a quarter
period later, before the next edge of either clock.

A chain of traced length L passes when its output is X for exactly L cycles,
which makes the measured latency equal to the traced length, and every later
bit equals the input of L cycles earlier with no X. The bit is inverted when
the chain holds an odd number of inverting cells. With ``SCAN_WINDOW=64`` each
chain is compared for 64 bits after its flush, so every flop passes 64 pattern
bits. An empty ``SCAN_WINDOW`` compares L + 64 bits, as in the slice run.

2.4 Cluster runs
~~~~~~~~~~~~~~~~

``make scan-sim-top`` makes nine runs, two at a time. Each of the first eight
keeps one slice netlist under the cluster netlist and checks that slice's
four chains. The other seven slices are replaced by a generated stand-in with
the slice's ports and every output X, so a chain that depended on them would
show X. The ninth run stands in all eight slices and checks chains 32 and 33.
``make scan-sim-top-flat`` runs the whole cluster at once, eight slice
netlists under the cluster netlist, with 2 L + 64 cycles.

3. Results
----------

3.1 Runs
~~~~~~~~

The runs are listed in the table below with the stage they read and the
commit at which they were made. The stage databases were those present in
``build/`` at that commit, since the flow was being rerun by others
meanwhile.

=====================================  ==========  ===========  ======================================
Run                                    Stage       Commit       Result
=====================================  ==========  ===========  ======================================
``make scan-sim-slice``                3_place     ``31eea8b``  4 chains pass
``make scan-sim-slice``                5_1_grt     ``31eea8b``  4 chains pass
``make scan-sim-slice``                6_final     ``e1966cb``  4 chains pass
``make scan-sim-top``                  3_place     ``31eea8b``  34 chains pass in 9 runs
``make scan-sim-top``                  5_1_grt     ``1de4516``  34 chains pass in 9 runs
``make scan-sim-top``                  6_final     ``cd238a1``  34 chains pass in 9 runs
``make scan-sim-top SCAN_WINDOW=``     3_place     ``afca991``  34 chains pass in 9 runs
Cluster flat, 2 L + 64                 3_place     ``3ffbbeb``  34 chains pass
``make scan-sim-slice-fault``          3_place     ``31eea8b``  trace and simulation fail as expected
``make scan-sim-slice-fault``          5_1_grt     ``3ecf576``  trace and simulation fail as expected
``make scan-sim-slice-fault``          6_final     ``e1966cb``  trace and simulation fail as expected
``make scan-sim-top-fault``            5_1_grt     ``3ecf576``  trace and simulation fail as expected
``make scan-sim-top-fault``            6_final     ``80cd0ce``  trace and simulation fail as expected
=====================================  ==========  ===========  ======================================

The flat run was made by hand with the bench and netlists that
``make scan-sim-top-flat`` now uses, before that target existed. The slice
netlist written from the routed ``6_final.odb`` was byte-identical to the
flow's own ``6_final.v``. The databases from ``5_1_grt`` on carry the clock
trees, so the shift
also passed through the tree buffers, the cloned clock gates and the delay
buffers ahead of the slice clock pins, in a simulation without delays.

3.2 Cluster trace
~~~~~~~~~~~~~~~~~

The trace found every scan flop on a chain, and every chain has an odd
length, so each inverts the shifted bit. It gave the same chains at
``3_place``, ``5_1_grt`` and ``6_final``.

::

  chain      flops  own flops  inverting
  0           1805          0        yes
  ...                                       (chains 1 to 30 alike)
  31          1805          0        yes
  32          2691       2691        yes
  33           223        223        yes
  total      60674       2914   of 2914 scan flops

3.3 Cluster simulation
~~~~~~~~~~~~~~~~~~~~~~

Every chain passed in the nine runs, with the output X for exactly its traced
length and no X or wrong bit after the flush:

::

  chain     length  inverting    X cycles  X after  mismatches   first error  result
  0           1805        yes        1805        0           0            -1  pass
  ...                                                                             (chains 1 to 30 alike)
  31          1805        yes        1805        0           0            -1  pass
  32          2691        yes        2691        0           0            -1  pass
  33           223        yes         223        0           0            -1  pass
        8 1869 cycles at 5.0 ns after 2 enable cycles, scan_en and test_mode held at 1
        1 2755 cycles at 5.0 ns after 2 enable cycles, scan_en and test_mode held at 1
  SCAN-SIM PASS 34 chains in 9 runs

The flat run with 2 L + 64 cycles gave the same table for all 34 chains
(``SCAN-SIM PASS 34 chains, mask 3ffffffff``, 5,446 cycles).

3.4 Run time
~~~~~~~~~~~~

The flat cluster run took 1 h 46 min, so the cluster target was split into
runs of one slice each. With 2 L + 64 cycles the split runs still took 35
min, because once a chain is flushed its flops toggle with known values and
every gate they feed is evaluated in each cycle. The target therefore
compares 64 bits after each flush. The run times are compared in the table
below (wall time, compile included except where noted).

=======================================  =========  ========  ==================
Run                                      Cycles     Threads   Time
=======================================  =========  ========  ==================
Slice, 2 L + 64                          3,674      1         5 min 31 s
Slice at ``5_1_grt``, 2 L + 64           3,674      1         7 min 57 s
Slice at ``6_final``, 2 L + 64           3,674      1         8 min 32 s
Cluster flat, 2 L + 64                   5,446      1         1 h 46 min
                                                              (simulation only)
Cluster flat, L + 64                     2,755      1         stopped unfinished
                                                              after 41 min
Cluster, one slice a run, L + 64         1,869 (8)  2         13 min 11 s
                                         2,755 (1)
Same at ``5_1_grt``                      as above   2         14 min 17 s
Same at ``6_final``                      as above   2         16 min 41 s
Cluster, one slice a run, 2 L + 64       3,674 (8)  2         35 min 20 s
                                         5,446 (1)
=======================================  =========  ========  ==================

Each slice run of the split target took between 169 s and 199 s at
``3_place`` (178 s to 234 s at ``5_1_grt``, 193 s to 217 s at ``6_final``),
and the spine run 25 s to 36 s. The
two-thread runs shared the machine with two detailed routing jobs. The flat
run compiled in 38 s and needed 5.7 GB to compile and 2.6 GB to simulate.

4. Bad input
------------

The damaged flop is named by chain and position from ``scan_in`` in the
intact trace, so the same place on a chain is damaged at every stage. Slice
chain 1 position 809 and cluster chain 33 position 100 are used. Each fault
target passes only when the trace fails on a copy with the SI pin tied low,
and the simulation fails on exactly the damaged chains in a copy with the SE
pin tied low, which the trace cannot see.

The results are compared in the table below. The slice target gave the same
counts at ``3_place``, ``5_1_grt`` and ``6_final``, the cluster target at
``5_1_grt`` and ``6_final``.

==================  ==================================  ==========================================
Target              Trace, SI tied                      Simulation, SE tied
==================  ==================================  ==========================================
Slice               FAIL chain 1, 808 flops on no       chain 1 FAIL (1,869 X after the flush),
                    chain                               chains 0, 2 and 3 pass
Cluster             FAIL slice chain 1 (808 flops),     chain 1 FAIL (64 X), chain 33 FAIL
                    cluster chain 33 (99 flops)         (2,532 X), chains 0, 2, 3 and 32 pass
==================  ==================================  ==========================================

The cluster copy damages the slice netlist, so the flop is damaged in all
eight slices. Its target makes only the slice 0 run and the spine run. The
lines below are from the cluster target at ``5_1_grt``.

::

  SCAN-TRACE FAIL hxm_slice chain 1: traced from scan_out[1] to 1'b0, not scan_in[1]
  SCAN-TRACE FAIL hxm_slice 808 scan flops are on no chain
  SCAN-TRACE FAIL hxm_top chain 33: traced from scan_out[33] to 1'b0, not scan_in[33]
  SCAN-TRACE FAIL hxm_top 99 scan flops are on no chain
  1           1805        yes        1805       64           0          1805  FAIL
  33           223        yes         223     2532           0           223  FAIL
  scan fault: trace and simulation failed as expected

5. Net names in written netlists
--------------------------------

The cluster databases are correct, but OpenROAD's ``write_verilog`` prints
two kinds of their net names in a way that a Verilog reader takes
differently. They are listed in the table below.

=============================  ===============================  ======================================
Net                            Origin                           Effect in the written netlist
=============================  ===============================  ======================================
``scan_out[32]``, 55 pins      stitching moves the port to the  TIELO output shorted to the chain
                               chain, the tie net keeps the     output, chain 32 X
                               port's name
``u_slice<i>_clk_delay<n>``,   clock tree delay buffers ahead   net and buffer declared under one
36 nets from ``4_cts`` on      of the slice clock pins, named   name, the netlist does not compile
                               like the net they drive
=============================  ===============================  ======================================

The first case is printed as the port bit:

::

  TIELOx1_ASAP7_75t_L _22885_ (.L(scan_out[32]));
  assign scan_out[32] = \scan_out[32]18925 ;

The trace of such a netlist fails (``net scan_out[32] has 2 drivers``).
``write_netlist.tcl`` renames both kinds of net in its own session and
reports them with ``SCAN-NETLIST`` lines. The final stage renames both as
well from commits ``4c02e83`` (instance names) and ``80cd0ce`` (port names),
so the flow's own ``6_final.v`` is correct from then on. The cluster's
``6_final`` database of the intact run predates both commits and that of the
fault run the second, and ``write_netlist.tcl`` renamed what they still
carried.

6. Not run
----------

The split cluster target leaves out the other seven slices in each slice's
run, and its 64-bit window compares one chain length fewer bits than the
slice run. The flat cluster run and the full-length split run were made at
``3_place`` only. The runs have no timing (the kit's specify blocks are not used), so they show
connectivity and polarity, not shift timing or hold. Capture mode
(``scan_en`` at 0) and the tester's ``scan_en`` timing were not simulated.
None of the targets is part of ``make ci``.
