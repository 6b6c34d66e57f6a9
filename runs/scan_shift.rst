Scan shift simulation of the placed slice
=========================================

1. Design under test
--------------------

The placed slice ``hxm_slice`` contains 7,220 scan flops (SDFHx1, SDFHx2 and
SDFHx4 in LVT and SLVT) stitched into four chains from ``scan_in[k]`` to
``scan_out[k]``. Every flop has only an inverted output, so each flop inverts
the shifted bit, while the buffers on the chain do not. Clock gates (ICGx1)
are held open in shift mode by ``scan_en`` or ``test_mode``.

2. Method
---------

``make scan-sim-slice`` writes the netlist from ``build/hxm_slice/3_place.odb``
with OpenROAD, traces each chain backwards from ``scan_out[k]`` through
buffers, inverters and flop SI pins, and simulates the netlist in Icarus with
the kit's cell models and the project's SRAM models. The kit ships RVT models
only, so a run-time copy under ``build/scan/`` repeats them under the LVT and
SLVT names. The kit's ICGx1 model is used. Conditions of the run are given in
the table below.

===========================  ==============================================
Item                         Value
===========================  ==============================================
Simulator                    Icarus Verilog 13.0, ``-g2012``, four-state
Start state                  X in every flop
``scan_en``, ``test_mode``   1 for the whole run
Functional inputs            undriven (z)
Clock                        5 ns
Pattern                      32-bit LFSR, one seed a chain, 2 L + 64 bits
Chain length L               from the netlist trace
===========================  ==============================================

A chain passes when its output is X for exactly L cycles, which makes the
measured latency equal to the traced length, and every later bit equals the
input of L cycles earlier with no X. The bit is inverted when the chain holds
an odd number of inverting cells. The trace fails if a chain does not end at
its own ``scan_in`` or if a scan flop is on no chain.

3. Results
----------

The traced chains and the simulation of the placed netlist are given below.

The trace found every scan flop on a chain, and every chain has an odd
length, so each inverts the shifted bit.

::

  chain      flops   inverting
  0           1805         yes
  1           1805         yes
  2           1805         yes
  3           1805         yes
  total       7220   of 7220 scan flops

The simulation of 3,674 cycles passed on every chain, with the output X for
exactly 1,805 cycles and no X after the flush:

::

  chain     length  inverting    X cycles  X after  mismatches   first error  result
  0           1805        yes        1805        0           0            -1  pass
  1           1805        yes        1805        0           0            -1  pass
  2           1805        yes        1805        0           0            -1  pass
  3           1805        yes        1805        0           0            -1  pass
  3674 cycles at 5.0 ns, scan_en and test_mode held at 1
  SCAN-SIM PASS 4 chains

The simulation took between 5 min 6 s and 5 min 18 s on one thread in three
runs, and the compile about 5 s.

4. Bad input
------------

``make scan-sim-slice-fault`` ties the SE pin of one flop (``_85082_`` on
chain 1) to 0 in a copy of the netlist. The trace still finds four whole
chains of 1,805 flops, so only the simulation can see the fault. A second
copy ties the SI pin of the same flop to 0, which the trace must report. The
target passes only when both checks fail.

Chain 1 failed and the other three passed. The damaged flop captures its
functional D input, which comes from undriven ports and unknown state, so the
chain shows both X and wrong bits after the flush:

::

  chain     length  inverting    X cycles  X after  mismatches   first error  result
  0           1805        yes        1805        0           0            -1  pass
  1           1805        yes        1804      269         805          1805  FAIL
  2           1805        yes        1805        0           0            -1  pass
  3           1805        yes        1805        0           0            -1  pass
  SCAN-SIM FAIL 1 of 4 chains

In the copy with the SI pin tied, the trace stops at the damaged flop, 808
flops from ``scan_in[1]``. That copy is not simulated.

::

  1            997         yes
  total       6412   of 7220 scan flops
  SCAN-TRACE FAIL chain 1: traced from scan_out[1] to 1'b0, not scan_in[1]
  SCAN-TRACE FAIL 808 scan flops are on no chain

The table below compares the runs.

==================  ==================  ================================
Netlist             Trace               Simulation
==================  ==================  ================================
Placed slice        4 x 1,805, pass     4 chains pass
SE of one flop 0    4 x 1,805, pass     chain 1 FAIL, 269 X, 805 wrong
SI of one flop 0    FAIL, chain 1 open  not run
==================  ==================  ================================

5. Not run
----------

The cluster chains (one a clock domain in the spine) and the slice after
clock tree synthesis were not simulated. The run has no timing (the kit's
specify blocks are not used), so it shows connectivity and polarity, not
shift timing. Capture mode (``scan_en`` at 0) was not simulated. Neither
target is part of ``make ci``.
