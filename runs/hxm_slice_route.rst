Slice clock tree and routing at 909 ps
======================================

1. Runs
-------

The slice was taken from placement to GDS with ``make gds-slice`` and its
views with ``make signoff-views``. The clock tree is built in one session at
the slow corner (``flow/hxm_slice/clock.tcl``, stage 4_1_cts), and setup and
hold are repaired in a second session that loads the slow and fast corners
(``flow/lib/cts_repair.tcl``, stage 4_cts), because the tree builder stops on
two corners (CTS-0118). Global routing, detailed
routing and extraction follow in ``flow/lib/groute.tcl``, ``droute.tcl`` and
``final.tcl``, shared with the cluster. The run names are those of
``runs.csv``.

2. Input buffers at their pins
------------------------------

The first tree run (slice-cts-02) ended at -27.4 ps on two paths from
``core_psum_valid`` into the enables of core-port clock gates:

::

     1   24.2  194.7  114.0  882.2 ^ core_psum_valid (in)
     3    2.7   20.4   27.7  909.9 ^ input320/Y (BUFx12f_ASAP7_75t_SL)

The global placer had put the port's buffer at y = 97.8 um, beside its loads,
so the external ``BUFx2`` driver carried 98 um of wire (114 ps). Every input
buffer is now moved to its pin after global placement (626 of them), which
took the tree run to +10.6 ps.

3. Clock gate clones
--------------------

Each of the 15 clock gates drives 256 flops, so the tree builder puts three
levels of buffers below each gate and clocks the gate about 190 ps ahead of
the flops (160 against 357 ps at SS). Every enable path loses that, and the
exchange ready input ``xo_ready`` reached its gate through a third of the
cycle. The flow now splits each gate into clones of at most 32 flops by
location (105 clones). The gates' clock arrival rose to a median of 247 ps,
against 357 ps at the flops.

4. SRAM clock pins
------------------

The SRAM clock pins are taken off the net before the tree is built. The
first script hung each one on the leaf net of the nearest flop. A hold
report at the fast corner showed a bank macro clocked from
``u_core_port.spare_clk_clone2``, a gated leaf, so that macro would have
been clocked only while the core port's spare register loads. It was seen
as a 59 ps hold miss at its write data that repair could not mend (a first
global-route run stopped at -44.9 ps after 17 minutes). Each macro now gets a
``BUFx4`` beside its clock pin, fed from the nearest ungated tree net that
arrives 30 to 70 ps ahead of the median flop. This clocks the SRAMs slightly
early, which eases their 50 ps input hold, and keeps them on the free-running
tree.

5. Hold at the SRAM inputs
--------------------------

The SRAM views are typical only and ask for 50 ps of hold at every corner.
At the fast corner the write data, address and enables come from flops
about 30 ps away, so repair at the tree stage inserted 3,766 hold buffers
(+5.3% of cell area), most of them at the 1,100 macro inputs. Hold then
stood at -0.3 ps over both corners.

6. Routing
----------

Detailed routing ran 20 rounds (``droute.tcl``) and left four M4 spacing
markers, the same four that a first run of 64 rounds had left after its
eighth round:

::

  violation type: Metal Spacing
    srcs: inst:u_pipe.g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro
          net:u_pipe.g_bank\[1\].u_bank.g_macro\[0\].u_sram.rdata\[0\]
    bbox = (18.7920, 97.1040) - (18.8160, 97.1520) on Layer M4

Each is the wire on ``rdata[0]`` of an upper bank macro, whose pin lies at
its bottom edge, against the M4 obstruction of the macro below, where the
two bank rows abut. Rerouting cannot move a pin, so the fill stage leaves
markers against an obstruction alone. The rows need a gap in the floorplan,
which this pass does not make. The first 64-round run was lost when filler
placement found no RVT filler (DPL-0050); the database is now saved before
fill, which has its own stage with fillers of all three thresholds.

7. Stage figures
----------------

Setup is at the slow corner and hold over the slow and fast corners, with
placement estimates up to the tree stage, global-route estimates at global
route and parasitics extracted by OpenRCX after detailed routing. The last
row is sign-off's own extraction and timing of the same layout.

==========  ========  ========  ========  ========  ==========  ============
Stage       Margin    WNS       Less      Hold      Cells       Utilization
            (ps)      (ps)      margin    (ps)                  (%)
==========  ========  ========  ========  ========  ==========  ============
Placement   50        +49.8     -0.2      n/a       44,874      50.2
Tree        25        +24.3     -0.7      -0.3      55,907      54.8
Global      10        +6.7      -3.3      -4.7      56,267      54.9
route
Routed      0         +1.8      +1.8      -31.0     56,267      54.9
Sign-off    0         +1.8      +1.8      -31.7     56,267      54.9
==========  ========  ========  ========  ========  ==========  ============

The stage margins were spent: setup fell from +6.7 ps at global route to
+1.8 ps extracted, so the 10 ps global-route margin was about right, and
extraction agrees with sign-off to 0.1 ps on setup. Hold lost 26 ps from
global route to extraction, all of it at the core port inputs.

8. Sign-off
-----------

``make signoff-slice`` ended SIGNOFF FAIL, with these checks failing:

::

  FAIL  routing      rules/Metal_Spacing/M4: 4 markers (section 6)
  FAIL  slack        hold/func/SS -31.7 ps, 38 of 15194 endpoints (TT -26.3, FF -25.1)
  FAIL  electrical   slew/func/SS: 10 pins, worst 0.367 ns against 0.32;
                     port_buffers: scan_out[0] to [3]
  FAIL  clocks       slew/func/TT: 70.11 ps against 60 at 2 clock pins
  FAIL  ir           drop/VDD 0.590%, drop/VSS 0.726% against 0.5%

Everything else passed, among them equivalence against synthesis and RTL
(7,220 registers, 320 outputs, 643 macro inputs), the bench and gate
simulations of all twelve runs, coverage (100%), mutants (29 of 30 and 17
of 20), DRC (258 rules), LVS, the crossings, port skew and the grid. Each
failing item is in ``signoff/pending``.

The hold misses run from ``core_psum_data`` into the core port's spare
register. Its gated clock reaches the flop 66 ps after the register that
the port budget counts from, and the input path is one buffer. The slew
misses are on the same nets: the input buffers that were moved to their
pins kept the ``BUFx2`` of ``buffer_ports`` and drive the long wire. The
scan outputs were left unbuffered because the chains are stitched after the
ports are buffered.

A repair stage on the routed database was written for these (extraction,
``repair_design``, ``repair_timing -hold`` with 5 ps of margin, buffers on
the scan outputs, larger clock leaf buffers, then a reroute of the changed
nets). It changed 1,878 cells and 3,597 nets, and its detailed route stopped
on ``checkConnectivity break, net xo_data[81]``. It was taken out of the
flow, so these misses stay open.

9. Not done
-----------

The utilization of 54.9% is over the 53% that the outline was sized for,
mostly through the SRAM hold buffers. The outline is not enlarged in this
pass. The stage report counts filler cells in its SLVT share after routing
(73.9%), so the SLVT figure is taken from ``make check-targets`` (11.8%).
