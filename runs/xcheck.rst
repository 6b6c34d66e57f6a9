Four-State Output Check After Reset
===================================

The cluster ``hxm_top`` was simulated in four states under Icarus Verilog
13.0 with its own testbench (``tests/cases/hxm_xcheck_tb.sv``). Every input
is driven to a known value from time 0, and every flop, latch and SRAM model
starts unknown, as Icarus leaves it. The run shows that no control output of
the cluster is unknown after the resets of Interface Specification section 8,
and that the output data of a short traffic sequence is known while its valid
is high. The run is started with ``make xcheck``. It is the first step of
``make signoff``, whose result fails when it fails, and CI runs it after the
lint. The run recorded below is that of commit 8336b57, on the RTL of commit
12b9b44 (the drain's hold against a stream of writes and the fabric reset's
stop of the FIFO pointer); it printed the same lines as the earlier run on
the frozen RTL of commit a8f93fb.


1. Run
------

The RTL is read in the order of the design file list, followed by the SRAM
and clock gate models, and compiled with ``iverilog -g2012`` under
``build/xcheck/``. The stimulus is given in the following table.

==================  ==========================================================
Item                Value
==================  ==========================================================
``clk``             909 ps, first rising edge at 0.4545 ns
``fab_clk``         1250 ps, started 0.417 ns late, first rising edge at 1.042 ns
Resets              both asserted from time 0 (power-up)
``rst_n`` release   7.322 ns, after 8 ``clk`` edges (8 x 909 ps plus 50 ps)
``fab_rst_n``       7.622 ns, after 6 ``fab_clk`` edges and 8 ``clk`` edges
``scan_en``         0
``test_mode``       0
``scan_in``         0
Core inputs         valid and last 0, data 0, dest equal to the core, ready 1
``fab_cfg``         valid 0 and data 0 outside the packets below
==================  ==========================================================

Both resets are held for the minimum low time of section 8 (8 ``clk`` and 4
``fab_clk`` cycles), and ``rst_n`` is released before ``fab_rst_n``.


2. Check point
--------------

Section 8 states that the ready and valid outputs fall no later than the
third edge of their clock after a reset asserts. Each control output is
therefore checked at the falling edge of its clock in every cycle from the
third rising edge after time 0 to the end of the run. The checks are listed
in the following table.

==========================  ===========  ==========================  =====================
Output                      Clock        From                        Must be
==========================  ===========  ==========================  =====================
``core<i>_psum_ready``      ``clk``      3rd ``clk`` edge            0 or 1
``core<i>_out_valid``       ``clk``      3rd ``clk`` edge            0 or 1
``core<i>_out_last``        ``clk``      3rd ``clk`` edge            0 or 1
``err_irq``                 ``clk``      3rd ``clk`` edge            0 or 1
``scan_out``                ``clk``      3rd ``clk`` edge            no bit X or Z
``fab_cfg_ready``           ``fab_clk``  3rd ``fab_clk`` edge        0 or 1
``core<i>_out_data``        ``clk``      while ``out_valid`` is 1    no bit X or Z
``core<i>_out_seg``         ``clk``      while ``out_valid`` is 1    no bit X or Z
==========================  ===========  ==========================  =====================

Every comparison uses ``===`` or ``!==`` (``$isunknown`` for buses). The
first sample with an unknown output prints one ``XCHECK FAIL`` line for each
such output, with the edge count, and stops with ``$fatal`` (exit 1). The
make target also fails unless the last bench line is ``XCHECK PASS``.


3. Traffic
----------

Once ``fab_cfg_ready`` is high, six packets with opcode 1 are written to
slice 0 (Interface Specification sections 4 and 5). The values are given in
the following table.

=============  ===========  =================================================
Address        Data         Meaning
=============  ===========  =================================================
0x040          0x0010_0010  Geometry, 16 x 16
0x100          0x0000_0001  Table entry of channel 0, scale 1, shift 0, zp 0
0x000          0x0002_0000  Segment 0, base 0, len 2
0x001          0x0000_0001  Mask 0x01 (own core), channel 0
0x002          0x0000_0000  x0 = 0, y0 = 0
0x003          0x0000_0102  cols 2, rows 1
=============  ===========  =================================================

Core 0 then sends two beats to slice 0, segment 0, at addresses 0 and 1,
with lane L of entry e set to 10e + L - 3 and ``last`` on the second beat.
The four output beats on ``core0_out`` are compared with the expected bytes
(the lane values themselves, all positions inside the tensor), segment 0 and
``last`` on the fourth beat only. Every other ``core<i>_out_valid`` must stay
low. The run ends 40 ``clk`` cycles after the fourth output beat.


4. Result
---------

The run passed. The lines it printed are below.

::

  XCHECK rst_n released at 7.322 ns after clk edge 8
  XCHECK fab_rst_n released at 7.622 ns after fab_clk edge 6
  XCHECK configuration accepted by clk edge 55
  XCHECK 2 beats accepted by clk edge 271
  XCHECK control outputs known from clk edge 3 and fab_clk edge 3 to clk edge 326, 4 output beats checked
  XCHECK PASS

No output was unknown after the check point. To see the margin, the bench
was also built with the check point moved earlier (parameters ``CORE_EDGES``
and ``FABRIC_EDGES`` set with ``iverilog -P``). The outcomes are given in
the following table.

=================  ===================  =====================================
``clk`` point      ``fab_clk`` point    Outcome
=================  ===================  =====================================
3                  3                    pass (committed point)
2                  2                    pass
2                  0 or 1               ``fab_cfg_ready`` is x after edge 1
1                  any                  every ``psum_ready``, ``out_valid``,
                                        ``out_last`` and ``err_irq`` x after
                                        edge 1
=================  ===================  =====================================

The control outputs are therefore known from the second edge of each clock,
one edge ahead of the limit in section 8.


5. Check seen failing
---------------------

The bench has two bad inputs, selected by plusargs. With ``+skip_reset``
both resets stay high from time 0, so the state is never cleared. The run
``make xcheck XCHECK_ARGS=+skip_reset`` stopped at the first sample and
make exited with an error, on the frozen RTL and again at commit 8336b57:

::

  XCHECK FAIL core0_psum_ready is x after clk edge 3
  XCHECK FAIL core0_out_valid is x after clk edge 3
  XCHECK FAIL core0_out_last is x after clk edge 3
  ...
  XCHECK FAIL core7_out_last is x after clk edge 3
  XCHECK FAIL err_irq is x after clk edge 3
  XCHECK FAIL 25 unknown outputs at 2.730 ns
  FATAL: tests/cases/hxm_xcheck_tb.sv:194: xcheck stopped at 2.730 ns
  xcheck: FAIL (exit 1), see build/xcheck/xcheck.log

With ``+skip_table`` the requantization table entry is not written. The
table is not reset (section 4.1), so the drained outputs are unknown, and
the data check stopped at the first valid beat:

::

  XCHECK FAIL core0_out_data is xxxxxxxx while valid, after clk edge 282
  XCHECK FAIL 1 unknown outputs at 256.620 ns


6. Not checked
--------------

The run does not cover the following:

* Values between the falling-edge samples. The control outputs come from
  registers, so a glitch is not expected, but none was looked for.
* Icarus treats an unknown ``if`` condition as false, so an unknown enable
  or select inside the RTL can give a known output where gates would give X.
  No gate-level or X-pessimistic simulation was run.
* Other reset sequences: ``fab_rst_n`` released first, a reset during
  traffic or with packets in the FIFO, a second reset, and resets longer
  than the minimum.
* Scan and test mode (``scan_en`` and ``test_mode`` held low), so the
  slice bits of ``scan_out`` were seen only as tied low in the RTL.
* Slices 1 to 7 as destinations, beats through the exchange, drained tokens
  between slices, protocol errors and ``err_irq`` set or cleared.
* Verilator, which is two-state and cannot show this check.
