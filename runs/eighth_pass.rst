Eighth pass, rebuild on a new machine
=====================================

The machine that held the build folder was replaced between passes, so every
database of the seventh pass was lost, among them the cluster's ECO run
(top-eco-03), which had not ended. This pass rebuilt both levels from an
empty build folder with ``make``, from the committed files of commit
dbae17c (frozen RTL of commit a8f93fb, flow of commit 6a76e98), on 8
threads a stage as before. It also added the bench checks for two
surviving mutants.

1. Rebuild
----------

Every stage that has been run again reads exactly as in the seventh pass,
so the flow repeats on a fresh machine at a fixed thread count:

=========  ===================  ==================  ===========================
Level      Stage                Run repeated        Setup, hold (ps)
=========  ===================  ==================  ===========================
hxm_slice  clock tree           slice-cts-15        +2.1, -0.3
hxm_slice  global route         slice-grt-07        +6.0, +7.0
hxm_slice  ECO                  slice-eco-10        +8.6 SS, +5.0 FF
hxm_top    placement            top-place-07        +60.4, +30.9
hxm_top    clock tree           top-cts-18          -15.3, -30.8
hxm_top    global route         top-grt-07          -34.0, -36.3
=========  ===================  ==================  ===========================

The slice's detailed route took 4,049 s and its ECO 4,226 s beside the
cluster's detailed route (57 minutes alone in the seventh pass). The ECO's
record matches slice-eco-10 line for line: 494 nets changed, 64,879 signal
nets rerouted, no router violation.

The cluster's clock arrivals on its global route (``make clock-arrivals
ARRIVALS_STAGE=5_1_grt``) show the spine balanced to the slices' flops at
every corner, about 740 ps into the cluster at SS:

======  ===========  ==================  ============  ==============
Corner  Slice pins   Slice flops,        Spine flops,  Spine flops,
        (median)     pin + view          gated         ungated
======  ===========  ==================  ============  ==============
SS      439.6        747.2               741.7         743.9
TT      371.2        618.4               595.7         597.9
FF      335.8        550.8               516.9         518.9
======  ===========  ==================  ============  ==============

No clock pin is over 60 ps at any corner (worst 57.1 ps at SS, a clock
gate clone of ``u_xbar``). The worst setup path at global route is a core
input into a slice (-34.0 ps): its external delay counts from a spine
register clocked at 804.4 ps late, and the slice pin's clock arrives at
388 ps early, so both clock paths pay their derate in full (Design Review,
R28).

2. Slice sign-off on the rebuilt layout
---------------------------------------

``make signoff-slice`` (6 threads, 23 minutes beside the cluster's ECO) on
the rebuilt slice ended as on slice-eco-10:

::

   SIGNOFF PASS hxm_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

==============================  =============================================
Check                           Result
==============================  =============================================
Setup, func, SS                 +8.6 ps
Hold, func, FF and SS           +6.3 ps and +30.4 ps
Port skew, SS                   38.2 ps (at most 45.45)
Clock slew, TT                  46.2 ps (at most 60)
Signal slew                     none over, worst 0.284 ns at FF
Static drop                     VDD 0.49%, VSS 0.30% (at most 0.5)
Mutants, slice draw             30 of 30, control 18 of 20
==============================  =============================================

The run's recorded figures left ``runs/signoff.csv`` unchanged. Gate simulation passes on the
bench of commit 7ebb673 (section 3). The scan shift simulation
(``make scan-sim-slice``, 7.5 minutes) passes on the four chains.

The slice's own mutant draw leaves two survivors in control logic, 91 (the
address compare of the local head's skip term) and 101 (the drain port's
write request held at 1). Earlier records did not list them. Two checks
in the arbiter run now catch both (``runs/bench_mutants.rst``, section 7),
which the slice's function and mutant groups confirm at 20 of 20 in
control logic. The full sign-off run above predates those checks.

3. Bench
--------

Two checks catch the cluster draw's mutants 20 and 92
(``runs/bench_mutants.rst``, section 6). The minimum-reset run now checks
that ``fab_cfg_ready`` falls at the second ``fab_clk`` edge after a core
reset placed ahead of a ``clk`` edge, and the bench drives ``rst_n`` from
module scope as well, so that the mutant netlist takes the reset at once.
The workload run fails below a merge rate of 98. With it, seeds 3 and 12
of 32 fail at 94.89 (the other 30 read 100.00), and the Specification,
section 3.3, and Design Review, R18, now give these figures in place of
the option study's 31 of 32. The cluster's function group passes with
mutants at 28 of 30 and 20 of 20 in control logic, coverage stays at 100%
of lines and branches at both levels, and the slice's gate simulation of
its synthesized and final netlists passes on the changed bench.

4. Cluster ECO on the new grid (top-eco-03)
-------------------------------------------

The cluster's detailed route (6,772 s) and fill stage repeated top-route-05,
and its ECO ran for the first time on the new grid, timed on the views of
the rebuilt slice. It split 16 long fanout nets, gave the tie net 70 tie
cells, found no early port register, buffered 140 long wires, added 1,270
cells, resized 339 and rerouted every signal wire in 6,777 s with no router
violation:

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -130.2        -69.7         +3.2         +6.6        1,024        196
TT      +61.1         +59.8         -17.5        +4.2        755          60
FF      +142.7        +127.4        -40.4        -24.0       756          41
======  ============  ============  ===========  ==========  ===========  ==========

After the net splits and long-wire buffers, the stage's setup repair began
at -36.5 ps on ``u_slice4/core_psum_valid``, so the -130.2 ps of the
unrepaired route lay on long nets. The worst setup paths after the ECO are
again the core inputs into the slices (-67.1 to -69.7 ps, R28), as in
top-eco-01 and top-eco-02.

The slew misses rose from 28 in top-eco-02 to 196 at SS, all at slice input
pins (``xi_data`` and ``dtk_in_seg``), worst 0.590 ns:

::

   u_slice7/dtk_in_seg[2]   320.00  589.61 -269.61 (VIOLATED)
   u_slice3/dtk_in_seg[14]  320.00  555.57 -235.57 (VIOLATED)
   u_slice0/xi_data[16]     320.00  522.12 -202.12 (VIOLATED)

The long-wire step put each buffer halfway between the driver and the
centre of the net's loads. On the token nets the loads are four or five
slices spread over 310 um, so the centre lies near the driver:
``long_wire28`` stands 22.8 um from its driver and 208.7 um from its
farthest load, at ``u_slice7/dtk_in_seg[2]``. On the switch's data nets to
a far slice the buffer halves a wire of about 360 um, which leaves 180 um
on each side. Of the 140 buffers, 70 drive a load more than 100 um away.
One buffer per net cannot serve either kind. The next change is a
repeater every 80 to 100 um toward each group of far loads, grouped as the
fanout split does, and a check of the layers that these nets take after the
denser M7 grid, which the earlier route had not crowded. It was not run in
this pass.

The routed picture (``runs/hxm_top_route.png``) shows the metals up to M7,
where the three M7 pairs of every NoC period now cover most of the
cluster.

5. Cluster sign-off checks on top-eco-03
----------------------------------------

Sign-off was run on top-eco-03 with the slack, clocks, electrical and ir
groups only (``signoff run signoff/hxm_top.toml --only
slack,clocks,electrical,ir``, 12 threads), since a full run would not have
ended within this pass. It read:

::

   fail setup/func/SS: -0.073351 ns, core3_psum_valid to u_slice3/core_psum_valid;
        343 of 15432 endpoints miss
   fail hold/func/FF: -0.020638 ns, core6_psum_valid to u_slice6/core_psum_valid;
        10 of 15455 endpoints miss
   fail slew/func/SS: 18 pins over; worst _26102_/Y 0.3446 ns (at most 0.32)

The core input window (R28) is unchanged at -73.4 ps. Sign-off counts 18
slew pins against the ECO stage's 196, because the slice's timing views
carry no slew limit, so the slices' input pins are not judged. The
0.59 ns that those pins read behind single long-wire buffers still lies
outside the input slews that the slice was signed off with, and the fix of
section 4 stays needed.

The clock and drop groups ended after 51 and 65 minutes:

::

   fail pending/*: nothing fails under the pending row hxm_top:clocks: remove the row
   fail drop/VSS: 3.3294 % (at most 2.5), 23.3 mV at hold19155 (72.549, 5.4)

The cluster's clock checks (tree, clock slew, port skew) all pass, so the
clock row of the pending list was removed. The drop on VDD is 1.99%
(13.9 mV at ``u_slice5``), within the cluster's 2.5% share, against 6.33%
on top-eco-01. VSS reads 3.33% at a hold buffer by the cluster's south
edge. The VSS bump array is offset by half a pitch from the VDD array,
which may leave that edge farther from a bump; this was not traced.

